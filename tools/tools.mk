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

# Skew is bounded so that the tree builder does not spend it on slack, and port registers stay
# near the mean arrival that port budgets count from. At 0.2 ns the builder padded every free
# branch to the depth of the gated ones.
export CTS_ARGS = -max_skew 0.3

# Repair after the tree changes only the cells of failing paths. Without this the layout tool
# sizes every cell again at each repair, whether its path meets or not.
export REPAIR_ARGS = -few_cells

TOOL_VERSIONS = $(SYNTHESIS) --version; $(LAYOUT) -version; $(EQUIVALENCE) --version
