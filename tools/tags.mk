# age tags of the link and flow buckets, on the RTL in the simulator
TAGS_DIR = $(BUILD)/checks/tags
TAGS_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
TAGS_TESTS = link_epoch flow_reset

.PHONY: age-tags age-tags-mutants

# $(1) run name, $(2) RTL files, $(3) test, $(4) more options
define tag_run
printf '%s\n' $(TAGS_CELLS)/primitives.v $(TAGS_CELLS)/sky130_fd_sc_hd.v tb/sram_model.sv \
  $(2) tests/tags/age_tag_tb.sv > $(TAGS_DIR)/$(1).f
start=$$(date +%s); \
  $(SIMULATE) -f $(TAGS_DIR)/$(1).f -DFUNCTIONAL -DUNIT_DELAY= --top age_tag_tb $(4) +test=$(3) \
    > $(TAGS_DIR)/$(1).log 2>&1 || true; \
  echo "$(1): $$(grep -E '^TAGS (PASS|FAIL)$$' $(TAGS_DIR)/$(1).log || echo 'no verdict') in $$(( $$(date +%s) - start )) s"
grep -E "^(epoch|idle|reset [0-9]|ERROR)" $(TAGS_DIR)/$(1).log || true
endef

age-tags:
	mkdir -p $(TAGS_DIR)
	$(call tag_run,link_epoch,$(RTL),link_epoch,)
	$(call tag_run,flow_reset,$(RTL),flow_reset,)
	for test in $(TAGS_TESTS); do grep -q '^TAGS PASS$$' $(TAGS_DIR)/$$test.log || exit 1; done

# Each test must fail on its mutant. The link tag bit is forced in the harness, and the meter's
# reset line is cut from a copy of the RTL, which must differ from the original by that line.
MUTANT_RTL = $(TAGS_DIR)/mutant_rtl

age-tags-mutants:
	mkdir -p $(TAGS_DIR)
	$(call tag_run,mutant_link_tag,$(RTL),link_epoch,-DSTUCK_LINK_TAG=378)
	rm -rf $(MUTANT_RTL) && mkdir -p $(MUTANT_RTL)
	cp $(RTL) $(MUTANT_RTL)
	sed -i "/if (!rst_n) begin/,/end else/{/tag_old\[flow\] <= 1'b1;/d}" $(MUTANT_RTL)/htb_meter.sv
	test "$$(diff rtl/htb_meter.sv $(MUTANT_RTL)/htb_meter.sv | grep -c '^<')" = 1
	$(call tag_run,mutant_flow_old,$(addprefix $(MUTANT_RTL)/,$(notdir $(RTL))),flow_reset,)
	for run in mutant_link_tag mutant_flow_old; do \
	  grep -q '^TAGS FAIL$$' $(TAGS_DIR)/$$run.log && ! grep -q '^TAGS PASS$$' $(TAGS_DIR)/$$run.log \
	    || { echo "$$run: not killed"; exit 1; }; done
