source flow/config.tcl
source flow/scripts/pad_fence.tcl

# HOLD IN SHIFT AFTER ROUTING
# In shift the carrier and core trees both carry tck, so the paths that cross between them in func (the
# FIFO write pointer into its synchronizer, the FIFO entries into the read registers) are timed within
# one clock, and the Liberty of the scan flops checks hold at D whatever SCE holds. The hold stage repairs
# them on placement estimates, but the ECO rounds that follow repair func alone and trim core clocks. In
# run 57 sign-off read -0.024 ns of hold in shift at the fast corner on three such endpoints. This stage
# reads the last round's extraction one corner a session, as sign-off times it, and puts a delay cell in
# front of each endpoint under SHIFT_HOLD_MARGIN whose setup slack at the slow corner is at least
# SHIFT_HOLD_SETUP in every mode. A delay cell in front of a D pin only adds delay to the paths into that
# pin, so it takes no hold margin anywhere.
#
# PHASE=list     one corner and mode: the endpoints under the margin (OUT), or with CANDIDATES the setup
#                slack of each of those endpoints (OUT)
# PHASE=repair   the delay cells and an incremental route of the nets that they touch
# PHASE=extract  the output's parasitics at the slow and fast corners, scaled as sign-off scales them
set phase $::env(PHASE)

proc read_one_corner {corner} {
  set names [dict get {slow {} fast {slow_1p08V_3p0V_125C fast_1p32V_3p6V_m40C slow_1p08V_125C fast_1p32V_m40C}} $corner]
  foreach lib $::SLOW_LIBS {
    read_liberty [string map $names $lib]
  }
  set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  foreach name $::MACRO_NAMES {
    read_liberty $::SRAM_DIR/lib/${name}_$sram_suffix.lib
  }
}

proc read_lines {path} {
  set stream [open $path]
  set lines [lmap line [split [read $stream] \n] { if {[string trim $line] eq ""} continue; set line }]
  close $stream
  return $lines
}

if {$phase eq "extract"} {
  set_thread_count $THREADS
  read_db $::env(STAGE_IN)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $PLATFORM_DIR/IHP_rcx_patterns.rules
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $::env(SPEF)_slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef $::env(SPEF)_fast.spef
  exit
}

if {$phase eq "list"} {
  set_thread_count $THREADS
  read_one_corner $::env(CORNER)
  read_db $::env(STAGE_IN)
  source $PLATFORM_DIR/setRC.tcl
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc flow/sdc/$::env(MODE).sdc
  set_propagated_clock [all_clocks]
  set stream [open $::env(OUT) w]
  if {![info exists ::env(CANDIDATES)]} {
    set count 0
    set worst ""
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $SHIFT_HOLD_MARGIN] {
      set slack [get_property $path slack]
      puts $stream [format "%s %.4f" [get_full_name [get_property $path endpoint]] $slack]
      incr count
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts [format "hold %s %s: %d endpoints under %.3f ns, worst %s" $::env(CORNER) $::env(MODE) $count \
      $SHIFT_HOLD_MARGIN [expr {$worst eq "" ? "none" : [format "%.4f ns" $worst]}]]
  } else {
    foreach line [read_lines $::env(CANDIDATES)] {
      set name [lindex $line 0]
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        set pin [get_ports -quiet $name]
      }
      if {[llength $pin] == 0} {
        error "no pin $name in $::env(STAGE_IN)"
      }
      set slack [get_property $pin slack_max]
      puts $stream "$name $slack"
    }
    puts "setup $::env(CORNER) $::env(MODE): [llength [read_lines $::env(CANDIDATES)]] endpoints read"
  }
  close $stream
  exit
}

if {$phase ne "repair"} {
  error "unknown PHASE $phase"
}

