# testbench runs in Verilator (as sign-off builds it) and in the four-state simulator

BENCH_DIR ?= build/bench
DESIGN_JSON ?= build/src/design.json
BENCH_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_FILES = $(shell python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); print(' '.join(d['bench']['files'][:2] + d['files'] + d['bench']['files'][2:]))")
BENCH_RUNS = python3 -c "import json; print('\n'.join(json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))"
BENCH_PERIOD = +period_ns=9.615

.PHONY: bench-verilator bench-sim gate-activity

bench-verilator: src
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	  --x-initial unique --x-assign unique --output-split-cfuncs 1000 --top-module htb_tb \
	  -Mdir $(BENCH_DIR)/verilator --build-jobs 4 -CFLAGS -O1 \
	  $(BENCH_CELLS)/primitives.v $(BENCH_CELLS)/sky130_fd_sc_hd.v $(BENCH_FILES) > $(BENCH_DIR)/verilator.log 2>&1
	$(BENCH_RUNS) | while read -r args; do \
	  name=$$(echo $$args | tr -d '+' | tr ' =' ',_'); \
	  $(BENCH_DIR)/verilator/Vhtb_tb $$args $(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  if grep -q '^BENCH PASS$$' $(BENCH_DIR)/$$name.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; \
	  then echo "pass $$args"; else echo "FAIL $$args"; touch $(BENCH_DIR)/failed; fi; \
	done
	test ! -e $(BENCH_DIR)/failed || (rm -f $(BENCH_DIR)/failed; false)

bench-sim: src
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_CELLS)/primitives.v $(BENCH_CELLS)/sky130_fd_sc_hd.v $(BENCH_FILES) > $(BENCH_DIR)/files.f
	$(BENCH_RUNS) | while read -r args; do \
	  name=sim_$$(echo $$args | tr -d '+' | tr ' =' ',_'); \
	  if poppy sim -f $(BENCH_DIR)/files.f -DFUNCTIONAL -DUNIT_DELAY= --top htb_tb --timescale 1ns/1ps --seed 1 \
	       $$args $(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1 && grep -q '^BENCH PASS$$' $(BENCH_DIR)/$$name.log; \
	  then echo "pass $$args"; else echo "FAIL $$args"; touch $(BENCH_DIR)/failed; fi; \
	done
	test ! -e $(BENCH_DIR)/failed || (rm -f $(BENCH_DIR)/failed; false)

# open cycles of each proposed and each built clock gate on the workload, from a monitor bound
# into the design, with every built gate's share summed by its place in the hierarchy
ACTIVITY_DIR = build/power

gate-activity: src
	mkdir -p $(ACTIVITY_DIR)
	printf '%s\n' $(BENCH_CELLS)/primitives.v $(BENCH_CELLS)/sky130_fd_sc_hd.v $(BENCH_FILES) \
	  tests/power/gate_activity.sv > $(ACTIVITY_DIR)/files.f
	$(PIN) poppy sim -f $(ACTIVITY_DIR)/files.f -DFUNCTIONAL -DUNIT_DELAY= --top htb_tb --timescale 1ns/1ps \
	  --seed 1 --threads $(THREADS) +test=workload $(BENCH_PERIOD) > $(ACTIVITY_DIR)/activity.log 2>&1
	grep -q '^BENCH PASS$$' $(ACTIVITY_DIR)/activity.log
	grep '^ACTIVITY' $(ACTIVITY_DIR)/activity.log
	awk '$$1 == "GATE" { name = $$2; sub(/^htb_tb\.dut\./, "", name); sub(/\.u_gate_open$$/, "", name); \
	  gsub(/\[[0-9]+\]/, "[]", name); gates[name]++; open[name] += $$3 / $$4 } \
	  END { for (name in gates) printf "GATES %-40s %4d open %.4f\n", name, gates[name], open[name] / gates[name] }' \
	  $(ACTIVITY_DIR)/activity.log | sort -k2
