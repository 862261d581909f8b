# age tags of the link and flow buckets, on the RTL in the simulator
TAGS_DIR = $(BUILD)/checks/tags
TAGS_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
TAGS_TESTS = link_epoch flow_reset link_neighbor flow_neighbor

.PHONY: age-tags age-tags-mutants

# $(1) run name, $(2) RTL files, $(3) test, $(4) more options
define tag_run
printf '%s\n' $(TAGS_CELLS)/primitives.v $(TAGS_CELLS)/sky130_fd_sc_hd.v tb/sram_model.sv \
  $(2) tests/tags/age_tag_tb.sv > $(TAGS_DIR)/$(1).f
start=$$(date +%s); \
  $(SIMULATE) -f $(TAGS_DIR)/$(1).f -DFUNCTIONAL -DUNIT_DELAY= --top age_tag_tb $(4) +test=$(3) \
    > $(TAGS_DIR)/$(1).log 2>&1 || true; \
  echo "$(1): $$(grep -E '^TAGS (PASS|FAIL)$$' $(TAGS_DIR)/$(1).log || echo 'no verdict') in $$(( $$(date +%s) - start )) s"
grep -E "^(epoch|idle|reset [0-9]|half|ERROR)" $(TAGS_DIR)/$(1).log || true
endef

age-tags:
	mkdir -p $(TAGS_DIR)
	$(call tag_run,link_epoch,$(RTL),link_epoch,)
	$(call tag_run,flow_reset,$(RTL),flow_reset,)
	$(call tag_run,link_neighbor,$(RTL),link_neighbor,)
	$(call tag_run,flow_neighbor,$(RTL),flow_neighbor,)
	for test in $(TAGS_TESTS); do grep -q '^TAGS PASS$$' $(TAGS_DIR)/$$test.log || exit 1; done

# Each test must fail on its mutant. The link tag bit is forced in the harness. The other
# mutants are copies of the RTL, each of which must differ from the original by the number of
# lines given: the meter's reset line cut, or one line added after a tag register's if-chain
# that rewrites the epoch of one link, or the epoch and old bit of one flow, whenever its
# group's clock runs with a write in the group.
MUTANT_RTL = $(TAGS_DIR)/mutant_rtl
TAG_MUTANTS = mutant_link_tag mutant_flow_old mutant_link_221 mutant_link_156 mutant_link_250 \
  mutant_flow_304

# $(1) run name, $(2) file, $(3) sed script, $(4) changed lines, $(5) test
define tag_mutant
rm -rf $(MUTANT_RTL)/$(1) && mkdir -p $(MUTANT_RTL)/$(1)
cp $(RTL) $(MUTANT_RTL)/$(1)
sed -i $(3) $(MUTANT_RTL)/$(1)/$(2)
test "$$(diff rtl/$(2) $(MUTANT_RTL)/$(1)/$(2) | grep -c '^[<>]')" = $(4)
$(call tag_run,$(1),$(addprefix $(MUTANT_RTL)/$(1)/,$(notdir $(RTL))),$(5),)
endef

COMMA := ,
SHAPER_TAG_END = -e "/end else if (epoch_changed && tag_stale\[link\]) begin/,/^      end$$/{/^      end$$/a
METER_TAG_END = -e "/end else if (epoch_changed && tag_stale\[flow\]) begin/,/^      end$$/{/^      end$$/a

age-tags-mutants:
	mkdir -p $(TAGS_DIR)
	$(call tag_run,mutant_link_tag,$(RTL),link_epoch,-DSTUCK_LINK_TAG=378)
	$(call tag_mutant,mutant_flow_old,htb_meter.sv,"/if (!rst_n) begin/$(COMMA)/end else/{/tag_old\[flow\] <= 1'b1;/d}",1,flow_reset)
	$(call tag_mutant,mutant_link_221,htb_shaper.sv,$(SHAPER_TAG_END)      if (rst_n && link == 221) tag_epoch[link] <= time_5[20:19];" -e "}",1,link_neighbor)
	$(call tag_mutant,mutant_link_156,htb_shaper.sv,$(SHAPER_TAG_END)      if (rst_n && link == 156) tag_epoch[link] <= time_5[20:19];" -e "}",1,link_neighbor)
	$(call tag_mutant,mutant_link_250,htb_shaper.sv,$(SHAPER_TAG_END)      if (rst_n && link == 250) tag_epoch[link] <= deq_stage_valid[5] && deq_stage_link[5] == 9'(link) ? tag_epoch[link] : time_5[20:19];" -e "}",1,link_neighbor)
	$(call tag_mutant,mutant_flow_304,htb_meter.sv,$(METER_TAG_END)      if (rst_n && flow == 304 && writeback) {tag_old[flow]$(COMMA) tag_epoch[flow]} <= {1'b0$(COMMA) writeback_time[17:16]};" -e "}",1,flow_neighbor)
	for run in $(TAG_MUTANTS); do \
	  grep -q '^TAGS FAIL$$' $(TAGS_DIR)/$$run.log && ! grep -q '^TAGS PASS$$' $(TAGS_DIR)/$$run.log \
	    || { echo "$$run: not killed"; exit 1; }; done
