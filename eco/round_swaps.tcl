# threshold swaps
# The resizer's own swap move calls the global router's callback on a routed database
# that the router has not loaded (signal 11 in addDirtyNet), so the cells are swapped here
# through the database: on the worst path, the stage with the largest delay that has an
# SLVT flavour, never a cell that drives a clock net.
proc eco_faster_master {inst} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem vt]} { return NULL }
  return [[ord::get_db] findMaster "${stem}SL"]
}
proc eco_drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

set max_swaps [expr {int(0.03 * $eco_start_cells)}]
set swaps 0
while {$swaps < $max_swaps && [worst_slack -max] < 5} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} { error "eco round $eco_round: no setup path found" }
  set stages {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isCore] && ![eco_drives_clock $inst]} {
        lappend stages [list [expr {$arrival - $previous}] $inst]
      }
    }
    set previous $arrival
  }
  set done 0
  foreach stage [lsort -real -decreasing -index 0 $stages] {
    set inst [lindex $stage 1]
    set faster [eco_faster_master $inst]
    if {$faster eq "NULL"} continue
    $inst swapMaster $faster
    incr swaps
    set done 1
    break
  }
  if {!$done} {
    puts "eco round $eco_round: no cell left to swap on the worst path"
    break
  }
}
puts "eco round $eco_round: $swaps threshold swaps"
eco_report "after threshold swaps"
if {[worst_slack -min] < 0} { error "eco round $eco_round: hold below zero after the swaps" }
