# CLOCK CROSSINGS
# car_clk, tck and the core clocks (core_clk and the divided clocks that the mode lists in core_clocks)
# are asynchronous. Every path between them goes through a two-flop synchronizer, a Gray-coded FIFO
# pointer or a register that is read only after a synchronized handshake, so each direction is bounded
# to the shorter period and its hold check is dropped.

# carrier FIFO: write side to read side
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks car_clk] -to $core_clocks
# The read side samples these registers only after the synchronized write pointer has moved.
set_false_path -hold -from [get_clocks car_clk] -to $core_clocks

# carrier FIFO: read pointer back to the write side
set_max_delay 8.333 -ignore_clock_latency -from $core_clocks -to [get_clocks car_clk]
# The read pointer reaches the write side only through a two-flop synchronizer.
set_false_path -hold -from $core_clocks -to [get_clocks car_clk]

# TAP to core: self-test start and clear, one synchronizer each
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks tck] -to $core_clocks
# The request lines reach the core only through two-flop synchronizers.
set_false_path -hold -from [get_clocks tck] -to $core_clocks
# A write of both MBIST_CTRL bits raises the two lines on one tck edge, and mbist_ctrl decides between
# start and clear one core cycle after the clear line rises. Half a core period on each line keeps
# their arrivals well under a period apart, so the pair resolves on one core edge or two adjacent ones.
set_max_delay 4.0 -ignore_clock_latency -from [get_cells {u_core.mbist_req[*]_reg}] \
  -to [get_pins {u_core.u_mbist_ctrl.u_sync_req.gen_bit[*].u_stage1/D}]

# core to TAP: self-test status, captured by the TAP once done is set
set_max_delay 8.333 -ignore_clock_latency -from $core_clocks -to [get_clocks tck]
# The status word is stable while the TAP captures it, because it only changes before done rises.
set_false_path -hold -from $core_clocks -to [get_clocks tck]

# carrier pads into the boundary-scan register
# The boundary-scan cells of the carrier pads, car_clk's own among them, capture on tck what the pads
# show, so the sample is asynchronous to car_clk. SAMPLE/PRELOAD gives no meaning to a value caught
# while it changes, so the path is bounded to the tck period and its hold check is dropped.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks car_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks car_clk] -to [get_clocks tck]
