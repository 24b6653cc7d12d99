# Timing ECO on the routed database: the hook ahead of filler placement (PRE_FILLCELL_TCL),
# so that fill, the final report, the netlist, the parasitics and the GDS all follow from it.
# ECO_ROUNDS = 0 (the default) leaves the routed database as it is.
#
# A round: extract the routed parasitics, repair setup and hold with the existing cells
# held in place, legalise only the new and resized cells, take the wires off every net
# whose pins moved or changed, route those nets again globally and in detail, and read
# the slack once more from new parasitics.
if {![info exists ::env(ECO_ROUNDS)] || $::env(ECO_ROUNDS) == 0} {
  puts "ECO: no round asked for (ECO_ROUNDS = 0)"
  return
}

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}

define_process_corner -ext_model_index 0 X
proc ::eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

proc ::eco_report {label} {
  puts "ECO $label: setup worst slack [format %.2f [worst_slack -max]] ps,\
    hold worst slack [format %.2f [worst_slack -min]] ps,\
    setup TNS [format %.2f [total_negative_slack -max]] ps,\
    hold TNS [format %.2f [total_negative_slack -min]] ps"
}

proc ::eco_snapshot {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
set drt_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend drt_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  eco_extract 5_2_eco_$round
  eco_report "round $round, before"

  set before [eco_snapshot $block]
  # The global router tracks the nets that change, and routes them when the round ends.
  # Setup is repaired by sizing, threshold swaps and pin swaps alone: the resizer buffers
  # and clones along the global router's routes, and those of a routed net are incomplete
  # (RSZ-0074).
  # Hold buffers go on the loads' side and need no such route.
  global_route -start_incremental
  repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -setup_margin 0 -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose

  # only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # every net on a cell that is new, resized or moved is routed again
  set nets [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO round $round: [expr {[llength [$block getInsts]] - [dict size $before]}] new cells,\
    $changed new or changed cells, wires taken off [dict size $nets] nets ($destroyed had wires)"
  if {$changed == 0} {
    puts "ECO round $round: nothing changed"
    break
  }
  global_route -end_incremental
  detailed_route {*}$drt_args
}

eco_extract 5_2_eco_final
eco_report "after"
file delete $::env(DESIGN_NAME).totCap
