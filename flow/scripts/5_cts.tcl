source flow/scripts/two_corners.tcl
source flow/scripts/clock_network.tcl
source flow/scripts/pad_fence.tcl
read_sdc $::env(SDC)
# clock arrivals at every corner, as the port budgets count them
source /opt/signoff/sdc.tcl

# TRIAL SETTINGS
foreach {name value} {TRUNK_STEP 700 BUFFER_DISTANCE 400 SRAM_LEAD 0.5 SKEW_BUDGET 0.36 TCK_PORT_GAP 0.8 CORE_SPREAD 0.40 LEAF_SPAN 350} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_pads {core_clk car_clk tck}

# PLACEMENT BUFFERS ON CLOCK NETS
# The tree builder builds nothing behind a buffer or an inverter. Any buffer that electrical repair left
# on a clock net is removed, and inverters are cloned next to their loads, as the stock flow does.
set placement_buffers {}
foreach net [clock_network_nets [pad_clock_nets $clock_pads]] {
  set driver [net_driver $net]
  if {$driver ne "NULL" && [regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
    lappend placement_buffers [get_cells [[$driver getInst] getName]]
  }
}
puts "clock network: [llength $placement_buffers] placement buffers to remove"
# An empty argument would strip every buffer in the design.
if {[llength $placement_buffers]} {
  remove_buffers {*}$placement_buffers
}
repair_clock_inverters

# SRAM CLOCK PINS
# The tree builder puts macro clock pins on a macro tree of their own and balances it against the
# registers only coarsely. The SRAM clock pins are taken off here and get their own buffers on the
# register tree once it is built.
set sram_clock_pins {}
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}} {
      dict lappend sram_clock_pins $macro $pin
    }
  }
}
set mux [$block findInst u_core.u_clk_rst.u_core_mux.u_mux]
set core_root [[$mux findITerm X] getNet]
dict for {macro pins} $sram_clock_pins {
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] ne $core_root} {
      error "SRAM clock pin [get_full_name $pin] is not on [$core_root getName]"
    }
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off [$core_root getName]: [llength [concat {*}[dict values $sram_clock_pins]]]"

# TRUNKS
# A row of sg13g2_buf_16 along a polyline of points in microns, the first at the first point, the last at
# the last point and the rest evenly spaced at most step microns apart. Returns the last output net.
proc lay_trunk {name input_net points step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set legs {}
  set length 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    if {$x1 eq ""} {
      break
    }
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend legs [list $x0 $y0 $x1 $y1 $length $leg]
    set length [expr {$length + $leg}]
  }
  set stages [expr {int(ceil($length / $step))}]
  set places [list [lrange $points 0 1]]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set at [expr {$length * $stage / $stages}]
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1 start leg_length
      if {$at <= $start + $leg_length + 1e-6} {
        set fraction [expr {$leg_length > 0 ? ($at - $start) / $leg_length : 1.0}]
        lappend places [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
        break
      }
    }
  }
  set net $input_net
  set stage 0
  foreach place $places {
    incr stage
    set buffer [odb::dbInst_create $block $master clkbuf_${name}_$stage]
    $buffer setLocation [expr {int([lindex $place 0] * $dbu)}] [expr {int([lindex $place 1] * $dbu)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block clk_${name}_$stage]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set net $output
  }
  puts [format "clock trunk %s: %d buffers over %.0f um" $name $stage $length]
  return $net
}

proc iterm_xy {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc place_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Puts every load of a net except the kept pins behind an sg13g2_buf_2 beside the first kept pin, so that
# the driver of a clock path sees a short wire.
proc isolate {net keep name} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $keep $iterm] < 0} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    return
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set output [odb::dbNet_create $block ${name}_net]
  set box [[lindex $keep 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  puts "$name: [llength $loads] loads of [$net getName] moved behind it"
}

# A capture gate may stand between a clock pad and its test clock mux. The gate is placed beside the
# mux, and the pad net and the gate's or mux's pin on it are returned.
proc pad_side_pin {mux} {
  set driver [net_driver [[$mux findITerm A0] getNet]]
  if {$driver ne "NULL" && [regexp {^sg13g2_s?lgcp_\d+$} [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm CLK]
  }
  return [$mux findITerm A0]
}

proc pad_side {mux x y} {
  set pin [pad_side_pin $mux]
  if {[$pin getInst] ne $mux} {
    place_at [$pin getInst] [expr {$x + 10}] $y
  }
  return [$pin getNet]
}

# Centre of the input pins on a net, in microns.
proc load_centre {net} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [iterm_xy $iterm] pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
      incr count
    }
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Centre of a list of pins, in microns.
proc load_centre_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Moves every input pin of one net to another, except the kept ones.
proc move_loads {from to {keep {}}} {
  set count 0
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $keep $iterm] < 0} {
      $iterm disconnect
      $iterm connect $to
      incr count
    }
  }
  return $count
}

