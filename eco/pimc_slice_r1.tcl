# Threshold swaps alone: the slice met the base period by 11.2 ps after its own swaps
# (run 025), about 21.6 ps short of the ECO period, which swaps reach, and its hold does
# not depend on the period. The round keeps every wire, so no detailed route runs.
set ::eco_swap_only 1
source eco/round_start.tcl

source eco/round_swaps.tcl

source eco/round_finish.tcl
