# SCAN PORTS
# The tester strobes scan_out against the rising edge of tck and drives scan_in on its falling edge,
# half a shift period after the edge that the first flop of each chain samples. The test clock reaches
# that flop through the core or carrier tree, well after the pin edge, so an input launched with the
# rising edge would race it.
set scan_inputs [get_ports {car_re[0] car_re[1] car_re[2] car_re[3]}]
set scan_outputs [get_ports {res_data[0] res_data[1] res_data[2] res_data[3]}]
set_input_delay -clock tck -max 30.0 $scan_inputs
set_input_delay -clock tck -min 20.0 $scan_inputs
set_output_delay -clock tck -max 10.0 $scan_outputs
set_output_delay -clock tck -min 0.0 $scan_outputs
