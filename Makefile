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
ECO_DIR = $(BUILD)/eco
ECO_FLOW_DIR = $(ECO_DIR)/flow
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
INPUT_5_detail_place = $(FLOW_DIR)/4_scan_stitch.odb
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
# The chip takes Release 1.2, the ECO's layout. Release 1.1's views are built beside them, so
# that the abstract and the clock latency can be compared.
HANDOFF_DIR = $(BUILD)/handoff
RELEASE_HANDOFF_DIR = $(BUILD)/handoff-1.1
MODES = func shift
CORNERS = slow fast
RELEASE_SIGNOFF_OUT ?= $(BUILD)/signoff/htb
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/htb_eco
SIGNOFF_OUT ?= $(ECO_SIGNOFF_OUT)
HANDOFF_FLOW_DIR = $(ECO_FLOW_DIR)
HANDOFF_STAGE = $(ECO_FLOW_DIR)/eco.odb
SIGNOFF_CONFIG = signoff/htb_eco.toml
PARASITICS = $(SIGNOFF_OUT)/parasitics
SPEF_NAMES = ss_100C_1v60.spef ff_n40C_1v95.spef
SIGNOFF_SPEF = $(addprefix $(PARASITICS)/,$(SPEF_NAMES))
RELEASE_SPEF = $(addprefix $(RELEASE_SIGNOFF_OUT)/parasitics/,$(SPEF_NAMES))

# sign-off's parasitics alone, where no sign-off run has written them
$(SIGNOFF_SPEF) &: | $(HANDOFF_STAGE) $(HANDOFF_FLOW_DIR)/final.gds
	$(PIN) signoff run $(SIGNOFF_CONFIG) --only parasitics -D build=$(BUILD) --out $(SIGNOFF_OUT) -j $(THREADS)
$(RELEASE_SPEF) &: | $(FLOW_DIR)/11_eco.odb $(FLOW_DIR)/final.gds
	$(PIN) signoff run signoff/htb.toml --only parasitics -D build=$(BUILD) --out $(RELEASE_SIGNOFF_OUT) -j $(THREADS)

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

.PHONY: release-handoff
release-handoff: $(RELEASE_HANDOFF_DIR)/done
$(RELEASE_HANDOFF_DIR)/done: $(FLOW_DIR)/11_eco.odb $(FLOW_DIR)/final.gds flow/handoff.tcl $(FUNC_SDC) $(SHIFT_SDC) $(RELEASE_SPEF)
	$(call handoff_views,$(RELEASE_HANDOFF_DIR),$(FLOW_DIR),$(RELEASE_SIGNOFF_OUT))

