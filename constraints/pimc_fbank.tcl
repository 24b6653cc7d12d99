set core [at_mean_arrival core_clk]
set period [get_property [get_clocks core_clk] period]

# Every partition port is registered at its edge on both sides, so the partition's own
# part of a port path is one flop and buffers. It gets 30% of the period, and the
# remaining 70% is the outside: 40% for the channel route at the top and 30% for the
# far partition's own part.
set outside [expr {0.70 * $period}]

# sample input from the top
set inputs [get_ports {smp_valid smp_basis smp_rx}]
set_input_delay {*}$core -max $outside $inputs
set_input_delay {*}$core -min 0 $inputs

# forwarded receive sample and synthesized replica
set outputs [get_ports {fwd_valid fwd_rx syn_valid syn_data}]
set_output_delay {*}$core -max $outside $outputs
set_output_delay {*}$core -min 0 $outputs

# subband buses to the slices
set outputs [get_ports {sub*_valid sub*_band sub*_basis sub*_rx}]
set_output_delay {*}$core -max $outside $outputs
set_output_delay {*}$core -min 0 $outputs

# replica buses from the slices
set inputs [get_ports {rep*_valid rep*_band rep*_data}]
set_input_delay {*}$core -max $outside $inputs
set_input_delay {*}$core -min 0 $inputs

# status
set_output_delay {*}$core -max $outside [get_ports sts_rep_missing]
set_output_delay {*}$core -min 0 [get_ports sts_rep_missing]

# partition reset, registered at the top
set_input_delay {*}$core -max $outside [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# scan
set inputs [get_ports {scan_en scan_in}]
set_input_delay {*}$core -max $outside $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $outside [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
