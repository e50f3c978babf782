create_clock -name core_clk -period 1000 [get_ports clk]
set_input_delay 100 -clock core_clk [get_ports a]
set_input_delay 100 -clock core_clk [get_ports no_such_port]
