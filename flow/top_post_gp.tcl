# the register groups held through the global placement released, the duplicated stages in
# their areas, then logic cells far from all their pins, then scan chains by the placement as it then
# stands, then a buffer at each partition output that drives a long net, then the nets
# across the filter bank sent round its south end.
# The chains were stitched ahead of the stage moves until run 024: a register that the
# moves took across the die kept its place in a chain stitched round its old position,
# and the east mouth's win_rdata[49] fed the scan input of a basis register
# about 360 um away (Manhattan) on the far side of the filter bank (a repeated net that the global route could not take
# across the filter bank, GRT-0232, run 024).
if {[info exists ::register_anchors_held]} {
  foreach inst $::register_anchors_held { $inst setPlacementStatus PLACED }
}
source flow/stage_regions.tcl
source flow/stray_cells.tcl
source flow/scan_stitch.tcl
source flow/partition_output_buffers.tcl
source flow/partition_crossings.tcl
