export DESIGN_NAME = pimc_top
include flow/common.mk

# synthesis
export LEVEL_SDC = constraints/pimc_top.func.sdc
export SDC_FILE = $(LEVEL_SDC)
export SYNTH_BLACKBOXES = pimc_slice pimc_fbank
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(foreach level,pimc_slice pimc_fbank,$(FLOW_BUILD)/$(level)/views/$(level).lef)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_GDS = $(foreach level,pimc_slice pimc_fbank,$(FLOW_BUILD)/$(level)/views/$(level).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach level,pimc_slice pimc_fbank,$(FLOW_BUILD)/$(level)/views/$(level)_slow.lib)
export ADDITIONAL_FAST_LIBS = $(foreach level,pimc_slice pimc_fbank,$(FLOW_BUILD)/$(level)/views/$(level)_fast.lib)

# floorplan
export MAX_ROUTING_LAYER = M7
export PDN_TCL = flow/pdn_top.tcl
# every partition supply pin piece must take an M7 via
export POST_PDN_TCL = flow/check_supply_pins.tcl

# placement
# Each reset stage and channel-mouth stage lies in its own area (flow/stage_regions.tcl,
# STAGE_REGIONS from flow/floorplan.toml through floorplan.mk), or the nets that it exists
# to shorten come back.
export POST_GLOBAL_PLACE_TCL = flow/top_post_gp.tcl
# a logic cell more than 60 um from the median of its pins on nets of up to 6 pins goes
# to that median, after the placement's repair buffers are removed (flow/stray_cells.tcl)
export STRAY_CELL_DISTANCE = 60
export STRAY_NET_PINS = 6
# The NCO's phase registers are held beside the quarter-wave table's registers through the
# global placement (flow/register_anchors.tcl), at the table registers' median in run 027.
export PRE_GLOBAL_PLACE_TCL = flow/register_anchors.tcl
export REGISTER_ANCHORS = u_input.strobe_phase=37.8,124.8 u_input.strobe_shift=37.8,124.8 \
	u_basis.phase_hold=37.8,124.8
# and each partition output that drives 30 um of net or more gets a buffer beside its pin
# (flow/partition_output_buffers.tcl)
export PARTITION_OUTPUT_BUFFER = BUFx4_ASAP7_75t_R
export PARTITION_OUTPUT_BUFFER_LENGTH = 30
# The top's logic sits in the strips and south of the filter bank, in clusters by
# function; a denser target keeps each cluster's wires short (run 015).
export PLACE_DENSITY = 0.65
# Repair buffers on the top's long scan and port nets can land over a hardened slice, up
# to about 60 um from the nearest row; the default search of 500 sites and 100 rows
# (27 um) left one such buffer unplaced (DPL-0036). The limits here are in um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1200 250}

# clock tree
# A drawn trunk from the clock port to a root south of the filter bank, chains to each
# strip and partition pin, and delay at each chain's head to balance them
# (flow/clock_trunk.tcl): the builder's own root in the east channel clocked the west strip
# about 240 ps late (run 021). Chain buffers stand every 60 um; BUFx4 steps of about 25 ps
# balance the groups' mean latencies to within 15 ps.
export CTS_TRUNK = 1
export CTS_TRUNK_PORT = clk
export CTS_TRUNK_OTHER_CLOCKS = apb_pclk
export CTS_TRUNK_BUFFER = BUFx12_ASAP7_75t_L
export CTS_TRUNK_SPACING = 60
export CTS_TRUNK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CTS_TRUNK_TOLERANCE = 15
# The tree builder counts the partitions' Liberty insertion delay by default, so it reaches
# their clock pins earlier by as much.
export CTS_LATE_MACROS = fakeram7_256x32

