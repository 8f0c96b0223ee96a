# MODE
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "MODE is $mode, expected func or shift"
}

# CLOCKS
# Both clocks start at time 0, so the two domains are timed as synchronous paths.
if {$mode eq "func"} {
    create_clock -name clk -period 8.333 [get_ports clk]
    create_clock -name axil_clk -period 16.666 [get_ports axil_clk]
} else {
    create_clock -name clk -period 40.0 [get_ports clk]
    create_clock -name axil_clk -period 40.0 [get_ports axil_clk]
}

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 0.5 [get_clocks axil_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk axil_clk}]

# The divided clock's 500 ps also applies to paths that it launches into the core.
set_clock_uncertainty -setup 0.5 -from [get_clocks axil_clk] -to [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST PINS
# Sign-off names the mode and holds the test pins with it. The flow leaves
# MODE unset, so test_mode and scan_en stay free and shift paths get hold repair.
if {[info exists ::env(MODE)]} {
    set test_level [expr {$mode eq "shift" ? 1 : 0}]

    # Clock gates open and reset synchronizers bypassed in shift, static 0 in use.
    set_case_analysis $test_level [get_ports test_mode]

    # Shift selects the scan path and disables the SRAMs, static 0 in use.
    set_case_analysis $test_level [get_ports scan_en]
}

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

# FRAME STATE
set outside [at_mean_arrival clk]
set frame_inputs [get_ports {s_frame_tdata* s_frame_tvalid}]
set_input_delay {*}$outside -max 2.9 $frame_inputs
set_input_delay {*}$outside -min 0.0 $frame_inputs
set_output_delay {*}$outside -max 2.9 [get_ports s_frame_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_frame_tready]

# MAP STREAM
set map_inputs [get_ports {s_map_tdata* s_map_tvalid s_map_tlast}]
set_input_delay {*}$outside -max 3.3 $map_inputs
set_input_delay {*}$outside -min 0.0 $map_inputs
set_output_delay {*}$outside -max 3.3 [get_ports s_map_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_map_tready]

# WAVEFORM
set wave_outputs [get_ports {m_wave_tdata* m_wave_tvalid m_wave_tlast}]
set_input_delay {*}$outside -max 4.2 [get_ports m_wave_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_wave_tready]
set_output_delay {*}$outside -max 4.2 $wave_outputs
set_output_delay {*}$outside -min 0.0 $wave_outputs

# AXI4-LITE
set outside [at_mean_arrival axil_clk]
set axil_inputs [get_ports {
    s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
    s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready
}]
set axil_outputs [get_ports {
    s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
    s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid
}]
set_input_delay {*}$outside -max 7.5 $axil_inputs
set_input_delay {*}$outside -min 0.0 $axil_inputs
set_output_delay {*}$outside -max 7.5 $axil_outputs
set_output_delay {*}$outside -min 0.0 $axil_outputs

# RESETS
# Both resets are asynchronous to the clocks and enter two-stage synchronizers.
# A zero input delay gives the first stage a clocked arrival, which keeps it
# out of the unconstrained endpoints. The bound below replaces that check.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock axil_clk [get_ports axil_rst_n]

# The bound keeps each port within one core cycle of its first stage.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports {rst_n axil_rst_n}]

# Hold is not checked because the synchronizer settles an edge near the clock.
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
