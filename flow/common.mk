export PLATFORM = asap7
FLOW_BUILD ?= build
# figures come from the flow's own checks, and the stock reports cost minutes a stage
export SKIP_REPORT_METRICS = 1

# Every level's functional SDC holds scan_en at 0 for sign-off, and the flow leaves it
# free, so that repair builds the enable's buffer tree.
export FLOW_SCAN_EN_FREE = 1

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(RTL_FILES)
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1050
export TIE_SEPARATION = 5

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ADDITIONAL_FAST_LIBS)
# for the partitions' typical views only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
-include $(WORK_HOME)/floorplan.mk
export FOOTPRINT_TCL = $(WORK_HOME)/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scan_replace.tcl
export MIN_ROUTING_LAYER = M2
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5

# placement
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export SCAN_TAIL_EXCLUDE = *_sync.stage1*
export POST_DETAIL_PLACE_TCL = flow/post_place.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
export PRE_CTS_TCL = flow/pre_cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# Repair aims below sign-off's limits (0.32 ns, 92 fF), since extracted wires load more
# than the estimates: up to 0.349 ns and 19 to 36 slew misses a partition came out of a
# repair aimed at the limit itself (run 014).
export SLEW_MARGIN = 15
export CAP_MARGIN = 10

# routing
export ROUTING_LAYER_ADJUSTMENT = 0.3

# timing ECO on the routed database, ahead of filler placement; a level sets its rounds
export PRE_FILLCELL_TCL = flow/eco.tcl
export ECO_CLOCK_TCL = flow/clock_eco.tcl
export ECO_CLOCK_REPAIR ?= 0
export ECO_ROUNDS ?= 0
export ECO_HOLD_MARGIN ?= 5

# finishing
export GDS_ALLOW_EMPTY = fake.*
