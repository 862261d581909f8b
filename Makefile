.DEFAULT_GOAL := all
include tools/tools.mk
-include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))
-include models/model.mk

SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c
.DELETE_ON_ERROR:

BUILD = build
KIT_DIR = $(BUILD)/kit
SYNTH_DIR = $(BUILD)/synth
FLOW_DIR = $(BUILD)/flow
STAMPS = $(BUILD)/stamps
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd

RTL ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc
LOAD = flow/load.tcl flow/wire_rc.tcl

export SYNTH_DIR KIT_DIR FLOW_DIR PLATFORM_DIR FUNC_SDC SHIFT_SDC

.PHONY: all setup synth floorplan place cts route final gds timing picture check-floorplan early clean versions FORCE \
	handoff handoff-check handoff-compare check-withdrawn signoff check-macro-slew paths
all: timing gds picture

# A stage reruns when the content of its inputs changes. Each sum file is rewritten only then,
# so its date moves only with the content.
define content
$(STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv -f $$@.new $$@
endef

# macro views
$(eval $(call content,kit,flow/setup.tcl))
setup: $(KIT_DIR)/done
$(KIT_DIR)/done: $(STAMPS)/kit.sum
	tclsh flow/setup.tcl $(KIT_DIR)
	cd $(KIT_DIR) && find . -type f ! -name done | sort | xargs sha256sum > done

# synthesis
$(eval $(call content,synth,$(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(KIT_DIR)/done))
synth: $(SYNTH_DIR)/htb.v
$(SYNTH_DIR)/htb.v: $(STAMPS)/synth.sum
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(abspath $(RTL)) > $(SYNTH_DIR)/files.txt
	$(call synthesize,$(SYNTH_DIR),$(FUNC_SDC),$(SYNTH_DIR)/files.txt) 2>&1 | tee $(SYNTH_DIR)/synth.log > /dev/null

# the testbench of the release: the locked copy in tb/ with the release's changes in
# bench/testbench.patch, in a copy of the project that sign-off and the bench runs read
SRC_DIR = $(BUILD)/src
BENCH_PATCHES = $(sort $(wildcard bench/*.patch))
.PHONY: src
$(eval $(call content,src,$(BENCH_PATCHES) scripts/design_paths.py $(RTL) $(wildcard tb/*.sv) $(wildcard doc/*.rst) design.json))
src: $(SRC_DIR)/done
$(SRC_DIR)/done: $(STAMPS)/src.sum
	rm -rf $(SRC_DIR) && mkdir -p $(SRC_DIR)
	cp -r rtl tb doc design.json $(SRC_DIR)/
	for patch in $(BENCH_PATCHES); do patch -p1 -s -d $(SRC_DIR) --no-backup-if-mismatch < $$patch; done
	python3 scripts/design_paths.py $(SRC_DIR)/design.json $(SRC_DIR)
	cd $(SRC_DIR) && find . -type f ! -name done | sort | xargs sha256sum > done

# layout stages, each saving a database and a DEF
STAGES = 1_floorplan 2_scan 3_global_place 4_scan_stitch 5_detail_place \
	6_cts 7_cts_repair 8_global_route 9_detail_route 10_fill 11_eco
SCRIPT_1_floorplan = flow/floorplan.tcl
SCRIPT_2_scan = flow/scan_replace.tcl
SCRIPT_3_global_place = flow/global_place.tcl
SCRIPT_4_scan_stitch = flow/scan_stitch.tcl
SCRIPT_5_detail_place = flow/detail_place.tcl
SCRIPT_6_cts = flow/cts.tcl
SCRIPT_7_cts_repair = flow/cts_repair.tcl
SCRIPT_8_global_route = flow/global_route.tcl
SCRIPT_9_detail_route = flow/detail_route.tcl
SCRIPT_10_fill = flow/fill.tcl
SCRIPT_11_eco = flow/eco.tcl
INPUT_1_floorplan = $(SYNTH_DIR)/htb.v flow/pdn.tcl
INPUT_2_scan = $(FLOW_DIR)/1_floorplan.odb
INPUT_3_global_place = $(FLOW_DIR)/2_scan.odb
INPUT_4_scan_stitch = $(FLOW_DIR)/3_global_place.odb
INPUT_5_detail_place = $(FLOW_DIR)/4_scan_stitch.odb flow/spares.tcl
INPUT_6_cts = $(FLOW_DIR)/5_detail_place.odb tools/tools.mk
INPUT_7_cts_repair = $(FLOW_DIR)/6_cts.odb
INPUT_8_global_route = $(FLOW_DIR)/7_cts_repair.odb flow/routing_layers.tcl
INPUT_9_detail_route = $(FLOW_DIR)/8_global_route.odb
INPUT_10_fill = $(FLOW_DIR)/9_detail_route.odb
INPUT_11_eco = $(FLOW_DIR)/10_fill.odb

define stage
$$(eval $$(call content,$(1),$(SCRIPT_$(1)) $(INPUT_$(1)) $(LOAD) $(FUNC_SDC) $(SHIFT_SDC) $(KIT_DIR)/done))
$(FLOW_DIR)/$(1).odb: $(STAMPS)/$(1).sum
	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	STAGE=$(1) $$(call layout,$(SCRIPT_$(1))) 2>&1 | tee $(FLOW_DIR)/logs/$(1).log > /dev/null
endef
$(foreach s,$(STAGES),$(eval $(call stage,$(s))))

floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/5_detail_place.odb
cts: $(FLOW_DIR)/7_cts_repair.odb
route: $(FLOW_DIR)/9_detail_route.odb
final: $(FLOW_DIR)/11_eco.odb

# GDS from the final DEF, with the layouts of the cells and macros
GDS_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	$(KIT_DIR)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
GDS_CELLS = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(KIT_DIR)/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds
gds: $(FLOW_DIR)/final.gds
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/11_eco.odb flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd layout_def=$(FLOW_DIR)/final.def -rd out=$@ \
		-rd lyt=$(PLATFORM_DIR)/sky130hd.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
		2>&1 | tee $(FLOW_DIR)/logs/gds.log | tail -1

# slow corner timing after placement
$(eval $(call content,timing,flow/report_timing.tcl $(FLOW_DIR)/5_detail_place.odb $(LOAD) $(FUNC_SDC) $(SHIFT_SDC)))
timing: $(FLOW_DIR)/reports/timing.rpt
$(FLOW_DIR)/reports/timing.rpt: $(STAMPS)/timing.sum
	mkdir -p $(FLOW_DIR)/reports
	$(call layout,flow/report_timing.tcl) 2>&1 | tee $(FLOW_DIR)/logs/timing.log | grep "^cells"

# figures of each stage, and the placement estimate against global routes on the same endpoints
.PHONY: stages stage-figures estimate-gap
stages: $(FLOW_DIR)/11_eco.odb
	cat $(addprefix $(FLOW_DIR)/reports/,$(addsuffix .stage,5_detail_place 7_cts_repair 8_global_route 11_eco))

# the same figures read again from the saved databases of any build, FIGURES_FLOW naming its flow folder
FIGURES_FLOW ?= $(FLOW_DIR)
stage-figures:
	mkdir -p $(FIGURES_FLOW)/reports/figures
	for stage in 5_detail_place 6_cts 7_cts_repair 8_global_route 9_detail_route 11_eco; do \
	  FLOW_DIR=$(FIGURES_FLOW) CHECK_DIR=$(FIGURES_FLOW)/reports/figures CHECK_ODB=$(FIGURES_FLOW)/$$stage.odb \
	    $(call layout,scripts/stage_figures.tcl) > $(FIGURES_FLOW)/reports/figures/$$stage.log 2>&1 \
	    || { tail -3 $(FIGURES_FLOW)/reports/figures/$$stage.log; exit 1; }; \
	done
	cat $(FIGURES_FLOW)/reports/figures/reports/*.stage

estimate-gap: $(FLOW_DIR)/7_cts_repair.odb scripts/estimate_gap.tcl flow/routing_layers.tcl
	CHECK_DIR=$(FLOW_DIR)/reports CHECK_ODB=$(FLOW_DIR)/7_cts_repair.odb \
	  $(call layout,scripts/estimate_gap.tcl) 2>&1 | tee $(FLOW_DIR)/logs/estimate_gap.log | grep -E "^(estimate|gap|Error)"

# layout pictures
picture: $(FLOW_DIR)/5_detail_place.png $(FLOW_DIR)/final.png
$(FLOW_DIR)/5_detail_place.png: $(FLOW_DIR)/5_detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl 2>&1 | tee $(FLOW_DIR)/logs/picture.log > /dev/null
$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.gds flow/picture.py
	klayout -zz -r flow/picture.py -rd gds=$< -rd out=$@ -rd width=900 2>&1 | tee $(FLOW_DIR)/logs/picture_final.log | tail -1

PLACED_DEF ?= $(FLOW_DIR)/5_detail_place.def
check-floorplan: $(FLOW_DIR)/5_detail_place.odb
	openroad -exit -no_splash -python scripts/check_floorplan.py $(PLACED_DEF) 2>&1 | grep -v '^\[INFO\|^\[WARNING ORD'

early: $(FLOW_DIR)/5_detail_place.odb
	signoff run signoff/htb.toml --early $(FLOW_DIR)/5_detail_place.def

# hand-off views: GDS, abstract, netlist, sign-off's parasitics, constraints and a timing view
# for each mode and corner, all of the final layout
# Each view is written in a session of its own, with one corner loaded.
HANDOFF_DIR = $(BUILD)/handoff
MODES = func shift
CORNERS = slow fast
SIGNOFF_OUT ?= $(BUILD)/signoff/htb
HANDOFF_FLOW_DIR = $(FLOW_DIR)
HANDOFF_STAGE = $(FLOW_DIR)/11_eco.odb
SIGNOFF_CONFIG = signoff/htb.toml
PARASITICS = $(SIGNOFF_OUT)/parasitics
SPEF_NAMES = ss_100C_1v60.spef ff_n40C_1v95.spef
SIGNOFF_SPEF = $(addprefix $(PARASITICS)/,$(SPEF_NAMES))

# sign-off's parasitics alone, where no sign-off run has written them
$(SIGNOFF_SPEF) &: | $(HANDOFF_STAGE) $(HANDOFF_FLOW_DIR)/final.gds $(SRC_DIR)/done
	$(PIN) signoff run $(SIGNOFF_CONFIG) --only parasitics -D build=$(BUILD) --out $(SIGNOFF_OUT) -j $(THREADS)

# $(1) views folder, $(2) flow folder of the layout, $(3) its sign-off run; the parasitics and the
# GDS are linked, not copied, where the file system allows (about 460 MB less)
define handoff_views
@recorded=$$(grep -so '"$(2)/final\.def": *"[0-9a-f]*"' $(3)/report.json | grep -o '[0-9a-f]\{64\}' || true); \
  test -n "$$recorded" -a "$$recorded" = "$$(sha256sum < $(2)/final.def | cut -c1-64)" \
  || { echo "no sign-off run of $(2)/final.def in $(3): run make signoff, or remove $(3)"; exit 1; }
rm -rf $(1) && mkdir -p $(1)/logs
for mode in $(MODES); do for corner in $(CORNERS); do \
  log=$(1)/logs/$${mode}_$$corner.log; \
  FLOW_DIR=$(2) MODE=$$mode CORNER=$$corner HANDOFF_DIR=$(1) PARASITICS=$(3)/parasitics $(call layout,flow/handoff.tcl) > $$log 2>&1 \
    || { tail -20 $$log; exit 1; }; \
done; done
for spef in $(addprefix $(3)/parasitics/,$(SPEF_NAMES)); do ln -f $$spef $(1)/htb_$$(basename $$spef) 2> /dev/null \
  || cp $$spef $(1)/htb_$$(basename $$spef); done
ln -f $(2)/final.gds $(1)/htb.gds 2> /dev/null || cp $(2)/final.gds $(1)/htb.gds
cat $(1)/htb_clock_latency.rpt
ls $(1)/htb* > $(1)/done
endef

handoff: $(HANDOFF_DIR)/done
$(HANDOFF_DIR)/done: $(HANDOFF_STAGE) $(HANDOFF_FLOW_DIR)/final.gds flow/handoff.tcl $(FUNC_SDC) $(SHIFT_SDC) $(SIGNOFF_SPEF)
	$(call handoff_views,$(HANDOFF_DIR),$(HANDOFF_FLOW_DIR),$(SIGNOFF_OUT))

# each timing view read back against the port budgets; VIEWS names another folder of views
# The mean clock latency of the link registers, from the clock pin, must stay within 50 ps of
# the figure that the integration notes give the chip.
VIEWS ?= $(HANDOFF_DIR)
LINK_LATENCY ?= ss_100C_1v60=3.767 ff_n40C_1v95=1.409
handoff-check: $(HANDOFF_DIR)/done scripts/read_views.tcl
	rm -f $(VIEWS)/views.rpt $(VIEWS)/logs/ports_*.tsv && mkdir -p $(VIEWS)/logs
	failed=0; \
	for mode in $(MODES); do for corner in $(CORNERS); do \
	  log=$(VIEWS)/logs/read_$${mode}_$$corner.log; \
	  MODE=$$mode CORNER=$$corner VIEWS=$(VIEWS) LINK_LATENCY="$(LINK_LATENCY)" $(call layout,scripts/read_views.tcl) > $$log 2>&1 \
	    || { failed=1; grep -q '^FAIL' $$log || tail -5 $$log; }; \
	done; done; \
	cat $(VIEWS)/views.rpt 2> /dev/null || true; \
	if [ $$failed = 1 ]; then echo "handoff-check: FAILED, logs in $(VIEWS)/logs"; exit 1; fi

# the port slacks read through each view against the block's own timing of the same ports, on
# sign-off's parasitics; a view may read at most COMPARE_TOLERANCE ns more slack than the block has
COMPARE_TOLERANCE ?= 0.010
handoff-compare: handoff-check scripts/flat_ports.tcl
	rm -f $(VIEWS)/compare.rpt
	failed=0; \
	for mode in $(MODES); do for corner in $(CORNERS); do \
	  log=$(VIEWS)/logs/flat_$${mode}_$$corner.log; \
	  FLOW_DIR=$(HANDOFF_FLOW_DIR) MODE=$$mode CORNER=$$corner VIEWS=$(VIEWS) PARASITICS=$(PARASITICS) TOLERANCE=$(COMPARE_TOLERANCE) \
	    $(call layout,scripts/flat_ports.tcl) > $$log 2>&1 \
	    || { failed=1; grep -q '^FAIL' $$log || tail -5 $$log; }; \
	done; done; \
	cat $(VIEWS)/compare.rpt 2> /dev/null || true; \
	if [ $$failed = 1 ]; then echo "handoff-compare: FAILED, logs in $(VIEWS)/logs"; exit 1; fi

# the withdrawn macro must appear in no view that the flow reads or writes
# $(1) synthesis folder, $(2) flow folder
define check_withdrawn
$(PYTHON_EXE) scripts/check_withdrawn_macro.py $(1)/htb.v $(2)/final.v $(2)/final.def $(2)/final.gds \
  $(wildcard $(KIT_DIR)/lef/*.lef $(KIT_DIR)/lib/*.lib $(KIT_DIR)/verilog/*.v)
endef

check-withdrawn: $(FLOW_DIR)/final.gds
	$(call check_withdrawn,$(SYNTH_DIR),$(FLOW_DIR))

# slew at the macro input pins against the limit of the macro's view, at both corners
# $(1) flow folder, $(2) stage whose database and extracted parasitics are read
define macro_slew
FLOW_DIR=$(1) LAYOUT_STAGE=$(2) $(call layout,scripts/macro_pin_slew.tcl) 2>&1 | tee $(1)/logs/macro_pin_slew.log \
  | grep -E "^(class|addr|din|wmask|csb|web|Error)"
endef

check-macro-slew: $(FLOW_DIR)/11_eco.odb
	$(call macro_slew,$(FLOW_DIR),11_eco)

# worst paths of each corner of the handed-off layout, timed with the parasitics of its sign-off run
PATHS_DIR = $(BUILD)/paths
paths: $(HANDOFF_STAGE)
	mkdir -p $(PATHS_DIR)
	for corner in slow:ss_100C_1v60 fast:ff_n40C_1v95; do \
	  spef=$(SIGNOFF_OUT)/parasitics/$${corner#*:}.spef; \
	  test -f $$spef || { echo "no sign-off parasitics $$spef"; exit 1; }; \
	  FLOW_DIR=$(HANDOFF_FLOW_DIR) CORNER=$${corner%%:*} SPEF=$$spef OUT=$(PATHS_DIR)/worst_$${corner%%:*}.rpt \
	    $(call layout,scripts/worst_paths.tcl) > $(PATHS_DIR)/$${corner%%:*}.log 2>&1 \
	    || { tail -3 $(PATHS_DIR)/$${corner%%:*}.log; exit 1; }; \
	  cat $(PATHS_DIR)/worst_$${corner%%:*}.rpt; \
	done

# the chain trace must fail on the layout with one spare flop stitched into a chain, both on the
# chain and on the flop's scan input
SPARE_BAD_DIR = $(BUILD)/spares-bad
.PHONY: chain-bad
$(SPARE_BAD_DIR)/chain_bad.odb: $(FLOW_DIR)/11_eco.odb tests/spares/add_spares.tcl
	mkdir -p $(@D)
	IN_ODB=$< OUT_ODB=$@ STITCH=1 $(call layout,tests/spares/add_spares.tcl) > $(@:.odb=.log) 2>&1 \
	  || { tail -3 $(@:.odb=.log); exit 1; }
	grep -E "^(spare groups|stitched)" $(@:.odb=.log)

chain-bad: $(SPARE_BAD_DIR)/chain_bad.odb
	if $(MAKE) --no-print-directory check-netlist CHECK_ODB=$< CHECK_DIR=$(SPARE_BAD_DIR)/check \
	  > $(SPARE_BAD_DIR)/check.log 2>&1; then echo "the chain trace passed a spare flop on a chain"; exit 1; fi
	grep -E "passes through spare flop|^spare flop" $(SPARE_BAD_DIR)/check.log || { tail -5 $(SPARE_BAD_DIR)/check.log; exit 1; }
	grep -q "passes through spare flop" $(SPARE_BAD_DIR)/check.log
	grep -q "^spare flop .*: SCD on" $(SPARE_BAD_DIR)/check.log
	@echo "the chain trace failed on a spare flop in a chain, as it must"

# the floorplan check must fail on the placed layout with one spare flop stitched into a chain
$(SPARE_BAD_DIR)/placed_bad.def: $(FLOW_DIR)/5_detail_place.odb tests/spares/add_spares.tcl
	mkdir -p $(@D)
	IN_ODB=$< OUT_ODB=$(@:.def=.odb) OUT_DEF=$@ STITCH=1 $(call layout,tests/spares/add_spares.tcl) > $(@:.def=.log) 2>&1 \
	  || { tail -3 $(@:.def=.log); exit 1; }
	grep -E "^stitched" $(@:.def=.log)

.PHONY: floorplan-spare-bad
floorplan-spare-bad: $(SPARE_BAD_DIR)/placed_bad.def
	if $(MAKE) --no-print-directory check-floorplan PLACED_DEF=$< > $(SPARE_BAD_DIR)/floorplan.log 2>&1; then \
	  echo "the floorplan check passed a spare flop on a chain"; exit 1; fi
	grep "FAIL spare flops" $(SPARE_BAD_DIR)/floorplan.log || { tail -5 $(SPARE_BAD_DIR)/floorplan.log; exit 1; }
	@echo "the floorplan check failed on a spare flop in a chain, as it must"

# everything from a clean checkout and the project's own checks, then the sign-off command and
# the hand-off views, which take its parasitics, with their checks
SIGNOFF_ARGS ?=
signoff: gds picture own-checks check-withdrawn check-macro-slew src links512
	signoff run signoff/htb.toml $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory handoff-compare

versions:
	$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)/*
