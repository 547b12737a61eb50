source flow/config.tcl
source flow/scripts/pad_fence.tcl
set_thread_count $THREADS

# ONE CORNER
# With both corners in one session a generated clock's latency mixes them, and the forwarded result
# clock then hides the hold misses of the result outputs. Hold is repaired one corner a session.
set corner $::env(CORNER)
set names [dict get {slow {} fast {slow_1p08V_3p0V_125C fast_1p32V_3p6V_m40C slow_1p08V_125C fast_1p32V_m40C}} $corner]
foreach lib $SLOW_LIBS {
  read_liberty [string map $names $lib]
}
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
foreach name $MACRO_NAMES {
  read_liberty $SRAM_DIR/lib/${name}_$sram_suffix.lib
}
read_db $::env(STAGE_IN)
source $PLATFORM_DIR/setRC.tcl
# clock wires as the tree stage balanced them
set_wire_rc -clock -layer Metal4
set_dont_use $DONT_USE
set_routing_layers -signal $SIGNAL_LAYER_MIN-$SIGNAL_LAYER_MAX -clock Metal4-$SIGNAL_LAYER_MAX
set reports $::env(REPORTS)
file mkdir $reports

# PAD NETS
set pad_nets {}
foreach net [get_nets -of_objects [get_pins */pad]] {
  if {[[sta::sta_to_db_net $net] getSigType] ni {POWER GROUND}} {
    lappend pad_nets $net
  }
}
set_dont_touch $pad_nets

# HOLD BY MODE
# Each mode gets a session of its own. Shift is repaired after func, because in shift the carrier and
# core trees both carry tck, and paths that cross between them in func (the FIFO pointers into their
# synchronizers) missed hold by up to 0.40 ns at the slow corner once the core leaves were lifted.
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc flow/sdc/$mode.sdc
set_propagated_clock [all_clocks]
# The guides of the global route do not survive the netlist edits of an earlier session, so every
# session estimates from placement. Sign-off judges the routed result.
estimate_parasitics -placement

# SHIFT SETUP
# No other stage times shift setup. The scan outputs share their pads and output muxes with the boundary
# scan, whose EXTEST select fans out round the die, and once the tck trees were raised to TCK_FLOOR that
# path missed the shift output budget of res_data[3] by 0.034 ns after routing (run 25). Setup in shift is
# repaired here, at the slow corner, with the margin of the repair after global routing.
if {$mode eq "shift" && $corner eq "slow"} {
  puts [format "setup %s %s before: %.3f ns" $corner $mode [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  repair_timing -setup -setup_margin 0.4 -sequence "sizeup,swap,clone,buffer"
  puts [format "setup %s %s after: %.3f ns" $corner $mode [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
puts [format "hold %s %s before: %.3f ns" $corner $mode [sta::time_sta_ui [sta::worst_slack_cmd min]]]
repair_timing -hold -hold_margin $HOLD_MARGIN -setup_margin 0.0
puts [format "hold %s %s after: %.3f ns, setup %.3f ns" $corner $mode [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]]]


# RESULT OUTPUTS
# At the board a result pin is held against the rising edge of res_clk at its pad, which an output pad
# at 8 pF passes 0.6 ns more slowly than a falling data edge, and repair cannot buffer the pad nets.
# Delay cells go between each output register and the next cell on the path instead.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set added 0
foreach port [expr {$mode eq "func" ? [get_ports {res_valid res_chan[*] res_kind[*] res_data[*]}] : {}}] {
  for {set round 0} {$round < 4} {incr round} {
    set path [find_timing_paths -to $port -path_delay min]
    if {![llength $path] || [get_property $path slack] >= $HOLD_MARGIN} {
      break
    }
    # the first input pin after the register's output
    set next_pin {}
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "input"} {
        set next_pin $pin
        break
      }
    }
    lassign [[[sta::sta_to_db_pin $next_pin] getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $next_pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_result_${corner}_$added -net_name hold_result_net_${corner}_$added
    estimate_parasitics -placement
    incr added
  }
  set path [find_timing_paths -to $port -path_delay min]
  if {[llength $path]} {
    puts [format "hold %s %s: %.3f ns" $corner [get_full_name $port] [get_property $path slack]]
  } else {
    puts "hold $corner [get_full_name $port]: no constrained path"
  }
}
puts "result output delay cells: $added"

# LEGALIZATION
join_pad_fence
detailed_placement
check_placement -verbose
write_db $::env(OUT)
