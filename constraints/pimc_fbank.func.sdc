create_clock -name core_clk -period 1050.06 [get_ports clk]

# scan chains idle in functional mode
set_case_analysis 0 [get_ports scan_en]

set typical_only_macros {fakeregfile_64x64}
source constraints/pimc_common.tcl
source constraints/pimc_fbank.tcl
