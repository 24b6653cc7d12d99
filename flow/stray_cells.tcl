# Logic cells far from every pin they connect to, moved to the middle of those pins
# (top, after the stages are set in their areas, ahead of the scan stitch).
#
# The global placement left the window read multiplexer (about 200 gates between the east
# mouth's win_rdata registers and the register file, all within 30 um of each other near
# the east channel's south end) in the east strip, 200 um away across slices 2 and 3, and
# the gates held each other there: setup -110.7 ps at global route on u_regs.ack_rdata and
# u_regs.stage_q, through two 200 um wires (run 026). A cell without a clock pin whose
# connected pins' median lies more than STRAY_CELL_DISTANCE um away goes to that median,
# in passes, so that a chain of such cells follows its ends; the detailed placement then
# legalizes them. Nets of more than STRAY_NET_PINS pins (the multiplexer's selects) are
# left out of the median, and cells on a port net stay by their ports. The buffers of the
# placement's own timing repair (place*) go first, since they hold such chains along
# their old wires; the repair after placement buffers the moved nets again.
proc median {values} {
  set values [lsort -integer $values]
  set count [llength $values]
  set middle [expr {$count / 2}]
  if {$count % 2} { return [lindex $values $middle] }
  return [expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2}]
}

proc stray_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$::env(STRAY_CELL_DISTANCE) * $dbu}]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match place* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} { lappend buffers [$inst getName] }
  }
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  puts "stray cells: [llength $buffers] placement buffers removed"
  set total 0
  for {set pass 1} {$pass <= 6} {incr pass} {
    set moved 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [$inst isFixed] || [$master findMTerm CLK] ne "NULL"} continue
      set xs {}
      set ys {}
      set port 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getBTerms]]} { set port 1 }
        if {[$net getITermCount] > $::env(STRAY_NET_PINS)} continue
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} continue
          lassign [$other getAvgXY] ok x y
          if {$ok} { lappend xs $x; lappend ys $y }
        }
      }
      if {$port || [llength $xs] < 2} continue
      set mx [median $xs]
      set my [median $ys]
      lassign [$inst getLocation] x y
      set x [expr {$x + [$master getWidth] / 2}]
      set y [expr {$y + [$master getHeight] / 2}]
      if {abs($x - $mx) + abs($y - $my) <= $limit} continue
      $inst setLocation [expr {$mx - [$master getWidth] / 2}] [expr {$my - [$master getHeight] / 2}]
      incr moved
    }
    puts "stray cells: pass $pass moved $moved"
    incr total $moved
    if {$moved == 0} break
  }
  puts "stray cells: $total moves"
}
stray_cells
