# Placement regions of the top's own registers, on either side of the filter bank.
# The top routes on M1 to M7 and the partitions take M1 to M6, so over a partition only
# the vertical M7 is left: a net between the west and east strips must go round the
# filter bank. Left free, the placer put the basis generator's registers on both sides,
# and routed nets of 300 um and more took 200 to 470 ps each (run 013).
#
# TOP_REGIONS lists side:prefix pairs; a register whose name starts with a prefix must lie
# west or east of the filter bank. Registers only: the netlist is flat, and the gates
# follow their registers. The regions are inclusive, so other cells may use them too.
set block [ord::get_db_block]
set bank [$block findInst u_fbank]
if {$bank eq "NULL"} { error "no u_fbank instance" }
set box [$bank getBBox]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu 1.0]
set boxes [dict create \
  west [list [$core xMin] [$core yMin] [expr {[$box xMin] - $halo}] [$core yMax]] \
  east [list [expr {[$box xMax] + $halo}] [$core yMin] [$core xMax] [$core yMax]]]

set groups [dict create]
foreach entry $::env(TOP_REGIONS) {
  lassign [split $entry :] side prefix
  if {![dict exists $boxes $side]} { error "TOP_REGIONS: unknown side $side" }
  if {![dict exists $groups $side]} {
    set region [odb::dbRegion_create $block region_$side]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[dict get $boxes $side]
    set group [odb::dbGroup_create $region group_$side]
    dict set groups $side $group
  }
  set group [dict get $groups $side]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first $prefix $name] != 0} continue
    if {![[$inst getMaster] isSequential] || [$inst isFixed]} continue
    $group addInst $inst
    incr count
  }
  if {!$count} { error "TOP_REGIONS: no register matches $prefix" }
  puts "region $side: $count registers of $prefix"
}
