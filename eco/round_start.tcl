source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set eco_round $::env(ECO_ROUND)
foreach name {ECO_START_ODB ECO_START_SPEF ECO_SDC} {
  if {![file exists $::env($name)]} { error "eco round $eco_round: no $name file $::env($name)" }
}
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

# constraints
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set period [get_property [get_clocks core_clk] period]
if {abs($period - $::env(ECO_PERIOD_PS)) > 0.001} {
  error "eco round $eco_round: core_clk is $period ps in $::env(ECO_SDC), not $::env(ECO_PERIOD_PS) ps"
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# The flow extracts one set of parasitics for every corner (the kit has one RC set), so
# the same file is read once for each corner.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}

# Each flow step bars its own cells from repair, and a fresh session bars none.
set_dont_use $::env(DONT_USE_CELLS)

proc eco_report {label} {
  puts [format "eco round %s, %s: setup WNS %.2f ps, TNS %.2f ps; hold WNS %.2f ps, TNS %.2f ps" \
    $::eco_round $label [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min] [total_negative_slack -min]]
}

# standard cells and those of them in SLVT; taps, fill, decaps and macros are left out
proc eco_cells {block} {
  set cells 0
  set fast 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr fast }
  }
  return [list $cells $fast]
}

proc eco_slvt_report {label} {
  lassign [eco_cells [ord::get_db_block]] cells fast
  puts [format "eco round %s, %s: SLVT share %.1f%% (%d of %d standard cells)" \
    $::eco_round $label [expr {100.0 * $fast / $cells}] $fast $cells]
}

# fill goes back in the flow's fill step after the round
remove_fillers

# start state of every cell, to lock the unchanged ones and to find the changed nets
set eco_before [dict create]
foreach inst [$block getInsts] {
  dict set eco_before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set eco_nets_before [dict create]
foreach net [$block getNets] { dict set eco_nets_before [$net getName] 1 }

eco_report [format "start at %.2f ps" $period]
eco_slvt_report "start"
set eco_start_cells [lindex [eco_cells $block] 0]

# The global router follows every net that the edits change, and routes it at the end of
# the round. It must start ahead of the first edit: a cell swapped before it stops the
# session in the router's callback (signal 11 in addDirtyNet).
# A round of threshold swaps alone (::eco_swap_only, set by the round's script ahead of
# this file) routes nothing, since a swap keeps every pin shape and the cell's place.
if {![info exists ::eco_swap_only]} { set ::eco_swap_only 0 }
if {!$::eco_swap_only} {
  global_route -start_incremental
}
