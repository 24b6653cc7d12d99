# Timing ECO on the routed database: the hook ahead of filler placement (PRE_FILLCELL_TCL),
# so that fill, the final report, the netlist, the parasitics and the GDS all follow from it.
# ECO_ROUNDS = 0 (the default) leaves the routed database as it is.
#
# A round: extract the routed parasitics, repair setup and hold with the existing cells
# held in place, legalise only the new and resized cells, take the wires off every net
# whose pins moved or changed, route those nets again globally and in detail, and read
# the slack once more from new parasitics.
set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 0}]
set eco_pdn [expr {[info exists ::env(ECO_PDN_REBUILD)] && $::env(ECO_PDN_REBUILD)}]
if {$eco_rounds == 0 && !$eco_pdn} {
  puts "ECO: no round asked for (ECO_ROUNDS = 0)"
  return
}

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
# The flow's steps each set the cells that repair may not use; the filler step that runs
# this hook does not, and without it the round used the kit's hold delay cells as long-wire
# repeaters (HB1xp67 driving 52.9 fF with a 1.26 ns edge) and the routed top came out at
# -745 ps (run 016).
set_dont_use $::env(DONT_USE_CELLS)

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

# Each pass reads the pins over the slew limit, or over the aim of SLEW_MARGIN percent
# under it where ECO_SLEW_LIMIT gives the design's limit (in the SDC's unit): the limit is
# then lowered to the aim for the repair and put back after it. A load that stands at least
# ECO_SLEW_REPEATER_UM (60) from its driver gets a repeater of its own (ECO_SLEW_REPEATER,
# in the driver's threshold flavour) halfway: on the straight line, or where that line
# crosses a macro, beside the macro's edge that the route goes round (south or north, the
# shorter). Every other driver that is a buffer or an inverter, or that drives a pin that
# was over the limit in an earlier pass and is still above the aim, takes the next size of
# at least 1.5 times its drive. A driver of another kind is reported and left.
proc ::eco_slew_repair {} {
  set margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
  set repeater_um [expr {[info exists ::env(ECO_SLEW_REPEATER_UM)] ? $::env(ECO_SLEW_REPEATER_UM) : 60.0}]
  set repeater [expr {[info exists ::env(ECO_SLEW_REPEATER)] ? $::env(ECO_SLEW_REPEATER) : "BUFx8"}]
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [list [$inst getName] [$inst getBBox]] }
  }
  set gap [expr {3 * $dbu}]
  if {[env_var_exists_and_non_empty ECO_SLEW_LIMIT]} {
    set_max_transition [expr {$::env(ECO_SLEW_LIMIT) * (1.0 - $margin / 100.0)}] [current_design]
  }
  # the share of a pin's limit under which a pin seen over it is left: the report's
  # limit is already the aim when ECO_SLEW_LIMIT lowered it
  set keep [expr {[env_var_exists_and_non_empty ECO_SLEW_LIMIT] ? 1.0 : 1.0 - $margin / 100.0}]
  set watched [dict create]
  set sized 0
  set repeated 0
  set left {}
  for {set pass 1} {$pass <= 6} {incr pass} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name limit slew]} {
        dict set watched $name $limit
      } elseif {[string match "*VIOLATED*" $line]} {
        error "ECO slew repair: unparsed line: $line"
      }
    }
    set drivers [dict create]
    dict for {name limit} $watched {
      set pin [get_pins $name]
      if {[llength $pin] != 1} { error "ECO slew repair: pin $name not found" }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $limit * $keep} continue
      set load [sta::sta_to_db_pin $pin]
      set net [$load getNet]
      if {$net eq "NULL"} continue
      foreach it [$net getITerms] {
        if {[$it isOutputSignal]} { dict set drivers [[$it getInst] getName] [list [$it getInst] $it $load $name $slew] }
      }
    }
    if {![dict size $drivers]} break
    set changed 0
    dict for {iname entry} $drivers {
      lassign $entry inst drv load pin slew
      set net [$drv getNet]
      set master [[$inst getMaster] getName]
      unset -nocomplain flavour
      regexp {_(ASAP7_75t_\w+)$} $master -> flavour
      lassign [$drv getAvgXY] ok xd yd
      lassign [$load getAvgXY] ok2 xl yl
      set far [expr {$ok && $ok2 && (abs($xd - $xl) + abs($yd - $yl)) >= $repeater_um * $dbu}]
      if {$far && ![llength [$net getBTerms]] && [info exists flavour]} {
        set px [expr {($xd + $xl) / 2}]
        set py [expr {($yd + $yl) / 2}]
        foreach entry $macros {
          lassign $entry owner box
          # a macro whose own pin the net drives or loads is not gone round
          if {$owner eq [[$drv getInst] getName] || $owner eq [[$load getInst] getName]} continue
          set crosses 0
          for {set i 0} {$i <= 40} {incr i} {
            set sx [expr {$xd + ($xl - $xd) * $i / 40.0}]
            set sy [expr {$yd + ($yl - $yd) * $i / 40.0}]
            if {$sx > [$box xMin] && $sx < [$box xMax] && $sy > [$box yMin] && $sy < [$box yMax]} { set crosses 1; break }
          }
          if {!$crosses} continue
          set south [expr {[$box yMin] - $gap}]
          set north [expr {[$box yMax] + $gap}]
          set cost_s [expr {$south < [$core yMin] ? 1e18 : abs($yd - $south) + abs($yl - $south)}]
          set cost_n [expr {$north > [$core yMax] ? 1e18 : abs($yd - $north) + abs($yl - $north)}]
          set py [expr {$cost_s <= $cost_n ? $south : $north}]
          set px [expr {min(max($px, [$box xMin] + $gap), [$box xMax] - $gap)}]
          break
        }
        set inside 0
        foreach entry $macros {
          set box [lindex $entry 1]
          if {$px > [$box xMin] && $px < [$box xMax] && $py > [$box yMin] && $py < [$box yMax]} { set inside 1 }
        }
        set cell ${repeater}_$flavour
        if {!$inside && [$db findMaster $cell] ne "NULL"} {
          set name eco_slew_[incr ::eco_slew_count]
          set um [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
          insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
            -location $um -buffer_name $name -net_name ${name}_net
          set made [[$load getNet] getName]
          foreach it [[$load getNet] getITerms] { if {[$it isOutputSignal]} { set made [[$it getInst] getName] } }
          puts "ECO slew repair: pass $pass, $made ($cell) at $um um on [$net getName] ($pin at [format %.1f $slew], driver $iname at [format {%.1f %.1f} [expr {$xd / double($dbu)}] [expr {$yd / double($dbu)}]] um)"
          dict unset watched $pin
          incr repeated
          incr changed
          continue
        }
      }
      if {![regexp {^(BUF|INV)x(\d+)(f?)_(ASAP7_75t_\w+)$} $master -> kind drive f flavour]} {
        if {$iname ni $left} { lappend left $iname; puts "ECO slew repair: $iname ($master) drives $pin at [format %.1f $slew], not sized" }
        continue
      }
      set ladder [expr {$kind eq "BUF" ? {4 4f 5 6f 8 10 12f 16f 24} : {2 3 4 5 6 8 11 13}}]
      set next ""
      foreach size $ladder {
        regexp {^(\d+)} $size -> n
        if {$n >= 1.5 * $drive && [$db findMaster ${kind}x${size}_$flavour] ne "NULL"} { set next ${kind}x${size}_$flavour; break }
      }
      if {$next eq ""} {
        if {$iname ni $left} { lappend left $iname; puts "ECO slew repair: $iname ($master) drives $pin at [format %.1f $slew], largest size" }
        continue
      }
      $inst swapMaster [$db findMaster $next]
      puts "ECO slew repair: pass $pass, $iname $master -> $next ($pin at [format %.1f $slew])"
      incr sized
      incr changed
    }
    if {!$changed} break
  }
  if {[env_var_exists_and_non_empty ECO_SLEW_LIMIT]} {
    set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
  }
  puts "ECO slew repair: $repeated repeaters, $sized size changes, [llength $left] drivers left as they were"
}
set ::eco_slew_count 0

