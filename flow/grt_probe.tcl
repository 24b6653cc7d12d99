# Timing of a placed level on global-route parasitics (make grt-probe-LEVEL).
#
# Placement parasitics follow straight Steiner trees; at the top they cross the filter
# bank, over which the top routes only M7, so they hide the detour of every net between
# its west and east halves (run 019). This probe routes the placed database globally,
# congestion allowed, and reads setup and slew at the slow corner with ideal clocks on
# the routed estimates. It changes nothing and writes no database.
#
# GRT_PROBE_STAGE = 5_1_grt reads the flow's global-routed database instead, with its own
# global routes and propagated clocks, to show what the repair at global route left.
source $::env(SCRIPTS_DIR)/load.tcl
if {[info exists ::env(GRT_PROBE_STAGE)] && $::env(GRT_PROBE_STAGE) eq "5_1_grt"} {
  load_design 5_1_grt.odb 5_1_grt.sdc
  set_propagated_clock [all_clocks]
  puts "PROBE stage 5_1_grt, propagated clocks"
} else {
  load_design 3_place.odb 3_place.sdc
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/grt_probe_congestion.rpt
  puts "PROBE stage 3_place, ideal clocks"
}
estimate_parasitics -global_routing
puts "PROBE grt"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators
