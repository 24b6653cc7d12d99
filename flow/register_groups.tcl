# Register groups that the global placement left beside their inputs' far source, moved to
# the logic they feed after it. Not sourced by the flow since the groups are held through
# the global placement instead (flow/register_anchors.tcl); at commit 43f5f04 it ran in the
# top's placement hook after the stage moves, with REGISTER_GROUPS in its configuration.
#
# The NCO's strobe_phase and phase_hold registers went beside the accumulator, which sits
# by the register file that holds NCO_FREQ, 200 um east of the basis generator's
# quarter-wave table, and took half the table's decode with them: the paths from step and
# phase_hold to table_first and table_second crossed that distance three times, -134.9 ps
# at global route (run 027). Moving the accumulator as well put the long wires on the
# NCO_FREQ inputs of its adder instead (-111.5 ps at placement), so the cut is made where
# no logic follows it: phase into strobe_phase. The stray-cell pass moves single cells and
# left the table's decode, a cluster held by its own nets, where it was (-48.1 ps at
# placement). REGISTER_GROUPS lists prefix=anchor pairs: the registers whose names start
# with the prefix, and the logic cells of their fan-in and fan-out up to other registers,
# ports or partitions, go to the median of the registers whose names start with the
# anchor, and the detailed placement legalizes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach entry [expr {[info exists ::env(REGISTER_GROUPS)] ? $::env(REGISTER_GROUPS) : {}}] {
  lassign [split $entry =] prefix anchor
  set moving {}
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [$inst getName]
    if {[string first $prefix $name] == 0} {
      lappend moving $inst
    } elseif {[string first $anchor $name] == 0} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $moving]} { error "register groups: no register matches $prefix" }
  if {![llength $xs]} { error "register groups: no register matches $anchor" }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set x [lindex $xs [expr {[llength $xs] / 2}]]
  set y [lindex $ys [expr {[llength $ys] / 2}]]

  # fan-in logic up to registers, ports and partitions, scan pins left out
  set seen [dict create]
  foreach inst $moving { dict set seen [$inst getName] 1 }
  set front $moving
  set logic 0
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
          if {![$other isOutputSignal]} continue
          set driver [$other getInst]
          set master [$driver getMaster]
          if {[dict exists $seen [$driver getName]] || [$master getType] ne "CORE" || [$master isSequential] || [$driver isFixed]} continue
          # cells on a port net stay by their ports
          set by_port 0
          foreach pin [$driver getITerms] {
            if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial] && [llength [[$pin getNet] getBTerms]]} { set by_port 1 }
          }
          if {$by_port} continue
          dict set seen [$driver getName] 1
          lappend moving $driver
          lappend next $driver
          incr logic
        }
      }
    }
    set front $next
  }
  # and the logic that they feed, up to registers, ports and partitions
  # (a register's hold path runs through its fan-in too, so cells seen there are expanded
  # again here)
  set front [lrange $moving 0 [expr {[llength $moving] - $logic - 1}]]
  set expanded [dict create]
  set fed 0
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
        foreach other [$net getITerms] {
          if {![$other isInputSignal]} continue
          set load [$other getInst]
          set master [$load getMaster]
          if {[dict exists $expanded [$load getName]] || [$master getType] ne "CORE" || [$master isSequential] || [$load isFixed]} continue
          dict set expanded [$load getName] 1
          lappend next $load
          if {[dict exists $seen [$load getName]]} continue
          dict set seen [$load getName] 1
          lappend moving $load
          incr fed
        }
      }
    }
    set front $next
  }
  if {$logic + $fed > 4000} { error "register groups: $prefix has $logic logic cells in its fan-in and $fed in its fan-out" }
  foreach inst $moving {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "register groups: $prefix, [expr {[llength $moving] - $logic - $fed}] registers, $logic logic cells of\
    their fan-in and $fed of their fan-out moved to the median of $anchor ([format %.1f [expr {double($x) / $dbu}]], [format %.1f [expr {double($y) / $dbu}]])"
}
