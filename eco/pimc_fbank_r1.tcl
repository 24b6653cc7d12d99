# Threshold swaps alone, which keep every wire; a second round (eco/pimc_fbank_r2.tcl,
# ECO_REV_ROUNDS_pimc_fbank = 2) sizes, buffers and repairs hold where swaps fall short,
# and routes its changed nets again.
set ::eco_swap_only 1
source eco/round_start.tcl

source eco/round_swaps.tcl

source eco/round_finish.tcl
