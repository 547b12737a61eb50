source flow/scripts/two_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set reports $::env(REPORTS)
file mkdir $reports

# LAYERS
# Metal2 and Metal3 carry most local wiring, so they keep the larger share free for detailed routing.
# The clock goes on the two upper signal layers, whose resistance per micron is a quarter of Metal2's.
set_routing_layers -signal $SIGNAL_LAYER_MIN-$SIGNAL_LAYER_MAX -clock Metal4-$SIGNAL_LAYER_MAX
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL ROUTE
set start [clock seconds]
global_route -congestion_report_file $reports/6_congestion.rpt -allow_congestion -verbose
puts "runtime global_route [expr {[clock seconds] - $start}] s"
write_db $::env(OUT)
grt::write_segments $reports/6_groute.segments

# TIMING WITH ROUTED ESTIMATES
estimate_parasitics -global_routing -spef_file $::env(SPEF)
report_worst_slack -max > $reports/6_groute.rpt
report_tns >> $reports/6_groute.rpt
report_worst_slack -min >> $reports/6_groute.rpt
report_checks -path_delay max -group_path_count 3 -format end > $reports/6_groute_groups.rpt
report_checks -path_delay min -group_path_count 3 -format end >> $reports/6_groute_groups.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $reports/6_groute_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_groute_electrical.rpt
