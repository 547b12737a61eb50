source flow/scripts/libraries.tcl
read_db $::env(STAGE_IN)
source $PLATFORM_DIR/setRC.tcl
set reports $::env(REPORTS)
file mkdir $reports

# LAYERS
# The adjustments of the global route before, so that the guides keep their capacity.
set_routing_layers -signal $SIGNAL_LAYER_MIN-$SIGNAL_LAYER_MAX -clock Metal4-$SIGNAL_LAYER_MAX
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL ROUTE AND ANTENNAS
# FastRoute's maze router can stop inside the reroute of the antenna repair with GRT-0183 (heap
# underflow), a fault of the router that any change of the routing moves. In run 42 it stopped the stage
# in the second repair iteration, and a second global route in the same session then stopped on the
# router's leftover state (GRT-0171). The stage therefore writes the database with the diodes placed so
# far and runs again on it in a new session, once. What the repair leaves there goes to the detailed
# router and to the antenna repair of the first ECO round.
set start [clock seconds]
global_route -congestion_report_file $reports/7_congestion.rpt -verbose
if {[catch {repair_antennas -ratio_margin 30 -iterations 5} message]} {
  puts "antenna repair stopped: $message"
  if {[info exists ::env(ROUTE_RETRY)]} {
    error "antenna repair stopped again: $message"
  }
  set retry [file rootname $::env(OUT)]_antenna_stopped.odb
  write_db $retry
  exec env STAGE_IN=$retry ROUTE_RETRY=1 openroad -exit -no_init -threads $THREADS \
    -log [file rootname $::env(OUT)]_retry.log flow/scripts/7_route.tcl >@ stdout 2>@ stderr
  exit 0
}
check_placement -verbose
puts "runtime global_route and antennas [expr {[clock seconds] - $start}] s"

# FILL
# Plain fill cells only, because the decap cells break Metal1 spacing (M1.b) next to some cells.
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# DETAILED ROUTE
set start [clock seconds]
detailed_route -output_drc $reports/7_route_drc.rpt \
  -droute_end_iter $DROUTE_END_ITER -verbose 1
puts "runtime detailed_route [expr {[clock seconds] - $start}] s"

write_db $::env(OUT)
