# legalization
# Unchanged cells are locked, so only new, resized and swapped cells can move. A threshold
# swap keeps the footprint, so such a cell stays where it is.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $eco_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $eco_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
# A search window of 4 um along the row and 2 um across keeps every move under 5 um.
detailed_placement -max_displacement {4 2}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# changes against the start
# A cell counts as changed when it is new or its master differs, and its nets are routed
# again. A swap between threshold flavours keeps every pin shape, but the global router
# takes the wires off its nets at the end of the round all the same (650 nets for 229
# swaps and 4 new cells in a dry run of the slice), so they are routed again with the
# others.
set added 0
set resized 0
set swapped 0
set largest 0.0
set largest_name ""
set nets [dict create]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set reroute 0
  if {![dict exists $eco_before $name]} {
    incr added
    set reroute 1
  } else {
    lassign [dict get $eco_before $name] old_master old_location old_orient
    lassign $old_location x0 y0
    lassign [$inst getLocation] x1 y1
    set move [expr {hypot($x1 - $x0, $y1 - $y0) / $dbu}]
    if {$move > $largest} {
      set largest $move
      set largest_name $name
    }
    if {$move > 0 || $old_orient ne [$inst getOrient]} { set reroute 1 }
    if {$old_master ne $master} {
      regsub {_ASAP7_75t_(L|R|SL)$} $old_master "" old_stem
      regsub {_ASAP7_75t_(L|R|SL)$} $master "" stem
      if {$old_stem eq $stem} {
        incr swapped
      } else {
        incr resized
      }
      set reroute 1
    }
  }
  if {!$reroute} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets $net 1
  }
}
set removed 0
dict for {name state} $eco_before {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
set changed [expr {$added + $removed + $resized + $swapped}]
set changed_pct [expr {100.0 * $changed / $eco_start_cells}]
puts [format "eco round %s: %d cells added, %d removed, %d resized, %d threshold swaps (%.2f%% of %d standard cells);\
  largest move %.3f um (%s); %d nets to route again" $eco_round $added $removed $resized $swapped \
  $changed_pct $eco_start_cells $largest [expr {$largest_name eq "" ? "none" : $largest_name}] \
  [dict size $nets]]
eco_slvt_report "end"

# The round stops ahead of an hour of detailed routing if it has gone past the ECO's
# bounds; make eco-check-LEVEL holds the routed result to the same bounds.
set eco_max_changed_pct 3.0
set eco_max_move_um 5.0
if {$changed_pct > $eco_max_changed_pct} {
  error "eco round $eco_round: $changed changed cells, over $eco_max_changed_pct% of the level"
}
if {$largest > $eco_max_move_um} {
  error "eco round $eco_round: $largest_name moved $largest um, over $eco_max_move_um um"
}

# A round of threshold swaps alone keeps every wire: it stops on any other change, and
# writes its database for the flow's fill step with no route.
if {$::eco_swap_only} {
  if {$added || $removed || $resized || $largest > 0} {
    error "eco round $eco_round: a swap-only round added $added, removed $removed, resized $resized cells and moved one by $largest um"
  }
  set record [open $::env(RESULTS_DIR)/eco_r${eco_round}_except.txt w]
  puts $record "  # round $eco_round swapped thresholds only: no cell moved, no net routed again"
  close $record
  eco_report "after the edits, wires as routed"
  set results $::env(RESULTS_DIR)
  if {$::env(ECO_REV_DRY_RUN)} {
    write_db $results/eco_r${eco_round}_dry.odb
    puts "eco round $eco_round: dry run, written to $results/eco_r${eco_round}_dry.odb"
    exit 0
  }
  write_sdc -no_timestamp $results/5_1_grt.sdc
  write_db $results/5_2_route.odb
  puts "eco round $eco_round: $swapped threshold swaps, no route"
  return
}

# names
# New cells and nets take the round's prefix (eco_r1_ and so on), so that one pattern in
# the sign-off's [frozen] table names them all.
set prefix eco_r${eco_round}_
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $eco_before $name] && ![string match eco_r* $name]} { $inst rename $prefix$name }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $eco_nets_before $name] && ![string match eco_r* $name]} { $net rename $prefix$name }
}

# global route of the changed nets
foreach net [dict keys $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# The global router also takes the wires off some nets whose cells end as they started
# (12 in a dry run of the top), and those are routed again too.
set extra 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $nets $net]} continue
  if {[$net getITermCount] + [$net getBTermCount] > 1} {
    dict set nets $net 1
    incr extra
  }
}
puts "eco round $eco_round: [dict size $nets] nets to route again, $extra of them on unchanged cells"

# except entries for the sign-off's [frozen] table
# The start cells that moved and the start nets that are routed again, with a comment for
# each group, ready to be added to the table.
set record [open $::env(RESULTS_DIR)/eco_r${eco_round}_except.txt w]
puts $record "  # resized cells that round $eco_round moved in legalization"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $eco_before $name] && [lindex [dict get $eco_before $name] 1] ne [$inst getLocation]} {
    puts $record "  '$name',"
  }
}
puts $record "  # nets of round $eco_round's changed cells and others that lost their wires, routed again"
foreach net [dict keys $nets] {
  if {[dict exists $eco_nets_before [$net getName]]} { puts $record "  '[$net getName]'," }
}
close $record

eco_report "after the edits, changed nets estimated"

set results $::env(RESULTS_DIR)
if {$::env(ECO_REV_DRY_RUN)} {
  write_db $results/eco_r${eco_round}_dry.odb
  puts "eco round $eco_round: dry run, written to $results/eco_r${eco_round}_dry.odb without detailed routing"
  exit 0
}

# detailed route
# Only the changed nets have lost their wires, and the router keeps the others, although
# it still works through the whole block (about an hour and 24 GB for a partition).
set drc_report $::env(REPORTS_DIR)/eco_r${eco_round}_drc.rpt
file delete $drc_report
set drt_args [list -output_drc $drc_report -verbose 1]
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$drt_args
set violations 0
if {[file exists $drc_report]} {
  set f [open $drc_report]
  foreach line [split [read $f] "\n"] {
    if {[string match "*violation type*" $line]} { incr violations }
  }
  close $f
}
if {$violations > 0} { error "eco round $eco_round: $violations routing violations left (see $drc_report)" }
if {![design_is_routed]} { error "eco round $eco_round: nets left unrouted" }

# The flow's fill step reads these two files; the final report extracts the new wires.
write_sdc -no_timestamp $results/5_1_grt.sdc
write_db $results/5_2_route.odb
