LEVELS := pimc_slice pimc_fbank pimc_top
PYTHON ?= python3
SIGNOFF_OUT := build/signoff
SIGNOFF_CORES ?= 4

.PHONY: all test tables cases model-test model-long bench early signoff views project-checks
.PHONY: $(addprefix bench-,$(LEVELS)) $(addprefix early-,$(LEVELS)) $(addprefix signoff-,$(LEVELS))
.PHONY: $(addprefix signoff-eco-,$(LEVELS))

all: test

# generated sources
tables:
	$(PYTHON) model/gen_tables.py --check

cases:
	$(PYTHON) model/gen_cases.py --check

# reference model
model-test:
	$(PYTHON) -m pytest -q model

model-long:
	$(PYTHON) -m pytest -q -m long model

# function at every level: lock, design, bench, coverage and mutants
bench: $(addprefix bench-,$(LEVELS))

$(addprefix bench-,$(LEVELS)): bench-%: tables cases
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$*.bench

# constraints and taps before routing: the slice as placed, the others as synthesized
early: $(addprefix early-,$(LEVELS))

early-pimc_slice: ci-place
	signoff run signoff/pimc_slice.toml --early $(SLICE_PLACED_ODB) --out $(SIGNOFF_OUT)/pimc_slice.early

early-pimc_fbank: synth-pimc_fbank
	signoff run signoff/pimc_fbank.toml --early $(FBANK_SYNTH_V) --out $(SIGNOFF_OUT)/pimc_fbank.early

early-pimc_top: synth-pimc_top
	signoff run signoff/pimc_top.toml --early $(TOP_SYNTH_V) --out $(SIGNOFF_OUT)/pimc_top.early

# what CI runs
test: model-test bench bench-run early check-floorplan check-reset-cones

check-floorplan-pimc_slice: ci-place

views: $(addprefix views-,pimc_slice pimc_fbank)

# every level from its sources to sign-off
$(addprefix signoff-,$(LEVELS)): signoff-%: closed-%
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$*

# the ECO revision's runs, on the databases and views that make eco-rev leaves
$(addprefix signoff-eco-,$(LEVELS)): signoff-eco-%:
	signoff run signoff/$*_eco.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$*_eco

# The scripts run in a second make, which reads the routed netlists that the levels'
# runs have written by then. The ECO revision follows in makes of its own: its rounds
# with their checks (eco-rev, which keeps the partitions' detailed routes apart), its
# sign-off runs, and the scripts on its databases.
signoff: $(addprefix signoff-,$(LEVELS))
	$(MAKE) --no-print-directory project-checks
	$(MAKE) --no-print-directory eco-rev
	$(MAKE) --no-print-directory $(addprefix signoff-eco-,$(LEVELS))
	$(MAKE) --no-print-directory project-checks-eco

.PHONY: project-checks project-checks-eco
project-checks: scan-sim xprop-sim flat-sta $(addprefix clock-report-,$(LEVELS)) $(addprefix check-layout-,$(LEVELS))

project-checks-eco: flat-sta-eco $(addprefix clock-report-eco-,$(LEVELS)) $(addprefix check-layout-eco-,$(LEVELS))

signoff-pimc_top: signoff-pimc_slice signoff-pimc_fbank
signoff-eco-pimc_top: signoff-eco-pimc_slice signoff-eco-pimc_fbank

include flow/flow.mk
include flow/sim.mk
include flow/checks.mk
include flow/eco.mk
include flow/handoff.mk
