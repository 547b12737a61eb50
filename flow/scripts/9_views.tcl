source flow/config.tcl
set view $::env(VIEW)
set views $::env(VIEWS)
file mkdir $views

# LIBRARIES
# One corner a session. With several corners loaded, a timing model gets the slow corner's clock
# latency at every corner, and the fast view would then hide hold at the board.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set names [dict get {
  slow {}
  typ {slow_1p08V_3p0V_125C typ_1p2V_3p3V_25C slow_1p08V_125C typ_1p20V_25C}
  fast {slow_1p08V_3p0V_125C fast_1p32V_3p6V_m40C slow_1p08V_125C fast_1p32V_m40C}} $corner]
foreach lib $SLOW_LIBS {
  read_liberty [string map $names $lib]
}
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
foreach name $MACRO_NAMES {
  read_liberty $SRAM_DIR/lib/${name}_$sram_suffix.lib
}
read_db $::env(STAGE_IN)
source $PLATFORM_DIR/setRC.tcl

# ABSTRACT AND PARASITICS
# The kit's extraction rules are nominal. The slow and fast files scale the capacitance by 1.12 and
# 0.88, as sign-off does, and each factor of adjust_rc applies to the extracted values.
if {$view eq "physical"} {
  set_thread_count $THREADS
  write_abstract_lef -bloat_occupied_layers $views/pma_chip.lef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $PLATFORM_DIR/IHP_rcx_patterns.rules
  write_spef $views/pma_chip_typ.spef
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $views/pma_chip_slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef $views/pma_chip_fast.spef
  exit
}

# BOARD
# The board's driver and load stay out of the timing model. write_timing_model would count the driver
# into every arc from an input, and the model's own tables take the load.
proc set_driving_cell {args} {}
proc set_load {args} {}
read_sdc $views/pma_chip_func.sdc

# TIMING MODEL
read_spef $views/pma_chip_$corner.spef
write_timing_model -library_name pma_chip_$corner -cell_name pma_chip $views/pma_chip_$corner.lib
