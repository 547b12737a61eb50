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

# ANTENNA DIODES AT THE MACRO INPUTS
# An SRAM input gate is joined to a diffusion only through the driver's wire, and wherever that wire
# climbs above the layer under construction, the gate's wire inside and beside the macro is left
# floating. The kit's antenna deck, evaluated one layer at a time with every diffusion counted only
# once joined, read ratios of 201 to 235 against 200 on six SRAM input gates in run 34's GDS (address,
# data and clock pins), which the router's own check passed. Every input of a macro therefore gets an
# antenna diode just outside the halo, on the pin's side and under it, before global routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set outside [expr {int(($MACRO_HALO + 2) * $dbu)}]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set y [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $outside - [$diode_master getHeight] : [$box yMax] + $outside}]
    set diode [odb::dbInst_create $block $diode_master macro_antenna_$diodes]
    $diode setLocation [expr {$pin_x - [$diode_master getWidth] / 2}] $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
puts "antenna diodes at macro inputs: $diodes"
global_connect
detailed_placement
check_placement -verbose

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
