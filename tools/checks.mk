CHECK_DIR = $(BUILD)/checks
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB = $(KIT_DIR)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
SIMULATE = $(PIN) poppy sim --timescale 1ns/1ps --seed 1 --threads $(THREADS)

.PHONY: own-checks check-netlist scan-shift reset-x reset-x-rtl reset-x-netlist equivalence layout-targets
own-checks: scan-shift reset-x equivalence layout-targets

# netlist of the newest layout
# The checks take whichever of the placed, routed and final databases the flow wrote last.
LAYOUT_DATABASES = $(wildcard $(addprefix $(FLOW_DIR)/,5_detail_place.odb 9_detail_route.odb 11_eco.odb))
CHECK_ODB ?= $(if $(LAYOUT_DATABASES),$(shell ls -t $(LAYOUT_DATABASES) | head -1))
NETLIST_DIR = $(CHECK_DIR)/netlist

check-netlist:
	@test -n "$(CHECK_ODB)" || { echo "no placed or routed database in $(FLOW_DIR)"; false; }
	rm -rf $(NETLIST_DIR) && mkdir -p $(NETLIST_DIR)
	@echo "netlist of $(CHECK_ODB)"
	CHECK_DIR=$(NETLIST_DIR) CHECK_ODB=$(CHECK_ODB) $(call layout,scripts/layout_netlist.tcl) > $(NETLIST_DIR)/netlist.log 2>&1 \
	  || { grep -E "^(chain|scan flops|spare flop|Error)" $(NETLIST_DIR)/netlist.log; false; }
	grep -E "^(chain|scan flops|spare flop)" $(NETLIST_DIR)/netlist.log

# scan shift through every chain
# The kit's models delay only flops and latches, by UNIT_DELAY. One unit keeps each flop from
# racing a clock that reaches the next one later through buffers and gates, which have no delay.
SCAN_NETLIST ?= $(NETLIST_DIR)/htb.v
SCAN_LENGTHS ?= $(NETLIST_DIR)/chains.args

scan-shift: check-netlist
	mkdir -p $(CHECK_DIR)/scan
	printf '%s\n' $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v tb/sram_model.sv \
	  $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv > $(CHECK_DIR)/scan/files.f
	$(SIMULATE) -f $(CHECK_DIR)/scan/files.f -DFUNCTIONAL '-DUNIT_DELAY=#1' -nospecify --top scan_shift_tb \
	  $$(cat $(SCAN_LENGTHS)) > $(CHECK_DIR)/scan/sim.log 2>&1 || true
	grep -E "^(chain|SCAN|ERROR)" $(CHECK_DIR)/scan/sim.log || true
	grep -q '^SCAN PASS$$' $(CHECK_DIR)/scan/sim.log

# reset from an unknown state, on the RTL and the synthesized netlist
XPROP_FILES ?= $(RTL)
XPROP_NETLIST ?= $(SYNTH_DIR)/htb.v

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	mkdir -p $(CHECK_DIR)/xprop
	printf '%s\n' $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v tb/sram_model.sv \
	  $(XPROP_FILES) tests/xprop/reset_x_tb.sv > $(CHECK_DIR)/xprop/rtl.f
	$(SIMULATE) -f $(CHECK_DIR)/xprop/rtl.f -DFUNCTIONAL -DUNIT_DELAY= --top reset_x_tb \
	  > $(CHECK_DIR)/xprop/rtl.log 2>&1 || true
	grep -v "warning" $(CHECK_DIR)/xprop/rtl.log | grep -v "^ " || true
	grep -q '^XPROP PASS$$' $(CHECK_DIR)/xprop/rtl.log

reset-x-netlist:
	@test -f $(XPROP_NETLIST) || { echo "no netlist $(XPROP_NETLIST)"; false; }
	mkdir -p $(CHECK_DIR)/xprop
	printf '%s\n' $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v tb/sram_model.sv \
	  $(XPROP_NETLIST) tests/xprop/reset_x_tb.sv > $(CHECK_DIR)/xprop/netlist.f
	$(SIMULATE) -f $(CHECK_DIR)/xprop/netlist.f -DFUNCTIONAL '-DUNIT_DELAY=#1' -nospecify --top reset_x_tb \
	  > $(CHECK_DIR)/xprop/netlist.log 2>&1 || true
	grep -v "warning" $(CHECK_DIR)/xprop/netlist.log | grep -v "^ " || true
	grep -q '^XPROP PASS$$' $(CHECK_DIR)/xprop/netlist.log

# equivalence of the newest layout's netlist with the RTL
# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in
# the real folder with its inputs one folder below. Scan is compared with scan_en held at 0, and
# scan_out is taken off both sides because the RTL ties it to 0. With two clocks the rule on
# pulses of clocks and resets is off, so glitches and crossings are left to other checks.
EQUIV_DIR = $(CHECK_DIR)/equivalence
EQUIV_NETLIST ?= $(NETLIST_DIR)/htb_functional.v
EQUIV_WALL_S ?= 1800
SYNTH_STAMP ?= $(STAMPS)/synth.sum

equivalence: check-netlist
	@if sha256sum $(RTL) | grep -v -x -F -f $(SYNTH_STAMP) > /dev/null; then \
	  echo "the RTL has changed since synthesis, so the layout cannot match it"; false; fi
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/htb.v
	cp $(SRAM_LIB) $(EQUIV_DIR)/in/sram.lib
	test ! -d $(SYNTH_DIR)/stages || cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(PIN) $(SYNTHESIS) ref --top htb --lib $(CELL_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/htb.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'htb'" \
	  "verilog_design2_top: 'htb'" \
	  "liberty_files: ['$(realpath $(CELL_LIB))', 'in/sram.lib']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk, hclk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  $(if $(wildcard $(SYNTH_DIR)/stages),"hints: ['in/stages']") \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "report_json: report.json" \
	  "log_file: equivalence.log" > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && start=$$SECONDS \
	  && { $(PIN) $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; } \
	  && grep "Verdict" run.log | sed 's/^.*\] //' \
	  && echo "equivalence: exit $$status after $$((SECONDS - start)) s" \
	  && test $$status -eq 0

# utilization, clock insertion delay and skew
layout-targets:
	@test -f $(FLOW_DIR)/2_scan.odb || { echo "no floorplan with scan flops in $(FLOW_DIR)"; false; }
	@test -n "$(CHECK_ODB)" || { echo "no placed or routed database in $(FLOW_DIR)"; false; }
	mkdir -p $(CHECK_DIR)/layout
	CHECK_ODB=$(FLOW_DIR)/2_scan.odb $(call layout,scripts/layout_targets.tcl) > $(CHECK_DIR)/layout/start.log 2>&1 \
	  || { grep -hE "^(ok|FAIL|Error)" $(CHECK_DIR)/layout/start.log; false; }
	FLOW_DIR=$(dir $(CHECK_ODB)) CHECK_DIR=$(CHECK_DIR)/layout CHECK_ODB=$(CHECK_ODB) \
	  $(call layout,scripts/layout_targets.tcl) > $(CHECK_DIR)/layout/final.log 2>&1 \
	  || { grep -hE "^(ok|FAIL|  |Error)" $(CHECK_DIR)/layout/final.log; false; }
	grep -hE "^(ok|FAIL|  )" $(CHECK_DIR)/layout/start.log $(CHECK_DIR)/layout/final.log
