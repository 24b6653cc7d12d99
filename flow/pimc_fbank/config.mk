export DESIGN_NAME = pimc_fbank
include flow/common.mk

# synthesis
export LEVEL_SDC = constraints/pimc_fbank.func.sdc
export SDC_FILE = $(LEVEL_SDC)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# floorplan
export MAX_ROUTING_LAYER = M6
export PDN_TCL = flow/pdn_partition.tcl
# M6 pin pieces under the top's M7 straps (10.8 um pitch, 0.544 um wide) at the filter
# bank's origin (x 186.864 um), with 0.3 um to spare
export POST_PDN_TCL = flow/supply_pins.tcl
export SUPPLY_PIN_PITCH = 10.8
export SUPPLY_PIN_PIECES = VDD 9.716 10.86 VSS 9.044 10.188

# placement
export PLACE_DENSITY = 0.60

# clock tree
# Leaf clusters of 12 within 25 um (runs 022 and 023) did not hold the clock slew: the
# slice went from 76.7 ps on 35 pins to 83.4 ps on 48, the filter bank from 90.7 ps on 166
# to 156.7 ps on 218 (limit 60 ps at the typical corner). The builder's own clusters are
# back; each clock gate stands at the middle of its registers before the tree is built.
export CTS_GATES_TO_SINKS = 1
# clock gates at four times the drive that synthesis gave them (flow/pre_cts.tcl)
export CTS_GATE_DRIVE = ICGx4
# a clock gate with more than 16 registers or a span over 20 um is cloned (flow/pre_cts.tcl)
export CTS_GATE_SPLIT = 16 20
# RAM clock pins join the register tree after it is built, on a buffer of their own
# beside each RAM (flow/post_cts.tcl): joined to a register leaf, they slowed it (run 024).
export CTS_LATE_MACROS = fakeregfile_64x64
export CTS_LATE_MACRO_BUFFER = BUFx8_ASAP7_75t_L
# Hold repair before routing aims 25 ps above zero at both corners: a delay cell added
# after the detailed route costs an incremental route that stopped on pins without access
# (DRT-1231) on nets it had not touched (run 024).
export HOLD_SLACK_MARGIN = 25

# Hold repair may use the kit's delay cells: the gated branches of the filter bank's tree
# arrive up to 100 ps after the ungated ones at the fast corner, and plain buffers took
# 9,008 cells after the tree and stalled after global routing.
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# routing
export PRE_GLOBAL_ROUTE_TCL = flow/pre_grt.tcl
export GRT_REPAIR_ITERATIONS = 1500
export GRT_HOLD_BUFFER_PERCENT = 5
# One ECO round: hold on the scan inputs (-17.6 ps at sign-off against -14.2 ps in the
# flow's session, run 016) and the gated branches' slow clock edges (90.7 ps at the typical
# corner on 166 pins). Its detailed route crashed in run 012, when the round still held
# resized cells in place. The round routes the whole filter bank again in detail (about
# 100 to 180 minutes and 25 GB, not beside the slice's route on a 47 GB machine), so it is
# off in the flow's route and run on the routed database by make eco-pimc_fbank
# ECO_ROUNDS=1.
export ECO_ROUNDS = 0
export ECO_HOLD_MARGIN = 25
export ECO_CLOCK_REPAIR = 1
# The hold ECO after the detailed route mends each endpoint that misses hold with one delay
# cell; the rebuilt filter bank's routed database had more than 40 such endpoints (worst
# -28.2 ps, scan inputs of the analysis buffers, run 023), over the script's default cap
# of 20, which was set for the slice. A few hundred delay cells are under 1% of its cells.
export HOLD_ECO_MAX = 400
# Endpoints under 6 ps of hold in the flow's timing are mended: sign-off read 68 scan
# inputs below zero at the fast corner against 47 in the flow's session (run 023).
export HOLD_ECO_SELECT = 6
