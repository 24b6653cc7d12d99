set core [at_mean_arrival core_clk]
set period [get_property [get_clocks core_clk] period]

# Every partition port is registered at its edge on both sides, so the partition's own
# part of a port path is one flop and buffers. It gets 30% of the period, and the
# remaining 70% is the outside: 40% for the channel route at the top and 30% for the
# far partition's own part.
set outside [expr {0.70 * $period}]

# subband input bus
set inputs [get_ports {sub_valid sub_band sub_basis sub_rx}]
set_input_delay {*}$core -max $outside $inputs
set_input_delay {*}$core -min 0 $inputs

# replica output bus
set outputs [get_ports {rep_valid rep_band rep_data}]
set_output_delay {*}$core -max $outside $outputs
set_output_delay {*}$core -min 0 $outputs

# configuration and status
set inputs [get_ports {cfg_adapt cfg_restart cfg_clear cfg_lambda_shift cfg_p_init cfg_upd_floor}]
set_input_delay {*}$core -max $outside $inputs
set_input_delay {*}$core -min 0 $inputs
set outputs [get_ports {sts_busy sts_p_reload}]
set_output_delay {*}$core -max $outside $outputs
set_output_delay {*}$core -min 0 $outputs

# weight window
set inputs [get_ports {win_req win_write win_addr win_wdata}]
set_input_delay {*}$core -max $outside $inputs
set_input_delay {*}$core -min 0 $inputs
set outputs [get_ports {win_ack win_rdata}]
set_output_delay {*}$core -max $outside $outputs
set_output_delay {*}$core -min 0 $outputs

# partition reset, registered at the top
set_input_delay {*}$core -max $outside [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# scan
set inputs [get_ports {scan_en scan_in}]
set_input_delay {*}$core -max $outside $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $outside [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
