source eco/round_start.tcl

# threshold swaps
# Swaps come first, since they keep the footprint and move no cell. The repair aims 5 ps
# above zero, for the new wires of the changed nets.
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -skip_last_gasp -setup_margin 5 -verbose
eco_report "after threshold swaps"

# sizing
# A routed net has no global route for the resizer to buffer along (RSZ-0074), and pin
# swaps and clones are no part of this ECO.
repair_timing -setup -sequence sizeup -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap -setup_margin 5 -verbose
eco_report "after sizing"

# buffers on long last wires
# Where sizing leaves an endpoint failing and its data pin sits far from its driver, a
# buffer beside the driver takes the wire's load. In a trial at 1017.25 ps, sizing left
# one path at -13.0 ps whose last gate drove 20 fF into u_polyphase.basis_pair[79], with a
# 157 ps edge at the flop.
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 20 -endpoint_path_count 1] {
  set points [get_property $path points]
  set load [get_property [lindex $points end] pin]
  set driver [get_property [lindex $points end-1] pin]
  if {[sta::sta_to_db_pin $driver] eq "NULL" || [sta::sta_to_db_pin $load] eq "NULL"} continue
  lassign [[sta::sta_to_db_pin $load] getAvgXY] found load_x load_y
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  set length [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double($dbu)}]
  if {$length < 15} continue
  incr buffered
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets -of_objects $driver] \
    -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
    -buffer_name eco_r2_wire_$buffered -net_name eco_r2_wire_net_$buffered
  puts [format "eco round 2: buffer beside %s, %.1f um from %s" [get_full_name $driver] $length [get_full_name $load]]
}
if {$buffered > 0} {
  repair_timing -setup -sequence sizeup -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap -setup_margin 5 -verbose
  eco_report "after $buffered wire buffers and sizing"
}

# hold
# The level's delay cells serve hold repair alone, as in the flow. Sizing moves
# clock-to-data arrival on shared paths, so hold is repaired after it.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin 5 -max_buffer_percent 0.5 -verbose
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
eco_report "after hold repair"

source eco/round_finish.tcl