# CORE TRUNK
# The pad output is weak (0.66 ns slope on the long pad net of run 09), so the core mux is moved beside
# the pad and drives the trunk from there. The trunk runs from the mux to the core centre, and every
# load of the mux except the result clock source moves to its last net.
lassign [iterm_xy [[$block findInst u_pad_core_clk] findITerm p2c]] pad_x pad_y
set start_y [expr {[$core yMin] / double($dbu) + 15}]
place_at $mux $pad_x $start_y
isolate [pad_side $mux $pad_x $start_y] [list [pad_side_pin $mux]] clkiso_core_pad
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

set divider [$block findInst u_core.u_clk_rst.divider_q_reg]
set result_mux [$block findInst u_core.u_clk_rst.u_res_mux.u_mux]
set root_loads {}
foreach iterm [$core_root getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $divider && !([$iterm getInst] eq $result_mux)} {
    lappend root_loads $iterm
  }
}
set core_tap [lay_trunk core_trunk $core_root [list $pad_x [expr {$start_y + 8}] $centre_x $centre_y] $::env(TRUNK_STEP)]
foreach iterm $root_loads {
  $iterm disconnect
  $iterm connect $core_tap
}
puts "core trunk: [llength $root_loads] loads moved to [$core_tap getName]"

# CARRIER TRUNK
# For the same reason the carrier mux is moved beside its pad, and a short trunk runs to the middle of
# its loads. The tree builder moves the driver of every net it builds to the middle of that net's loads,
# so only the last trunk buffer may move.
set car_mux [$block findInst u_core.u_clk_rst.u_car_mux.u_mux]
lassign [iterm_xy [[$block findInst u_pad_car_clk] findITerm p2c]] x y
set x [expr {[$core xMin] / double($dbu) + 15}]
place_at $car_mux $x $y
isolate [pad_side $car_mux $x $y] [list [pad_side_pin $car_mux]] clkiso_car_pad
set car_root [[$car_mux findITerm X] getNet]
set car_tap [lay_trunk car_trunk $car_root [list [expr {$x + 8}] $y {*}[load_centre $car_root]] $::env(TRUNK_STEP)]
puts "car trunk: [move_loads $car_root $car_tap [list [[$block findInst clkbuf_car_trunk_1] findITerm A]]] loads moved"

# TAP CLOCK TREES
# The update flops of the boundary-scan register take the falling edge of tck, which the pad passes
# about 0.6 ns later than the rising edge at the slow corner. They get a tree of their own behind one
# inverter near their middle, and the inverters that synthesis and repair_clock_inverters left beside
# them are removed.
set tck_pad_net [lindex [pad_clock_nets tck] 0]
set rising_pins {}
set falling_pins {}
foreach iterm [$tck_pad_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    set output [[$inst findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        lappend falling_pins $load
      }
    }
    foreach load $falling_pins {
      if {[$load getNet] eq $output} {
        $load disconnect
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  } elseif {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend rising_pins $iterm
  }
}
lassign [iterm_xy [[$block findInst u_pad_tck] findITerm p2c]] x y
set tck_root [lay_trunk tck_trunk $tck_pad_net [list $x [expr {[$core yMin] / double($dbu) + 15}]] $::env(TRUNK_STEP)]
foreach iterm $rising_pins {
  $iterm disconnect
}
set rising_centre [load_centre_of $rising_pins]
set tck_rise [lay_trunk tck_rise $tck_root $rising_centre $::env(TRUNK_STEP)]
foreach iterm $rising_pins {
  $iterm connect $tck_rise
}
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_8] clkinv_tck_fall]
place_at $inverter {*}[load_centre_of $falling_pins]
set tck_fall [odb::dbNet_create $block clk_tck_fall]
$tck_fall setSigType CLOCK
[$inverter findITerm A] connect $tck_root
[$inverter findITerm Y] connect $tck_fall
foreach iterm $falling_pins {
  $iterm connect $tck_fall
}
puts "tck trees: [llength $rising_pins] rising and [llength $falling_pins] falling loads"

