set_input_delay 1.0 -clock clk [get_ports no_such_port]
