# SCAN CHAINS
# Chains 0 to 6 shift on clk and chain 7 on axil_clk.
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk]
set clk_chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 2.0 $clk_chain_in
set_input_delay {*}$outside -min 0.0 $clk_chain_in
set_output_delay {*}$outside -max 2.0 $clk_chain_out
set_output_delay {*}$outside -min 0.0 $clk_chain_out

set outside [at_mean_arrival axil_clk]
set_input_delay {*}$outside -max 2.0 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

# TEST CONTROLS
# Sign-off holds test_mode and scan_en by case analysis. In the flow they are
# free and are timed on clk, which covers the paths into axil_clk as well.
if {![info exists ::env(MODE)]} {
    set outside [at_mean_arrival clk]
    set test_inputs [get_ports {test_mode scan_en}]
    set_input_delay {*}$outside -max 2.0 $test_inputs
    set_input_delay {*}$outside -min 0.0 $test_inputs
}
