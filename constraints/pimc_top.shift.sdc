create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_pclk]

# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

set typical_only_macros {fakeram7_256x32}
source constraints/pimc_common.tcl
source constraints/pimc_top.tcl
