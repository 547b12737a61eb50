source flow/scripts/two_corners.tcl
source flow/scripts/clock_network.tcl
source flow/scripts/pad_fence.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set reports $::env(REPORTS)
file mkdir $reports
set eco_name 7_eco_$::env(ROUND)

# LAYERS
# The same layers and adjustments as the routes before, so that the rerouted nets see the same capacity.
set_routing_layers -signal $SIGNAL_LAYER_MIN-$SIGNAL_LAYER_MAX -clock Metal4-$SIGNAL_LAYER_MAX
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# SLOW WIRE ESTIMATES
# The extracted long nets here carry up to 1.8 times the platform's capacitance per micron at the slow
# corner (coupling, and the corner's 1.12), at the same resistance. repair_design plans its buffers on
# Steiner trees of its own, and with the platform's values it passed over nets that the extraction
# puts over their limits. It runs with that factor.
foreach {layer resistance capacitance} {Metal2 2.53519e-3 1.69121e-4 Metal3 1.54329e-3 1.82832e-4
                                        Metal4 6.31424e-4 1.66454e-4 Metal5 6.84051e-4 8.57431e-5} {
  set_layer_rc -corner slow -layer $layer -resistance $resistance -capacitance [expr {1.8 * $capacitance}]
}
set_wire_rc -corner slow -signal -resistance 2.07259e-3 -capacitance [expr {1.8 * 1.73072e-4}]

# PAD NETS
set pad_nets {}
foreach net [get_nets -of_objects [get_pins */pad]] {
  if {[[sta::sta_to_db_net $net] getSigType] ni {POWER GROUND}} {
    lappend pad_nets $net
  }
}
puts "pad nets left alone: [llength $pad_nets]"
set_dont_touch $pad_nets

