# The level's constraints read again on a routed database, with its extracted parasitics.
#
# Port budgets count from the registers' mean clock arrival (a -reference_pin that the
# constraints choose once the tree is built). The flow's databases carry the register that
# was at the mean after clock tree synthesis; the sign-off run chooses it on the routed
# parasitics. On the routed filter bank the two differed enough that the flow read setup at
# +8.5 ps and sign-off -28.6 ps on fwd_rx[16] (run 023), so the ECOs that decide on routed
# timing read the constraints again once the parasitics are in.
#
# The database is loaded with its constraints less their port delays
# (ports_off_sdc): taking port delays with a reference pin off in the session
# (unset_input_delay) left the timer a stale reference and crashed it (signal 11 in
# enqueueRefPinInputDelays, run 024). A later load is timed wrongly until the parasitics
# are read again, so they are read once more after the constraints.

# the name, under the results folder, of a copy of SDC without its port delays
proc ports_off_sdc {sdc} {
  set in [open $::env(RESULTS_DIR)/$sdc]
  set text [read $in]
  close $in
  set kept {}
  set dropped 0
  # a command continued over lines (a backslash at the end) is kept or left out whole
  set dropping 0
  set continued 0
  foreach line [split $text "\n"] {
    if {!$continued} {
      set dropping [regexp {^\s*set_(input|output)_delay\s} $line]
      incr dropped $dropping
    }
    set continued [regexp {\\\s*$} $line]
    if {!$dropping} { lappend kept $line }
  }
  if {$dropped == 0} { error "ports_off_sdc: $sdc sets no port delay" }
  set name [file rootname $sdc].ports_off.sdc
  set out [open $::env(RESULTS_DIR)/$name w]
  puts $out [join $kept "\n"]
  close $out
  puts "routed_constraints: $dropped port delays left out of $sdc"
  return $name
}

proc read_routed_constraints {spef} {
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  read_spef $spef
  puts "routed_constraints: $::env(LEVEL_SDC) read on the routed parasitics"
}