# routing
# Repair at global route, on global-route parasitics: the placement's and the clock
# tree's repairs build their buffer trees on straight Steiner trees across the filter
# bank, over which the top routes only M7, a vertical layer, so that every net between
# its west and east halves runs round it through the south strip; only routed estimates
# show that detour (a global-route probe at placement read -262.7 ps against -6.3 ps on
# placement parasitics, run 019). The repair reroutes each repaired net incrementally and
# is slow over the top's outline (repair_design had done 11,000 of 27,111 nets after 40
# minutes in run 013), which the partitions' detailed routes, one after the other, leave
# time for. Hold is left to the ECO rounds (GRT_REPAIR_SETUP_ONLY): the top is routed on
# the partitions' clock-tree views, whose clock latency is not the routed one.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = flow/pre_grt.tcl
# The west channel above the mouth stages overflowed by one track in 10 gcells, on M7 over
# all (run 022, the platform's adjustment of 0.25); the top's detailed route had converged
# in 50 minutes with that margin (run 021), so its vertical layers and M6 keep less.
export GRT_LAYER_ADJUSTMENTS = M3 0.15 M5 0.15 M6 0.2 M7 0.15
export GRT_REPAIR_SETUP_ONLY = 1
export GRT_DETAIL_PLACEMENT_ARGS = $(DETAIL_PLACEMENT_ARGS)
# The slew and load repair there legalizes each long-wire buffer with the placer's
# default search and stops on those that land over a partition (DPL-0036, run 020):
# the top sizes and swaps cells alone at global route, and buffers in its ECO rounds.
export GRT_REPAIR_DESIGN = 0
export GRT_SETUP_SEQUENCE = sizeup,swap,vt_swap
# The routed top's misses came from nets that went round the filter bank (run 013); with
# the east channel kept free of its cells, the ECO rounds repair what is left, and they
# also repair hold against the routed partitions' views, whose clock latency differs from
# the clock-tree views that the top is placed and routed on.
# Three rounds in run 028, one session each (make ECO_FIRST_ROUND=N ECO_ROUNDS=N eco-pimc_top):
# the second and third repaired the slew of the first's repeaters on their routes.
export ECO_ROUNDS = 3
# The routed top's worst setup path (-331 ps at sign-off, run 015) is a window select net
# whose far loads see a 0.785 ns edge: the rounds buffer for slew and load first.
export ECO_REPAIR_DESIGN = 1
# Its repeaters are BUFx4 or stronger, and only the first round buffers: the second sizes
# the first's buffers against their routed nets (run 027).
export ECO_REPAIR_DESIGN_DONT_USE = BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*
export ECO_REPAIR_DESIGN_ROUNDS = 1
# A hold margin of 40 ps put 7,810 buffers in, some on scan paths that share a net with
# the rotation multiplier's inputs, and cost that path 300 ps of setup (run 016).
export ECO_HOLD_MARGIN = 20
export ECO_SETUP_MARGIN = 10
# Clock repair for slow edges only: buffers ahead of early port registers delayed the
# top's registers that feed the slices and cost 36 ps of setup there (dry run, run 016).
export ECO_CLOCK_REPAIR = 1
export ECO_CLOCK_SKEW = 0
# After a first round without it only u_reset_east.sync_rst_n stood outside the port
# registers' window, 56.6 ps before their mean, and the next 31.9 ps (run 028): the first
# two rounds put buffers ahead of the early ones alone, so that one round can close.
export ECO_CLOCK_SKEW_ROUNDS = 1 2
# Six repeaters of the first round drove nets that the route took round a slice (5 to 9
# kilohm, a 0.589 ns edge at the slow corner, run 028): each round repeats or sizes on the
# extracted routes (flow/eco.tcl). After the second round's full route two other loads were
# over the limit (0.334 ns and 0.3203 ns), so the repair aims SLEW_MARGIN under the SDC's
# 320 ps.
export ECO_SLEW_REPAIR = 1
export ECO_SLEW_LIMIT = 320

# The supply mesh above M7 is built again after the rounds (flow/eco.tcl): the same grid
# on a database that was floorplanned with flow/pdn_top.tcl as it stands, the new M8 and
# M9 mesh on one that was not (run 018). The flow erases PDN_TCL after the floorplan, so
# the hook takes the script under a name of its own.
export ECO_PDN_REBUILD = 1
export ECO_PDN_TCL = $(PDN_TCL)

# finishing
# The platform gives M8 and M9 no resistance, which stops the flow's drop analysis.
export PRE_FINAL_REPORT_TCL = flow/pre_final.tcl