# RESULT CLOCK SOURCE
# The divider flop and the result mux move beside the core mux and stay on its output net, so that the
# divided clock starts about 2 ns ahead of the core registers. The result mux's test input is the same
# net, so in test mode the result tree takes the core clock at the trunk root.
if {[[$divider findITerm CLK] getNet] ne $core_root || [[$result_mux findITerm A1] getNet] ne $core_root} {
  error "the divider clock and the result mux test input are expected on [$core_root getName]"
}
# The divider's next-state logic, its run synchronizer and the res_phase flop come along, so that their
# data paths stay short. Their combinational fan-in is followed back to the first register, port or
# net of more than four loads.
set cluster [list $divider $result_mux]
foreach name [list u_core.u_clk_rst.res_phase_q_reg {u_core.u_clk_rst.u_divider_sync.gen_bit\[0\].u_stage1} \
    {u_core.u_clk_rst.u_divider_sync.gen_bit\[0\].u_stage2}] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name beside the divider"
  }
  lappend cluster $inst
}
set pending [list [$divider findITerm D] [[$block findInst u_core.u_clk_rst.res_phase_q_reg] findITerm D]]
while {[llength $pending]} {
  set pending [lassign $pending iterm]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential] || [[$driver getInst] isPad]
      || [net_loads $net] > 4 || [lsearch -exact $cluster [$driver getInst]] >= 0} {
    continue
  }
  lappend cluster [$driver getInst]
  foreach input [[$driver getInst] getITerms] {
    if {[$input isInputSignal]} {
      lappend pending $input
    }
  }
}
set index 0
foreach inst $cluster {
  place_at $inst [expr {$pad_x + 15 + 12 * ($index % 4)}] [expr {$start_y + 20 + 8 * ($index / 4)}]
  incr index
}
puts "result clock source: [llength $cluster] cells moved beside the core mux"

# The divider output drives the result mux alone, any other load going behind a buffer.
isolate [[$divider findITerm Q] getNet] [list [$result_mux findITerm A0]] clkiso_divider

# RESULT TRUNK
# From the result mux to the middle of the result registers, which sit along the east and north edges.
# The trunk runs diagonally to the west end of the channel between the two banks of the second
# transform memory and then east along that channel.
set result_root [[$result_mux findITerm X] getNet]
lassign [load_centre $result_root] result_x result_y
set lower_bank [[$block findInst {u_core.u_tb_mem\[1\].u_bank\[0\].u_ram.u_macro}] getBBox]
set upper_bank [[$block findInst {u_core.u_tb_mem\[1\].u_bank\[1\].u_ram.u_macro}] getBBox]
set channel_y [expr {([$lower_bank yMax] + [$upper_bank yMin]) / 2.0 / $dbu}]
set channel_x [expr {[$lower_bank xMin] / double($dbu) - $MACRO_HALO - 30}]
set result_points [list [expr {$pad_x + 45}] [expr {$start_y + 20}] $channel_x $channel_y $result_x $channel_y]
set result_tap [lay_trunk result_trunk $result_root $result_points $::env(TRUNK_STEP)]
puts "result trunk: [move_loads $result_root $result_tap [list [[$block findInst clkbuf_result_trunk_1] findITerm A]]] loads moved"

# TREE
# With -clk_nets the builder works only on the nets named and leaves the trunks alone. The trunk taps
# are named, and every other clock net with two loads or more behind them: the nets behind the gates
# and the clock inverters.
set tree_nets [list [$core_tap getName] [$result_tap getName] [$tck_rise getName] [$tck_fall getName] [$car_tap getName]]
set core_pad_net [lindex [pad_clock_nets core_clk] 0]
foreach net [clock_network_nets [pad_clock_nets $clock_pads]] {
  if {$net in [list $core_root $core_pad_net $core_tap $result_tap $tck_root $tck_rise $tck_fall $car_tap $car_root $tck_pad_net]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "NULL" && ![string match clkbuf_*trunk_* [[$driver getInst] getName]] && [net_loads $net] >= 2} {
    lappend tree_nets [$net getName]
  }
}
puts "tree built on [llength $tree_nets] nets"

# The kit's fanout limit of 8 holds on clock nets too, so clusters are 8 sinks at most.
set start [clock seconds]
clock_tree_synthesis -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers $::env(BUFFER_DISTANCE) -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
  -clk_nets [join $tree_nets " "]
puts "runtime clock_tree_synthesis [expr {[clock seconds] - $start}] s"

# PAD ISOLATION BUFFERS
# The builder moves the driver of every net it builds to the middle of that net's loads. In run 27 it
# took the core pad's isolation buffer 760 um up the west edge, so that the pad drove 767 um of wire
# and the capture gate saw 202 ps of clock slope at the typical corner. The buffers go back beside the
# gates that they isolate, and are sized up for the longer net behind them.
foreach {name clock_mux} [list clkiso_core_pad $mux clkiso_car_pad $car_mux] {
  set buffer [$block findInst $name]
  if {$buffer eq "NULL"} {
    continue
  }
  set box [[pad_side_pin $clock_mux] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
  puts "$name back beside [[[pad_side_pin $clock_mux] getInst] getName]"
}

# LEAF DRIVERS BESIDE THEIR LOADS
# The builder puts each buffer of its H-tree on a tree point, and one that falls on a macro is legalized
# to the macro's edge, with its loads possibly across the macro. In runs 35 and 36 the H-tree point that
# clocks u_pilot_extract.g_chan[2].u_cp.next_value[21]_reg, and two sink-cluster buffers beside it,
# stood on the south edge of the SP row at (1624, 1826) um, its loads 250 to 330 um away on the north
# side; the routed net was 992 um long, and the register's clock pin took 143.0 ps of slope at the
# typical corner in run 35 and 175.9 ps in run 36, against 150 ps. Four other H-tree points were
# stranded on that edge. The driver of each core, carrier or result net of the builder that clocks a
# register or clock gate directly goes to the middle of the box round its loads or to one of its loads,
# whichever is nearest to the farthest load, leaving out a middle that lies on a macro or its halo. It
# moves wherever that brings its farthest load at least LEAF_GAIN um closer, and from a point on a macro
# or its halo, which legalization would resolve to the macro's nearest edge, wherever it brings that
# load closer at all. The long wire then
# lies ahead of the buffer, where its slope reaches only the buffer's input.
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [lmap corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$corner / double($dbu)}}]
  }
}
proc on_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - $::MACRO_HALO && $x <= $x1 + $::MACRO_HALO && $y >= $y0 - $::MACRO_HALO && $y <= $y1 + $::MACRO_HALO} {
      return 1
    }
  }
  return 0
}