# REPAIR
set_thread_count $THREADS
read_one_corner slow
read_db $::env(STAGE_IN)
source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE
set_routing_layers -signal $SIGNAL_LAYER_MIN-$SIGNAL_LAYER_MAX -clock Metal4-$SIGNAL_LAYER_MAX
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# the lowest setup slack of each endpoint over the modes
set setup [dict create]
foreach path $::env(SETUPS) {
  foreach line [read_lines $path] {
    lassign $line name slack
    if {![string is double -strict $slack]} {
      set slack 1e30
    }
    if {![dict exists $setup $name] || $slack < [dict get $setup $name]} {
      dict set setup $name $slack
    }
  }
}

remove_fillers
global_route -start_incremental
set inserted 0
set left 0
foreach line [read_lines $::env(CANDIDATES)] {
  lassign $line name hold
  if {![dict exists $setup $name]} {
    error "no setup slack read for $name"
  }
  set slack [dict get $setup $name]
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0 || [[sta::sta_to_db_net [get_nets -of_objects $pin]] isDoNotTouch]} {
    puts [format "shift hold: %s at %.4f ns left alone (a port or a pad net)" $name $hold]
    incr left
    continue
  }
  if {$slack < $SHIFT_HOLD_SETUP} {
    puts [format "shift hold: %s at %.4f ns left alone, setup slack %.3f ns" $name $hold $slack]
    incr left
    continue
  }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name shift_hold_$inserted -net_name shift_hold_net_$inserted
  puts [format "shift hold: %s at %.4f ns, setup slack %.3f ns: delay cell shift_hold_%d" $name $hold $slack $inserted]
  incr inserted
}
puts "shift hold delay cells: $inserted, endpoints left: $left"

# CHANGED CELLS AND TOUCHED NETS
# As in the ECO rounds: new cells are legalized with every other cell locked, the nets that reach them
# lose their wires and are routed again, and the stage fails on any routing or antenna violation left.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  }
}
set touched_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set redo [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set redo 1
    }
  }
  if {$redo} {
    lappend touched_nets $net
  }
}
puts "new cells: [dict size $changed], nets touched: [llength $touched_nets]"

proc remove_wires {nets} {
  set removed 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  return $removed
}

if {[llength $touched_nets] > 0} {
  join_pad_fence $masters_before
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "wires removed: [remove_wires $touched_nets]"
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/7_shift_hold_congestion.rpt
  set unrouted_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
      lappend unrouted_nets $net
    }
  }
  if {[catch {repair_antennas -ratio_margin 30 -iterations 5} message]} {
    puts "antenna repair stopped: $message"
  }
  puts "global-route wires removed: [remove_wires $unrouted_nets]"
  check_placement -verbose
  filler_placement $FILL_CELLS
  global_connect
  check_placement -verbose
  set start [clock seconds]
  detailed_route -output_drc $reports/7_shift_hold_drc.rpt -droute_end_iter $DROUTE_END_ITER -verbose 1
  puts "runtime detailed_route [expr {[clock seconds] - $start}] s"
  set antenna_nets [check_antennas -report_file $reports/7_shift_hold_antenna_1.rpt]
  for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
    puts "antenna round $round: $antenna_nets nets"
    remove_fillers
    repair_antennas -ratio_margin 30
    filler_placement $FILL_CELLS
    global_connect
    detailed_route -output_drc $reports/7_shift_hold_drc_$round.rpt -droute_end_iter $DROUTE_END_ITER -verbose 1
    set antenna_nets [check_antennas -report_file $reports/7_shift_hold_antenna_[expr {$round + 1}].rpt]
  }
  set route_violations [drt::detailed_route_num_drvs]
  puts "routing violations: $route_violations, antenna violations: $antenna_nets nets"
  if {$route_violations > 0 || $antenna_nets > 0} {
    write_db [file rootname $::env(OUT)]_failed.odb
    error "routing left $route_violations violations and $antenna_nets antenna nets"
  }
} else {
  puts "no endpoint under the margin: the routed database stands"
  filler_placement $FILL_CELLS
  global_connect
}
write_db $::env(OUT)
