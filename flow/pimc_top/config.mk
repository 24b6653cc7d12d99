export DESIGN_NAME = pimc_top
include flow/common.mk

# synthesis
export LEVEL_SDC = constraints/pimc_top.func.sdc
export SDC_FILE = $(LEVEL_SDC)
export SYNTH_BLACKBOXES = pimc_slice pimc_fbank
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(foreach level,pimc_slice pimc_fbank,$(FLOW_BUILD)/$(level)/views/$(level).lef)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_SLOW_LIBS = $(foreach level,pimc_slice pimc_fbank,$(FLOW_BUILD)/$(level)/views/$(level)_slow.lib)
export ADDITIONAL_FAST_LIBS = $(foreach level,pimc_slice pimc_fbank,$(FLOW_BUILD)/$(level)/views/$(level)_fast.lib)

# floorplan
export MAX_ROUTING_LAYER = M7
export PDN_TCL = flow/pdn_top.tcl

# placement
export PLACE_DENSITY = 0.55
