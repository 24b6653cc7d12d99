# Threshold-swap ECO on a routed level (make vt-eco-LEVEL).
#
# The last few picoseconds of setup after the detailed route are taken by swapping cells
# on the failing paths (data cells and the launching register, never a cell of the clock
# tree) to the SLVT flavour of the same cell, after the drivers of pins over their slew
# limit have taken theirs. The flavours share their
# footprint and pins, so no wire moves and the level needs no new route: the swapped
# database goes through the flow's finishing steps again (fill, final report,
# extraction, GDS). The decision is made on the extracted parasitics of the level's
# final report (6_final.spef), at the slow corner, as in sign-off, with the level's
# constraints read again on them (flow/routed_constraints.tcl); hold is read at every
# corner before and after, and the script fails if the swaps bring hold below zero, or
# lower than it was where it was below zero already.
#
#   VT_ECO_MARGIN     setup slack to reach, in ps (default 5)
#   VT_ECO_MAX_SWAPS  the most cells to swap (default 50)
#   VT_ECO_DRY_RUN    1: decide and report, write nothing
#
# It reads and writes 5_route.odb, the routed database that the finishing steps start
# from.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] routed_constraints.tcl]
load_design 5_route.odb [ports_off_sdc 5_route.sdc]
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} { error "vt_eco: no $spef; run the level's finishing steps first" }
# one extraction for every corner, as the flow's final report reads it
read_spef $spef
set_propagated_clock [all_clocks]
read_routed_constraints $spef

set margin [expr {[info exists ::env(VT_ECO_MARGIN)] ? $::env(VT_ECO_MARGIN) : 5}]
set max_swaps [expr {[info exists ::env(VT_ECO_MAX_SWAPS)] ? $::env(VT_ECO_MAX_SWAPS) : 50}]
set db [ord::get_db]

proc ps {value} { return [expr {[sta::time_sta_ui $value]}] }

proc worst_hold {} {
  return [ps [sta::worst_slack_cmd min]]
}

set setup_before [ps [sta::worst_slack_cmd max]]
set hold_before [worst_hold]
puts [format "vt_eco: before: setup %.2f ps, hold %.2f ps (margin %s ps)" $setup_before $hold_before $margin]

set swaps 0
set swapped {}

# an instance drives a clock net (the tree's cells are never swapped here)
proc drives_clock {dbinst} {
  foreach iterm [$dbinst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}
# the SLVT flavour of a cell in L or R, or NULL
proc faster_master {db dbinst} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$dbinst getMaster] getName] -> stem vt]} { return NULL }
  return [$db findMaster "${stem}SL"]
}
proc db_instance {name} {
  set dbinst [[ord::get_db_block] findInst $name]
  if {$dbinst eq "NULL"} { set dbinst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]] }
  return $dbinst
}

# Pins over their slew limit first: the driver of each such pin's net takes its SLVT
# flavour (the filter bank's scan input u_polyphase.basis_sum[19]/SI read 333.7 ps against
# 320 ps at sign-off, run 023). The report's lines are read; a line that is not understood
# stops the script.
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slew_pins {}
foreach line [split $text "\n"] {
  if {![string match "*VIOLATED*" $line]} continue
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    error "vt_eco: slew report line not understood: $line"
  }
  if {[lsearch -exact $slew_pins $pin_name] < 0} { lappend slew_pins $pin_name }
}
puts "vt_eco: [llength $slew_pins] pins over their slew limit"
foreach pin_name $slew_pins {
  set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  if {[llength $pin] != 1} { error "vt_eco: pin $pin_name not found once" }
  set net [get_nets -of_objects $pin]
  set done 0
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set driver_name [get_full_name $driver]
    set dbinst [db_instance [string range $driver_name 0 [expr {[string last "/" $driver_name] - 1}]]]
    if {$dbinst eq "NULL" || [drives_clock $dbinst]} continue
    set faster [faster_master $db $dbinst]
    if {$faster eq "NULL"} continue
    set master [[$dbinst getMaster] getName]
    $dbinst swapMaster $faster
    lappend swapped "[$dbinst getName] $master -> [$faster getName] (slew at $pin_name)"
    incr swaps
    set done 1
  }
  if {!$done} { puts "vt_eco: no driver of $pin_name left to swap" }
}

while {$swaps < $max_swaps} {
  set worst [ps [sta::worst_slack_cmd max]]
  if {$worst >= $margin} break
  # the worst path's data cells, slowest first
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} { error "vt_eco: no setup path found" }
  set candidates {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set pin_name [get_full_name $pin]
    set slash [string last "/" $pin_name]
    if {$slash > 0 && [get_property $pin direction] eq "output" && $previous ne ""} {
      set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
      set dbinst [[ord::get_db_block] findInst $inst_name]
      if {$dbinst eq "NULL"} {
        set dbinst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
      }
      # data cells and the path's launching register; never a cell of the clock tree
      if {$dbinst ne "NULL" && [[$dbinst getMaster] isCore] && ![drives_clock $dbinst]} {
        lappend candidates [list [expr {$arrival - $previous}] $dbinst]
      }
    }
    set previous $arrival
  }
  set done 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    set dbinst [lindex $candidate 1]
    set master [[$dbinst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem vt]} continue
    set faster [$db findMaster "${stem}SL"]
    if {$faster eq "NULL"} continue
    $dbinst swapMaster $faster
    lappend swapped "[$dbinst getName] $master -> ${stem}SL"
    incr swaps
    set done 1
    break
  }
  if {!$done} {
    puts "vt_eco: no cell left to swap on the worst path"
    break
  }
}

set setup_after [ps [sta::worst_slack_cmd max]]
set hold_after [worst_hold]
foreach line $swapped { puts "vt_eco: swapped $line" }
puts [format "vt_eco: after %d swaps: setup %.2f ps, hold %.2f ps" $swaps $setup_after $hold_after]
if {$hold_after < 0 && $hold_after < $hold_before - 0.001} {
  error "vt_eco: hold fell from $hold_before ps to $hold_after ps"
}
if {$setup_after < $margin} {
  puts "vt_eco: setup still below the margin; the database is written with the swaps made"
}
if {[info exists ::env(VT_ECO_DRY_RUN)] && $::env(VT_ECO_DRY_RUN)} {
  puts "vt_eco: dry run, nothing written"
} elseif {$swaps > 0} {
  write_db $::env(RESULTS_DIR)/5_route.odb
}
