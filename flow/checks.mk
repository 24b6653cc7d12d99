FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build
PYTHON ?= python3
CHECK_LEVELS := pimc_slice pimc_fbank pimc_top
CHECKS_BUILD ?= $(FLOW_BUILD)/checks
CHECK_STAGE ?= 6_final
check_odb = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/$(CHECK_STAGE).odb

.PHONY: flat-sta $(addprefix clock-report-,$(CHECK_LEVELS)) $(addprefix check-layout-,$(CHECK_LEVELS))

# flat timing of the top with its partitions' netlists and parasitics, from the flow's
# final files (FLAT_FROM = flow) or from each level's sign-off run (FLAT_FROM = signoff)
FLAT_FROM ?= flow
FLAT_LIMIT_PS ?= 0

flat-sta:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/flat_sta.py --from $(FLAT_FROM) --build $(FLOW_BUILD) \
		--limit $(FLAT_LIMIT_PS) --out $(CHECKS_BUILD)/flat_sta

# clock insertion delay and skew at each level, against the project's targets in the
# integration notes
CLOCK_SKEW_MAX_PS ?= 150
CLOCK_LATENCY_MAX_PS_pimc_slice ?= 525
CLOCK_LATENCY_MAX_PS_pimc_fbank ?= 525
CLOCK_LATENCY_MAX_PS_pimc_top ?= 1050

$(addprefix clock-report-,$(CHECK_LEVELS)): clock-report-%:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/clock_report.py $* --odb $(call check_odb,$*) --build $(FLOW_BUILD) \
		--out $(CHECKS_BUILD)/clock --max-skew $(CLOCK_SKEW_MAX_PS) --max-latency $(CLOCK_LATENCY_MAX_PS_$*)

# utilization, channels, PLL keep-out, pins, macros, routing layers and SLVT share
$(addprefix check-layout-,$(CHECK_LEVELS)): check-layout-%:
	$(PYTHON) scripts/check_layout.py $* $(call check_odb,$*)

# The same checks on the ECO revision's databases, as make eco-rev leaves them, with the
# revision's own constraints. The rounds write no floorplan, so the starting utilization
# is the base's.
check_eco_odb = $(call eco_results,$(1))/$(CHECK_STAGE).odb

.PHONY: flat-sta-eco $(addprefix clock-report-eco-,$(CHECK_LEVELS)) $(addprefix check-layout-eco-,$(CHECK_LEVELS))

# flat timing from the flow's ECO files or the ECO sign-off runs, as FLAT_FROM selects
flat_eco_netlist = $(if $(filter signoff,$(FLAT_FROM)),$(SIGNOFF_OUT)/$(1)_eco/layout/final.v,$(call eco_results,$(1))/6_final.v)
flat_eco_spef = $(if $(filter signoff,$(FLAT_FROM)),$(SIGNOFF_OUT)/$(1)_eco/parasitics/{corner}.spef,$(call eco_results,$(1))/6_final.spef)

flat-sta-eco:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/flat_sta.py --sdc eco/pimc_top.func.sdc \
		$(foreach level,$(CHECK_LEVELS),--netlist $(level)=$(call flat_eco_netlist,$(level)) --spef '$(level)=$(call flat_eco_spef,$(level))') \
		--build $(FLOW_BUILD) --limit $(FLAT_LIMIT_PS) --out $(CHECKS_BUILD)/flat_sta_eco

# The clock report takes the top's partition models from BUILD/LEVEL/views of the build
# folder that it is given (flow/pimc_top/config.mk), so the top's ECO report gets a build
# folder of its own in which those folders link to the partitions' ECO views.
eco_clock_build = $(CHECKS_BUILD)/eco_clock_build

$(addprefix clock-report-eco-,$(CHECK_LEVELS)): clock-report-eco-%:
	$(if $(filter pimc_top,$*),for file in $(eco_view_list); do \
		test -f $$file || { echo "FAIL clock-report-eco-$*: no ECO view $$file"; exit 1; }; \
	done)
	$(if $(filter pimc_top,$*),$(foreach level,$(PARTITIONS),mkdir -p $(eco_clock_build)/$(level) && \
		ln -sfn $(abspath $(call eco_views,$(level))) $(eco_clock_build)/$(level)/views && ) true)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/clock_report.py $* --odb $(call check_eco_odb,$*) --sdc eco/$*.func.sdc \
		--build $(if $(filter pimc_top,$*),$(eco_clock_build),$(FLOW_BUILD)) --out $(CHECKS_BUILD)/clock_eco \
		--max-skew $(CLOCK_SKEW_MAX_PS) --max-latency $(CLOCK_LATENCY_MAX_PS_$*)

$(addprefix check-layout-eco-,$(CHECK_LEVELS)): check-layout-eco-%:
	$(PYTHON) scripts/check_layout.py $* $(call check_eco_odb,$*) --floorplan $(dir $(call check_odb,$*))2_floorplan.odb

# flops without a reset that load from an asynchronously cleared reset stage, in the RTL
.PHONY: check-reset-cones
check-reset-cones:
	$(PYTHON) scripts/check_reset_cones.py --build $(CHECKS_BUILD)/reset_cones $(CHECK_LEVELS)
