FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
PYTHON ?= python3
LEVELS := pimc_slice pimc_fbank pimc_top
PARTITIONS := pimc_slice pimc_fbank

# each level reads only the files below its top, so an edit elsewhere does not rebuild it
rtl_files = $(if $(RTL_FILES),$(RTL_FILES),$(shell $(PYTHON) flow/rtl_files.py $(1)))
FLOW_BUILD ?= build

# The platform's list is replaced, not extended, on make's command line. DFFHQx4 has no
# scan twin and the negative-edge flops are left to DFFLQN for the same reason.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# The flow's own makefile has steps whose outputs are other steps' inputs without a
# rule (2_1_floorplan.sdc), so it runs serially even under make -j.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" RTL_FILES="$(call rtl_files,$(1))" FLOW_BUILD=$(FLOW_BUILD)
results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

.PHONY: $(addprefix synth-,$(LEVELS)) $(addprefix floorplan-,$(LEVELS)) $(addprefix place-,$(LEVELS))
.PHONY: $(addprefix cts-,$(LEVELS)) $(addprefix grt-,$(LEVELS)) $(addprefix route-,$(LEVELS)) $(addprefix final-,$(LEVELS))
.PHONY: $(addprefix views-,$(PARTITIONS)) $(addprefix clean-,$(LEVELS)) ci-place

# The top is balanced to its partitions' clock latency, which the routed database gives.
VIEW_SOURCE ?= 6_final

# The netlist alone, so that the top synthesizes before its partitions have views.
$(addprefix synth-,$(LEVELS)): synth-%:
	$(call orfs,$*) $(call results,$*)/1_2_yosys.v
	$(if $(filter pimc_top,$*),$(PYTHON) flow/unparameterize.py $(call results,$*)/1_2_yosys.v $(PARTITIONS))
	ln -sf results/asap7/$*/base/1_2_yosys.v $(FLOW_BUILD)/$*/synth.v

$(addprefix floorplan-,$(LEVELS)): floorplan-%: synth-%
	$(PYTHON) flow/floorplan.py $* $(FLOW_BUILD)
	$(call orfs,$*) floorplan

$(addprefix place-,$(LEVELS)): place-%: floorplan-%
	$(call orfs,$*) place
	ln -sf results/asap7/$*/base/3_place.odb $(FLOW_BUILD)/$*/placed.odb
	$(call orfs,$*) run RUN_SCRIPT=flow/check_place.tcl RUN_LOG_NAME_STEM=check_place

$(addprefix cts-,$(LEVELS)): cts-%: place-%
	$(call orfs,$*) cts

# global route alone: the detailed route of a partition needs about 20 GB, so a machine
# of 48 GB runs the partitions' global routes side by side and their detailed routes
# one at a time.
$(addprefix grt-,$(LEVELS)): grt-%: cts-%
	$(call orfs,$*) grt

$(addprefix route-,$(LEVELS)): route-%: grt-%
	$(call orfs,$*) route

# one partition's detailed route at a time, whatever make's -j
route-pimc_fbank: | route-pimc_slice

$(addprefix final-,$(LEVELS)): final-%: route-%
	$(call orfs,$*) finish

# The timing ECO (flow/eco.tcl, ECO_ROUNDS in the level's configuration) runs ahead of
# filler placement; this target runs it again from the routed database, with fill, the
# final report and the GDS after it. The flow's own steps are called without their
# prerequisites: through 'finish', an edit of the level's configuration or a newer view
# of a partition would rebuild the level from synthesis.
# ECO_FIRST_ROUND = N > 1 goes on from the database that round N - 1 routed
# (5_2_eco_routed.odb), which takes the place of the detailed route's for the flow's
# steps; the detailed route's own is kept as 5_2_route_base.odb and put back for a run
# from round 1.
eco_first_round = $(or $(ECO_FIRST_ROUND),1)
.PHONY: $(addprefix eco-,$(LEVELS))
$(addprefix eco-,$(LEVELS)): eco-%:
	test -f $(call results,$*)/5_2_route.odb
	if [ -f $(call results,$*)/5_2_route_base.odb ]; then \
		cp $(call results,$*)/5_2_route_base.odb $(call results,$*)/5_2_route.odb; fi
	$(if $(filter-out 1,$(eco_first_round)),test -f $(call results,$*)/5_2_eco_routed.odb)
	$(if $(filter-out 1,$(eco_first_round)),cp $(call results,$*)/5_2_route.odb $(call results,$*)/5_2_route_base.odb)
	$(if $(filter-out 1,$(eco_first_round)),cp $(call results,$*)/5_2_eco_routed.odb $(call results,$*)/5_2_route.odb)
	rm -f $(call results,$*)/5_3_fillcell.odb $(call results,$*)/5_route.* $(call results,$*)/6_*
	$(call orfs,$*) ECO_FIRST_ROUND=$(eco_first_round) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# A level's own ECOs on its routed database, after the flow's finishing steps and in the
