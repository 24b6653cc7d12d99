# SRAM clock pins on the nearest register of the ungated tree
proc ungated_from {net root} {
  while {$net ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

set ::late_macro_nets [dict create]
foreach entry $::late_clock_pins {
  lassign $entry pin root
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set near ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || ![[[$iterm getInst] getMaster] isCore]} continue
      if {[$iterm getInst] eq [$pin getInst]} continue
      lassign [$iterm getAvgXY] found ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$near eq "" || $distance < $near} { set near $distance }
    }
    if {$near eq "" || ($best ne "" && $near >= $best_distance)} continue
    if {![ungated_from $net $root]} continue
    set best $net
    set best_distance $near
  }
  if {$best eq ""} { error "no register clock net for [[$pin getInst] getName]" }
  if {![env_var_exists_and_non_empty CTS_LATE_MACRO_BUFFER]} {
    $pin connect $best
    puts "[[$pin getInst] getName]/[[$pin getMTerm] getName] joins [$best getName], [ord::dbu_to_microns $best_distance] um away"
    continue
  }
  # With CTS_LATE_MACRO_BUFFER, each RAM's clock pins get a buffer of their own beside the
  # RAM, driven from the net that drives the nearest register leaf's buffer, so that the
  # RAM sits one buffer below that net as the registers do. Joined to the leaf itself, a
  # RAM's write and read clock pins (2 x 25 fF) slowed every register of that leaf: the
  # filter bank's two slowest leaves at the typical corner carried a RAM (run 024), and the
  # slice's slow clock pins all stand beside its RAMs (runs 020 and 022).
  set macro [$pin getInst]
  if {[dict exists $::late_macro_nets [$macro getName]]} {
    $pin connect [dict get $::late_macro_nets [$macro getName]]
    continue
  }
  set leaf_driver [$best getFirstOutput]
  set parent $best
  if {$leaf_driver ne "NULL" && [string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
    set parent [[[$leaf_driver getInst] findITerm A] getNet]
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_LATE_MACRO_BUFFER)]
  if {$master eq "NULL"} { error "no cell $::env(CTS_LATE_MACRO_BUFFER)" }
  set n [dict size $::late_macro_nets]
  set buffer [odb::dbInst_create $block $master "clkbuf_ram_$n"]
  set net [odb::dbNet_create $block "clknet_ram_$n"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # outside the RAM on the side of its clock pin; the legalizer below finds the site
  set box [$macro getBBox]
  set gap [ord::microns_to_dbu 2]
  if {$x < ([$box xMin] + [$box xMax]) / 2} {
    set bx [expr {[$box xMin] - $gap - [$master getWidth]}]
  } else {
    set bx [expr {[$box xMax] + $gap}]
  }
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  dict set ::late_macro_nets [$macro getName] $net
  puts "[$macro getName]/[[$pin getMTerm] getName] on clkbuf_ram_$n ($::env(CTS_LATE_MACRO_BUFFER)) from [$parent getName], leaf [$best getName] [ord::dbu_to_microns $best_distance] um away"
}
if {[dict size $::late_macro_nets]} {
  global_connect
  detailed_placement
  puts "RAM clock buffers: [dict size $::late_macro_nets]"
}

# Port budgets count from the registers' mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
if {[env_var_equals CTS_TRUNK 1]} {
  balance_clock_trunk
}
# A level may free the kit's delay cells for hold repair (HOLD_DELAY_CELLS): the platform
# bars every *xp* cell, and a plain buffer gives a hold path a third of their delay.
if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
repair_timing_helper
detailed_placement
check_placement -verbose