# ROUTED PARASITICS
# The kit's rules are nominal. Sign-off scales their capacitance by 1.12 at the slow corner and by 0.88
# at the fast one, and so does this stage. The factors of adjust_rc apply to the extracted values, not
# to the last adjustment. Each extraction runs in a session of its own, because OpenRCX rewrites the
# wires that it reads, and the detailed router then stops on them (DRT-1010, non-orthogonal wires).
proc read_routed_parasitics {database name} {
  set script ${name}_extract.tcl
  set stream [open $script w]
  puts $stream [join [list "read_db $database" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $::PLATFORM_DIR/IHP_rcx_patterns.rules" \
    "adjust_rc -cc_factor 1.12 -gndc_factor 1.12" \
    "write_spef ${name}_slow.spef" \
    "adjust_rc -cc_factor 0.88 -gndc_factor 0.88" \
    "write_spef ${name}_fast.spef"] \n]
  close $stream
  exec openroad -exit -no_init -threads $::THREADS -log ${name}_extract.log $script >& /dev/null
  read_spef -corner slow ${name}_slow.spef
  read_spef -corner fast ${name}_fast.spef
}

proc report_corners {file} {
  set summary {}
  foreach corner {slow fast} {
    foreach {side check} {max setup min hold} {
      lappend summary [format "%s %s wns %.3f tns %.3f" $corner $check \
        [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
    }
  }
  report_check_types -max_slew -max_capacitance -violators -no_line_splits > $file.electrical
  set stream [open $file.electrical]
  set lines [split [read $stream] \n]
  close $stream
  set violators [llength [lsearch -all $lines *VIOLATED*]]
  set pad_pins [llength [lsearch -all -regexp $lines {^\S+/pad\s.*VIOLATED}]]
  lappend summary "slew and capacitance violators: $violators, on pad pins: $pad_pins"
  set stream [open $file w]
  puts $stream [join $summary \n]
  close $stream
  puts [join $summary \n]
}

# NETLIST BEFORE REPAIR
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# TIMING FROM THE ROUTED WIRES
# The nets that repair changes are estimated from the incremental global route in the first round.
# The extraction read after the estimate holds for every other net. The guides of the first round's
# database miss the antenna diodes that it added after its global route, and repair_design stopped on
# such a net in run 29 (RSZ-0074), so the later rounds estimate from placement.
set spef_base [file rootname $::env(SPEF)]
remove_fillers
global_route -start_incremental
if {$::env(ROUND) == 1} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
read_routed_parasitics $::env(STAGE_IN) ${spef_base}_before
report_corners $reports/${eco_name}_before.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 > $reports/${eco_name}_before_setup.rpt
report_checks -path_delay min -corner fast -digits 3 > $reports/${eco_name}_before_hold.rpt

# CLOCK TRIM
# The tree stage balances on placement estimates, and routing moves single clock pins by up to 0.25 ns
# against them. In run 29 one SRAM clock (u_sp_mem[1], 2.633 ns) and a few boundary-scan leaves (from
# 2.778 ns) came more than 0.6 ns ahead of the latest register of their domain at the slow corner,
# while every other pin was within it. The later rounds read the extraction and put one or more
# sg13g2_buf_1 ahead of the clock buffer of each such SRAM and ahead of the driver of each such tck leaf
# (a net that drives registers alone), as far as its own latest register allows. A time is the slow
# corner's mean of early and late, which reads about 2.5% below the late arrival that the clock check
# takes, so the goal is a spread of 0.52 ns. Hold repair follows, because a later SRAM clock takes hold
# margin from its inputs.
proc trim_delay {iterm count {master sg13g2_buf_1}} {
  set block [ord::get_db_block]
  for {set index 0} {$index < $count} {incr index} {
    set net [$iterm getNet]
    set name clkbuf_trim_$::env(ROUND)_$::trim_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block clk_trim_$::env(ROUND)_$::trim_count]
    incr ::trim_count
    $output setSigType CLOCK
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $iterm connect $output
  }
}

set ::trim_count 0
set trim_spread 0.52
set trim_unit 0.10
if {$::env(ROUND) >= 2} {
  source /opt/signoff/sdc.tcl
  set all_latencies [::clock_arrival::latencies [::clock_arrival::macros]]

  # SRAM clocks against the latest core flop
  set flop_times {}
  dict for {pin corners} [dict get $all_latencies core_clk] {
    set name [get_full_name $pin]
    if {[string match */CLK $name] && $name ne "u_core.u_clk_rst.divider_q_reg/CLK"} {
      lappend flop_times [expr {[dict get $corners slow] * 1e9}]
    }
  }

  # A few late flops must not set the goal for all. In run 51 one flop at 3.41 ns (the latest of run 50
  # came at 3.17 ns) put 6,683 of 9,523 core flops behind the goal, and their trims cost 5% of cell area
  # and the hold margin. The reference steps down past the latest flops, at most 1% of them, while more
  # than a tenth of the flops would fall behind it. The flops above it are printed and left to the clock
  # check.
  set flop_times [lsort -real -decreasing $flop_times]
  set behind_limit [expr {[llength $flop_times] / 10}]
  set step_limit [expr {[llength $flop_times] / 100}]
  set step 0
  while {$step < $step_limit} {
    set goal [expr {[lindex $flop_times $step] - $trim_spread}]
    set behind 0
    foreach time $flop_times {
      incr behind [expr {$time < $goal}]
    }
    if {$behind <= $behind_limit} {
      break
    }
    incr step
  }
  set flop_latest [lindex $flop_times $step]
  puts [format "clock trim: reference %.3f ns, %d later flops left above it (latest %.3f ns)" \
    $flop_latest $step [lindex $flop_times 0]]
  set sram_drivers {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {A_CLK B_CLK}} {
      continue
    }
    set latency [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] core_clk slow] * 1e9}]
    set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      continue
    }
    set key [[$driver getInst] getName]
    if {![dict exists $sram_drivers $key] || $latency < [lindex [dict get $sram_drivers $key] 1]} {
      dict set sram_drivers $key [list $driver $latency [get_full_name $pin]]
    }
  }
  dict for {key entry} $sram_drivers {
    lassign $entry driver latency name
    set behind [expr {$flop_latest - $trim_spread - $latency}]
    if {$behind <= 0} {
      continue
    }
    set count [expr {int(ceil($behind / $trim_unit))}]
    trim_delay [[$driver getInst] findITerm A] $count
    puts [format "clock trim: %s at %.3f ns, latest flop %.3f ns, %d buffers ahead of %s" \
      $name $latency $flop_latest $count $key]
  }

  # Core flops against the latest core flop. In run 37 the gated branch of u_spi_regs' segment seeds
  # routed to 3.314 ns and ten flops came more than 0.6 ns earlier (2.696 ns at the earliest, late
  # arrivals at the slow corner), so that the core skew read 0.618 ns against 0.6 ns. Each core
  # flop below the same goal as the SRAMs gets one or more sg13g2_buf_1 of its own ahead of its clock
  # pin. The flops ahead of the core mux (the capture gate's), the result clock divider, which starts
  # early on purpose, and the clock gates are left out. This is done in the third and last round, on
  # the route of the trims above.
  if {$::env(ROUND) == 3} {
    set core_flops {}
    foreach net [clock_network_nets [list [[[$block findInst u_core.u_clk_rst.u_core_mux.u_mux] findITerm X] getNet]] 1 0] {
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [$master isSequential]
            && ![$master isBlock] && ![string match *lgcp* [$master getName]]
            && [register_pin_name $iterm] ne "u_core.u_clk_rst.divider_q_reg/CLK"} {
          dict set core_flops [register_pin_name $iterm] $iterm
        }
      }
    }
    set early_flops 0
    dict for {pin corners} [dict get $all_latencies core_clk] {
      set name [get_full_name $pin]
      if {![dict exists $core_flops $name]} {
        continue
      }
      set behind [expr {$flop_latest - $trim_spread - [dict get $corners slow] * 1e9}]
      if {$behind <= 0} {
        continue
      }
      trim_delay [dict get $core_flops $name] [expr {int(ceil($behind / $trim_unit))}]
      incr early_flops
      puts [format "clock trim: %s at %.3f ns, latest flop %.3f ns" $name [expr {[dict get $corners slow] * 1e9}] $flop_latest]
    }
    puts "clock trim: [dict size $core_flops] core flops, $early_flops early"
  }

  # tck leaves against the latest tck register
  set tck_latency {}
  dict for {pin corners} [dict get $all_latencies tck] {
    dict set tck_latency [get_full_name $pin] [expr {[dict get $corners slow] * 1e9}]
  }
  set tck_latest [tcl::mathfunc::max {*}[dict values $tck_latency]]
  set leaves {}
  dict for {pin corners} [dict get $all_latencies tck] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend leaves [$net getName] [dict get $tck_latency [get_full_name $pin]]
  }

  # Late tck leaves. The TAP registers that take the falling tck edge sit behind the pad's falling
  # delay, about 0.5 ns longer than its rising one at the slow corner, which the times above leave out.
  # In run 43 the instruction register reached 3.565 ns at the slow corner against the 3.5 ns insertion
  # limit, behind nine delay buffers from the tree stage. Leaves are measured here as the clock check
  # measures them, by the late arrival of either edge at each register. A leaf net that drives registers
  # alone and reaches beyond 3.40 ns loses one delay buffer ahead of its driver for every 0.1 ns over,
  # and no leaf is trimmed beyond that time below.
  proc tck_check_late {net} {
    set late 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      sta::redirect_string_begin
      report_arrival -scene slow -digits 4 [get_pins [string map {\[ \\[ \] \\]} [register_pin_name $iterm]]]
      set text [sta::redirect_string_end]
      foreach {match edge arrival} [regexp -all -inline {\(tck ([\^v])\) r \S+:(\S+)} $text] {
        if {![string is double -strict $arrival]} {
          continue
        }
        set offset [expr {$edge eq "v" ? [get_property [get_clocks tck] period] / 2.0 : 0.0}]
        set late [expr {max($late, $arrival - $offset)}]
      }
    }
    return $late
  }
  set tck_goal 3.40
  set tck_removed 0
  set late_leaves {}
  dict for {net_name latencies} $leaves {
    set net [$block findNet $net_name]
    set driver [net_driver $net]
    set registers 0
    foreach iterm [$net getITerms] {
      incr registers [expr {[$iterm isInputSignal] && [dict exists $tck_latency [register_pin_name $iterm]]}]
    }
    if {$registers != [net_loads $net] || $driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      continue
    }
    set late [tck_check_late $net]
    if {$late <= $tck_goal} {
      continue
    }
    set count [expr {int(ceil(($late - $tck_goal) / $trim_unit))}]
    set removed 0
    while {$removed < $count && [remove_delay [[$driver getInst] findITerm A]]} {
      incr removed
    }
    puts [format "late tck leaf %s at %.3f ns: %d of %d delay buffers removed" $net_name $late $removed $count]
    incr tck_removed $removed
    dict set late_leaves $net_name 1
  }

  dict for {net_name latencies} $leaves {
    set net [$block findNet $net_name]
    set registers 0
    foreach iterm [$net getITerms] {
      incr registers [expr {[$iterm isInputSignal] && [dict exists $tck_latency [register_pin_name $iterm]]}]
    }
    set early [tcl::mathfunc::min {*}$latencies]
    set late [tcl::mathfunc::max {*}$latencies]
    if {$registers != [net_loads $net] || $early >= $tck_latest - $trim_spread} {
      continue
    }
    set count [expr {min(int(ceil(($tck_latest - $trim_spread - $early) / $trim_unit)), \
      int(($tck_latest - $late) / $trim_unit))}]
    if {$count >= 1 && ![dict exists $late_leaves $net_name]} {
      set count [expr {min($count, int(($tck_goal - [tck_check_late $net]) / $trim_unit))}]
    }
    if {$count < 1 || [dict exists $late_leaves $net_name]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      continue
    }
    trim_delay [[$driver getInst] findITerm A] $count
    puts [format "clock trim: tck leaf %s, %d registers at %.3f to %.3f ns, latest %.3f ns, %d buffers" \
      $net_name $registers $early $late $tck_latest $count]
  }

  # Clock sinks far out on a tree net. In run 31 bist_sp_dout[67] shared a net with four leaf buffers
  # 330 um away across the SP row, 485 um from its driver, and its clock pin took 157.65 ps of slope at
  # the typical corner against 150 ps, while such registers up to 380 um from their driver stayed under
  # it. A flop or latch 400 um or more from the driver of a net that also drives clock buffers gets an
  # sg13g2_buf_8 of its own beside it, about 0.1 ns later. Clock gates keep their place in the tree.
  foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match clkbuf_* [[$iterm getInst] getName]]} {
        incr buffers
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match *lgcp* [$master getName]]} {
        lappend registers $iterm
      }
    }
    if {!$buffers} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
      if {$distance >= 400} {
        trim_delay $iterm 1 sg13g2_buf_8
        puts [format "clock sink %s: %.0f um from %s, own buffer" [register_pin_name $iterm] $distance \
          [[$driver getInst] getName]]
      }
    }
  }
  puts "clock trim buffers: $::trim_count"

  # The new nets need estimates, and the extraction is read again for the others, or repair stops on
  # the mixed state (EST-0104).
  if {$::trim_count + $tck_removed > 0} {
    estimate_parasitics -placement
    read_spef -corner slow ${spef_base}_before_slow.spef
    read_spef -corner fast ${spef_base}_before_fast.spef
  }
}

