# flat_top, func mode, slow corner (SS), times in ps
create_clock -name clk -period 941.0000 [get_ports {clk}]
set_input_delay 28.9 -clock [get_clocks {clk}] -min -add_delay [get_ports {eq_data}]
set_input_delay 409.4 -clock [get_clocks {clk}] -max -add_delay [get_ports {eq_data}]
set_output_delay -28.9 -clock [get_clocks {clk}] -min -add_delay [get_ports {dm_data}]
set_output_delay 390.6 -clock [get_clocks {clk}] -max -add_delay [get_ports {dm_data}]
