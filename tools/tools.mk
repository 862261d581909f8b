SYNTHESIS = gatesyn
LAYOUT = laypnr
EQUIVALENCE = eqcheck

# run one tool on the first THREADS cores
THREADS ?= 8
CPUS ?= 0-$(shell expr $(THREADS) - 1)
PIN = taskset -c $(CPUS)

define synthesize
$(PIN) $(SYNTHESIS) --run-record $(1)/run.json tools/synth.tcl $(1) $(KIT_DIR) $(PLATFORM_DIR) $(2) $(3) $(THREADS)
endef

define layout
$(PIN) $(LAYOUT) -exit -threads $(THREADS) $(1)
endef

TOOL_VERSIONS = $(SYNTHESIS) --version; $(LAYOUT) -version; $(EQUIVALENCE) --version
