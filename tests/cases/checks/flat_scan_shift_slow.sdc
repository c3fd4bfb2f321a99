# flat_scan, shift mode, slow corner (SS), times in ps
create_clock -name clk -period 10000.0000 [get_ports {clk}]
set_input_delay 28.9 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_en}]
set_input_delay 2029.4 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_en}]
set_input_delay 28.9 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in}]
set_input_delay 2029.4 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in}]
set_output_delay -28.9 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out}]
set_output_delay 1970.6 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out}]
