source flow/scripts/two_corners.tcl
source flow/scripts/pad_fence.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set reports $::env(REPORTS)
file mkdir $reports

# LAYERS
# The same layers and adjustments as the global route that wrote the database, so that the rerouted
# nets see the same capacity.
set_routing_layers -signal $SIGNAL_LAYER_MIN-$SIGNAL_LAYER_MAX -clock Metal4-$SIGNAL_LAYER_MAX
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL ROUTE
set start [clock seconds]
global_route -congestion_report_file $reports/6_congestion.rpt -allow_congestion -verbose
puts "runtime global_route [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing

proc report_summary {file} {
  report_worst_slack -max > $file
  report_tns >> $file
  report_worst_slack -min >> $file
}
report_summary $reports/6_before_repair.rpt

# PAD NETS
# The nets between the pads and the package pins carry the board load of the pad tables and are left
# alone. The supply pads share the pin name. Their nets are skipped, because a supply net marked
# dont_touch stops repair from removing any cell.
set pad_nets {}
foreach net [get_nets -of_objects [get_pins */pad]] {
  if {[[sta::sta_to_db_net $net] getSigType] ni {POWER GROUND}} {
    lappend pad_nets $net
  }
}
puts "pad nets left alone: [llength $pad_nets]"
set_dont_touch $pad_nets

# ELECTRICAL REPAIR
# Extracted after detailed routing, the long nets of run 22 carried up to 1.8 times the capacitance that
# the global route estimates at the slow corner (coupling, and the corner's 1.12), at the same resistance,
# and 108 slopes and 72 loads came out over their limits. repair_design plans with that factor at the
# slow corner. The scan-enable and test-mode trees are constant in func and repair_design passes over
# constant nets, though sign-off holds them to their limits and the test modes switch them, so their
# case is lifted meanwhile (run 24 left test_mode at 2.81 ns of slope on one sg13g2_buf_1).
foreach {layer resistance capacitance} {Metal2 2.53519e-3 1.69121e-4 Metal3 1.54329e-3 1.82832e-4
                                        Metal4 6.31424e-4 1.66454e-4 Metal5 6.84051e-4 8.57431e-5} {
  set_layer_rc -corner slow -layer $layer -resistance $resistance -capacitance [expr {1.8 * $capacitance}]
}
set_wire_rc -corner slow -signal -resistance 2.07259e-3 -capacitance [expr {1.8 * 1.73072e-4}]
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
set start [clock seconds]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
join_pad_fence
detailed_placement
global_route -end_incremental
puts "runtime repair_design [expr {[clock seconds] - $start}] s"
set_case_analysis 0 [get_ports {scan_en test_mode}]
source $PLATFORM_DIR/setRC.tcl
estimate_parasitics -global_routing
report_summary $reports/6_repair_design.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_repair_design_electrical.rpt
write_db $::env(OUT)

# SETUP AND HOLD
# Timing repair runs outside an incremental route window. Inside one, the router stops on an edge usage
# of 65535 (GRT-0228) during setup repair, with the route made in this session as well as with guides
# read from the database. The nets that repair changes are estimated from placement until the route
# below, which is therefore a full one.
# Buffering moves are left out, as in placement. With them, run 20 strung 58 rebuffer cells along one
# Doppler accumulator path and lost 1.2 ns at the reroute.
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.03}]
set start [clock seconds]
# The routed paths of run 22 came out 0.66 ns slower than this estimate, most of it on long nets, so
# setup is repaired with a margin of 0.4 ns.
repair_timing -setup -setup_margin 0.4 -sequence "unbuffer,sizeup,swap,clone"
puts "runtime repair_timing -setup [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_timing -hold -hold_margin $hold_margin
puts "runtime repair_timing -hold [expr {[clock seconds] - $start}] s"
report_summary $reports/6_repair_timing.rpt
join_pad_fence
detailed_placement
check_placement -verbose

# ROUTE AGAIN
set start [clock seconds]
global_route -congestion_report_file $reports/6_repair_congestion.rpt -allow_congestion -verbose
puts "runtime global_route [expr {[clock seconds] - $start}] s"
write_db $::env(OUT)

# REPORTS
estimate_parasitics -global_routing -spef_file $::env(SPEF)
report_summary $reports/6_repair.rpt
report_design_area >> $reports/6_repair.rpt
report_checks -path_delay max -group_path_count 3 -format end > $reports/6_repair_groups.rpt
report_checks -path_delay min -group_path_count 3 -format end >> $reports/6_repair_groups.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $reports/6_repair_setup.rpt
report_checks -path_delay min -digits 3 > $reports/6_repair_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_repair_electrical.rpt
