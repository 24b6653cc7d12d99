export DESIGN_NAME = pimc_slice
include flow/common.mk

# synthesis
export LEVEL_SDC = constraints/pimc_slice.func.sdc
export SDC_FILE = $(LEVEL_SDC)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

# floorplan
export MAX_ROUTING_LAYER = M6
export PDN_TCL = flow/pdn_partition.tcl

# placement
export PLACE_DENSITY = 0.62

# clock tree
# RAM clock pins join the register tree after it is built
export CTS_LATE_MACROS = fakeregfile_128x64 fakeregfile_32x46

# timing ECO after the detailed route: extracted setup was -15.6 ps on 16 endpoints
export ECO_ROUNDS = 1
# Its clock repair buffers the leaf nets whose far registers see more than 52 ps at the
# slow corner (35 pins over 60 ps at the typical corner in run 015).
export ECO_CLOCK_REPAIR = 1
