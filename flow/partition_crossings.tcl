# Signal nets across the filter bank, sent round its south end (top, after global
# placement, ahead of the placement's slew and load repair).
#
# The filter bank stands from 63.6 um to the top's north edge, between the channels at
# x = 182 and 270 um, so a net with pins on both sides of it, all within its height, can
# only be routed round its south end. The placement's repair buffers such a net along a
# straight line across the filter bank, and the global route's incremental pass, after the
# repair at global route, could not take that segment round: 140 cells of overflow on one
# net between two of its repeaters, GRT-0232, twice (net10152 from the east mouth's
# win_rdata[49], then net10071 from win_rdata[46], run 024); the first placement of run
# 024 had 20 such nets, run 023's 3.
#
# Each such net gets a buffer at the south corner of the filter bank on each far side,
# driving the loads there, and one at the south corner on the driver's side, driving the
# first, so that each of its three parts lies along one channel; the repair then buffers
# each part on its own length. Nets of the clock, nets with a port and the filter bank's
# own nets are left alone (the partition's output buffers come after this step).
#
#   CROSSING_PARTITION  the instance to route round (default u_fbank)
#   CROSSING_BUFFER     the buffer cell (default the partition output buffer's)

# west or east of the partition, or south below it. The global placement leaves some
# cells over the partition (its timing-driven repair's buffers: place8618 of run 024 at
# 25 um inside the west edge, moved west by legalization), and each goes to the nearest
# edge's side, as legalization takes it.
proc crossing_side {x y px0 px1 py0} {
  if {$x < $px0} { return west }
  if {$x > $px1} { return east }
  if {$y < $py0} { return south }
  set west [expr {$x - $px0}]
  set east [expr {$px1 - $x}]
  set south [expr {$y - $py0}]
  if {$south <= $west && $south <= $east} { return south }
  if {$west <= $east} { return west }
  return east
}

# a buffer of master at (x, y) in um, its input on net, the given pins moved to its output
proc crossing_buffer {block master name location net iterms} {
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  set buffer [odb::dbInst_create $block $master $name]
  lassign $location x y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $buffer setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu) - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $buffer
}

# in a procedure of its own, since the placement hooks share the global scope
proc partition_crossings {} {
  set crossing_inst [expr {[info exists ::env(CROSSING_PARTITION)] ? $::env(CROSSING_PARTITION) : "u_fbank"}]
  set crossing_cell [expr {[info exists ::env(CROSSING_BUFFER)] ? $::env(CROSSING_BUFFER) : $::env(PARTITION_OUTPUT_BUFFER)}]
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $crossing_cell]
  if {$master eq "NULL"} { error "partition crossings: no cell $crossing_cell" }
  set partition [$block findInst $crossing_inst]
  if {$partition eq "NULL"} { error "partition crossings: no instance $crossing_inst" }
  set box [$partition getBBox]
  set px0 [$box xMin]; set py0 [$box yMin]; set px1 [$box xMax]; set py1 [$box yMax]
  set gap [ord::microns_to_dbu 3.0]
  set below [ord::microns_to_dbu 6.0]
  # the two south corners, just outside the partition
  set corner(west) [list [expr {double($px0 - $gap) / [ord::microns_to_dbu 1.0]}] [expr {double($py0 - $below) / [ord::microns_to_dbu 1.0]}]]
  set corner(east) [list [expr {double($px1 + $gap) / [ord::microns_to_dbu 1.0]}] [expr {double($py0 - $below) / [ord::microns_to_dbu 1.0]}]]

  # A net is sent round when it has pins within the partition's height on both sides. Its
  # loads within that height on each side away from the driver get a corner buffer.
  set crossings {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads [dict create west {} east {}]
    set level [dict create west 0 east 0]
    set skip 0
    foreach it [$net getITerms] {
      set inst [$it getInst]
      if {$inst eq $partition || [[$it getMTerm] getSigType] eq "CLOCK" || [[$inst getMaster] isBlock]} { set skip 1; break }
      lassign [$it getAvgXY] ok x y
      if {!$ok} { lassign [$inst getLocation] x y }
      set side [crossing_side $x $y $px0 $px1 $py0]
        set within [expr {$y > $py0 && $y < $py1}]
      if {$within && $side ne "south"} { dict set level $side 1 }
      if {[$it isOutputSignal]} {
        set driver $side
      } elseif {$within && $side ne "south"} {
        dict lappend loads $side "[$inst getName]/[[$it getMTerm] getName]"
      }
    }
    if {$skip || $driver eq "" || ![dict get $level west] || ![dict get $level east]} continue
    foreach far {west east} {
      if {$far eq $driver || ![llength [dict get $loads $far]]} continue
      lappend crossings [list $net $driver $far [dict get $loads $far]]
    }
  }

  puts "partition crossings: [llength $crossings] nets across $crossing_inst"
  set added 0
  set index 0
  foreach crossing $crossings {
    incr index
    lassign $crossing net near far far_loads
    set name [$net getName]
    # the far loads move to a new net, driven by a buffer at the far side's corner
    set iterms {}
    foreach load $far_loads {
      set slash [string last "/" $load]
      set inst [$block findInst [string range $load 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { error "partition crossings: no instance for $load" }
      set iterm [$inst findITerm [string range $load [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] ne $net} { error "partition crossings: $load is not on $name" }
      lappend iterms $iterm
    }
    set far_buffer [crossing_buffer $block $master crossing_far_$index $corner($far) $net $iterms]
    incr added
    if {$near eq "south"} {
      puts "partition crossings: $name from the south, [llength $far_loads] loads on the $far side, buffered at its south corner"
      continue
    }
    # and that buffer's input is driven from the driver's side's corner
    crossing_buffer $block $master crossing_near_$index $corner($near) $net [list [$far_buffer findITerm A]]
    incr added
    puts "partition crossings: $name from the $near side, [llength $far_loads] loads on the $far side, sent round the south end of $crossing_inst"
  }
  global_connect
  puts "partition crossings: $added buffers added"
}
partition_crossings
