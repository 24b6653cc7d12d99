FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build
PYTHON ?= python3
SIM_LEVELS := pimc_slice pimc_fbank pimc_top
SCAN_BUILD ?= $(FLOW_BUILD)/scansim
SCAN_SIMULATOR ?= verilator
XPROP_BUILD ?= $(FLOW_BUILD)/xsim

.PHONY: scan-sim xprop-sim $(addprefix scan-sim-,$(SIM_LEVELS))

# A level's netlist is SCAN_NETLIST_<level> when given, else the routed netlist, else one
# written from the clock-tree database. A netlist found only after make has started is
# used on the next run.
scan_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
scan_netlist = $(or $(SCAN_NETLIST_$(1)),$(wildcard $(call scan_results,$(1))/6_final.v),$(SCAN_BUILD)/$(1)/$(1)_cts.v)

define scan_cts_netlist
$(SCAN_BUILD)/$(1)/$(1)_cts.v: $(call scan_results,$(1))/4_cts.odb scripts/scan_netlist.tcl
	mkdir -p $$(@D)
	SCAN_ODB=$$< SCAN_NETLIST=$$@ openroad -no_init -exit -threads 1 scripts/scan_netlist.tcl \
		> $$(@D)/netlist.log 2>&1 || { cat $$(@D)/netlist.log; rm -f $$@; exit 1; }
endef

define scan_sim_level
scan-sim-$(1): $(call scan_netlist,$(1)) $(foreach partition,$(2),$(call scan_netlist,$(partition)))
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/scan_sim.py $(1) --netlist $(call scan_netlist,$(1)) \
		$(foreach partition,$(2),--partition $(partition)=$(call scan_netlist,$(partition))) \
		--build $(SCAN_BUILD)/$(1) --simulator $(SCAN_SIMULATOR)
endef

$(foreach level,$(SIM_LEVELS),$(eval $(call scan_cts_netlist,$(level))))
$(eval $(call scan_sim_level,pimc_slice))
$(eval $(call scan_sim_level,pimc_fbank))
$(eval $(call scan_sim_level,pimc_top,pimc_slice pimc_fbank))

# one level at a time, since each compile takes four cores
scan-sim:
	$(foreach level,$(SIM_LEVELS),$(MAKE) --no-print-directory scan-sim-$(level) &&) true

# four-state reset simulation of the RTL
xprop-sim:
	$(PYTHON) scripts/xprop_sim.py --build $(XPROP_BUILD)

# Runs of the top's bench outside the sign-off command, which takes twelve runs at
# most: make bench-run TEST="reset_phase pairing cadence tx_phase". Every case is run and has its own log,
# and the target fails when any of them does not end with BENCH PASS.
BENCH_BUILD ?= $(FLOW_BUILD)/benchsim
BENCH_RTL ?= rtl
BENCH_JOBS ?= 3
TEST ?= reset_phase pairing cadence tx_phase

.PHONY: bench-run
bench-run:
	@test -n "$(strip $(TEST))" || { echo "bench-run: no case given in TEST"; exit 1; }
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j $(BENCH_JOBS) \
		--top-module pimc_tb -Mdir $(BENCH_BUILD)/obj -o pimc_tb tb/pimc_tb.sv tb/asap7_icg_model.sv \
		$(shell $(PYTHON) flow/rtl_files.py pimc_top $(BENCH_RTL) $(BENCH_RTL)/macros) > $(BENCH_BUILD)/build.log 2>&1 \
		|| { tail -20 $(BENCH_BUILD)/build.log; exit 1; }
	@failed=""; \
	for test in $(TEST); do \
		$(BENCH_BUILD)/obj/pimc_tb +test=$$test +period_ns=1.05006 > $(BENCH_BUILD)/$$test.log 2>&1; \
		grep '^ERROR\|^run\|^BENCH' $(BENCH_BUILD)/$$test.log | tail -25; \
		grep -qx 'BENCH PASS' $(BENCH_BUILD)/$$test.log || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-run: failed:$$failed"; exit 1; fi; \
	echo "bench-run: passed: $(strip $(TEST))"
