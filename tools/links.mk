# the release's testbench on a copy of the RTL built at 512 links, in the four-state simulator
LINKS_DIR = $(BUILD)/links512
BENCH_PATCH ?= bench/testbench.patch

.PHONY: links512

links512:
	rm -rf $(LINKS_DIR) && mkdir -p $(LINKS_DIR)/rtl
	cp $(RTL) $(LINKS_DIR)/rtl
	sed -i 's/^\(  parameter int NUM_LINKS = \)384$$/\1512/' $(LINKS_DIR)/rtl/htb.sv
	grep -q '^  parameter int NUM_LINKS = 512$$' $(LINKS_DIR)/rtl/htb.sv
	cp tb/htb_tb.sv $(LINKS_DIR)/htb_tb.sv
	patch -s --no-backup-if-mismatch $(LINKS_DIR)/htb_tb.sv < $(BENCH_PATCH)
	printf '%s\n' $(BENCH_CELLS)/primitives.v $(BENCH_CELLS)/sky130_fd_sc_hd.v tb/sram_model.sv tb/htb_model.sv \
	  $(addprefix $(LINKS_DIR)/rtl/,$(notdir $(RTL))) $(LINKS_DIR)/htb_tb.sv > $(LINKS_DIR)/files.f
	@status=0; $(PIN) poppy sim -f $(LINKS_DIR)/files.f -DFUNCTIONAL -DUNIT_DELAY= --top htb_tb --timescale 1ns/1ps \
	  --seed 1 --threads $(THREADS) +test=links512 $(BENCH_PERIOD) > $(LINKS_DIR)/links512.log 2>&1 || status=$$?; \
	  grep -m8 '^ERROR' $(LINKS_DIR)/links512.log || true; \
	  if [ $$status != 0 ] || ! grep -q '^BENCH PASS$$' $(LINKS_DIR)/links512.log; then \
	    grep -E '^([0-9]+ errors|BENCH FAIL)$$' $(LINKS_DIR)/links512.log || tail -3 $(LINKS_DIR)/links512.log; \
	    echo "links512: FAIL, simulator exit $$status"; exit 1; fi
	@echo "links512: pass"