set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set drt_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend drt_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

# ECO_FIRST_ROUND > 1 continues from a database that earlier rounds routed, read in place
# of the routed one: the clock repair of the first round is then not made again.
set first_round [expr {[info exists ::env(ECO_FIRST_ROUND)] ? $::env(ECO_FIRST_ROUND) : 1}]
for {set round $first_round} {$round <= $eco_rounds} {incr round} {
  eco_extract 5_2_eco_$round
  eco_report "round $round, before"

  set before [eco_snapshot $block]
  # The global router tracks the nets that change, and routes them when the round ends.
  # Setup is repaired by sizing, threshold swaps and pin swaps alone: the resizer buffers
  # and clones along the global router's routes, and those of a routed net are incomplete
  # (RSZ-0074).
  # Hold buffers go on the loads' side and need no such route.
  global_route -start_incremental
  # The clock tree's slow edges and port-register outliers first, since they move the
  # clock arrivals that the data-path repair below works against (flow/clock_eco.tcl).
  # The slow-edge repair runs in round 1; the port-register repair in round 1 unless
  # ECO_CLOCK_SKEW_ROUNDS lists the rounds for it (and ECO_CLOCK_SKEW = 0 leaves it out).
  set ::eco_clock_slew [expr {$round == 1}]
  if {[env_var_exists_and_non_empty ECO_CLOCK_SKEW_ROUNDS]} {
    set ::eco_clock_skew [expr {$round in $::env(ECO_CLOCK_SKEW_ROUNDS)}]
  } else {
    set ::eco_clock_skew [expr {$round == 1 && (![info exists ::env(ECO_CLOCK_SKEW)] || $::env(ECO_CLOCK_SKEW))}]
  }
  if {[info exists ::env(ECO_CLOCK_REPAIR)] && $::env(ECO_CLOCK_REPAIR) && ($::eco_clock_slew || $::eco_clock_skew)} {
    source $::env(ECO_CLOCK_TCL)
    eco_report "round $round, after clock repair (new nets estimated)"
  }
  # Loads that see an edge over the limit on the extracted routes (ECO_SLEW_REPAIR = 1):
  # repair_design places and sizes its repeaters for a straight wire, and the round's
  # route then took six of them round a slice, with 5 to 9 kilohm and 29 to 45 fF
  # (a BUFx4f gave a 0.589 ns edge at the slow corner, and even a BUFx24 0.538 ns, run 028).
  if {[info exists ::env(ECO_SLEW_REPAIR)] && $::env(ECO_SLEW_REPAIR)} {
    eco_slew_repair
    eco_report "round $round, after slew repair (new nets estimated)"
  }
  # Slew and load first: a long routed net whose far loads see a slow edge (up to 0.785 ns
  # at the top's register-file window select, run 015) is a buffering job that sizing
  # alone cannot do. Its new nets are timed without parasitics (EST-0027) until the
  # round's extraction.
  # A buffer that repair_design puts on a net that has no route yet is sized for a straight
  # wire; at the top such a net went round the filter bank, and its BUFx2 drove 47.7 fF with
  # a 310 ps edge (round 2, run 017). A later round with sizing alone sees that route.
  set design_rounds [expr {[info exists ::env(ECO_REPAIR_DESIGN_ROUNDS)] ? $::env(ECO_REPAIR_DESIGN_ROUNDS) : $eco_rounds}]
  # The same straight-wire sizing put BUFx2 repeaters on the top's long nets, one driving
  # 49 fF, and setup went from -87.7 to -245.5 ps in the round (run 026), so the weakest
  # buffers in ECO_REPAIR_DESIGN_DONT_USE are kept out of it.
  if {[info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN) && $round <= $design_rounds} {
    set weak_buffers [expr {[env_var_exists_and_non_empty ECO_REPAIR_DESIGN_DONT_USE] ? [get_lib_cells $::env(ECO_REPAIR_DESIGN_DONT_USE)] : {}}]
    if {[llength $weak_buffers]} { set_dont_use $weak_buffers }
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
    if {[llength $weak_buffers]} { unset_dont_use $weak_buffers }
    eco_report "round $round, after repair_design (new nets estimated)"
  }
  repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -setup_margin $setup_margin -verbose
  # the level's delay cells serve hold repair alone
  if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
    unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  }
  repair_timing -hold -hold_margin $hold_margin -verbose
  if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
    set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  }

  # only new and resized cells move: a cell that the resizer swapped for a larger one
  # keeps its origin and overlaps its neighbours until it is legalised (20 overlaps at the
  # top, and router shorts where they stood, when resized cells were held too, run 016)
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  foreach inst $locked { $inst setPlacementStatus PLACED }
  # an overlap or an off-site cell stops the round here, not after its detailed route
  check_placement -verbose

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
  # ECO_DRY_RUN = 1 stops here; ECO_DRY_RUN = grt after the global route of the changed
  # nets, with their parasitics estimated from it
  set dry [expr {[info exists ::env(ECO_DRY_RUN)] ? $::env(ECO_DRY_RUN) : 0}]
  if {$dry eq "1"} {
    eco_report "round $round, dry run, changed nets unrouted"
    puts "ECO: dry run, stopped before routing"
    exit 0
  }
  if {$dry eq "grt"} {
    global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_grt_congestion.rpt
    estimate_parasitics -global_routing
    eco_report "round $round, dry run, all nets on global-route parasitics"
    puts "ECO: dry run, stopped after the global route"
    exit 0
  }
  # A round that starts from a database that an earlier round routed, in a session of its
  # own, ends its incremental global route with congestion that the router of its first
  # rounds did not report (GRT-0116, third round of run 017 and run 018), where its changed
  # nets were 299 resized cells' nets. ECO_GRT_ALLOW_CONGESTION = 1 lets it go on to the
  # detailed route, which routes every net from the guides again and must end with no
  # violation.
  if {[info exists ::env(ECO_GRT_ALLOW_CONGESTION)] && $::env(ECO_GRT_ALLOW_CONGESTION)} {
    global_route -end_incremental -allow_congestion
  } else {
    global_route -end_incremental
  }
  # With the other nets' wires left in place, the detailed router's first iteration
  # routed every net again over its own old wires: 1,983,967 violations at 90% of the
  # slice and 278,865 at half of the top, against 14,587 and 4,870 in their first routes
  # (run 016). Every signal wire is taken off, and the router starts afresh from the
  # global routes kept in the database, which the round updated for its changed nets.
  if {![info exists ::env(ECO_FULL_REROUTE)] || $::env(ECO_FULL_REROUTE)} {
    set cleared 0
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    puts "ECO round $round: wires taken off all $cleared routed signal nets for a full detailed route"
  }
  detailed_route {*}$drt_args
  # No antenna repair here: the kit has no antenna rules and no diode cell, and on the
  # routed top repair_antennas stopped in order_wires (ODB-0390) and lost the round (run
  # 016). The routed database is kept, so that a later step can start from it.
  write_db $::env(RESULTS_DIR)/5_2_eco_routed.odb
}

