# Global route hook of the partitions, ahead of the flow's repair on global-route
# parasitics.
#
# GRT_SETUP_MARGIN (ps) sets the setup margin of that repair alone, so that the floorplan's
# and the clock tree's repairs keep the level's own. The slice's extracted setup came out
# 15.0 ps below its global-route figure on 15 endpoints (runs 015 and 016), and the ECO
# round that was to take them after the detailed route needs a second full detailed route.
if {[env_var_exists_and_non_empty GRT_SETUP_MARGIN]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)
  puts "pre_grt: setup margin of the global-route repair $::env(GRT_SETUP_MARGIN) ps"
}
# The hold repair after global routing can stall on one endpoint and add a buffer an
# iteration without ever moving it. Setup repair is capped in iterations
# (GRT_REPAIR_ITERATIONS); hold repair stops once it has added GRT_HOLD_BUFFER_PERCENT of
# the cells, and the timing ECO after the detailed route (flow/eco.tcl) takes what is left
# on extracted parasitics.
if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
if {[env_var_exists_and_non_empty GRT_REPAIR_ITERATIONS]} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::flow_repair_timing_helper -max_iterations $::env(GRT_REPAIR_ITERATIONS) \
      -max_buffer_percent $::env(GRT_HOLD_BUFFER_PERCENT) {*}$args
  }
}
# GRT_REPAIR_SETUP_ONLY = 1 leaves hold to the ECO rounds: the top is routed on its
# partitions' clock-tree views, whose clock latency differs from the routed ones that the
# rounds repair hold against.
if {[env_var_exists_and_non_empty GRT_REPAIR_SETUP_ONLY] && $::env(GRT_REPAIR_SETUP_ONLY)} {
  rename ::repair_timing_helper ::flow_setup_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::flow_setup_repair_timing_helper -setup {*}$args
  }
  puts "pre_grt: the global-route repair takes setup alone"
}
