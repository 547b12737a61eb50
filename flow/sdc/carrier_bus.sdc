# CARRIER BUS
# The front end launches every carrier word on the rising edge of car_clk at its pin and holds it for
# the specification's window, so the budget counts from the pin edge. The tree's insertion to the
# input registers is made up by hold delay between the pads and the registers.
set carrier_inputs [get_ports {car_valid car_sym car_chan[*] car_re[*] car_im[*]}]
set_input_delay -clock car_clk -max 4.0 $carrier_inputs
set_input_delay -clock car_clk -min 0.0 $carrier_inputs
