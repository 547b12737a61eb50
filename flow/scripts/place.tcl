source flow/scripts/libraries.tcl
source flow/scripts/pad_fence.tcl
read_db $::env(STAGE_IN)
source $PLATFORM_DIR/setRC.tcl
read_sdc $::env(SDC)
set_dont_use $DONT_USE
set_routing_layers -signal $SIGNAL_LAYER_MIN-$SIGNAL_LAYER_MAX

# ELECTRICAL AND TIMING REPAIR
# repair_design leaves constant nets alone, so the case analysis on the test pins and on the EXTEST bit
# is lifted while the high-fanout nets behind them get their buffer trees.
set constant_points [list [get_ports test_mode] [get_ports scan_en] [get_pins u_core.bsr_extest_reg/Q]]
foreach point $constant_points {
  unset_case_analysis $point
}
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
foreach point $constant_points {
  set_case_analysis 0 $point
}
# Buffering moves are left out, because on this kit they string long chains of rebuffer cells along
# side paths and then fail on them.
repair_timing -setup -setup_margin $SETUP_MARGIN -sequence "unbuffer,sizeup,swap,clone"

# LEGALIZATION
join_pad_fence
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
set reports $::env(REPORTS)
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/4_place_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 > $reports/4_place_hold.rpt
report_worst_slack -max > $reports/4_place_summary.rpt
report_tns >> $reports/4_place_summary.rpt
report_worst_slack -min >> $reports/4_place_summary.rpt
report_design_area >> $reports/4_place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt
global_connect
write_db $::env(OUT)
