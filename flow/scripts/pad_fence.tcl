# PAD-REGISTER FENCE
# The edge strips inside the core are an exclusive fence that holds the pad registers (pad_strip.py).
# A cell that a stage adds, such as a repair buffer, a hold delay cell or a clock buffer, joins no
# group, so legalization moves it out of the strips, and it can land far from the pad register that it
# serves where a macro stands behind the strip: in runs 27 to 32 the buffer and the delay cells of a
# TAP shift-register input in the south strip ended up to 232 um away, north of transform bank
# u_tb_mem[0].u_bank[0]. Before each legalization, every placed core cell outside a group whose centre
# lies inside a strip therefore joins the fence. Cells named in the dictionary skip are left out.
proc join_pad_fence {{skip {}}} {
  set block [ord::get_db_block]
  set fence [$block findGroup pad_registers]
  if {$fence eq "NULL"} {
    error "join_pad_fence: no group pad_registers in the database"
  }
  set strips [[$fence getRegion] getBoundaries]
  if {[llength $strips] == 0} {
    error "join_pad_fence: the pad-register region has no boxes"
  }
  set fenced 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [dict exists $skip [$inst getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach strip $strips {
      if {$x >= [$strip xMin] && $x <= [$strip xMax] && $y >= [$strip yMin] && $y <= [$strip yMax]} {
        $fence addInst $inst
        incr fenced
        break
      }
    }
  }
  puts "new cells in the pad-register fence: $fenced"
  return $fenced
}
