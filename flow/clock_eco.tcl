# Clock repair on the routed database, sourced by flow/eco.tcl ahead of the data-path
# repair when ECO_CLOCK_REPAIR = 1. The tree builder sizes and places its buffers on
# placement estimates; on the routed and extracted tree (run 015) some clock nets reach
# their far loads with slow edges:
#   - register clock pins above the clock slew limit (60 ps at the typical corner, on 2 to
#     166 pins a level);
#   - tree buffers far from their driver (up to 0.44 ns at the top's leaf buffers, over
#     the 0.32 ns limit);
#   - registers on port paths that the tree clocks well before or after the others (the
#     port-register window is 5% of the period around their mean).
# Each slow group of loads gets a buffer of its own beside it, and early port registers a
# chain of buffers ahead of their clock pins. Timing is read at the slow corner; new nets
# have no parasitics until the round's extraction, so every figure here is an estimate.

namespace eval ::clock_eco {
  variable block [ord::get_db_block]
  variable dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  variable count 0
  # slow-corner slew targets in ns: register clock pins, other clock loads
  variable reg_slew [expr {[info exists ::env(ECO_CLOCK_REG_SLEW)] ? $::env(ECO_CLOCK_REG_SLEW) : 0.052}]
  variable other_slew [expr {[info exists ::env(ECO_CLOCK_OTHER_SLEW)] ? $::env(ECO_CLOCK_OTHER_SLEW) : 0.250}]
  variable cluster_um 30.0
  variable buffer [expr {[info exists ::env(ECO_CLOCK_BUFFER)] ? $::env(ECO_CLOCK_BUFFER) : "BUFx12_ASAP7_75t_L"}]
  variable delay_buffer [expr {[info exists ::env(ECO_CLOCK_DELAY_BUFFER)] ? $::env(ECO_CLOCK_DELAY_BUFFER) : "BUFx4_ASAP7_75t_L"}]

  proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  # properties come in the user's time unit (ps here): ns for the comparisons below
  proc ns {value} { return [expr {[sta::time_ui_sta $value] / 1e-9}] }

