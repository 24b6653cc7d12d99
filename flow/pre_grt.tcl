# The hold repair after global routing can stall on one endpoint and add a buffer an
# iteration without ever moving it. Setup repair is capped in iterations; hold repair stops
# once it has added GRT_HOLD_BUFFER_PERCENT of the cells, and the timing ECO after the
# detailed route (flow/eco.tcl) takes what is left on extracted parasitics.
if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
rename ::repair_timing_helper ::flow_repair_timing_helper
proc ::repair_timing_helper {args} {
  ::flow_repair_timing_helper -max_iterations $::env(GRT_REPAIR_ITERATIONS) \
    -max_buffer_percent $::env(GRT_HOLD_BUFFER_PERCENT) {*}$args
}
