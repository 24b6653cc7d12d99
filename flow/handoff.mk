# hand-off views for chip integration, one folder a revision and level
HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
HANDOFF_REVISIONS := base eco
HANDOFF_CORNERS := slow typical fast

handoff_levels := $(foreach revision,$(HANDOFF_REVISIONS),$(addprefix handoff-$(revision)-,$(LEVELS)))

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS)) $(handoff_levels)

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

$(addprefix handoff-,$(HANDOFF_REVISIONS)): handoff-%: $(addprefix handoff-%-,$(LEVELS))

# the top's models time its partitions by their models of the same revision
$(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision)-pimc_top): handoff-%-pimc_top: \
	handoff-%-pimc_slice handoff-%-pimc_fbank

$(handoff_levels): revision = $(word 2,$(subst -, ,$@))
$(handoff_levels): level = $(word 3,$(subst -, ,$@))

handoff_results = $(FLOW_BUILD)/$(level)/results/asap7/$(level)/$(revision)
handoff_out = $(HANDOFF_DIR)/$(revision)/$(level)
handoff_func_sdc = $(if $(filter eco,$(revision)),eco,constraints)/$(level).func.sdc
handoff_partition_libs = $(foreach partition,$(PARTITIONS),$(HANDOFF_DIR)/$(revision)/$(partition)/$(partition)_$(1).lib)

handoff_inputs = $(addprefix $(handoff_results)/6_final.,odb spef gds v) \
	$(handoff_func_sdc) constraints/$(level).shift.sdc constraints/pimc_common.tcl constraints/$(level).tcl \
	$(if $(filter pimc_top,$(level)),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_partition_libs,$(corner))))

handoff_outputs = $(addprefix $(level),.gds .lef .v .func.sdc .shift.sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef) \
	constraints/pimc_common.tcl constraints/$(level).tcl

# The flow's typical library list holds no partition model, so the top's three lists are
# given here.
handoff_top_libs = ADDITIONAL_SLOW_LIBS='$(call handoff_partition_libs,slow)' \
	ADDITIONAL_FAST_LIBS='$(call handoff_partition_libs,fast)' \
	TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(call handoff_partition_libs,typical)'

# Only the routed files are read, through test -s, and no flow stage is called, so that a
# missing database stops the hand-off instead of routing the level again.
$(handoff_levels):
	for file in $(handoff_inputs); do \
		test -s $$file || { echo "handoff: missing or empty input $$file"; exit 1; }; \
	done
	rm -rf $(handoff_out).partial
	mkdir -p $(handoff_out).partial/constraints

# timing models and abstract
	for corner in $(HANDOFF_CORNERS); do \
		$(call orfs,$(level)) FLOW_VARIANT=$(revision) LEVEL_SDC=$(handoff_func_sdc) CORNERS=$$corner \
			VIEW_SOURCE=6_final VIEW_DIR=$(handoff_out).partial $(if $(filter pimc_top,$(level)),$(handoff_top_libs)) \
			run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=handoff_$$corner || exit 1; \
	done

# layout and netlist
	cp $(handoff_results)/6_final.gds $(handoff_out).partial/$(level).gds
	cp $(handoff_results)/6_final.v $(handoff_out).partial/$(level).v

# Parasitics come from the flow's own extraction (6_final.spef, OpenRCX with the
# platform's rules). ASAP7 has one rule set, so the one extraction is every corner's.
	for corner in $(HANDOFF_CORNERS); do \
		cp $(handoff_results)/6_final.spef $(handoff_out).partial/$(level)_$$corner.spef || exit 1; \
	done

# mode constraints, with the files that they source by relative path
	cp $(handoff_func_sdc) $(handoff_out).partial/$(level).func.sdc
	cp constraints/$(level).shift.sdc $(handoff_out).partial/$(level).shift.sdc
	cp constraints/pimc_common.tcl constraints/$(level).tcl $(handoff_out).partial/constraints/

# every file written and not empty
	for file in $(handoff_outputs); do \
		test -s $(handoff_out).partial/$$file || { echo "handoff: missing or empty output $$file"; exit 1; }; \
	done
	rm -rf $(handoff_out)
	mv $(handoff_out).partial $(handoff_out)
	@echo "handoff: $(revision) $(level) complete in $(handoff_out)"