proc farthest {x y iterms} {
  set far 0.0
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] pin_x pin_y
    set far [expr {max($far, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  return $far
}

if {![info exists ::env(LEAF_GAIN)]} {
  set ::env(LEAF_GAIN) 100
}
set moved_drivers 0
foreach net [clock_network_nets [list $core_tap $car_tap $result_tap]] {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![regexp {^(clkbuf_\d|clkbuf_leaf_|max_length|wire)} [[$driver getInst] getName]]} {
    continue
  }
  set loads {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend loads $iterm
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      incr registers
    }
  }
  if {!$registers} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [iterm_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  # candidates: the middle of the box, unless on a macro, and each load
  set candidates [lmap x_load $xs y_load $ys {list $x_load $y_load}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  if {![on_macro $x $y]} {
    lappend candidates [list $x $y]
  }
  set after 1e12
  foreach candidate $candidates {
    set far [farthest {*}$candidate $loads]
    if {$far < $after} {
      set after $far
      lassign $candidate x y
    }
  }
  lassign [iterm_xy $driver] driver_x driver_y
  set before [farthest $driver_x $driver_y $loads]
  if {$after >= $before || (![on_macro $driver_x $driver_y] && $before - $after < $::env(LEAF_GAIN))} {
    continue
  }
  place_at [$driver getInst] $x $y
  incr moved_drivers
  puts [format "leaf driver %s: (%.0f, %.0f) to (%.0f, %.0f) um, farthest of %d loads %.0f to %.0f um" \
    [[$driver getInst] getName] $driver_x $driver_y $x $y [llength $loads] $before $after]
}
puts "leaf drivers moved beside their loads: $moved_drivers"

# TCK LEAVES
# The tck sinks are a compact TAP and a thin ring of boundary-scan cells, and the builder's H-tree leaves
# some of them on a leaf point up to 1,200 um away, or on a net that also drives the next tree level
# (234 ps of slope at the typical corner in run 22; in run 25 a leaf of six boundary-scan cells spanned
# 413 x 1,338 um and gave 200 ps). The tck registers of any such net go behind a buffer at their centre,
# and a group that spans more than LEAF_SPAN um (width plus height) is split in halves along its longer
# side, each half behind a buffer at its own centre, until no leaf spans more. A group with registers on
# two opposite sides of a macro is split at the macro: in run 35 two TAP leaves of 271 and 293 um had
# registers below and above the first transform bank, and the router took each round its east end on
# 933 and 938 um of wire (bypass_reg, 127.8 ps of clock slope at the typical corner; 143.2 ps in run 36). Leaf drivers are the
# builder's (clkbuf_), its long-net repair's (max_length, wire) and these.
set ::tck_leaf_count 0
proc tck_leaf_buffer {input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_tck_leaf_$::tck_leaf_count]
  place_at $buffer $x $y
  set output [odb::dbNet_create $block clk_tck_leaf_$::tck_leaf_count]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  incr ::tck_leaf_count
  return $output
}

# Width plus height of the box round a list of pins, in microns.
proc pin_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# A macro with loads of the group on two opposite sides of it, as {axis middle} (axis 1 for below and
# above), or an empty list.
proc macro_across {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    foreach axis {1 0} values [list $ys $xs] across [list $xs $ys] low [list $y0 $x0] high [list $y1 $x1] \
        side_low [list $x0 $y0] side_high [list $x1 $y1] {
      if {[tcl::mathfunc::min {*}$values] < $low && [tcl::mathfunc::max {*}$values] > $high
          && [tcl::mathfunc::max {*}$across] > $side_low && [tcl::mathfunc::min {*}$across] < $side_high} {
        return [list $axis [expr {($low + $high) / 2.0}]]
      }
    }
  }
  return {}
}

