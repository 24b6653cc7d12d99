create_clock -name core_clk -period 10000 [get_ports clk]

# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

set typical_only_macros {fakeregfile_64x64}
source constraints/pimc_common.tcl
source constraints/pimc_fbank.tcl
