# Hold-buffer ECO on a routed level (make hold-eco-LEVEL).
#
# The flow's hold repair on a routed level treats every endpoint below its margin, and on
# the filter bank a round with a margin of 25 ps put in 6,860 buffers (+7.3% of area) and
# still left its worst endpoint, a scan input's flop, where it was (-14.24 ps, RSZ-0064,
# run 021). This script mends only the endpoints that miss hold itself: each gets one
# delay cell ahead of its pin, the fastest that brings the endpoint to the margin without a
# setup miss, and only the nets that the new cells touch are routed again; the other wires
# stay as they are (the detailed router still works through the whole block).
#
#   HOLD_ECO_MARGIN     hold slack to reach at each endpoint, in ps (default 10)
#   HOLD_ECO_SELECT     endpoints whose hold slack is below this are mended, in ps (default
#                       0); sign-off's extraction and flat timing read hold a few ps worse
#                       than the flow's session (run 022: -0.6 ps at sign-off on a slice RAM
#                       input)
#   HOLD_ECO_MAX        the most endpoints to mend; more than this stops the script
#                       (default 20), since that is a job for the flow's repair
#   HOLD_ECO_CELLS      delay cells to try, fastest first (default the kit's HB1 to HB4, each
#                       in SLVT, then RVT)
#   HOLD_ECO_ROUTE_RETRIES  detailed routes again after a stop on a pin without an access
#                       point, each with that pin's net's wires off too (default 3)
#
# Decisions are made on the extracted parasitics of the level's final report
# (6_final.spef), with the new nets estimated from placement, and with the level's
# constraints read again on them (flow/routed_constraints.tcl). It reads the routed
# database ahead of fill (5_2_route.odb), keeps a copy of it as 5_2_route.pre_hold.odb
# and writes the mended database in its place (HOLD_ECO_DRY_RUN = 1 stops before the
# route and writes nothing), so that the flow's fill, final report and
# GDS follow from it.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] routed_constraints.tcl]
load_design 5_2_route.odb [ports_off_sdc 5_1_grt.sdc]
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} { error "hold_eco: no $spef; run the level's finishing steps first" }
read_spef $spef
set_propagated_clock [all_clocks]
read_routed_constraints $spef
source $::env(PLATFORM_DIR)/setRC.tcl

set margin [expr {[info exists ::env(HOLD_ECO_MARGIN)] ? $::env(HOLD_ECO_MARGIN) : 10}]
set max_fix [expr {[info exists ::env(HOLD_ECO_MAX)] ? $::env(HOLD_ECO_MAX) : 20}]
set select [expr {[info exists ::env(HOLD_ECO_SELECT)] ? $::env(HOLD_ECO_SELECT) : 0}]
set cells [expr {[info exists ::env(HOLD_ECO_CELLS)] ? $::env(HOLD_ECO_CELLS) :
  "HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_R
   HB3xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_R"}]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc ps {value} { return [expr {[sta::time_sta_ui $value]}] }
# a pin object's hold slack; names carry brackets, so pins are kept as objects
proc hold_slack {pin} {
  # a pin's properties come in the user's time unit (ps) already
  return [get_property $pin slack_min]
}
proc setup_slack {pin} {
  return [get_property $pin slack_max]
}
proc db_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "hold_eco: no instance $name" }
  return $inst
}

set setup_before [ps [sta::worst_slack_cmd max]]
set hold_before [ps [sta::worst_slack_cmd min]]
puts [format "hold_eco: before: setup %.2f ps, hold %.2f ps (margin %s ps)" $setup_before $hold_before $margin]

# endpoints below the selection slack, one path each
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $select -group_path_count [expr {$max_fix + 1}] \
    -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_property $path endpoint]
  if {[lsearch -exact [lmap p $endpoints {get_full_name $p}] [get_full_name $pin]] < 0} { lappend endpoints $pin }
}
puts "hold_eco: [llength $endpoints] endpoints below $select ps"
if {[llength $endpoints] > $max_fix} {
  error "hold_eco: more than $max_fix endpoints miss hold; that is a job for the flow's repair"
}
if {[llength $endpoints] == 0} {
  puts "hold_eco: nothing to mend"
  exit 0
}

set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }

global_route -start_incremental
set index 0
set added {}
foreach pin $endpoints {
  set pin_name [get_full_name $pin]
  set slash [string last "/" $pin_name]
  set dbinst [db_inst $block [string range $pin_name 0 [expr {$slash - 1}]]]
  set iterm [$dbinst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} { lassign [[$dbinst getBBox] getBox] x y }
  incr index
  set buffer_name holdeco_$index
  set start [hold_slack $pin]
  set setup_start [setup_slack $pin]
  # with one load pin the command takes the net from it (RSZ-0069) and may append a
  # number to the names given, so the new cell is found as the one instance added
  set count [llength [$block getInsts]]
  insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $buffer_name -net_name holdeco_net_$index
  set buffer NULL
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [lsearch -exact $added $inst] < 0} {
      if {$buffer ne "NULL"} { error "hold_eco: more than one cell added for $pin_name" }
      set buffer $inst
    }
  }
  if {$buffer eq "NULL" || [llength [$block getInsts]] != $count + 1} {
    error "hold_eco: no buffer was inserted ahead of $pin_name"
  }
  set buffer_name [$buffer getName]
  # the first delay cell, fastest first, that brings the endpoint to the hold margin and
  # leaves its setup slack at or above zero: on the filter bank an HB4 in RVT, chosen on
  # hold alone, met hold and then missed setup by 31 ps at sign-off on the same scan
  # input, whose input budget leaves little (run 021)
  set chosen ""
  foreach cell $cells {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { error "hold_eco: no cell $cell" }
    if {[[$buffer getMaster] getName] ne $cell} { $buffer swapMaster $master }
    set slack [hold_slack $pin]
    set setup [setup_slack $pin]
    puts [format "hold_eco:   %s: hold %.2f ps, setup %.2f ps" $cell $slack $setup]
    if {$slack >= $margin && $setup >= 0} {
      set chosen $cell
      break
    }
  }
  lappend added $buffer
  if {$chosen eq ""} {
    error "hold_eco: no cell of \"$cells\" brings $pin_name to $margin ps of hold with setup at or above zero"
  }
  puts [format "hold_eco: %s (%s) ahead of %s: hold %.2f -> %.2f ps, setup %.2f -> %.2f ps" $buffer_name \
    $chosen $pin_name $start $slack $setup_start $setup]
}