proc split_leaf {net loads} {
  lassign [pin_span $loads] width height
  set across [macro_across $loads]
  if {[llength $loads] <= 1 || ($width + $height <= $::env(LEAF_SPAN) && ![llength $across])} {
    foreach iterm $loads {
      $iterm connect $net
    }
    return
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lsort -real -index 0 [lmap iterm $loads {list [lindex [iterm_xy $iterm] $axis] $iterm}]]
  set half [expr {[llength $loads] / 2}]
  if {[llength $across]} {
    lassign $across axis middle
    set keyed [lsort -real -index 0 [lmap iterm $loads {list [lindex [iterm_xy $iterm] $axis] $iterm}]]
    set half 0
    while {[lindex $keyed $half 0] < $middle} {
      incr half
    }
  }
  foreach part [list [lrange $keyed 0 $half-1] [lrange $keyed $half end]] {
    set part_loads [lmap pair $part {lindex $pair 1}]
    split_leaf [tck_leaf_buffer $net {*}[load_centre_of $part_loads]] $part_loads
  }
}

# The walk stops at the test clock muxes, whose outputs carry the core, carrier and result trees.
set moved_leaves 0
foreach net [clock_network_nets [list $tck_rise $tck_fall] 1 0] {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![regexp {^(clkbuf_|max_length|wire)} [[$driver getInst] getName]]} {
    continue
  }
  set registers {}
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match *lgcp* [$master getName]]} {
      lappend registers $iterm
    } else {
      incr others
    }
  }
  if {![llength $registers]} {
    continue
  }
  lassign [load_centre_of $registers] x y
  lassign [iterm_xy $driver] driver_x driver_y
  lassign [pin_span $registers] width height
  if {!$others && abs($x - $driver_x) + abs($y - $driver_y) < 100 && $width + $height <= $::env(LEAF_SPAN)
      && ![llength [macro_across $registers]]} {
    continue
  }
  foreach iterm $registers {
    $iterm disconnect
  }
  # A centre on a macro would be legalized to its edge, so the parts hang on the net itself.
  if {[on_macro $x $y]} {
    split_leaf $net $registers
  } else {
    split_leaf [tck_leaf_buffer $net $x $y] $registers
  }
  incr moved_leaves
}
puts "tck leaves given buffers at their centres: $moved_leaves groups, $::tck_leaf_count buffers"

# BALANCING
# The builder does not balance the gated branches against the free ones, and the SRAM pins are still
# off the tree. Each clock gate and each SRAM buffer is hung on a tap of the ungated core tree by
# arrival, and what remains early is made up by a string of sg13g2_buf_1 in front of its clock pin,
# which moves it in steps of about one buffer rather than one tree level. A time is the slow corner's
# mean of early and late, as the port budgets count it.

# A tap within 400 um whose arrival, with the wire to the load, is the latest at or below the target,
# charged with the new load. Where no tap that early is near, as for the large gated branches, the
# search reaches 800 um, and failing that the earliest tap is taken.
proc take_tap {x y target} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best {}
  set earliest {}
  foreach reach {400 800} {
    dict for {net tap} $::taps {
      lassign $tap tap_x tap_y arrival loads
      if {$loads >= 8 || abs($tap_x - $x) + abs($tap_y - $y) > $reach * $dbu} {
        continue
      }
      # about 0.1 ns of wire for every 400 um to the new load
      set arrival [expr {$arrival + (abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu) * 0.00025}]
      if {$arrival <= $target && (![llength $best] || $arrival > [lindex $best 1])} {
        set best [list $net $arrival]
      }
      if {![llength $earliest] || $arrival < [lindex $earliest 1]} {
        set earliest [list $net $arrival]
      }
    }
    if {[llength $best]} {
      break
    }
  }
  if {![llength $best]} {
    set best $earliest
  }
  if {![llength $best]} {
    error "no register-tree tap within 800 um of ([expr {$x / $dbu}], [expr {$y / $dbu}])"
  }
  set tap [dict get $::taps [lindex $best 0]]
  lset tap 3 [expr {[lindex $tap 3] + 1}]
  dict set ::taps [lindex $best 0] $tap
  return $best
}

proc slow_arrival {pin} {
  return [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] core_clk slow] * 1e9}]
}

proc iterm_arrival {iterm} {
  return [slow_arrival [lindex [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] 0]]
}

# Delay strings. The load pin of each string is the clock pin it feeds; its head is the pin on the tap.
set delay_count 0
proc add_delay {iterm} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] clkbuf_balance_$::delay_count]
  set output [odb::dbNet_create $block clk_balance_$::delay_count]
  incr ::delay_count
  $output setSigType CLOCK
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $iterm connect $output
}