# order that its signed-off database had them (the slice: run 023; the filter bank: run
# 021); each ends with the flow's finishing steps again. The top's ECO rounds run inside
# its route (ECO_ROUNDS in its configuration).
POST_ROUTE_ECO_pimc_slice ?= hold-eco-pimc_slice vt-eco-pimc_slice
POST_ROUTE_ECO_pimc_fbank ?= hold-eco-pimc_fbank vt-eco-pimc_fbank
.PHONY: $(addprefix closed-,$(LEVELS))
$(addprefix closed-,$(LEVELS)): closed-%: final-%
	$(foreach step,$(POST_ROUTE_ECO_$*),$(MAKE) --no-print-directory $(step) &&) true

# partition views for the top: timing one session a corner, then the layout, netlist and
# parasitics as routed and mended. VIEW_SOURCE = 4_cts gives timing views and abstracts from
# the clock-tree database, so that the top can start before its partitions are routed.
view_stage = $(if $(filter 4_cts,$(VIEW_SOURCE)),cts,closed)

$(addprefix views-,$(PARTITIONS)): views-%: $(view_stage)-%
	mkdir -p $(FLOW_BUILD)/$*/views
	for corner in slow typical fast; do \
		$(call orfs,$*) CORNERS=$$corner VIEW_SOURCE=$(VIEW_SOURCE) VIEW_DIR=$(FLOW_BUILD)/$*/views \
			run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	$(if $(filter 6_final,$(VIEW_SOURCE)),for kind in gds v spef; do \
		cp $(call results,$*)/6_final.$$kind $(FLOW_BUILD)/$*/views/$*.$$kind || exit 1; \
	done)

floorplan-pimc_top: views-pimc_slice views-pimc_fbank

ci-place: place-pimc_slice

# databases that the early sign-off run reads
SLICE_PLACED_ODB ?= $(FLOW_BUILD)/pimc_slice/placed.odb
FBANK_SYNTH_V ?= $(FLOW_BUILD)/pimc_fbank/synth.v
TOP_SYNTH_V ?= $(FLOW_BUILD)/pimc_top/synth.v

.PHONY: check-floorplan $(addprefix check-floorplan-,$(LEVELS))
check-floorplan: check-floorplan-pimc_slice

$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%:
	$(PYTHON) scripts/check_floorplan.py $* $(call results,$*)

$(addprefix clean-,$(LEVELS)): clean-%:
	rm -rf $(FLOW_BUILD)/$*

# timing of the placed level on global-route parasitics (flow/grt_probe.tcl); it writes
# the log grt_probe.log and a congestion report, and changes no database
.PHONY: $(addprefix grt-probe-,$(LEVELS))
$(addprefix grt-probe-,$(LEVELS)): grt-probe-%:
	test -f $(call results,$*)/$(or $(GRT_PROBE_STAGE),3_place).odb
	$(call orfs,$*) run RUN_SCRIPT=flow/grt_probe.tcl RUN_LOG_NAME_STEM=grt_probe$(if $(GRT_PROBE_STAGE),_$(GRT_PROBE_STAGE))

# the detailed route alone, from the level's global route, without the ECO rounds and
# fill that the flow's route step runs after it: the top's rounds repair against the
# partitions' routed views, which come later than its own route
.PHONY: $(addprefix droute-,$(LEVELS))
$(addprefix droute-,$(LEVELS)): droute-%:
	test -f $(call results,$*)/5_1_grt.odb
	rm -f $(call results,$*)/5_2_route_base.odb $(call results,$*)/5_2_eco_routed.odb
	$(call orfs,$*) do-5_2_route

# threshold swaps on the failing setup paths of a routed level (flow/vt_eco.tcl), then the
# flow's finishing steps again from the swapped database; no wire moves
.PHONY: $(addprefix vt-eco-,$(LEVELS))
$(addprefix vt-eco-,$(LEVELS)): vt-eco-%:
	test -f $(call results,$*)/6_final.spef
	$(call orfs,$*) run RUN_SCRIPT=flow/vt_eco.tcl RUN_LOG_NAME_STEM=vt_eco
	$(call orfs,$*) do-finish do-gds

# hold buffers on the few endpoints of a routed level that miss hold (flow/hold_eco.tcl),
# with only their nets routed again, then the flow's fill and finishing steps from the
# mended database
.PHONY: $(addprefix hold-eco-,$(LEVELS))
$(addprefix hold-eco-,$(LEVELS)): hold-eco-%:
	test -f $(call results,$*)/6_final.spef
	$(call orfs,$*) run RUN_SCRIPT=flow/hold_eco.tcl RUN_LOG_NAME_STEM=hold_eco
	rm -f $(call results,$*)/5_3_fillcell.odb $(call results,$*)/5_route.* $(call results,$*)/6_*
	$(call orfs,$*) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# timing of the final top on global-route parasitics, as routed and with the register
# clock tree's root moved (flow/clock_root_probe.tcl); it writes no database
.PHONY: clock-root-probe-pimc_top
clock-root-probe-pimc_top:
	test -f $(call results,pimc_top)/6_final.odb
	$(call orfs,pimc_top) run RUN_SCRIPT=flow/clock_root_probe.tcl RUN_LOG_NAME_STEM=clock_root_probe
