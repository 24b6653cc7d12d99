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
# M6 pin pieces under the top's M7 straps (10.8 um pitch, 0.544 um wide), covering the
# landings at the slices' plain origin (x 49.056 um) and mirrored one (x 276.72 um) with
# 0.3 um to spare
export POST_PDN_TCL = flow/supply_pins.tcl
export SUPPLY_PIN_PITCH = 10.8
export SUPPLY_PIN_PIECES = VDD 1.236 8.268 VSS 1.908 7.596

# placement
export PLACE_DENSITY = 0.62

# clock tree
# Leaf clusters of 12 within 25 um (runs 022 and 023) did not hold the clock slew: the
# slice went from 76.7 ps on 35 pins to 83.4 ps on 48, the filter bank from 90.7 ps on 166
# to 156.7 ps on 218 (limit 60 ps at the typical corner). The builder's own clusters are
# back; each clock gate stands at the middle of its registers before the tree is built.
export CTS_GATES_TO_SINKS = 1
# clock gates at four times the drive that synthesis gave them (flow/pre_cts.tcl)
export CTS_GATE_DRIVE = ICGx4
# RAM clock pins join the register tree after it is built, on a buffer of their own
# beside each RAM (flow/post_cts.tcl): joined to a register leaf, they slowed it (run 024).
export CTS_LATE_MACROS = fakeregfile_128x64 fakeregfile_32x46
export CTS_LATE_MACRO_BUFFER = BUFx8_ASAP7_75t_L
# Hold repair before routing aims 15 ps above zero at both corners: a delay cell added
# after the detailed route costs an incremental route that stopped on pins without access
# (DRT-1231) on nets it had not touched (run 024).
export HOLD_SLACK_MARGIN = 15

# routing
# The repair on global-route parasitics aims 20 ps above the limit: the routed and
# extracted slice read 15.0 ps below its global-route figure on 15 endpoints (runs 015 and
# 016). That was the ECO round's work after the detailed route, but a round routes the
# whole slice again in detail (75 to 140 minutes, about 25 GB, which cannot overlap the
# filter bank's route on a 47 GB machine), and it has not run to its end in three runs.
export PRE_GLOBAL_ROUTE_TCL = flow/pre_grt.tcl
export GRT_SETUP_MARGIN = 20

# timing ECO after the detailed route: off (see above); make eco-pimc_slice ECO_ROUNDS=1
# runs it on the routed database. Its clock repair buffers the leaf nets whose far
# registers see more than 52 ps at the slow corner (35 pins over 60 ps at the typical
# corner in run 015).
export ECO_ROUNDS = 0
export ECO_CLOCK_REPAIR = 1

# Hold ECO after the detailed route (flow/hold_eco.tcl): a delay cell ahead of each endpoint
# that misses hold in the flow's own timing. With the repair before routing at 15 ps the
# routed slice read hold +2.44 ps, with five RAM and scan inputs under 6 ps (run 025), and
# a delay cell costs an incremental route that has stopped on DRT-1231 (run 024), so only
# endpoints below zero are taken.
export HOLD_ECO_SELECT = 0
