# slot reuse and link pacing, on the RTL in the simulator
TRAFFIC_DIR = $(BUILD)/checks/traffic
TRAFFIC_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
TRAFFIC_TESTS = pool_refill link_pace

.PHONY: traffic traffic-mutants

# $(1) run name, $(2) RTL files, $(3) test, $(4) more options
define traffic_run
printf '%s\n' $(TRAFFIC_CELLS)/primitives.v $(TRAFFIC_CELLS)/sky130_fd_sc_hd.v tb/sram_model.sv \
  $(2) tests/traffic/traffic_tb.sv > $(TRAFFIC_DIR)/$(1).f
start=$$(date +%s); \
  $(SIMULATE) -f $(TRAFFIC_DIR)/$(1).f -DFUNCTIONAL -DUNIT_DELAY= --top traffic_tb $(4) +test=$(3) \
    > $(TRAFFIC_DIR)/$(1).log 2>&1 || true; \
  echo "$(1): $$(grep -E '^TRAFFIC (PASS|FAIL)$$' $(TRAFFIC_DIR)/$(1).log || echo 'no verdict') in $$(( $$(date +%s) - start )) s"
grep -E "^(fill|pool|link|ERROR)" $(TRAFFIC_DIR)/$(1).log | head -12 || true
endef

traffic:
	mkdir -p $(TRAFFIC_DIR)
	$(call traffic_run,pool_refill,$(RTL),pool_refill,)
	$(call traffic_run,link_pace,$(RTL),link_pace,)
	for test in $(TRAFFIC_TESTS); do grep -q '^TRAFFIC PASS$$' $(TRAFFIC_DIR)/$$test.log || exit 1; done

# Each test must fail on its mutants. Link 142's timer write without its valid is forced in the
# harness. The slot mutants are copies of the queue manager, each of which must differ from the
# original in exactly one line: slot 408 never freed, slot 299 compared with head bit 7 set, or
# the gate of slots 464 to 479 opened by a dequeue from group 31 instead.
TRAFFIC_MUTANT_RTL = $(TRAFFIC_DIR)/mutant_rtl
TRAFFIC_MUTANTS = mutant_slot_408 mutant_slot_299 mutant_slot_gate_29 mutant_timer_142
SLOT_FREE = end else if (deq_stage_valid\[3\] && deq_word_3.head == 9'(slot_index)) begin

# $(1) run name, $(2) sed script
define slot_mutant
rm -rf $(TRAFFIC_MUTANT_RTL)/$(1) && mkdir -p $(TRAFFIC_MUTANT_RTL)/$(1)
cp $(RTL) $(TRAFFIC_MUTANT_RTL)/$(1)
sed -i $(2) $(TRAFFIC_MUTANT_RTL)/$(1)/htb_queue.sv
test "$$(diff rtl/htb_queue.sv $(TRAFFIC_MUTANT_RTL)/$(1)/htb_queue.sv | grep -c '^[<>]')" = 2
$(call traffic_run,$(1),$(addprefix $(TRAFFIC_MUTANT_RTL)/$(1)/,$(notdir $(RTL))),pool_refill,)
endef

traffic-mutants:
	mkdir -p $(TRAFFIC_DIR)
	$(call slot_mutant,mutant_slot_408,"s/$(SLOT_FREE)/end else if (deq_stage_valid[3] \&\& deq_word_3.head == 9'(slot_index) \&\& slot_index != 408) begin/")
	$(call slot_mutant,mutant_slot_299,"s/$(SLOT_FREE)/end else if (deq_stage_valid[3] \&\& (deq_word_3.head | 9'(slot_index == 299 ? 'h80 : 0)) == 9'(slot_index)) begin/")
	$(call slot_mutant,mutant_slot_gate_29,"s/(deq_stage_valid\[3\] && deq_word_3.head\[8:4\] == 5'(group))/(deq_stage_valid[3] \&\& deq_word_3.head[8:4] == 5'(group == 29 ? 31 : group))/")
	$(call traffic_run,mutant_timer_142,$(RTL),link_pace,-DLINK_TIMER_VALID=142)
	for run in $(TRAFFIC_MUTANTS); do \
	  grep -q '^TRAFFIC FAIL$$' $(TRAFFIC_DIR)/$$run.log && ! grep -q '^TRAFFIC PASS$$' $(TRAFFIC_DIR)/$$run.log \
	    || { echo "$$run: not killed"; exit 1; }; done