# each timing view read back against the port budgets; VIEWS names another folder of views
# The mean clock latency of the link registers, from the clock pin, must stay within 50 ps of
# the figure that the integration notes give the chip (Release 1.1's layout, run 22).
VIEWS ?= $(HANDOFF_DIR)
LINK_LATENCY ?= ss_100C_1v60=3.933 ff_n40C_1v95=1.447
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
paths: $(HANDOFF_FLOW_DIR)/eco.odb
	mkdir -p $(PATHS_DIR)
	for corner in slow:ss_100C_1v60 fast:ff_n40C_1v95; do \
	  spef=$(SIGNOFF_OUT)/parasitics/$${corner#*:}.spef; \
	  test -f $$spef || { echo "no sign-off parasitics $$spef"; exit 1; }; \
	  FLOW_DIR=$(HANDOFF_FLOW_DIR) CORNER=$${corner%%:*} SPEF=$$spef OUT=$(PATHS_DIR)/worst_$${corner%%:*}.rpt \
	    $(call layout,scripts/worst_paths.tcl) > $(PATHS_DIR)/$${corner%%:*}.log 2>&1 \
	    || { tail -3 $(PATHS_DIR)/$${corner%%:*}.log; exit 1; }; \
	  cat $(PATHS_DIR)/worst_$${corner%%:*}.rpt; \
	done

# everything from a clean checkout and the project's own checks, then the sign-off command on
# Release 1.4, Release 1.1 and Release 1.3, the hand-off views of Releases 1.3 and 1.4, which take
# their parasitics, and the comparisons of each release with the one before
SIGNOFF_ARGS ?=
signoff: gds picture own-checks check-withdrawn check-macro-slew eco-gds eco-picture eco-checks metal-gds metal-picture metal-checks
	signoff run signoff/htb_metal.toml $(SIGNOFF_ARGS)
	signoff run signoff/htb.toml $(SIGNOFF_ARGS)
	signoff run signoff/htb_eco.toml $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory --keep-going handoff-compare release-handoff eco-routes eco-sites eco-views eco-paths \
	  metal-handoff-compare metal-routes metal-layout metal-worst metal-views metal-paths

# functional ECO of Release 1.1
# The patches in eco/ apply to a copy of the project, which is synthesized on its own. The released
# RTL, testbench, constraints and flow stay as they are, so that the release layout above is still
# rebuilt from them and is the ECO's start.
ECO_SRC = $(ECO_DIR)/src
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_RTL = $(patsubst %,$(ECO_SRC)/%,$(RTL))

.PHONY: eco-src eco-synth
$(eval $(call content,eco_src,$(ECO_PATCHES) scripts/eco_design_paths.py $(RTL) $(wildcard tb/*.sv) $(wildcard doc/*.rst) design.json))
eco-src: $(ECO_SRC)/done
$(ECO_SRC)/done: $(STAMPS)/eco_src.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb doc design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch; done
	python3 scripts/eco_design_paths.py $(ECO_SRC)/design.json $(ECO_SRC)
	cd $(ECO_SRC) && find . -type f ! -name done | sort | xargs sha256sum > done

$(ECO_RTL) $(ECO_SRC)/design.json: $(ECO_SRC)/done ;
$(eval $(call content,eco_synth,$(ECO_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(KIT_DIR)/done))
eco-synth: $(ECO_SYNTH_DIR)/htb.v
$(ECO_SYNTH_DIR)/htb.v: $(STAMPS)/eco_synth.sum
	rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)
	printf '%s\n' $(abspath $(ECO_RTL)) > $(ECO_SYNTH_DIR)/files.txt
	$(call synthesize,$(ECO_SYNTH_DIR),$(FUNC_SDC),$(ECO_SYNTH_DIR)/files.txt) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log > /dev/null
	sha256sum $(ECO_RTL) > $(ECO_SYNTH_DIR)/rtl.sum

# The ECO starts from Release 1.1's routed and filled layout as this project rebuilds it, and
# from no other: a patch proved on another start is not that release's.
ECO_START_DIGEST = $(shell cat eco/start.sha256)

.PHONY: eco-patch eco eco-start eco-gds eco-picture
eco-patch: $(ECO_DIR)/patch/patch.tcl
$(eval $(call content,eco_patch,$(SYNTH_DIR)/htb.v $(ECO_SYNTH_DIR)/htb.v $(FLOW_DIR)/final.v eco/patch_netlist.py))
$(ECO_DIR)/patch/patch.tcl: $(STAMPS)/eco_patch.sum
	rm -rf $(@D) && mkdir -p $(@D)
	python3 eco/patch_netlist.py $(CELL_LIB) $(SYNTH_DIR)/htb.v $(ECO_SYNTH_DIR)/htb.v $(FLOW_DIR)/final.v $(@D) > $(@D)/patch.log 2>&1 \
	  || { tail -3 $(@D)/patch.log; exit 1; }
	tail -2 $(@D)/patch.log

eco: $(ECO_FLOW_DIR)/eco.odb
ECO_STAGE_SCRIPTS = eco/functional_eco.tcl eco/repair.tcl eco/sites.tcl eco/legalize.py eco/route_held.tcl eco/splice_def.py \
	eco/round.tcl eco/keep_out.tcl eco/keep_out.py eco/best_round.py eco/finish.tcl eco/keep_supplies.py eco/read_back.tcl
# ECO_KEEP_OUT=1 gives the routing session keep-out rings around the held trunk wires (off in the
# release); the stage is redone when it changes.
ECO_KEEP_OUT ?= 0
ECO_OPTIONS = $(ECO_DIR)/options.txt
$(ECO_OPTIONS): FORCE
	@mkdir -p $(@D)
	@echo "ECO_KEEP_OUT=$(ECO_KEEP_OUT)" > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@
$(eval $(call content,eco_stage,$(FLOW_DIR)/11_eco.odb $(FLOW_DIR)/final.def $(ECO_DIR)/patch/patch.tcl $(ECO_STAGE_SCRIPTS) $(ECO_OPTIONS) eco/start.sha256 flow/routing_layers.tcl $(LOAD) $(FUNC_SDC) $(SHIFT_SDC) $(KIT_DIR)/done))
define check_start
@digest=$$(sha256sum < $(FLOW_DIR)/final.def | cut -c1-64); test "$$digest" = "$(ECO_START_DIGEST)" \
  || { echo "the start $(FLOW_DIR)/final.def has digest $$digest, not Release 1.1's $(ECO_START_DIGEST)"; exit 1; }
endef

eco-start: $(FLOW_DIR)/final.def
	$(check_start)
	@echo "the start $(FLOW_DIR)/final.def is Release 1.1's"

# The stage edits the start in one session and routes the changed nets in another, in which
# every other net is held, then splices their wiring into the edited layout. Each round reads
# that layout back and repairs it for another routing pass while a margin is short, and the
# round kept is filled. The lists of each round are kept, and the kept round's become the
# stage's. Each layout of a round goes once the next step has read it (a round writes about
# 600 MB); ECO_KEEP_ROUNDS=1 keeps them.
ECO_LISTS = changed_nets.txt route_nets.tcl released_nets.txt
ECO_KEEP_ROUNDS ?= 0
$(ECO_FLOW_DIR)/eco.odb: $(STAMPS)/eco_stage.sum
	$(check_start)
	rm -rf $(ECO_FLOW_DIR) && mkdir -p $(ECO_FLOW_DIR)/logs $(ECO_FLOW_DIR)/reports
	cp $(FLOW_DIR)/11_eco.odb $(ECO_FLOW_DIR)/start.odb
	touch $(ECO_FLOW_DIR)/reports/released_nets.txt
	start=$$(date +%s); export FLOW_DIR=$(ECO_FLOW_DIR) ECO_DIR=$(ECO_DIR) STAGE=eco ECO_KEEP_ROUNDS=$(ECO_KEEP_ROUNDS) ECO_KEEP_OUT=$(ECO_KEEP_OUT); \
	reports=$(ECO_FLOW_DIR)/reports; \
	run() { log=$(ECO_FLOW_DIR)/logs/$$1.log; shift; "$$@" > $$log 2>&1 || { tail -20 $$log; exit 1; }; }; \
	drop() { test "$(ECO_KEEP_ROUNDS)" = 1 || for name in "$$@"; do rm -f $(ECO_FLOW_DIR)/$$name; done; }; \
	run eco_edit $(call layout,eco/functional_eco.tcl); \
	drop start.odb; \
	round=0; \
	while :; do \
	  ROUTE_IN=$(ECO_FLOW_DIR)/patched_$$round.def ROUTE_OUT=$(ECO_FLOW_DIR)/routed_$$round.def \
	    run eco_route_$$round $(call layout,eco/route_held.tcl); \
	  for list in $(ECO_LISTS); do cp $$reports/$$list $$reports/$$round.$$list; done; \
	  run eco_splice_$$round python3 eco/splice_def.py $(ECO_FLOW_DIR)/patched_$$round.def $(ECO_FLOW_DIR)/routed_$$round.def \
	    $$reports/changed_nets.txt $$reports/released_nets.txt $(ECO_FLOW_DIR)/spliced_$$round.def $$reports/routed_$$round.txt; \
	  drop patched_$$round.def routed_$$round.def; \
	  ROUND=$$round ROUND_IN=$(ECO_FLOW_DIR)/spliced_$$round.def run eco_round_$$round $(call layout,eco/round.tcl); \
	  test -f $(ECO_FLOW_DIR)/patched_$$((round + 1)).def || break; \
	  round=$$((round + 1)); \
	done; \
	best=$$(python3 eco/best_round.py $$reports 2> $(ECO_FLOW_DIR)/logs/eco_rounds.log); \
	echo "ECO: round $$best kept" >> $(ECO_FLOW_DIR)/logs/eco_rounds.log; \
	for list in $(ECO_LISTS); do cp $$reports/$$best.$$list $$reports/$$list; done; \
	for spliced in $(ECO_FLOW_DIR)/spliced_*.def; do \
	  test $$spliced = $(ECO_FLOW_DIR)/spliced_$$best.def || drop $$(basename $$spliced); \
	done; \
	FINISH_IN=$(ECO_FLOW_DIR)/spliced_$$best.def run eco_finish $(call layout,eco/finish.tcl); \
	run eco_supplies python3 eco/keep_supplies.py $(ECO_FLOW_DIR)/filled.def $(ECO_FLOW_DIR)/spliced_$$best.def \
	  $(ECO_FLOW_DIR)/final.def; \
	drop filled.def spliced_$$best.def legalize.in; \
	run eco_read_back $(call layout,eco/read_back.tcl); \
	echo "ECO stage: $$(( $$(date +%s) - start )) s" | tee $(ECO_FLOW_DIR)/logs/eco.log
	grep -hE "^(ECO|stage|spliced|round)" $(ECO_FLOW_DIR)/logs/eco_edit.log $(ECO_FLOW_DIR)/logs/eco_route_*.log \
	  $(ECO_FLOW_DIR)/logs/eco_splice_*.log $(ECO_FLOW_DIR)/logs/eco_round_*.log $(ECO_FLOW_DIR)/logs/eco_rounds.log \
	  $(ECO_FLOW_DIR)/logs/eco_read_back.log | tee -a $(ECO_FLOW_DIR)/logs/eco.log

eco-gds: $(ECO_FLOW_DIR)/final.gds
$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/eco.odb flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd layout_def=$(ECO_FLOW_DIR)/final.def -rd out=$@ \
		-rd lyt=$(PLATFORM_DIR)/sky130hd.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
		2>&1 | tee $(ECO_FLOW_DIR)/logs/gds.log | tail -1

# the ECO's layout with the patch's cells marked
eco-picture: $(ECO_FLOW_DIR)/final.png
$(ECO_FLOW_DIR)/final.png: $(ECO_FLOW_DIR)/final.gds eco/picture.py
	klayout -zz -r eco/picture.py -rd gds=$< -rd cells=$(ECO_FLOW_DIR)/reports/patch_cells.txt \
	  -rd spare_map=$(ECO_FLOW_DIR)/reports/spares.tsv -rd out=$@ -rd width=900 \
	  2>&1 | tee $(ECO_FLOW_DIR)/logs/picture.log | tail -1

# the routes of Release 1.1's nets after the ECO against the stage's lists of changed and
# released nets, which ECO_REPORTS may take from another folder
ECO_ROUTES_DIR = $(ECO_DIR)/routes
ECO_REPORTS ?= $(ECO_FLOW_DIR)/reports
ROUTE_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(KIT_DIR)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
compare_routes = $(PIN) python3 eco/compare_routes.py $(FLOW_DIR)/final.def $(1) $(ECO_REPORTS) \
  $(ECO_SIGNOFF_OUT)/report.json $(2) $(ROUTE_LEFS)

.PHONY: eco-routes eco-routes-bad
eco-routes: $(ECO_FLOW_DIR)/eco.odb eco/compare_routes.py eco/def_nets.py
	$(call compare_routes,$(ECO_FLOW_DIR)/final.def,$(ECO_ROUTES_DIR))

# the comparison must fail, and with exit 1, on a copy with a held net's wire moved and on one
# with a held net moved into SPECIALNETS
ECO_ROUTES_BAD = $(ECO_DIR)/routes-bad
define routes_must_fail
@status=0; $(call compare_routes,$(ECO_ROUTES_BAD)/$(1).def,$(ECO_ROUTES_BAD)/$(1)) > $(ECO_ROUTES_BAD)/$(1).log 2>&1 \
  || status=$$?; \
  if [ $$status != 1 ]; then tail -3 $(ECO_ROUTES_BAD)/$(1).log; echo "eco-routes-bad: $(1).def gave exit $$status"; exit 1; fi; \
  grep -m1 "$(2)" $(ECO_ROUTES_BAD)/$(1).log \
  || { tail -3 $(ECO_ROUTES_BAD)/$(1).log; echo "eco-routes-bad: $(1).def failed without '$(2)'"; exit 1; }
endef

eco-routes-bad: eco-routes eco/bad_routes.py
	rm -rf $(ECO_ROUTES_BAD) && mkdir -p $(ECO_ROUTES_BAD)
	$(PIN) python3 eco/bad_routes.py $(ECO_FLOW_DIR)/final.def $(ECO_ROUTES_DIR) $(ECO_ROUTES_BAD)
	$(call routes_must_fail,moved_wire,routed differently and not listed)
	$(call routes_must_fail,special,SPECIALNETS changed)
	rm -f $(ECO_ROUTES_BAD)/*.def
	@echo "eco-routes-bad: the comparison failed on both copies, as it must"

# the ECO's new cells against the held wires, read from the start's DEF, and against the rows, the
# other cells and the tie cells' free sites
ECO_SITES_DIR = $(ECO_DIR)/sites
SITE_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(ROUTE_LEFS)
check_sites = $(PIN) python3 eco/check_sites.py $(FLOW_DIR)/final.def $(1) $(2) $(SITE_LEFS)

.PHONY: eco-sites eco-sites-bad
eco-sites: $(ECO_FLOW_DIR)/eco.odb eco/check_sites.py eco/def_nets.py
	mkdir -p $(ECO_SITES_DIR)
	$(call check_sites,$(ECO_FLOW_DIR)/final.def,$(ECO_REPORTS)) | tee $(ECO_SITES_DIR)/sites.rpt

# The check must fail with exit 1 on a copy with one new cell moved under a held met1 wire, naming
# the cell and that wire's net, and with exit 2 on a list of changed nets with an unparsed line.
ECO_SITES_BAD = $(ECO_DIR)/sites-bad
eco-sites-bad: $(ECO_FLOW_DIR)/eco.odb eco/check_sites.py eco/bad_sites.py eco/def_nets.py
	rm -rf $(ECO_SITES_BAD) && mkdir -p $(ECO_SITES_BAD)/reports
	$(PIN) python3 eco/bad_sites.py $(FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.def $(ECO_REPORTS) $(ECO_SITES_BAD) $(SITE_LEFS)
	@status=0; $(call check_sites,$(ECO_SITES_BAD)/moved.def,$(ECO_REPORTS)) > $(ECO_SITES_BAD)/moved.log || status=$$?; \
	  if [ $$status != 1 ]; then tail -3 $(ECO_SITES_BAD)/moved.log; echo "eco-sites-bad: the moved cell gave exit $$status"; exit 1; fi; \
	  grep "^FAIL" $(ECO_SITES_BAD)/moved.log | grep -F "$$(sed -n 1p $(ECO_SITES_BAD)/expected.txt)" \
	    | grep -F "$$(sed -n 2p $(ECO_SITES_BAD)/expected.txt)" \
	  || { tail -3 $(ECO_SITES_BAD)/moved.log; echo "eco-sites-bad: no failure names the moved cell and the wire's net"; exit 1; }
	cp $(ECO_REPORTS)/released_nets.txt $(ECO_SITES_BAD)/reports/
	{ cat $(ECO_REPORTS)/changed_nets.txt; echo "unparsed"; } > $(ECO_SITES_BAD)/reports/changed_nets.txt
	@status=0; $(call check_sites,$(ECO_FLOW_DIR)/final.def,$(ECO_SITES_BAD)/reports) > $(ECO_SITES_BAD)/unparsed.log || status=$$?; \
	  if [ $$status != 2 ]; then tail -3 $(ECO_SITES_BAD)/unparsed.log; echo "eco-sites-bad: the unparsed list gave exit $$status"; exit 1; fi; \
	  grep -m1 "cannot read the inputs: .*unreadable line: unparsed" $(ECO_SITES_BAD)/unparsed.log \
	  || { tail -3 $(ECO_SITES_BAD)/unparsed.log; echo "eco-sites-bad: the unparsed list failed otherwise"; exit 1; }
	rm -f $(ECO_SITES_BAD)/moved.def
	@echo "eco-sites-bad: the check failed on the moved cell and on the unparsed list, as it must"

# the 20 worst paths before and after the ECO, each layout on its own sign-off parasitics, with
# the cause of each move
ECO_PATHS_DIR = $(ECO_DIR)/paths
.PHONY: eco-paths eco-views
eco-paths: eco-routes $(ECO_FLOW_DIR)/eco.odb eco/paths.tcl eco/compare_paths.py
	mkdir -p $(ECO_PATHS_DIR)/before $(ECO_PATHS_DIR)/after
	for side in before:$(FLOW_DIR):$(RELEASE_SIGNOFF_OUT) after:$(ECO_FLOW_DIR):$(ECO_SIGNOFF_OUT); do \
	  IFS=: read -r name flow out <<< "$$side"; \
	  for corner in slow:ss_100C_1v60 fast:ff_n40C_1v95; do \
	    spef=$$out/parasitics/$${corner#*:}.spef; \
	    test -f $$spef || { echo "no sign-off parasitics $$spef"; exit 1; }; \
	    FLOW_DIR=$$flow CORNER=$${corner%%:*} SPEF=$$spef OUT=$(ECO_PATHS_DIR)/$$name/paths_$${corner%%:*}.tsv \
	      $(call layout,eco/paths.tcl) > $(ECO_PATHS_DIR)/$$name/$${corner%%:*}.log 2>&1 \
	      || { tail -3 $(ECO_PATHS_DIR)/$$name/$${corner%%:*}.log; exit 1; }; \
	  done; \
	done
	$(PIN) python3 eco/compare_paths.py $(ECO_PATHS_DIR)/before $(ECO_PATHS_DIR)/after \
	  $(ECO_FLOW_DIR)/reports/patch_cells.txt $(ECO_FLOW_DIR)/reports/loaded_cells.txt $(ECO_ROUTES_DIR) \
	  $(ECO_FLOW_DIR)/final.def $(ECO_PATHS_DIR)/compare.rpt

# the ECO's abstract and the clock arrival at each register against Release 1.1's
eco-views: $(HANDOFF_DIR)/done $(RELEASE_HANDOFF_DIR)/done eco/compare_views.py
	python3 eco/compare_views.py $(RELEASE_HANDOFF_DIR) $(HANDOFF_DIR) | tee $(ECO_DIR)/views.rpt

# the same comparison of the ECO's views with copies of themselves
# The unchanged copy must pass. The comparison must fail on a copy with one link register 12 ps
# late, one left out of the arrival file, one arrival that cannot be read, and no arrival file.
VIEWS_BAD_DIR = $(ECO_DIR)/views-bad
.PHONY: eco-views-bad
eco-views-bad: $(HANDOFF_DIR)/done eco/compare_views.py
	rm -rf $(VIEWS_BAD_DIR)
	for name in same late missing unread absent; do \
	  mkdir -p $(VIEWS_BAD_DIR)/$$name; \
	  cp $(HANDOFF_DIR)/htb.lef $(HANDOFF_DIR)/htb_clock_latency.rpt $(VIEWS_BAD_DIR)/$$name/; \
	done
	cp $(HANDOFF_DIR)/htb_clock_arrivals.tsv $(VIEWS_BAD_DIR)/same/
	awk -F'\t' -v OFS='\t' '!done && $$1 == "func" && $$2 == "ss_100C_1v60" && $$5 == "link" { $$6 = sprintf("%.5f", $$6 + 0.012); done = 1 } { print }' \
	  $(HANDOFF_DIR)/htb_clock_arrivals.tsv > $(VIEWS_BAD_DIR)/late/htb_clock_arrivals.tsv
	awk -F'\t' '!done && $$1 == "func" && $$2 == "ss_100C_1v60" && $$5 == "link" { done = 1; next } { print }' \
	  $(HANDOFF_DIR)/htb_clock_arrivals.tsv > $(VIEWS_BAD_DIR)/missing/htb_clock_arrivals.tsv
	awk -F'\t' -v OFS='\t' 'NR == 2 { $$6 = "-" } { print }' \
	  $(HANDOFF_DIR)/htb_clock_arrivals.tsv > $(VIEWS_BAD_DIR)/unread/htb_clock_arrivals.tsv
	python3 eco/compare_views.py $(HANDOFF_DIR) $(VIEWS_BAD_DIR)/same > $(VIEWS_BAD_DIR)/same.log \
	  || { cat $(VIEWS_BAD_DIR)/same.log; echo "eco-views-bad: the unchanged copy failed"; exit 1; }
	for case in "late:worst +12.0 ps  FAIL 1 over 10 ps" "missing:arrivals.tsv has [0-9]* links in func ss_100C_1v60 clk" \
	    "unread:cannot read" "absent:cannot open"; do \
	  name=$${case%%:*}; log=$(VIEWS_BAD_DIR)/$$name.log; \
	  if python3 eco/compare_views.py $(HANDOFF_DIR) $(VIEWS_BAD_DIR)/$$name > $$log; then \
	    cat $$log; echo "eco-views-bad: the $$name copy passed"; exit 1; \
	  fi; \
	  grep -m1 -- "$${case#*:}" $$log || { cat $$log; echo "eco-views-bad: the $$name copy failed otherwise"; exit 1; }; \
	done
	@echo "eco-views-bad: the comparison failed as it must on every bad copy"

# the project's own checks on the patched layout: scan shift through every chain, reset from an
# unknown state on the copy's RTL and on the patched netlist, equivalence with the copy's RTL,
# the withdrawn macro and the slew at the macro input pins
# $(1) targets, $(2) database, $(3) checks folder
define eco_own_checks
$(MAKE) --no-print-directory $(1) \
  CHECK_ODB=$(2) CHECK_DIR=$(3) RTL="$(ECO_RTL)" \
  XPROP_NETLIST=$(3)/netlist/htb.v SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_STAMP=$(ECO_SYNTH_DIR)/rtl.sum
endef

.PHONY: eco-checks eco-check-withdrawn eco-check-macro-slew
eco-checks: $(ECO_FLOW_DIR)/eco.odb eco-check-withdrawn eco-check-macro-slew
	$(call eco_own_checks,scan-shift reset-x-rtl reset-x-netlist equivalence,$(ECO_FLOW_DIR)/eco.odb,$(ECO_DIR)/checks)

eco-check-withdrawn: $(ECO_FLOW_DIR)/final.gds
	$(call check_withdrawn,$(ECO_SYNTH_DIR),$(ECO_FLOW_DIR))

eco-check-macro-slew: $(ECO_FLOW_DIR)/eco.odb
	$(call macro_slew,$(ECO_FLOW_DIR),eco)

# the ECO's layout with 24 groups of spare cells, for the checks of a netlist with spares
# A layout that holds its own spares is written again unchanged.
SPARE_DIR = $(ECO_DIR)/spares
define add_spares
mkdir -p $(@D)
IN_ODB=$< OUT_ODB=$@ STITCH=$(1) $(call layout,tests/spares/add_spares.tcl) > $(@:.odb=.log) 2>&1 \
  || { tail -3 $(@:.odb=.log); exit 1; }
grep -E "^(spare groups|stitched)" $(@:.odb=.log)
endef

$(SPARE_DIR)/spares.odb: $(ECO_FLOW_DIR)/eco.odb tests/spares/add_spares.tcl
	$(call add_spares,0)

$(SPARE_DIR)/chain_bad.odb: $(ECO_FLOW_DIR)/eco.odb tests/spares/add_spares.tcl
	$(call add_spares,1)

.PHONY: eco-spare-checks eco-chain-bad
eco-spare-checks: $(SPARE_DIR)/spares.odb
	$(call eco_own_checks,scan-shift reset-x-netlist equivalence,$<,$(SPARE_DIR)/checks)

# the chain trace must fail on a layout with one spare flop stitched into a chain, both on the
# chain and on the flop's scan input
eco-chain-bad: $(SPARE_DIR)/chain_bad.odb
	if $(MAKE) --no-print-directory check-netlist CHECK_ODB=$< CHECK_DIR=$(SPARE_DIR)/chain_bad \
	  > $(SPARE_DIR)/chain_bad_check.log 2>&1; then echo "the chain trace passed a spare flop on a chain"; exit 1; fi
	grep -E "passes through spare flop|^spare flop" $(SPARE_DIR)/chain_bad_check.log || { tail -5 $(SPARE_DIR)/chain_bad_check.log; exit 1; }
	grep -q "passes through spare flop" $(SPARE_DIR)/chain_bad_check.log
	grep -q "^spare flop .*: SCD on" $(SPARE_DIR)/chain_bad_check.log
	@echo "the chain trace failed on a spare flop in a chain, as it must"

# metal-only change on Release 1.3
# The patches in eco/metal/ apply to the ECO copy after Release 1.2's, so that the copy holds both
# changes and is synthesized on its own. The released files and Release 1.2's patches stay as
# they are.
METAL_DIR = $(BUILD)/metal
METAL_SRC = $(METAL_DIR)/src
METAL_SYNTH_DIR = $(METAL_DIR)/synth
METAL_PATCHES = $(sort $(wildcard eco/metal/*.patch))
METAL_RTL = $(patsubst %,$(METAL_SRC)/%,$(RTL))

.PHONY: metal-src metal-synth metal-bench metal-mutants
$(eval $(call content,metal_src,$(ECO_PATCHES) $(METAL_PATCHES) scripts/eco_design_paths.py $(RTL) $(wildcard tb/*.sv) $(wildcard doc/*.rst) design.json))
metal-src: $(METAL_SRC)/done
$(METAL_SRC)/done: $(STAMPS)/metal_src.sum
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cp -r rtl tb doc design.json $(METAL_SRC)/
	for patch in $(ECO_PATCHES) $(METAL_PATCHES); do patch -p1 -s -d $(METAL_SRC) --no-backup-if-mismatch < $$patch; done
	python3 scripts/eco_design_paths.py $(METAL_SRC)/design.json $(METAL_SRC)
	cd $(METAL_SRC) && find . -type f ! -name done | sort | xargs sha256sum > done

$(METAL_RTL) $(METAL_SRC)/design.json: $(METAL_SRC)/done ;
$(eval $(call content,metal_synth,$(METAL_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(KIT_DIR)/done))
metal-synth: $(METAL_SYNTH_DIR)/htb.v
$(METAL_SYNTH_DIR)/htb.v: $(STAMPS)/metal_synth.sum
	rm -rf $(METAL_SYNTH_DIR) && mkdir -p $(METAL_SYNTH_DIR)
	printf '%s\n' $(abspath $(METAL_RTL)) > $(METAL_SYNTH_DIR)/files.txt
	$(call synthesize,$(METAL_SYNTH_DIR),$(FUNC_SDC),$(METAL_SYNTH_DIR)/files.txt) 2>&1 | tee $(METAL_SYNTH_DIR)/synth.log > /dev/null
	sha256sum $(METAL_RTL) > $(METAL_SYNTH_DIR)/rtl.sum

# the copy's bench, every run, as sign-off builds it
METAL_BENCH_DIR = $(METAL_DIR)/bench
metal-bench: $(METAL_SRC)/done
	$(PIN) $(MAKE) --no-print-directory bench-verilator DESIGN_JSON=$(METAL_SRC)/design.json BENCH_DIR=$(METAL_BENCH_DIR)

# The copy's bench must fail on each mutant of the revision and of STATUS, each a copy of the
# patched RTL that differs from it in one line: the revision left at 0x01, bit 0 of it left at 1,
# bit 1 of it left at 0, and STATUS[1] stuck at 1. The mutants build in parallel under make -j.
METAL_MUTANT_DIR = $(METAL_DIR)/mutants
METAL_MUTANTS = revision_old revision_bit_0 revision_bit_1 status_bit_1
MUTANT_revision_old = "s/DESIGN_ID = 32'h4854_4202;/DESIGN_ID = 32'h4854_4201;/"
MUTANT_revision_bit_0 = "s/DESIGN_ID = 32'h4854_4202;/DESIGN_ID = 32'h4854_4203;/"
MUTANT_revision_bit_1 = "s/DESIGN_ID = 32'h4854_4202;/DESIGN_ID = 32'h4854_4200;/"
MUTANT_status_bit_1 = "s/read_value\[0\] = core_ready;/read_value[1:0] = {1'b1, core_ready};/"

$(METAL_MUTANT_DIR)/%/verdict: $(METAL_SRC)/done tools/bench.mk
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/design.json $(@D)/
	sed -i $(MUTANT_$*) $(@D)/rtl/htb_config.sv
	test "$$(diff $(METAL_SRC)/rtl/htb_config.sv $(@D)/rtl/htb_config.sv | grep -c '^[<>]')" = 2
	sed -i 's|$(METAL_SRC)/|$(@D)/|g' $(@D)/design.json
	$(PIN) $(MAKE) --no-print-directory bench-verilator DESIGN_JSON=$(@D)/design.json BENCH_DIR=$(@D)/bench \
	  > $(@D)/bench.log 2>&1 || true
	test -x $(@D)/bench/verilator/Vhtb_tb || { tail -5 $(@D)/bench/verilator.log; exit 1; }
	{ grep "^FAIL" $(@D)/bench.log || echo "survived"; } | sed 's/^/$*: /' > $@

metal-mutants: metal-bench $(addprefix $(METAL_MUTANT_DIR)/,$(addsuffix /verdict,$(METAL_MUTANTS)))
	cat $(filter %/verdict,$^)
	! grep -l survived $(filter %/verdict,$^)
	@echo "metal-mutants: the bench failed on every mutant, as it must"

# Release 1.4 in the metal masks alone, on Release 1.3's final layout and its spare cells
# eco/metal/change.tcl names every pin that moves. The edit session refuses a changed start net
# on the start's worst paths or on a clock, and any cell added, removed, resized or moved; the
# routing session of the functional ECO routes the changed nets alone, with keep-out rings round
# the held trunk wires. METAL_CHANGE names another change, such as those in eco/metal/attempts.
METAL_FLOW_DIR = $(METAL_DIR)/flow
METAL_CHANGE ?= eco/metal/change.tcl
METAL_START_DIGEST = $(shell cat eco/metal/start.sha256)
METAL_SIGNOFF_OUT ?= $(BUILD)/signoff/htb_metal
METAL_HANDOFF_DIR = $(BUILD)/handoff-1.4
METAL_STAGE_SCRIPTS = eco/metal/feasibility.py eco/def_nets.py eco/metal/edit.tcl eco/metal/slack.tcl eco/metal/clock_caps.tcl \
	eco/metal/read_back.tcl eco/repair.tcl eco/sites.tcl eco/route_held.tcl \
	eco/keep_out.tcl eco/keep_out.py eco/splice_def.py

.PHONY: metal metal-start metal-gds metal-picture metal-layout metal-layout-bad metal-tap-bad metal-routes \
	metal-routes-bad metal-paths metal-views metal-checks metal-handoff metal-handoff-compare
$(ECO_FLOW_DIR)/final.def: $(ECO_FLOW_DIR)/eco.odb ;
# METAL_KEEP_OUT=0 takes the keep-out rings away, to measure what they cost and save.
METAL_KEEP_OUT ?= 1
METAL_OPTIONS = $(METAL_DIR)/options.txt
$(METAL_OPTIONS): FORCE
	@mkdir -p $(@D)
	@echo "METAL_KEEP_OUT=$(METAL_KEEP_OUT)" > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@
$(eval $(call content,metal_stage,$(ECO_FLOW_DIR)/final.def $(METAL_CHANGE) $(METAL_STAGE_SCRIPTS) $(METAL_OPTIONS) \
	eco/metal/start.sha256 flow/routing_layers.tcl $(LOAD) $(FUNC_SDC) $(SHIFT_SDC) $(KIT_DIR)/done))
define check_metal_start
@digest=$$(sha256sum < $(ECO_FLOW_DIR)/final.def | cut -c1-64); test "$$digest" = "$(METAL_START_DIGEST)" \
  || { echo "the start $(ECO_FLOW_DIR)/final.def has digest $$digest, not Release 1.3's $(METAL_START_DIGEST)"; exit 1; }
endef

metal-start: $(ECO_FLOW_DIR)/final.def
	$(check_metal_start)
	@echo "the start $(ECO_FLOW_DIR)/final.def is Release 1.3's"

metal: $(METAL_FLOW_DIR)/metal.odb
$(METAL_FLOW_DIR)/metal.odb: $(STAMPS)/metal_stage.sum
	$(check_metal_start)
	rm -rf $(METAL_FLOW_DIR) && mkdir -p $(METAL_FLOW_DIR)/logs $(METAL_FLOW_DIR)/reports
	start=$$(date +%s); export FLOW_DIR=$(METAL_FLOW_DIR) START_DEF=$(ECO_FLOW_DIR)/final.def METAL_CHANGE=$(METAL_CHANGE) \
	  STAGE=metal ECO_KEEP_OUT=$(METAL_KEEP_OUT); \
	run() { log=$(METAL_FLOW_DIR)/logs/$$1.log; shift; "$$@" > $$log 2>&1 || { tail -20 $$log; exit 1; }; }; \
	run feasibility env PYTHONPATH=eco python3 eco/metal/feasibility.py $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/reports/spares.tsv \
	  $(METAL_CHANGE) $(CELL_LIB) $(METAL_FLOW_DIR)/reports/feasibility.tsv; \
	run edit $(call layout,eco/metal/edit.tcl); \
	ROUTE_IN=$(METAL_FLOW_DIR)/patched.def ROUTE_OUT=$(METAL_FLOW_DIR)/routed.def run route $(call layout,eco/route_held.tcl); \
	if grep -q . $(METAL_FLOW_DIR)/reports/diodes.txt; then echo "the routing session placed diodes: $$(cat $(METAL_FLOW_DIR)/reports/diodes.txt)"; exit 1; fi; \
	run splice python3 eco/splice_def.py $(METAL_FLOW_DIR)/patched.def $(METAL_FLOW_DIR)/routed.def \
	  $(METAL_FLOW_DIR)/reports/changed_nets.txt $(METAL_FLOW_DIR)/reports/released_nets.txt $(METAL_FLOW_DIR)/final.def \
	  $(METAL_FLOW_DIR)/reports/routed.txt; \
	rm -f $(METAL_FLOW_DIR)/patched.def $(METAL_FLOW_DIR)/routed.def $(METAL_FLOW_DIR)/keep_out.in $(METAL_FLOW_DIR)/keep_out.out; \
	run read_back $(call layout,eco/metal/read_back.tcl); \
	ln -f $(METAL_FLOW_DIR)/metal.odb $(METAL_FLOW_DIR)/11_eco.odb; \
	echo "metal stage: $$(( $$(date +%s) - start )) s" | tee $(METAL_FLOW_DIR)/logs/metal.log
	grep -hE "^(change:.*(nets|spare)|ECO|spliced|stage)" $(METAL_FLOW_DIR)/logs/edit.log $(METAL_FLOW_DIR)/logs/route.log \
	  $(METAL_FLOW_DIR)/logs/splice.log $(METAL_FLOW_DIR)/logs/read_back.log | tee -a $(METAL_FLOW_DIR)/logs/metal.log

metal-gds: $(METAL_FLOW_DIR)/final.gds
$(METAL_FLOW_DIR)/final.gds: $(METAL_FLOW_DIR)/metal.odb flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd layout_def=$(METAL_FLOW_DIR)/final.def -rd out=$@ \
		-rd lyt=$(PLATFORM_DIR)/sky130hd.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
		2>&1 | tee $(METAL_FLOW_DIR)/logs/gds.log | tail -1

# the layout with the used spares marked, on Release 1.3's spare groups, whole and round group 11
metal-picture: $(METAL_FLOW_DIR)/final.png $(METAL_FLOW_DIR)/group_11.png
$(METAL_FLOW_DIR)/final.png: $(METAL_FLOW_DIR)/final.gds eco/picture.py
	klayout -zz -r eco/picture.py -rd gds=$< -rd cells=$(METAL_FLOW_DIR)/reports/patch_cells.txt \
	  -rd spare_map=$(ECO_FLOW_DIR)/reports/spares.tsv -rd out=$@ -rd width=900 \
	  2>&1 | tee $(METAL_FLOW_DIR)/logs/picture.log | tail -1
$(METAL_FLOW_DIR)/group_11.png: $(METAL_FLOW_DIR)/final.gds eco/picture.py
	klayout -zz -r eco/picture.py -rd gds=$< -rd cells=$(METAL_FLOW_DIR)/reports/patch_cells.txt \
	  -rd spare_map=$(ECO_FLOW_DIR)/reports/spares.tsv -rd out=$@ -rd width=600 -rd window=760,470,1080,670 \
	  2>&1 | tee $(METAL_FLOW_DIR)/logs/picture_group_11.log | tail -1

# every start cell, fill included, in its place, no li1 wire and nothing on via4 or met5 changed,
# and the masks that the change touches
METAL_LAYOUT_DIR = $(METAL_DIR)/layout
check_metal_layout = $(PIN) env PYTHONPATH=eco python3 eco/metal/check_layout.py $(ECO_FLOW_DIR)/final.def $(1) \
  $(METAL_FLOW_DIR)/reports $(2) $(SITE_LEFS)
metal-layout: $(METAL_FLOW_DIR)/metal.odb eco/metal/check_layout.py
	$(call check_metal_layout,$(METAL_FLOW_DIR)/final.def,$(METAL_LAYOUT_DIR))

# The check must fail with exit 1 on a copy with one start cell moved a site.
metal-layout-bad: $(METAL_FLOW_DIR)/metal.odb eco/metal/check_layout.py
	rm -rf $(METAL_LAYOUT_DIR)-bad && mkdir -p $(METAL_LAYOUT_DIR)-bad
	awk '/^COMPONENTS / { cells = 1 } cells && !done && /_093466_ .* PLACED \( [0-9]+ / { \
	  match($$0, /PLACED \( [0-9]+/); x = substr($$0, RSTART + 9, RLENGTH - 9); sub(/PLACED \( [0-9]+/, "PLACED ( " x + 460); done = 1 } { print }' \
	  $(METAL_FLOW_DIR)/final.def > $(METAL_LAYOUT_DIR)-bad/moved.def
	@status=0; $(call check_metal_layout,$(METAL_LAYOUT_DIR)-bad/moved.def,$(METAL_LAYOUT_DIR)-bad) \
	  > $(METAL_LAYOUT_DIR)-bad/moved.log 2>&1 || status=$$?; rm -f $(METAL_LAYOUT_DIR)-bad/moved.def; \
	  if [ $$status != 1 ]; then tail -3 $(METAL_LAYOUT_DIR)-bad/moved.log; echo "metal-layout-bad: the moved cell gave exit $$status"; exit 1; fi; \
	  grep -m1 "FAIL 1 cells moved: _093466_" $(METAL_LAYOUT_DIR)-bad/moved.log \
	  || { tail -3 $(METAL_LAYOUT_DIR)-bad/moved.log; echo "metal-layout-bad: the moved cell failed otherwise"; exit 1; }
	@echo "metal-layout-bad: the check failed on the moved cell, as it must"

# The edit session must refuse a change that taps a net of the start's worst paths.
metal-tap-bad: $(ECO_FLOW_DIR)/final.def eco/metal/edit.tcl tests/metal/bad_tap.tcl
	rm -rf $(METAL_DIR)/tap-bad && mkdir -p $(METAL_DIR)/tap-bad/reports
	@if FLOW_DIR=$(METAL_DIR)/tap-bad START_DEF=$(ECO_FLOW_DIR)/final.def METAL_CHANGE=tests/metal/bad_tap.tcl STAGE=metal \
	  $(call layout,eco/metal/edit.tcl) > $(METAL_DIR)/tap-bad/edit.log 2>&1; then \
	  echo "metal-tap-bad: the edit session took a tap on a worst path"; exit 1; fi
	grep -m1 "alters the pins of clock nets or nets of the start's worst paths: u_config.access_read_data\[1\]" \
	  $(METAL_DIR)/tap-bad/edit.log || { tail -3 $(METAL_DIR)/tap-bad/edit.log; exit 1; }
	rm -f $(METAL_DIR)/tap-bad/*.spef
	@echo "metal-tap-bad: the edit session refused the tap, as it must"

# the change's start nets against the nets of Release 1.3's 200 worst endpoints and 200 worst
# paths in each mode, corner and check, timed on Release 1.3's sign-off parasitics; the check must
# fail on a list with a net of the worst setup path added
METAL_WORST_DIR = $(METAL_DIR)/worst
metal-worst: $(METAL_FLOW_DIR)/metal.odb eco/metal/worst_paths.tcl eco/metal/check_worst.py
	rm -rf $(METAL_WORST_DIR) && mkdir -p $(METAL_WORST_DIR)/bad
	for mode in func shift; do for corner in ss_100C_1v60 ff_n40C_1v95; do for check in max min; do \
	  name=$${mode}_$${corner}_$$check; spef=$(ECO_SIGNOFF_OUT)/parasitics/$$corner.spef; \
	  test -f $$spef || { echo "no sign-off parasitics $$spef"; exit 1; }; \
	  START_ODB=$(ECO_FLOW_DIR)/eco.odb MODE=$$mode CORNER=$$corner CHECK=$$check SPEF=$$spef \
	    OUT=$(METAL_WORST_DIR)/$$name.tsv $(call layout,eco/metal/worst_paths.tcl) > $(METAL_WORST_DIR)/bad/$$name.log 2>&1 \
	    || { tail -3 $(METAL_WORST_DIR)/bad/$$name.log; exit 1; }; \
	done; done; done
	$(PIN) python3 eco/metal/check_worst.py $(METAL_WORST_DIR) $(METAL_FLOW_DIR)/reports/changed_nets.txt \
	  | tee $(METAL_WORST_DIR)/check.rpt
	{ cat $(METAL_FLOW_DIR)/reports/changed_nets.txt; echo "u_config.access_read_data[12] tap"; } > $(METAL_WORST_DIR)/bad/changed_nets.txt
	@if $(PIN) python3 eco/metal/check_worst.py $(METAL_WORST_DIR) $(METAL_WORST_DIR)/bad/changed_nets.txt \
	  > $(METAL_WORST_DIR)/bad/check.log; then echo "metal-worst: the check passed a net of the worst path"; exit 1; fi
	grep -m1 "FAIL changed start net u_config.access_read_data\[12\]" $(METAL_WORST_DIR)/bad/check.log
	@echo "metal-worst: the check failed on the added net, as it must"

# the routes of Release 1.3's nets after the change against the stage's list of changed nets
METAL_ROUTES_DIR = $(METAL_DIR)/routes
compare_metal_routes = $(PIN) python3 eco/compare_routes.py $(ECO_FLOW_DIR)/final.def $(1) $(METAL_FLOW_DIR)/reports \
  $(METAL_SIGNOFF_OUT)/report.json $(2) $(ROUTE_LEFS)
metal-routes: $(METAL_FLOW_DIR)/metal.odb eco/compare_routes.py eco/def_nets.py
	$(call compare_metal_routes,$(METAL_FLOW_DIR)/final.def,$(METAL_ROUTES_DIR))

METAL_ROUTES_BAD = $(METAL_DIR)/routes-bad
define metal_routes_must_fail
@status=0; $(call compare_metal_routes,$(METAL_ROUTES_BAD)/$(1).def,$(METAL_ROUTES_BAD)/$(1)) > $(METAL_ROUTES_BAD)/$(1).log 2>&1 \
  || status=$$?; \
  if [ $$status != 1 ]; then tail -3 $(METAL_ROUTES_BAD)/$(1).log; echo "metal-routes-bad: $(1).def gave exit $$status"; exit 1; fi; \
  grep -m1 "$(2)" $(METAL_ROUTES_BAD)/$(1).log \
  || { tail -3 $(METAL_ROUTES_BAD)/$(1).log; echo "metal-routes-bad: $(1).def failed without '$(2)'"; exit 1; }
endef

metal-routes-bad: metal-routes eco/bad_routes.py
	rm -rf $(METAL_ROUTES_BAD) && mkdir -p $(METAL_ROUTES_BAD)
	$(PIN) python3 eco/bad_routes.py $(METAL_FLOW_DIR)/final.def $(METAL_ROUTES_DIR) $(METAL_ROUTES_BAD)
	$(call metal_routes_must_fail,moved_wire,routed differently and not listed)
	$(call metal_routes_must_fail,special,SPECIALNETS changed)
	rm -f $(METAL_ROUTES_BAD)/*.def
	@echo "metal-routes-bad: the comparison failed on both copies, as it must"

# the 20 worst paths of Release 1.3 and 1.4, each on its own sign-off parasitics
METAL_PATHS_DIR = $(METAL_DIR)/paths
metal-paths: metal-routes $(METAL_FLOW_DIR)/metal.odb eco/paths.tcl eco/compare_paths.py
	mkdir -p $(METAL_PATHS_DIR)/before $(METAL_PATHS_DIR)/after
	for side in before:$(ECO_FLOW_DIR):$(ECO_SIGNOFF_OUT) after:$(METAL_FLOW_DIR):$(METAL_SIGNOFF_OUT); do \
	  IFS=: read -r name flow out <<< "$$side"; \
	  for corner in slow:ss_100C_1v60 fast:ff_n40C_1v95; do \
	    spef=$$out/parasitics/$${corner#*:}.spef; \
	    test -f $$spef || { echo "no sign-off parasitics $$spef"; exit 1; }; \
	    FLOW_DIR=$$flow CORNER=$${corner%%:*} SPEF=$$spef OUT=$(METAL_PATHS_DIR)/$$name/paths_$${corner%%:*}.tsv \
	      $(call layout,eco/paths.tcl) > $(METAL_PATHS_DIR)/$$name/$${corner%%:*}.log 2>&1 \
	      || { tail -3 $(METAL_PATHS_DIR)/$$name/$${corner%%:*}.log; exit 1; }; \
	  done; \
	done
	$(PIN) python3 eco/compare_paths.py $(METAL_PATHS_DIR)/before $(METAL_PATHS_DIR)/after \
	  $(METAL_FLOW_DIR)/reports/patch_cells.txt $(METAL_FLOW_DIR)/reports/loaded_cells.txt $(METAL_ROUTES_DIR) \
	  $(METAL_FLOW_DIR)/final.def $(METAL_PATHS_DIR)/compare.rpt

# hand-off views of Release 1.4, from its sign-off run, and the comparisons of Release 1.3's
METAL_HANDOFF = HANDOFF_DIR=$(METAL_HANDOFF_DIR) VIEWS=$(METAL_HANDOFF_DIR) HANDOFF_FLOW_DIR=$(METAL_FLOW_DIR) \
  HANDOFF_STAGE=$(METAL_FLOW_DIR)/metal.odb SIGNOFF_OUT=$(METAL_SIGNOFF_OUT) SIGNOFF_CONFIG=signoff/htb_metal.toml
metal-handoff: $(METAL_FLOW_DIR)/metal.odb $(METAL_FLOW_DIR)/final.gds
	$(MAKE) --no-print-directory handoff $(METAL_HANDOFF)

metal-handoff-compare: metal-handoff
	$(MAKE) --no-print-directory handoff-compare $(METAL_HANDOFF)

# Release 1.4's abstract and the clock arrival at each register against Release 1.3's
metal-views: $(HANDOFF_DIR)/done metal-handoff eco/compare_views.py
	python3 eco/compare_views.py $(HANDOFF_DIR) $(METAL_HANDOFF_DIR) "Release 1.3" "Release 1.4" | tee $(METAL_DIR)/views.rpt

# scan shift, reset from an unknown state and equivalence on Release 1.4's layout and the copy's
# RTL, the withdrawn macro and the slew at the macro input pins
metal-checks: $(METAL_FLOW_DIR)/final.gds $(METAL_SYNTH_DIR)/htb.v
	$(MAKE) --no-print-directory scan-shift reset-x-rtl reset-x-netlist equivalence \
	  CHECK_ODB=$(METAL_FLOW_DIR)/metal.odb CHECK_DIR=$(METAL_DIR)/checks RTL="$(METAL_RTL)" \
	  XPROP_NETLIST=$(METAL_DIR)/checks/netlist/htb.v SYNTH_DIR=$(METAL_SYNTH_DIR) SYNTH_STAMP=$(METAL_SYNTH_DIR)/rtl.sum \
	  XPROP_DEFINES=-DID_REVISION=2
	$(call check_withdrawn,$(METAL_SYNTH_DIR),$(METAL_FLOW_DIR))
	$(call macro_slew,$(METAL_FLOW_DIR),metal)

versions:
	$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)/*
