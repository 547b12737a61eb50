source flow/scripts/two_corners.tcl
source flow/scripts/pad_fence.tcl

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reports $::env(REPORTS)
file mkdir $reports
report_worst_slack -max > $reports/5_before_repair.rpt
report_tns >> $reports/5_before_repair.rpt
report_worst_slack -min >> $reports/5_before_repair.rpt

# SETUP
# Buffering moves are left out, as in placement, because they string rebuffer chains along side paths.
set start [clock seconds]
repair_timing -setup -setup_margin 0.0 -sequence "unbuffer,sizeup,swap,clone"
puts "runtime repair_timing -setup [expr {[clock seconds] - $start}] s"

# HOLD
# A margin of 0.03 ns is the run 09 setting.
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.03}]
set start [clock seconds]
repair_timing -hold -hold_margin $hold_margin
puts "runtime repair_timing -hold [expr {[clock seconds] - $start}] s"

# LEGALIZATION
join_pad_fence
detailed_placement
check_placement -verbose
write_db $::env(OUT)

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $reports/5_repair.rpt
report_tns >> $reports/5_repair.rpt
report_worst_slack -min >> $reports/5_repair.rpt
report_design_area >> $reports/5_repair.rpt
report_checks -path_delay max -group_path_count 3 -format end > $reports/5_repair_groups.rpt
report_checks -path_delay min -group_path_count 3 -format end >> $reports/5_repair_groups.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $reports/5_repair_setup.rpt
report_checks -path_delay min -digits 3 > $reports/5_repair_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_repair_electrical.rpt
