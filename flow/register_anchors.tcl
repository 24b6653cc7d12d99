# Register groups held at a point through the global placement (top, ahead of it), so that
# the placer builds the logic they feed round them; they are released after it
# (flow/top_post_gp.tcl) and the detailed placement legalizes them.
#
# Moved after the global placement instead (flow/register_groups.tcl), the NCO's phase
# registers and the 1,351 cells of the quarter-wave table's decode stood on one point, which
# the detailed placement spread into a 10 um bin at 0.89 density, and the detailed route
# did not converge there (15,072 violations after three iterations, run 027).
# REGISTER_ANCHORS lists prefix=x,y pairs in um.
set block [ord::get_db_block]
set ::register_anchors_held {}
foreach entry $::env(REGISTER_ANCHORS) {
  lassign [split $entry =] prefix point
  lassign [split $point ,] x y
  set held 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [string first $prefix [$inst getName]] != 0} continue
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    lappend ::register_anchors_held $inst
    incr held
  }
  if {!$held} { error "register anchors: no register matches $prefix" }
  puts "register anchors: $held registers of $prefix held at ($x, $y)"
}
