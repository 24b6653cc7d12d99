# Where the root of the top's register clock tree should stand (make clock-root-probe-pimc_top).
#
# The tree builder puts the root of the register tree at the middle of its sinks, which at
# the top lies over the filter bank; legalised, it stood in the east channel, and its west
# branch runs round the south end of the filter bank, about 230 um against the 84 um that
# the builder estimated, so the west strip is clocked about 240 ps after the east strip
# (run 021). This probe reads the final database, routes it globally, times it on
# global-route parasitics with propagated clocks, then moves the root's chain of buffers
# to CLOCK_ROOT_XY (in um; default the south end of the east channel, where the routed
# distances to the west and east children come out about equal), routes it globally again
# and times it once more. It writes no database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain [expr {[info exists ::env(CLOCK_ROOT_CELLS)] ? $::env(CLOCK_ROOT_CELLS) :
  "delaybuf_5_core_clk clkbuf_regs_0_core_clk clkbuf_0_clk_regs clkbuf_1_0_0_clk_regs clkbuf_1_1_0_clk_regs"}]
set target [expr {[info exists ::env(CLOCK_ROOT_XY)] ? $::env(CLOCK_ROOT_XY) : "266 40"}]
set probes {u_core_reset.sync_rst_n$_DFF_PN0_/CLK u_align.clean_tdata[30]$_SDFFE_PN0P_/CLK win_rdata_q[109]$_DFF_P_/CLK}

proc probe_report {label probes} {
  estimate_parasitics -global_routing
  puts [format "CLOCKROOT %s: setup worst %.1f ps, TNS %.1f ps; hold worst %.1f ps, TNS %.1f ps" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
  foreach name $probes {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} { error "clock_root_probe: no pin $name" }
    puts [format "CLOCKROOT %s: %s clock arrival %.1f ps (slow)" $label $name [get_property $pin arrival_max_rise]]
  }
  report_checks -path_delay max -group_path_count 3 -format end
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion
probe_report "as routed" $probes

lassign $target x y
set moved {}
foreach name $chain {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "clock_root_probe: no instance $name" }
  lassign [$inst getLocation] ox oy
  puts [format "CLOCKROOT move %s from (%.1f, %.1f) um" $name [expr {double($ox) / $dbu}] [expr {double($oy) / $dbu}]]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  lappend moved $inst
}
# only the moved buffers are legalised; fillers make room
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $moved $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $moved {
  lassign [$inst getLocation] nx ny
  puts [format "CLOCKROOT %s now at (%.1f, %.1f) um" [$inst getName] [expr {double($nx) / $dbu}] [expr {double($ny) / $dbu}]]
}
global_route -allow_congestion
probe_report "root moved to ($x, $y) um" $probes