# ECO_PDN_REBUILD = 1 builds the supply grid above the signal layers again from ECO_PDN_TCL,
# so that a change of the top's M8 and M9 mesh needs no new placement or route (run 018).
# pdngen builds the whole grid afresh, and on a routed database its M7 straps came out
# longer and in places where the router had since run signal wires (10 overlaps on M7 at
# the top). So every supply shape on the signal layers (up to MAX_ROUTING_LAYER) is put
# back as it was, and of the new vias onto the top signal layer only those that land
# inside its old straps are kept. A new via below it, or a new supply shape that meets a
# signal wire (grown by the layer's minimum spacing), stops the step. On a database
# whose grid already follows PDN_TCL the step gives the same grid.
if {$eco_pdn} {
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  # supply shapes on the signal layers: key {net kind layer x0 y0 x1 y1} -> the box or its
  # wire shape type; a via counts on its bottom layer
  proc ::eco_supply_boxes {block top_level} {
    set boxes [dict create]
    foreach net [$block getNets] {
      if {![$net isSpecial]} continue
      foreach sw [$net getSWires] {
        foreach b [$sw getWires] {
          if {[$b isVia]} {
            set via [expr {[$b getTechVia] ne "NULL" ? [$b getTechVia] : [$b getBlockVia]}]
            set layer [$via getBottomLayer]
            set kind via
          } else {
            set layer [$b getTechLayer]
            set kind wire
          }
          if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
          dict set boxes [list [$net getName] $kind [$layer getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]] $b
        }
      }
    }
    return $boxes
  }
  set before_supply [eco_supply_boxes $block $top_level]
  set shape_types [dict create]
  dict for {key b} $before_supply { dict set shape_types $key [$b getWireShapeType] }
  source $::env(ECO_PDN_TCL)
  pdngen -ripup
  pdngen
  set after_supply [eco_supply_boxes $block $top_level]
  set top_name $::env(MAX_ROUTING_LAYER)
  set old_straps [dict create]
  dict for {key _} $before_supply {
    lassign $key net kind layer
    if {$kind eq "wire" && $layer eq $top_name} { dict lappend old_straps $net [lrange $key 3 6] }
  }
  set dropped 0
  set kept_vias {}
  dict for {key b} $after_supply {
    if {[dict exists $before_supply $key]} continue
    lassign $key net kind layer x0 y0 x1 y1
    if {$kind eq "wire"} {
      odb::dbSBox_destroy $b
      incr dropped
      continue
    }
    if {$layer ne $top_name} {
      error "ECO supply grid: new via below $top_name on $net at ($x0 $y0 $x1 $y1)"
    }
    set inside 0
    if {[dict exists $old_straps $net]} {
      foreach box [dict get $old_straps $net] {
        lassign $box a c d e
        if {$a <= $x0 && $c <= $y0 && $d >= $x1 && $e >= $y1} {
          set inside 1
          break
        }
      }
    }
    if {$inside} {
      lappend kept_vias $key
    } else {
      odb::dbSBox_destroy $b
      incr dropped
    }
  }
  set restored 0
  dict for {key _} $before_supply {
    if {[dict exists $after_supply $key]} continue
    lassign $key net kind layer x0 y0 x1 y1
    if {$kind eq "via"} {
      # vias onto the top signal layer led to the old mesh above it
      if {$layer eq $top_name} continue
      error "ECO supply grid: via below $top_name on $net at ($x0 $y0 $x1 $y1) is gone"
    }
    set sw [odb::dbSWire_create [$block findNet $net] ROUTED]
    odb::dbSBox_create $sw [$tech findLayer $layer] $x0 $y0 $x1 $y1 [dict get $shape_types $key]
    incr restored
  }
  puts "ECO supply grid: [dict size $before_supply] shapes on the signal layers before;\
    $dropped new shapes taken off, $restored old wires put back, [llength $kept_vias] new vias onto $top_name kept"
  # the signal layers' wires must now be the old ones, and the kept vias must meet no signal
  set now [eco_supply_boxes $block $top_level]
  dict for {key _} $before_supply {
    lassign $key net kind
    if {$kind eq "wire" && ![dict exists $now $key]} { error "ECO supply grid: old wire $key is missing" }
  }
  dict for {key _} $now {
    lassign $key net kind
    if {$kind eq "wire" && ![dict exists $before_supply $key]} { error "ECO supply grid: new wire $key is left" }
  }
  set pitr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  set signal {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $pitr begin $wire
    while {[$pitr getNextPath $path]} {
      while {[$pitr getNextShape $pshape]} {
        set shape [$pshape cget -shape]
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $top_name} continue
        lappend signal [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
      }
    }
  }
  set gap [[$tech findLayer $top_name] getSpacing]
  set clashes 0
  foreach key $kept_vias {
    lassign $key supply kind layer x0 y0 x1 y1
    foreach s $signal {
      lassign $s a b c d name
      if {$a < $x1 + $gap && $c > $x0 - $gap && $b < $y1 + $gap && $d > $y0 - $gap} {
        puts "ECO supply grid: new $supply via on $layer ($x0 $y0 $x1 $y1) meets $name ($a $b $c $d)"
        incr clashes
      }
    }
  }
  if {$clashes > 0} {
    error "ECO supply grid: $clashes new vias meet signal wires"
  }
}

# No extraction after the last route: extract_parasitics drops the router's patches from
# the wires, and the flow writes the database after this hook. Without them the sign-off
# routing check found 20,505 M2 minimum-area violations in the top of round 2 (run 017).
# The next round's first extraction, or sign-off, reads the slack of this one.
file delete $::env(DESIGN_NAME).totCap