# only the new cells move into place
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne [$inst getLocation]} {
    error "hold_eco: [$inst getName] moved in legalisation"
  }
}

# HOLD_ECO_DRY_RUN = 1 stops here, with nothing written
if {[info exists ::env(HOLD_ECO_DRY_RUN)] && $::env(HOLD_ECO_DRY_RUN)} {
  puts "hold_eco: dry run, stopped before routing; nothing written"
  exit 0
}

# the nets on the new cells lose their wires and are routed again, globally and in detail
set nets [dict create]
foreach buffer $added {
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
proc take_wires_off {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
take_wires_off $nets
puts "hold_eco: [llength $added] cells added, wires taken off [dict size $nets] nets: [dict keys $nets]"
# HOLD_ECO_ALL_WIRES = 1 takes every signal wire off and keeps the global route's guides,
# so that the detailed route starts afresh everywhere, as the top's ECO rounds do (they
# never stopped on DRT-1231); it costs a whole detailed route.
if {[info exists ::env(HOLD_ECO_ALL_WIRES)] && $::env(HOLD_ECO_ALL_WIRES)} {
  set all 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    dict set nets [$net getName] $net
    incr all
  }
  puts "hold_eco: wires taken off every signal net ($all more)"
}
global_route -end_incremental
set_thread_count $::env(NUM_CORES)
set drc_report $::env(REPORTS_DIR)/5_2_hold_eco_drc.rpt
file delete $drc_report
# A stop on a pin without an access point (DRT-1231) comes on nets that the ECO did not
# touch (on the filter bank the same pin, u_analysis.g_bank[1].u_buffer.odd[0][39]/SE,
# three times: with 47 and 118 delay cells, with the wires also taken off the nets of
# every cell within a site and a row, then within 3 um, of a new cell, and with a free
# site kept on either side of each new cell, runs 023 and 024). The router names the pin only in its log: the
# script reads the last such line of its own log, takes the wires off that pin's net too
# and routes again, at most HOLD_ECO_ROUTE_RETRIES times (default 3). A stop of another
# kind, or a pin that it cannot read or find, ends the script.
set retries [expr {[info exists ::env(HOLD_ECO_ROUTE_RETRIES)] ? $::env(HOLD_ECO_ROUTE_RETRIES) : 3}]
set log_file [file join $::env(LOG_DIR) hold_eco.log]
set attempt 0
while {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
  puts "hold_eco: the detailed route stopped ($message)"
  if {![string match "*DRT-1231*" $message]} { error "hold_eco: detailed route: $message" }
  incr attempt
  if {$attempt > $retries} { error "hold_eco: the detailed route stopped on DRT-1231 [expr {$attempt}] times" }
  if {![file exists $log_file]} { error "hold_eco: no log $log_file to read the pin from" }
  set in [open $log_file]
  set text [read $in]
  close $in
  set pin_name ""
  foreach line [split $text "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> name]} { set pin_name $name }
  }
  if {$pin_name eq ""} { error "hold_eco: no DRT-1231 pin in $log_file" }
  set slash [string last "/" $pin_name]
  set inst [db_inst $block [string range $pin_name 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "hold_eco: pin $pin_name not found" }
  set net [$iterm getNet]
  if {[dict exists $nets [$net getName]]} { error "hold_eco: $pin_name is on [$net getName], whose wires are off already" }
  dict set nets [$net getName] $net
  take_wires_off [dict create [$net getName] $net]
  puts "hold_eco: route $attempt again with the wires off [$net getName] ($pin_name)"
  file delete $drc_report
}
# the router writes its last iteration's violations; any left stops the script
set violations 0
if {[file exists $drc_report]} {
  set f [open $drc_report]
  foreach line [split [read $f] "\n"] {
    if {[string match "*violation type*" $line]} { incr violations }
  }
  close $f
}
puts "hold_eco: $violations routing violations after the detailed route"
if {$violations > 0} { error "hold_eco: $violations routing violations left (see $drc_report)" }

set setup_after [ps [sta::worst_slack_cmd max]]
set hold_after [ps [sta::worst_slack_cmd min]]
puts [format "hold_eco: after (new nets estimated): setup %.2f ps, hold %.2f ps" $setup_after $hold_after]
# keep the routed database as it was
file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route.pre_hold.odb
write_db $::env(RESULTS_DIR)/5_2_route.odb
