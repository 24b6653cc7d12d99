# Places of the top's duplicated stages
# Each reset stage and channel-mouth stage must lie in its own area, or the nets that it
# exists to shorten come back. Placement regions for them stopped the global placer
# (GPL-0301 with whole strips, GPL-0304 with small boxes, run 022), so after global
# placement the stages' registers are set in rows inside their areas, and the detailed
# placement legalizes round them. STAGE_REGIONS lists prefix=area pairs: a register whose
# name starts with the prefix goes to the area, which is a 10 um square of a strip by the
# channel that it joins (west, south, east), the south end of a vertical channel
# (mouth_west, mouth_east), or 10 um of the channel beside a partition pin
# (pin:INSTANCE/PIN).
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_fbank} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "stage regions: no partition $name" }
  set box($name) [$inst getBBox]
}
set gap [ord::microns_to_dbu 1.0]
set reach [ord::microns_to_dbu 15.0]
set small [ord::microns_to_dbu 5.0]
set west_channel [list [$box(u_slice0) xMax] [$box(u_fbank) xMin]]
set east_channel [list [$box(u_fbank) xMax] [$box(u_slice2) xMin]]
set mouth_y [$box(u_fbank) yMin]

proc stage_area {area} {
  upvar box box core core gap gap reach reach small small west_channel west_channel east_channel east_channel mouth_y mouth_y
  switch -glob $area {
    west {
      set y [expr {([$box(u_slice1) yMax] + [$box(u_slice0) yMin]) / 2}]
      return [list [expr {[$box(u_slice0) xMin] - $gap - 2 * $small}] [expr {$y - $small}] [expr {[$box(u_slice0) xMin] - $gap}] [expr {$y + $small}]]
    }
    east {
      set y [expr {([$box(u_slice3) yMax] + [$box(u_slice2) yMin]) / 2}]
      return [list [expr {[$box(u_slice2) xMax] + $gap}] [expr {$y - $small}] [expr {[$box(u_slice2) xMax] + $gap + 2 * $small}] [expr {$y + $small}]]
    }
    south {
      set x [expr {([$box(u_fbank) xMin] + [$box(u_fbank) xMax]) / 2}]
      return [list [expr {$x - $small}] [$core yMin] [expr {$x + $small}] [expr {[$core yMin] + 2 * $small}]]
    }
    mouth_west { return [list [lindex $west_channel 0] [expr {$mouth_y - $reach}] [lindex $west_channel 1] [expr {$mouth_y + $reach}]] }
    mouth_east { return [list [lindex $east_channel 0] [expr {$mouth_y - $reach}] [lindex $east_channel 1] [expr {$mouth_y + $reach}]] }
    pin:* {
      lassign [split [string range $area 4 end] /] name pin_name
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} { error "stage regions: no instance $name" }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} { error "stage regions: no pin $pin_name on $name" }
      lassign [$iterm getAvgXY] found x y
      if {!$found} { error "stage regions: $name/$pin_name has no shape" }
      if {$name eq "u_fbank"} {
        return [list [expr {$x - $small}] [expr {[$box(u_fbank) yMin] - $gap - 2 * $small}] [expr {$x + $small}] [expr {[$box(u_fbank) yMin] - $gap}]]
      }
      set channel [expr {$name in {u_slice0 u_slice1} ? $west_channel : $east_channel}]
      return [list [lindex $channel 0] [expr {$y - $small}] [lindex $channel 1] [expr {$y + $small}]]
    }
    default { error "stage regions: unknown area $area" }
  }
}

# registers in rows, every other row, a site apart, 1 um inside the area
set row_height [ord::microns_to_dbu 0.54]
set space [ord::microns_to_dbu 0.216]
foreach entry $::env(STAGE_REGIONS) {
  lassign [split $entry =] prefix area
  lassign [stage_area $area] x0 y0 x1 y1
  set x0 [expr {$x0 + $gap}]
  set y0 [expr {$y0 + $gap}]
  set x1 [expr {$x1 - $gap}]
  set y1 [expr {$y1 - $gap}]
  set registers {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0} continue
    if {![[$inst getMaster] isSequential]} continue
    lappend registers $inst
  }
  if {![llength $registers]} { error "stage regions: no register matches $prefix" }
  set x $x0
  set y $y0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x1} {
      set x $x0
      set y [expr {$y + $row_height}]
    }
    if {$y + [[$inst getMaster] getHeight] > $y1} { error "stage regions: $prefix does not fit in $area" }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width + $space}]
  }
  puts "stage regions: [llength $registers] registers of $prefix set in $area"
}

# A tie cell that holds a pin of a moved register stayed where the global placement put
# it, up to 225 um from its register (u_reset_east: 1.29 ns edge on its set input, run
# 022). Each tie cell whose loads are all registers of a stage goes beside the first.
set ties 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads {}
    foreach other [[$iterm getNet] getITerms] {
      if {$other ne $iterm} { lappend loads [$other getInst] }
    }
    if {![llength $loads]} continue
    set staged 1
    foreach load $loads {
      set in_stage 0
      foreach entry $::env(STAGE_REGIONS) {
        if {[string first [lindex [split $entry =] 0] [$load getName]] == 0} { set in_stage 1 }
      }
      if {!$in_stage} { set staged 0 }
    }
    if {!$staged} continue
    lassign [[lindex $loads 0] getLocation] lx ly
    $inst setLocation $lx $ly
    $inst setPlacementStatus PLACED
    incr ties
  }
}
puts "stage regions: $ties tie cells moved beside their stage registers"