  proc slew {iterm} {
    set pin [get_pins [pin_name $iterm]]
    return [ns [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
  }

  proc arrival {iterm} {
    set pin [get_pins [pin_name $iterm]]
    return [ns [get_property $pin arrival_max_rise]]
  }

  proc is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {![$master isBlock] && [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
  }

  proc xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
  }

  # whether a clock buffer's fan-out reaches a hardened block's or a RAM's clock pin
  proc feeds_block {inst {depth 0}} {
    if {$depth > 12} { return 0 }
    foreach it [$inst getITerms] {
      if {![$it isOutputSignal]} continue
      set net [$it getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {$load eq $it} continue
        set master [[$load getInst] getMaster]
        if {[$master isBlock]} { return 1 }
        if {[is_register_clock $load]} continue
        if {[feeds_block [$load getInst] [expr {$depth + 1}]]} { return 1 }
      }
    }
    return 0
  }

  # greedy clusters of loads within cluster_um of the cluster's first load
  proc clusters {iterms} {
    variable cluster_um
    variable dbu
    set left $iterms
    set groups {}
    while {[llength $left]} {
      set seed [lindex $left 0]
      lassign [xy $seed] sx sy
      set group {}
      set rest {}
      foreach it $left {
        lassign [xy $it] x y
        if {abs($x - $sx) + abs($y - $sy) <= $cluster_um * $dbu} { lappend group $it } else { lappend rest $it }
      }
      lappend groups $group
      set left $rest
    }
    return $groups
  }

  proc centroid {iterms} {
    variable dbu
    set sx 0.0
    set sy 0.0
    foreach it $iterms { lassign [xy $it] x y; set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}] }
    set n [llength $iterms]
    return [list [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}]]
  }

  proc insert {net iterms cell tag} {
    variable count
    incr count
    set pins [lmap it $iterms { get_pins [pin_name $it] }]
    set name clkeco_${tag}_$count
    puts "clock ECO: $name ($cell) on [$net getName] for [llength $iterms] of [expr {[llength [$net getITerms]] - 1}] loads at [centroid $iterms] um"
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins \
      -location [centroid $iterms] -buffer_name $name -net_name ${name}_net
    return $name
  }

  proc clock_nets {} {
    variable block
    set nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} { lappend nets $net }
    }
    return $nets
  }

  # loads of one clock net whose edge is slower than their target
  proc slow_loads {net} {
    variable reg_slew
    variable other_slew
    set slow {}
    foreach it [$net getITerms] {
      if {![$it isInputSignal] && [[$it getMTerm] getIoType] ne "INPUT"} continue
      if {[$it getSigType] eq "POWER" || [$it getSigType] eq "GROUND"} continue
      # A hardened block's or a RAM's clock pin is left as the tree built it: its view times
      # the edge it gets, and a sharper edge there moved the top's slice interfaces by 75 ps
      # of setup (dry run, run 016).
      if {[[[$it getInst] getMaster] isBlock]} continue
      # So is every buffer ahead of one: a sharper edge on the trunk to the partitions moved
      # them against the top's registers and left setup at -36 ps on the slices' inputs
      # (dry run, run 016).
      if {![is_register_clock $it] && [feeds_block [$it getInst]]} continue
      set limit [expr {[is_register_clock $it] ? $reg_slew : $other_slew}]
      if {[catch {slew $it} s]} continue
      if {$s > $limit} { lappend slow $it }
    }
    return $slow
  }

  # A tree buffer placed far from the loads that it drives leaves them a long clock wire,
  # whose delay and edge no buffer beside the loads can mend: at the top, the leaf buffers
  # of clknet_5_18_0 stood 88 um from their driver, saw a 390 ps edge 130 ps after it, and
  # the buffer that the round put beside them clocked that branch 181 ps after the rest of
  # the tree (run 016). Such a group of tree-buffer loads moves to a nearby buffer of the
  # same tree whose output switches no later than its own driver's, so that its arrival
  # stays within the tree's spread.
  variable reparent_um [expr {[info exists ::env(ECO_CLOCK_REPARENT_UM)] ? $::env(ECO_CLOCK_REPARENT_UM) : 40.0}]
  variable reparent_max_fanout 12
  # ns either side of the group's own driver's output arrival
  variable reparent_window 0.025

  proc driver {net} {
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} { return $it }
    }
    return NULL
  }

  proc reparent {net group} {
    variable block
    variable dbu
    variable reparent_um
    variable reparent_max_fanout
    variable reparent_window
    if {[llength [lsearch -all -inline -not [lmap it $group { is_register_clock $it }] 0]]} { return 0 }
    set drv [driver $net]
    if {$drv eq "NULL"} { return 0 }
    set drv_arrival [arrival $drv]
    lassign [centroid $group] cx cy
    set members [lmap it $group { [$it getInst] getName }]
    set best NULL
    set best_d 1e30
    foreach cand [clock_nets] {
      if {$cand eq $net} continue
      set cdrv [driver $cand]
      if {$cdrv eq "NULL"} continue
      set cinst [$cdrv getInst]
      if {[[$cinst getMaster] isBlock] || [lsearch -exact $members [$cinst getName]] >= 0} continue
      # a tree buffer of the same tree, not one of the group's own, and not ahead of a
      # hardened block, whose clock edge the level's views time
      if {![regexp {^clk} [$cinst getName]] || [feeds_block $cinst]} continue
      if {[llength [$cand getITerms]] - 1 + [llength $group] > $reparent_max_fanout} continue
      # its output switches with the group's own driver's, within the window; the group
      # then sheds the long wire's delay, and the tree's other branches stay as built
      if {[catch {arrival $cdrv} carr] || abs($carr - $drv_arrival) > $reparent_window} continue
      lassign [xy $cdrv] x y
      set d [expr {hypot($x / $dbu - $cx, $y / $dbu - $cy)}]
      if {$d < $best_d} { set best_d $d; set best $cand }
    }
    if {$best eq "NULL" || $best_d > $reparent_um} {
      puts "clock ECO: no driver of the same arrival within [format %.0f $reparent_um] um of the\
        [llength $group] slow loads of [$net getName]"
      return 0
    }
    puts "clock ECO: [llength $group] loads of [$net getName] (driver output at [format %.4f $drv_arrival] ns)\
      moved to [$best getName], [format %.1f $best_d] um from them (output at\
      [format %.4f [arrival [driver $best]]] ns): [join $members]"
    foreach it $group {
      $it disconnect
      $it connect $best
    }
    return 1
  }

  proc repair_slew {} {
    variable buffer
    set added 0
    set moved 0
    foreach net [clock_nets] {
      set slow [slow_loads $net]
      if {![llength $slow]} continue
      # a net whose every load is slow is split in clusters; a buffer for all of them at
      # their centroid would only move the wire
      foreach group [clusters $slow] {
        if {[reparent $net $group]} {
          incr moved
          continue
        }
        insert $net $group $buffer slew
        incr added
      }
    }
    puts "clock ECO: $moved groups of tree buffers moved to a nearer driver"
    return $added
  }

  # registers on paths from input ports and to output ports, by clock
  proc port_registers {} {
    set regs [dict create]
    foreach {side args} [list endpoint [list -from [all_inputs]] startpoint [list -to [all_outputs]]] {
      foreach end [find_timing_paths {*}$args -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [sta::get_property $end $side]
        if {$pin eq "" || [$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set clock [expr {$side eq "endpoint" ? [sta::get_full_name [$end target_clk]] : [sta::get_full_name [sta::get_property $end startpoint_clock]]}]
        dict set regs [$inst getName] $clock
      }
    }
    return $regs
  }

  proc repair_port_skew {} {
    variable block
    variable delay_buffer
    set added 0
    set regs [port_registers]
    set clocks [lsort -unique [dict values $regs]]
    foreach clock $clocks {
      set period [ns [get_property [get_clocks $clock] period]]
      set limit [expr {0.05 * $period * 1000.0}]
      # aim inside 80% of the window
      set aim [expr {0.8 * $limit / 1000.0}]
      for {set pass 1} {$pass <= 4} {incr pass} {
        set arrivals [dict create]
        dict for {name c} $regs {
          if {$c ne $clock} continue
          set it [[$block findInst $name] findITerm CLK]
          if {$it eq "NULL"} continue
          dict set arrivals $name [arrival $it]
        }
        set n [dict size $arrivals]
        if {$n == 0} break
        set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / $n}]
        set early [dict create]
        set late 0
        dict for {name a} $arrivals {
          if {$a < $mean - $aim} {
            set it [[$block findInst $name] findITerm CLK]
            dict lappend early [[$it getNet] getName] $it
          } elseif {$a > $mean + $aim} {
            incr late
          }
        }
        set values [lsort -real [dict values $arrivals]]
        puts "clock ECO: $clock pass $pass: $n port registers, mean [format %.4f $mean] ns,\
          from [format %.4f [lindex $values 0]] to [format %.4f [lindex $values end]] ns,\
          [llength [concat {*}[dict values $early]]] early and $late late beyond [format %.1f [expr {$aim * 1000}]] ps"
        if {![dict size $early]} break
        dict for {netname its} $early {
          foreach group [clusters $its] {
            insert [$block findNet $netname] $group $delay_buffer skew
            incr added
          }
        }
      }
    }
    return $added
  }
}

foreach pin {u_regs.ack_rdata[28]$_DFFE_PP_/CLK u_align.clean_tdata[18]$_SDFFE_PN0P_/CLK u_basis.rotate_b[8]$_DFFE_PP_/CLK} {
  if {[llength [get_pins -quiet $pin]]} {
    puts "clock ECO: before, $pin arrives at [::clock_eco::ns [get_property [get_pins $pin] arrival_max_rise]] ns"
  }
}
# flow/eco.tcl says which repairs its round makes (::eco_clock_slew, ::eco_clock_skew);
# sourced alone, both run, the second unless ECO_CLOCK_SKEW = 0.
if {![info exists ::eco_clock_slew] || $::eco_clock_slew} {
  set clock_eco_slew [::clock_eco::repair_slew]
  puts "clock ECO: $clock_eco_slew buffers for slow clock edges"
}
if {[info exists ::eco_clock_skew] ? $::eco_clock_skew : (![info exists ::env(ECO_CLOCK_SKEW)] || $::env(ECO_CLOCK_SKEW))} {
  set clock_eco_skew [::clock_eco::repair_port_skew]
  puts "clock ECO: $clock_eco_skew buffers ahead of early port registers"
}