# The pin at the head of a delay string, the one that sits on the tap.
proc string_head {iterm} {
  while 1 {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL" || ![string match clkbuf_balance_* [[$driver getInst] getName]]} {
      return $iterm
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

# Moves a load that is off by offset ns (positive: early). Early loads get delay buffers. Late loads lose
# them, or go to an earlier tap once they have none, which is a coarse step and is taken only beyond a
# whole buffer. Returns the number of changes.
proc balance {iterm offset unit} {
  if {$offset > $unit / 2} {
    for {set count 0} {$count < round($offset / $unit)} {incr count} {
      add_delay $iterm
    }
    return 1
  }
  if {$offset < -$unit} {
    for {set count 0} {$count < round(-$offset / $unit)} {incr count} {
      if {![remove_delay $iterm]} {
        break
      }
    }
    if {$count >= round(-$offset / $unit)} {
      return 1
    }
    set head [string_head $iterm]
    set head_arrival [iterm_arrival $head]
    lassign [[$head getInst] getLocation] x y
    lassign [take_tap $x $y [expr {$head_arrival + $offset + ($count * $unit)}]] net arrival
    $head disconnect
    $head connect $net
    return 1
  }
  return 0
}

# Clock nets are routed on Metal4 and Metal5. On run 24's tree the platform's clock wire estimate
# (2.49 ohm/um, Metal4 has 0.63) put the clock of u_sp_mem[0] 0.62 ns and the latest register 0.37 ns
# later than routed at the slow corner, so that the SRAM came out 0.74 ns ahead of that register. With
# Metal4's values the errors were 0.22 and 0.11 ns, so balancing estimates clock wires as Metal4.
set_wire_rc -clock -layer Metal4
set_propagated_clock [all_clocks]
set sram_lead $::env(SRAM_LEAD)
set delay_unit 0.08
# tck registers within this much of the latest one are left alone. A buffer ahead of a leaf driver,
# whose input is a sg13g2_buf_16, takes about 0.12 ns.
set tck_spread 0.30
set tck_unit 0.12
set sram_buffers {}
set sram_interface {}
set passes 6
for {set pass 1} {$pass <= $passes} {incr pass} {
  estimate_parasitics -placement
  set all_latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set register_latency {}
  dict for {pin corners} [dict get $all_latencies core_clk] {
    if {[get_full_name $pin] eq "u_core.u_clk_rst.divider_q_reg/CLK"} {
      continue
    }
    dict set register_latency [get_full_name $pin] [expr {[dict get $corners slow] * 1e9}]
  }
  set register_mean [expr {[tcl::mathop::+ {*}[dict values $register_latency]] / [dict size $register_latency]}]
  # The lockup latches open on the falling edge, which the pads and the tree pass more slowly. The skew
  # counts rising edges, so the SRAM targets look at the flops alone.
  set flop_latency [dict filter $register_latency key */CLK]
  set register_max [tcl::mathfunc::max {*}[dict values $flop_latency]]
  set latest [lindex [lsort -stride 2 -index 1 -real -decreasing $flop_latency] 0]
  set register_min [tcl::mathfunc::min {*}[dict values $register_latency]]

  # The capture gates sit ahead of the core mux and are no part of the core tree.
  set core_tree {}
  set ::taps {}
  foreach net [clock_network_nets [list $core_tap] 0] {
    dict set core_tree $net 1
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] \
        || [regexp {^clkbuf_(sram|balance|core_trunk|result_trunk)_} [[$driver getInst] getName]] || [net_loads $net] >= 8} {
      continue
    }
    if {![catch {iterm_arrival $driver} arrival]} {
      lassign [[$driver getInst] getLocation] x y
      dict set ::taps $net [list $x $y $arrival [net_loads $net]]
    }
  }

  # clock gates, each to the mean of all registers
  set moves 0
  set measure_only [expr {$pass == $passes}]
  set worst_gate 0.0
  set worst_gate_name none
  foreach gate [get_cells -filter "ref_name =~ sg13g2_*lgcp_*" *] {
    set gate_inst [sta::sta_to_db_inst $gate]
    if {![dict exists $core_tree [[$gate_inst findITerm CLK] getNet]]} {
      continue
    }
    set latencies {}
    foreach net [clock_network_nets [list [[$gate_inst findITerm GCLK] getNet]]] {
      foreach iterm [$net getITerms] {
        if {[dict exists $register_latency [register_pin_name $iterm]]} {
          lappend latencies [dict get $register_latency [register_pin_name $iterm]]
        }
      }
    }
    if {![llength $latencies]} {
      continue
    }
    set offset [expr {$register_mean - [tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    if {abs($offset) > $worst_gate} {
      set worst_gate [expr {abs($offset)}]
      set worst_gate_name "[get_full_name $gate] [format %.3f $offset]"
    }
    if {!$measure_only} {
      incr moves [balance [$gate_inst findITerm CLK] $offset $delay_unit]
    }
  }

  # tck leaves. The boundary-scan cells round the ring come late and the TAP beside the pad early. A
  # leaf net whose earliest register is more than the spread below the latest register of the trees
  # gets delay buffers ahead of its driver, as far as its own latest register allows.
  set tck_latency {}
  dict for {pin corners} [dict get $all_latencies tck] {
    dict set tck_latency [get_full_name $pin] [expr {[dict get $corners slow] * 1e9}]
  }
  set leaves {}
  foreach net [clock_network_nets [list $tck_rise $tck_fall]] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(clkbuf_|max_length|wire)} [[$driver getInst] getName]]} {
      continue
    }
    # Only a net that drives registers alone is a leaf, because delay ahead of any other net reaches
    # the branches below it too.
    set latencies {}
    set other 0
    foreach iterm [$net getITerms] {
      if {[dict exists $tck_latency [register_pin_name $iterm]]} {
        lappend latencies [dict get $tck_latency [register_pin_name $iterm]]
      } elseif {[$iterm isInputSignal]} {
        incr other
      }
    }
    if {[llength $latencies] && !$other} {
      dict set leaves $net [list [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
    }
  }
  set tck_latest [tcl::mathfunc::max {*}[dict values $tck_latency]]
  set tck_earliest [tcl::mathfunc::min {*}[dict values $tck_latency]]
  # The latest register of the first pass stays the reference, so that a string that comes out long
  # does not raise the goal for all the others. In shift the scan ports' first and last flops take tck
  # through the core and carrier trees, and the port skew allows them 1.2 ns against the boundary-scan
  # cells on the same ports, so the reference is at least TCK_PORT_GAP below the mean core register.
  # Run 28 aimed the tck leaves at a fixed 3.3 ns instead, with strings of up to eleven buffers ahead of
  # the TAP. Legalization spread them over the crowded TAP area (5 to 24 fF a stage once routed), and
  # the latest tck register, 2.87 ns on the estimate, routed at 3.97 ns.
  if {$pass == 1} {
    set tck_reference [expr {max($tck_latest, $register_mean - $::env(TCK_PORT_GAP))}]
    puts [format "  tck reference %.3f ns (latest tck register %.3f ns, mean core register %.3f ns)" \
      $tck_reference $tck_latest $register_mean]
  }
  if {!$measure_only} {
    dict for {net range} $leaves {
      lassign $range early late
      set delay [expr {min($tck_reference - $tck_spread - $early, $tck_reference - $late)}]
      set pin [[[net_driver $net] getInst] findITerm A]
      if {$delay >= $tck_unit} {
        for {set count 0} {$count < int($delay / $tck_unit)} {incr count} {
          add_delay $pin
        }
        incr moves
      } elseif {$late > $tck_reference + $tck_unit / 2 && [remove_delay $pin]} {
        incr moves
      }
    }
  }

  # Core leaves. Leaves near the trunk end come early, and the routed skew of run 22 was 0.686 ns. A leaf
  # whose earliest flop is more than CORE_SPREAD below the latest flop of the first pass gets delay
  # ahead of its driver, as far as its own latest flop allows.
  if {$pass == 1} {
    set core_reference $register_max
  }
  set lifted 0
  if {!$measure_only} {
    dict for {net unused} $core_tree {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![regexp {^(clkbuf_|max_length)} [[$driver getInst] getName]] \
          || [regexp {^clkbuf_(sram|balance|core_trunk|result_trunk)_} [[$driver getInst] getName]]} {
        continue
      }
      set latencies {}
      set other 0
      foreach iterm [$net getITerms] {
        if {[dict exists $flop_latency [register_pin_name $iterm]]} {
          lappend latencies [dict get $flop_latency [register_pin_name $iterm]]
        } elseif {[$iterm isInputSignal]} {
          incr other
        }
      }
      if {![llength $latencies] || $other} {
        continue
      }
      set delay [expr {min($core_reference - $::env(CORE_SPREAD) - [tcl::mathfunc::min {*}$latencies], \
        $core_reference - [tcl::mathfunc::max {*}$latencies])}]
      if {$delay >= $tck_unit} {
        set pin [[$driver getInst] findITerm A]
        for {set count 0} {$count < int($delay / $tck_unit)} {incr count} {
          add_delay $pin
        }
        incr lifted
        incr moves
      }
    }
  }
  puts "  core leaves lifted: $lifted"

  # SRAMs, each SRAM_LEAD ahead of its interface flops, but no further ahead of the latest register
  # than the skew budget allows
  set index 0
  set worst_sram 0.0
  dict for {macro pins} $sram_clock_pins {
    set inst [sta::sta_to_db_inst $macro]
    if {$pass == 1} {
      # interface flops, through at most one repair buffer
      set neighbours {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          lappend neighbours $neighbour
          if {[string match sg13g2_buf_* [[$neighbour getMaster] getName]]} {
            foreach far [concat [[[$neighbour findITerm A] getNet] getITerms] [[[$neighbour findITerm X] getNet] getITerms]] {
              lappend neighbours [$far getInst]
            }
          }
        }
      }
      set flops {}
      foreach neighbour [lsort -unique $neighbours] {
        set clock_pin [string map {\\ {}} [$neighbour getName]]/CLK
        if {[dict exists $register_latency $clock_pin]} {
          lappend flops $clock_pin
        }
      }
      if {![llength $flops]} {
        error "no interface flop found for [get_full_name $macro]"
      }
      dict set sram_interface $macro $flops
    }
    set total 0.0
    foreach flop [dict get $sram_interface $macro] {
      set total [expr {$total + [dict get $register_latency $flop]}]
    }
    set target [expr {max($total / [llength [dict get $sram_interface $macro]] - $sram_lead, $register_max - $::env(SKEW_BUDGET))}]

    set pin_x 0
    set pin_y 0
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      incr pin_x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
      incr pin_y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
    }
    if {$pass == 1} {
      # buffer beside the pins, outside the halo, first guessed at 0.2 ns from tap to pin
      lassign [take_tap $pin_x $pin_y [expr {$target - 0.2}]] net
      set box [$inst getBBox]
      set outside [expr {int(($MACRO_HALO + 5) * $dbu)}]
      set buffer_y [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $outside : [$box yMax] + $outside}]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_sram_$index]
      $buffer setLocation $pin_x $buffer_y
      $buffer setPlacementStatus PLACED
      set sram_net [odb::dbNet_create $block clk_sram_$index]
      $sram_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $sram_net
      foreach pin $pins {
        [sta::sta_to_db_pin $pin] connect $sram_net
      }
      dict set sram_buffers $macro $buffer
      incr moves
    } else {
      set offset [expr {$target - [slow_arrival [lindex $pins 0]]}]
      set worst_sram [expr {max($worst_sram, abs($offset))}]
      if {!$measure_only} {
        incr moves [balance [[dict get $sram_buffers $macro] findITerm A] $offset $delay_unit]
      }
    }
    incr index
  }
  puts [format "balancing pass %d: registers %.3f to %.3f ns, mean %.3f ns, %d taps, worst gate miss %.3f ns, worst SRAM miss %.3f ns, %d changes" \
    $pass $register_min $register_max $register_mean [dict size $::taps] $worst_gate $worst_sram $moves]
  puts [format "  latest register %s, worst gate %s, tck leaves %.3f to %.3f ns" $latest $worst_gate_name $tck_earliest $tck_latest]
  if {$moves == 0 || $measure_only} {
    break
  }
}
puts "balance buffers: [llength [get_cells -quiet clkbuf_balance_*]]"