# ELECTRICAL REPAIR
# The scan-enable and test-mode trees are constant in this mode, and repair_design passes over constant
# nets, though sign-off holds them to their slew limits and the test modes switch them. Their case is
# lifted while it runs.
# A second pass mends the few nets that the first one leaves over their limits, such as the BIST inputs
# of an SRAM at up to 1.25 ns of slew.
# The later rounds leave repair_design out and mend only what the extraction shows. In run 29 it
# buffered again a net that the first round had left clean, on its estimate of 1.8 times the
# capacitance, and an o21ai_1 drove its new buffer through 2.94 ns of slope once routed.
unset_case_analysis [get_ports {scan_en test_mode}]
if {$::env(ROUND) == 1} {
  set start [clock seconds]
  repair_design -slew_margin 20 -cap_margin 20
  repair_design -slew_margin 20 -cap_margin 20
  puts "runtime repair_design [expr {[clock seconds] - $start}] s"
}

# LEFTOVER SLOPES AND LOADS
# repair_design plans its buffers on Steiner trees of its own and passes over some nets that the
# extraction puts over their limits. In run 27 these were three SRAM inputs at up to 0.647 ns against
# the macros' 0.595 ns, and an o21ai_1 driving 2.87 ns into a long wire. The driver of each such net is
# sized up to twice its drive or more, and where the kit has no stronger size (an SRAM output, for
# one), an sg13g2_buf_4 at its output pin takes the whole net. SRAM inputs are held to 0.50 ns,
# because the rerouted nets read a little differently at sign-off.
proc stronger_master {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base drive]} {
    return NULL
  }
  foreach size {2 4 8 16} {
    set candidate [[ord::get_db] findMaster ${base}_$size]
    if {$size >= 2 * $drive && $candidate ne "NULL"} {
      return $candidate
    }
  }
  return NULL
}

set electrical_nets [dict create]
# The later rounds end the flow, and in run 29's second round repair_design put a buffer 2.94 ns of
# slope away from an o21ai_1, on a net that its estimate kept under the limit. They also mend every
# net over 2.0 ns, 80% of the standard cells' 2.51 ns.
if {$::env(ROUND) >= 2} {
  set_max_transition 2.0 [current_design]
}
report_check_types -max_slew -max_capacitance -violators -no_line_splits > $reports/${eco_name}_leftover.rpt
if {$::env(ROUND) >= 2} {
  set_max_transition 2.51 [current_design]
}
set stream [open $reports/${eco_name}_leftover.rpt]
foreach line [split [read $stream] \n] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] && ![string match */pad $name]} {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    dict set electrical_nets [[$iterm getNet] getName] [$iterm getNet]
  }
}
close $stream
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [get_property $pin slew_max] > 0.50} {
    dict set electrical_nets [$net getName] $net
  }
}
set sized 0
set buffered 0
dict for {name net} $electrical_nets {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || [$net isDoNotTouch] || [[$driver getInst] isDoNotTouch]} {
    puts "left alone: $name"
    continue
  }
  set inst [$driver getInst]
  set master [stronger_master [[$inst getMaster] getName]]
  if {$master ne "NULL"} {
    puts "sized up: [$inst getName] [[$inst getMaster] getName] to [$master getName] on $name"
    replace_cell [$inst getName] [$master getName]
    incr sized
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set box [$driver getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list $x $y] \
    -buffer_name eco_slope_$buffered -net_name eco_slope_net_$buffered
  puts "buffered: [$inst getName] [[$inst getMaster] getName] on $name, [llength $loads] loads"
  incr buffered
}
puts "leftover slopes and loads: [dict size $electrical_nets] nets, $sized drivers sized up, $buffered buffered"

# A resized driver or a new buffer leaves its nets without a valid value in the extraction that the
# later rounds read, and repair_timing then stopped on the mixed state (EST-0104) in the second round of
# run 36, after one driver had been sized up. As after the clock trim, the changed nets are estimated
# and the extraction is read again for every other net.
if {$::env(ROUND) >= 2 && $sized + $buffered > 0} {
  estimate_parasitics -placement
  read_spef -corner slow ${spef_base}_before_slow.spef
  read_spef -corner fast ${spef_base}_before_fast.spef
}

set_case_analysis 0 [get_ports {scan_en test_mode}]

# SETUP AND HOLD
# Timing repair resizes drivers, whose nets keep their wires but are estimated again. The platform's
# values are restored for it, because most of those nets carry no more than that once extracted, and
# the margin covers the rest. Buffer removal and buffering stay out, so that timing repair only resizes
# cells and swaps pins, and fewer nets are routed again.
# The later rounds mend only what the route before left, with small margins, so that they
# change few cells and leave a clean database as it is. In run 29 the first round's repair read
# +0.062 ns and its route -0.331 ns, on an MBIST compare path whose sg13g2_nor4_2 drives 0.147 pF once
# extracted: resizing the gate behind it had put that net back on the platform's values. The later
# rounds keep the slow factor of 1.8 for timing repair too, and may buffer.
if {$::env(ROUND) == 1} {
  set setup_margin 0.2
  set hold_margin $HOLD_MARGIN
  set setup_sequence "sizeup,swap,clone"
  source $PLATFORM_DIR/setRC.tcl
} else {
  set setup_margin 0.1
  set hold_margin 0.02
  set setup_sequence "sizeup,swap,buffer,clone"
}
set start [clock seconds]
repair_timing -setup -setup_margin $setup_margin -sequence $setup_sequence
puts "runtime repair_timing -setup [expr {[clock seconds] - $start}] s"

# REBUFFER CHAINS
# Buffering can string new rebuffer cells in series. In run 42 the second round put 32 of them behind
# one sg13g2_mux2_2 on the way to an engine peak register, and the third round read -0.847 ns there
# once extracted, 3.7 ns of it in the chain. A new rebuffer cell whose only load is another new
# rebuffer cell adds delay and nothing else, so it is removed, and a chain keeps its last cell. Setup
# repair then runs once more without buffering.
if {$::env(ROUND) >= 2} {
  set chain_buffers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name] || [dict exists $masters_before $name]} {
      continue
    }
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
      continue
    }
    set loads [lmap iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      [$iterm getInst] getName
    }]
    set load [lindex $loads 0]
    if {[llength $loads] == 1 && [string match rebuffer* $load] && ![dict exists $masters_before $load]} {
      lappend chain_buffers $name
    }
  }
  puts "rebuffer cells in chains: [llength $chain_buffers]"
  if {[llength $chain_buffers] > 0} {
    remove_buffers {*}$chain_buffers
    estimate_parasitics -placement
    read_spef -corner slow ${spef_base}_before_slow.spef
    read_spef -corner fast ${spef_base}_before_fast.spef
    set start [clock seconds]
    repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,clone"
    puts "runtime repair_timing -setup after chain removal [expr {[clock seconds] - $start}] s"
  }
}

# With both corners in one session the forwarded result clock mixes their latencies, and the result
# outputs read up to 4.4 ns short of hold at the fast corner, where a session of that corner alone
# passes them. Their hold is repaired one corner a session before routing, and it is left out of this
# session and of its reports.
set_false_path -hold -to [all_outputs]
set start [clock seconds]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
puts "runtime repair_timing -hold [expr {[clock seconds] - $start}] s"

# REMAINING HOLD
# Hold repair leaves some endpoints behind (RSZ-0064). A delay cell goes in front of each such pin while
# its setup slack exceeds 1 ns.
# The third round is the last, and nothing mends what its own route moves. In run 37 it repaired the
# fast-corner hold of u_cp_mem[0] A_DIN[2] to +0.017 ns on its estimate and routed it to -0.017 ns, and
# the sign-off failed on that pin and on u_sp_mem[1] A_DIN[31]. Repairing every endpoint to 0.08 ns
# instead (run 38) changed 110 cells, and the incremental global route stopped on congestion
# (GRT-0116). In the last round the SRAM inputs alone, whose extra hold time the clock trims take,
# are held to 0.05 ns, by a delay cell in front of each pin below it.
set delay_cells 0
set sram_hold_margin [expr {$::env(ROUND) == 3 ? 0.05 : 0.0}]
for {set round 0} {$round < 4} {incr round} {
  set inserted 0
  set ends [lmap path [find_timing_paths -path_delay min -group_path_count 20 -slack_max 0.0] {
    get_property $path endpoint
  }]
  if {$sram_hold_margin > 0} {
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $sram_hold_margin -to [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] \
        -filter "direction == input"]] {
      if {[lsearch -exact $ends [get_property $path endpoint]] < 0} {
        lappend ends [get_property $path endpoint]
      }
    }
  }
  foreach pin $ends {
    if {[get_property $pin is_port] || [get_property $pin slack_max] < 1.0} {
      continue
    }
    if {[[sta::sta_to_db_net [get_nets -of_objects $pin]] isDoNotTouch]} {
      continue
    }
    # at the pin, which on a macro lies far from the instance's origin
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_$delay_cells -net_name eco_hold_net_$delay_cells
    incr delay_cells
    incr inserted
  }
  if {$inserted == 0} {
    break
  }
}
puts "hold delay cells: $delay_cells"
report_corners $reports/${eco_name}_repaired.rpt

# GATES NEAR THE ANTENNA LIMIT
# check_antennas passes a ratio up to the limit itself. Our stricter check reads the same geometry from
# the GDS, and in run 43 it put one gate at 200.5 against 200 where check_antennas read 199.87 on
# Metal3. The antenna repair after routing leaves such a pin alone, even with a margin. In the last
# round every gate input whose cumulative ratio on a metal layer reaches 90% of its limit on the routed
# database gets a diode beside its cell, and the router connects it with the other changed nets. On
# run 43's second-round database this round put in 29 diodes and left no gate at 90% or more.
if {$::env(ROUND) == 3} {
  set ratio_report $reports/${eco_name}_antenna_ratios.rpt
  check_antennas -verbose -report_file $ratio_report
  set near_pins [dict create]
  set stream [open $ratio_report]
  set net_name ""
  set pin_name ""
  set ratio ""
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {[string match "Net: *" $line]} {
      set net_name [string trim [string range $line 4 end]]
    } elseif {[regexp {^Pin: +(\S+)} $line -> pin]} {
      set pin_name $pin
    } elseif {[string match "Cumulative area ratio: *" $line]} {
      set ratio [lindex $line end]
    } elseif {[regexp {^Required ratio: +(\S+) \(Cumulative area\)$} $line -> limit]} {
      if {$ratio ne "" && $limit > 0 && $ratio >= 0.9 * $limit} {
        dict set near_pins $pin_name $net_name
      }
      set ratio ""
    }
  }
  close $stream
  file delete $ratio_report
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set near_diodes 0
  dict for {pin_name net_name} $near_pins {
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
      error "antenna report names $pin_name on $net_name, which the database does not hold"
    }
    set diode [odb::dbInst_create $block $diode_master eco_antenna_$near_diodes]
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    puts "antenna diode: $pin_name on $net_name"
    incr near_diodes
  }
  puts "gates near the antenna limit: $near_diodes"
}

# CHANGED CELLS
# The first round always routes, because the routed database still has the antenna violations that
# the route stage left. A later round that touches no net keeps the database of the round before.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  }
}
puts "new or resized cells: [dict size $changed]"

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

# TOUCHED NETS
# A net whose pins changed, or that reaches a changed cell, loses its wires, so that the router connects
# it afresh. Pin swaps change nets without changing a cell.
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
puts "nets touched: [llength $touched_nets]"

if {$::env(ROUND) == 1 || [llength $touched_nets] > 0} {
  # PAD-REGISTER FENCE
  # A new cell that lies inside an edge strip joins the pad-register fence (pad_fence.tcl); cells that
  # were there before this round are left as they are.
  join_pad_fence $masters_before

  # LEGALIZATION
  # Unchanged cells are locked, so that only new and resized cells move and the wires of every other net
  # stay valid.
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
  # The incremental route judges the whole grid, with the gcells that the locked wires fill. In run 38
  # it stopped on congestion (GRT-0116) after 110 new cells at the SRAM inputs, where the diodes fill
  # the rows outside the halo. The detailed router decides whether the changed nets fit, and this stage
  # fails below on any violation that it leaves.
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/${eco_name}_congestion.rpt

  # ANTENNAS AND FILL
  # Antenna repair writes wires along the global route, at gcell centres and off the pin access points,
  # into every net that has none, and leaves them there because the rest of the design is routed. The
  # detailed router takes them for real routing, so that it starts from tens of thousands of violations
  # and stops on pins that such a wire reaches outside their access points (DRT-1231). They are removed
  # again before routing.
  set unrouted_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
      lappend unrouted_nets $net
    }
  }
  # GRT-0183 can stop the repair here too (see the route stage). The round then goes on with the global
  # route as it stands, and the repair after detailed routing mends what is left.
  if {[catch {repair_antennas -ratio_margin 30 -iterations 5} message]} {
    puts "antenna repair stopped: $message"
  }
  puts "global-route wires removed: [remove_wires $unrouted_nets]"
  check_placement -verbose
  filler_placement $FILL_CELLS
  global_connect
  check_placement -verbose

  # DETAILED ROUTE
  set start [clock seconds]
  detailed_route -output_drc $reports/${eco_name}_drc.rpt -droute_end_iter $DROUTE_END_ITER -verbose 1
  puts "runtime detailed_route [expr {[clock seconds] - $start}] s"

  # ANTENNAS AFTER ROUTING
  set antenna_nets [check_antennas -report_file $reports/${eco_name}_antenna_1.rpt]
  for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
    puts "antenna round $round: $antenna_nets nets"
    remove_fillers
    repair_antennas -ratio_margin 30
    filler_placement $FILL_CELLS
    global_connect
    detailed_route -output_drc $reports/${eco_name}_drc_$round.rpt -droute_end_iter $DROUTE_END_ITER -verbose 1
    set antenna_nets [check_antennas -report_file $reports/${eco_name}_antenna_[expr {$round + 1}].rpt]
  }

  # ROUTING RESULT
  # A database with routing or antenna violations is kept under another name for inspection, and the
  # stage fails.
  set route_violations [drt::detailed_route_num_drvs]
  puts "routing violations: $route_violations, antenna violations: $antenna_nets nets"
  if {$route_violations > 0 || $antenna_nets > 0} {
    write_db [file rootname $::env(OUT)]_failed.odb
    error "routing left $route_violations violations and $antenna_nets antenna nets"
  }
} else {
  puts "no net touched: the routed database stands"
  filler_placement $FILL_CELLS
  global_connect
}
write_db $::env(OUT)

# REPORTS
read_routed_parasitics $::env(OUT) $spef_base
report_corners $reports/${eco_name}.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 > $reports/${eco_name}_setup.rpt
report_checks -path_delay min -corner fast -digits 3 > $reports/${eco_name}_hold.rpt
