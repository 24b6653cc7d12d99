# clock and repair buffers
global_connect
# The platform's clock wire is 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# The tree builder puts SRAMs on a macro tree of their own, or with the hardened
# partitions, whose insertion delay it subtracts, which clocks an SRAM far ahead of its
# registers. Its clock pins are taken off before the tree is built and joined to a
# nearby register's leaf net afterwards.
set ::late_clock_pins {}
if {[env_var_exists_and_non_empty CTS_LATE_MACROS]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::env(CTS_LATE_MACROS)} continue
    foreach pin [$inst getITerms] {
      if {![string match *clk [[$pin getMTerm] getName]]} continue
      set net [$pin getNet]
      if {$net eq "NULL"} continue
      lappend ::late_clock_pins [list $pin $net]
      $pin disconnect
      puts "late clock pin [$inst getName]/[[$pin getMTerm] getName] on [$net getName]"
    }
  }
}
if {[env_var_exists_and_non_empty CTS_LATE_MACROS] && ![llength $::late_clock_pins]} {
  error "no clock pin of $::env(CTS_LATE_MACROS) found"
}

# Clock gates come from synthesis at their smallest drive and the repair never sizes them
# (ICG* is barred from its choice). The filter bank's probe found 129 gated branches with
# register clock pins over 60 ps at the typical corner (run 024), so every gate takes the
# drive that CTS_GATE_DRIVE names (ICGx4 for ICGx1), with its threshold kept.
if {[env_var_exists_and_non_empty CTS_GATE_DRIVE]} {
  set sized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^ICGx[0-9a-zA-Z]+(_ASAP7_75t_[A-Z]+)$} $name -> suffix]} continue
    set master [[ord::get_db] findMaster $::env(CTS_GATE_DRIVE)$suffix]
    if {$master eq "NULL"} { error "no cell $::env(CTS_GATE_DRIVE)$suffix" }
    if {$name eq [$master getName]} continue
    $inst swapMaster $master
    incr sized
  }
  if {!$sized} { error "CTS_GATE_DRIVE: no clock gate sized" }
  puts "clock gates sized to $::env(CTS_GATE_DRIVE): $sized"
  if {![env_var_equals CTS_GATES_TO_SINKS 1]} { detailed_placement }
}

# clock gates split by place
# The filter bank's gated registers lie scattered over their buffer's area, and the tree
# under one gate gave leaves 40 by 77 um wide, 87 ps of clock slew at the typical corner on
# estimated wires (run 025). CTS_GATE_SPLIT gives the most sinks and the widest span (um)
# of one gate's registers; a gate over either is cloned, with the same clock, enable and
# test enable, and its registers are shared among the copies by halving along the longer
# side.
proc split_sinks {sinks max_sinks max_span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign $sink iterm x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $max_sinks && max($dx, $dy) <= $max_span} {
    return [list $sinks]
  }
  if {[llength $sinks] < 2} { return [list $sinks] }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
    [split_sinks [lrange $sorted $half end] $max_sinks $max_span]]
}

if {[env_var_exists_and_non_empty CTS_GATE_SPLIT]} {
  lassign $::env(CTS_GATE_SPLIT) max_sinks max_span
  set block [ord::get_db_block]
  set max_span [ord::microns_to_dbu $max_span]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  set clones 0
  foreach inst $gates {
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} { error "clock gate split: no place for [[$iterm getInst] getName]" }
      lappend sinks [list $iterm $x $y]
    }
    if {![llength $sinks]} continue
    set groups [split_sinks $sinks $max_sinks $max_span]
    set part 0
    foreach group [lrange $groups 1 end] {
      incr part
      set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_part$part"]
      set clone_net [odb::dbNet_create $block "[$net getName]_part$part"]
      $clone_net setSigType [$net getSigType]
      foreach pin {CLK ENA SE} {
        set source [[$inst findITerm $pin] getNet]
        if {$source ne "NULL"} { [$clone findITerm $pin] connect $source }
      }
      [$clone findITerm GCLK] connect $clone_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $clone_net
      }
      $clone setLocation {*}[lrange [$inst getLocation] 0 1]
      $clone setPlacementStatus PLACED
      incr clones
    }
  }
  global_connect
  puts "clock gates split by place: $clones copies of [llength $gates] gates"
}

# clock gates at the middle of their registers
# Left where placement put them beside their enable logic, a gate's branch crossed its
# registers' area on one leaf, and the filter bank's gated leaves reached 90.7 ps of slew
# against 60 ps (run 020).
if {[env_var_equals CTS_GATES_TO_SINKS 1]} {
  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      if {[$iterm getInst] eq $inst} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {!$count} continue
    set master [$inst getMaster]
    $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
    incr gates
  }
  detailed_placement
  check_placement
  puts "clock gates moved to their registers: $gates"
}

# the top's drawn clock trunk (flow/clock_trunk.tcl)
if {[env_var_equals CTS_TRUNK 1]} {
  source flow/clock_trunk.tcl
  build_clock_trunk
}