# UNLOADED TREE BUFFERS
# The macro tree has lost its loads to the moves above. Its buffers are removed from the leaves up.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [net_loads $output] == 0} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
    }
  }
}
puts "unloaded tree buffers removed: $removed"

# LEGALIZATION
join_pad_fence
detailed_placement
check_placement -verbose
write_db $::env(OUT)

# AFTER THE TREE
# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# TRUNK ARRIVALS
foreach pin [concat [get_pins u_core.u_clk_rst.u_core_mux.u_mux/X] [get_pins clkbuf_core_trunk_*/X] \
    [get_pins u_core.u_clk_rst.divider_q_reg/CLK] [get_pins u_core.u_clk_rst.u_res_mux.u_mux/X] [get_pins clkbuf_result_trunk_*/X]] {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set line [format "trunk arrival: %-40s" [get_full_name $pin]]
  dict for {clock corners} $arrivals {
    append line [format "  %s slow %.3f fast %.3f ns" $clock [expr {[dict get $corners slow] * 1e9}] [expr {[dict get $corners fast] * 1e9}]]
  }
  puts $line
}

# SRAM LEAD
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set by_name {}
dict for {pin corners} $latencies {
  dict set by_name [get_full_name $pin] $corners
}
dict for {macro pins} $sram_clock_pins {
  set arrivals [::clock_arrival::at_vertex [lindex [[lindex $pins 0] vertices] 0] rise 1]
  set line [format "SRAM lead: %-45s" [get_full_name $macro]]
  foreach corner {slow fast} {
    set total 0.0
    foreach flop [dict get $sram_interface $macro] {
      set total [expr {$total + [dict get $by_name $flop $corner]}]
    }
    set mean [expr {$total / [llength [dict get $sram_interface $macro]]}]
    append line [format "  %s %.3f ns (SRAM %.3f, flops %.3f)" $corner [expr {($mean - [dict get $arrivals core_clk $corner]) * 1e9}] \
      [expr {[dict get $arrivals core_clk $corner] * 1e9}] [expr {$mean * 1e9}]]
  }
  puts $line
}
