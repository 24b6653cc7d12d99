# clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# port environment
# Partition views are written with port_drivers at 0, because the timing model would
# count the clock port's driving cell into every arc.
if {![info exists ::port_drivers] || $::port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# The flow alone aims clock slew below sign-off's 60 ps, which the clock tree missed by up
# to 27 ps at the typical corner (run 014); sign-off reads this file without it.
if {[info exists ::env(FLOW_SCAN_EN_FREE)]} {
  set_max_transition -clock_path 50 [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, which stands in at every corner, so they
# carry twice the cell derate, and their setup checks grow by as much.
foreach macro $typical_only_macros {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
  set_timing_derate -late -cell_check 1.10 [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl
