Floorplan
=========

The die is a square of 2,800 um with the pad ring on all four sides, a core
of about 2,120 um square inside it, the twelve memories along the north edge
and in the east half, and the logic in the L-shaped region that they leave
in the west and the middle. The flow scripts derive every position below from
the core box and the macro sizes, so the figures here are what a run gives
for this die, and the scripts are the reference.

Die size
--------

The core is sized for 52% utilization (cells and macros over the core area)
at RTL freeze. The first sizing took the synthesized cell area plus 20% for
scan, the clock trees and repair, and gave a die of 2,725 um. The first full
pass measured the growth instead, and the die is now derived from the
final cell area of run 24 (RTL of commit 256205e, scan, trees, hold cells,
ECO cells and antenna diodes included, fill cells left out). Run 22 gave
1.342 mm2 and 2,815 um.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - source
   * - cell area after synthesis, ABC buffers removed
     - 0.955 mm2
     - run 20 (N_BFLY = 1, dc2 -l)
   * - cell area of the final database
     - 1.357 mm2
     - run 24, ``scripts/check_utilization.py``
   * - macro area, 8 x 416.64 x 191.34 um and 4 x 702.83 x 136.97 um
     - 1.023 mm2
     - macro LEFs
   * - core area at 52%
     - 4.577 mm2, 2,139 um square
     - ``scripts/check_utilization.py``
   * - ring space per side: seal ring offset 70, bond pad 70, IO cell 180, core ring 20
     - 340 um
     - kit pad cells
   * - die side for exactly 52%, 2,139 + 2 x 340 = 2,819 um, rounded up to 5 um
     - 2,820 um (7.952 mm2)
     -

The flow builds a die of 2,800 um, whose core of 2,119.68 x 2,116.80 um
(4.487 mm2) the final cells fill to 53.49% (run 47), within the 4 points that
the floorplan allows. Growth from synthesis to the final database was 42% of
the synthesized area (runs 20 and 24): 15% for scan, the rest for the trees,
repair, hold and the ECO.

The north rows set a lower bound as well: four memories of 416.64 um with
three 40 um gaps and the two 60 um edge strips need 1,907 um of core width.
The rows spread over the core that the die gives, so the gaps between the
memories are 110.88 um and serve as upright routing channels (run 19).

Pad ring
--------

The pads sit at equal pitch between the corner cells on each side, so the
gaps on a side are all alike, and the kit's I/O fillers close every gap. No
two pads abut, which keeps the supply pads clear of the kit's abutment rule.
Each pad has a 70 um bond pad outside it.

.. list-table::
   :header-rows: 1

   * - side
     - pads
     - pitch, gap
     - order (west to east, south to north)
   * - west
     - 17 carrier, VDD, VSS, IOVDD, IOVSS
     - 99.3 um, 19.3 um
     - car_re[0..1], IOVSS, car_re[2..4], VSS, car_re[5..9], VDD, car_re[10..11],
       car_clk, car_valid, IOVDD, car_sym, car_chan[0..1]
   * - north
     - 12 car_im, 5 result, VDD, VSS, IOVDD, IOVSS
     - 99.3 um, 19.3 um
     - car_im[0..2], IOVSS, car_im[3..6], VDD, car_im[7..10], VSS, car_im[11],
       res_valid, res_chan[0], IOVDD, res_chan[1], res_kind[0], res_clk
   * - east
     - 17 result, VDD, VSS, IOVDD, IOVSS
     - 99.3 um, 19.3 um
     - res_data[0..2], IOVSS, res_data[3..6], VSS, res_data[7..10], VDD,
       res_data[11..13], IOVDD, res_data[14..15], res_kind[1]
   * - south
     - 13 control, 2 VDD, 2 VSS, IOVDD, IOVSS
     - 109.7 um, 29.7 um
     - core_clk, VDD, rst_n, test_mode, scan_en, VSS, IOVSS, spi_sck, spi_csn,
       spi_mosi, spi_miso, IOVDD, VDD, tck, tms, tdi, tdo, VSS, trst_n

The scripts find a signal pad by the port on its pad pin and a supply pad by
its cell, taking first the one whose name carries the side. car_clk sits in
the upper third of the west side, so that the carrier registers of the west
side and of the western north side are about equally far from it. res_clk
sits at the east end of the north side, next to the east result pads.

Macros
------

.. list-table::
   :header-rows: 1

   * - memories
     - orientation
     - position (lower left, um)
     - pins face
   * - ``u_cp_mem[0..3]``
     - R0
     - x = 400.32 + 527.52 c, y = 2,203.74
     - south, into the extraction channel
   * - ``u_sp_mem[0..3]``
     - R0
     - x = 400.32 + 527.52 c, y = 1,852.20
     - south, towards the engine and the logic
   * - ``u_tb_mem[b][0]``
     - MX
     - x = 1,696.80, y = 400.68 + 567.00 b
     - north, into the butterfly channel
   * - ``u_tb_mem[b][1]``
     - R0
     - x = 1,696.80, y = 790.02 + 563.22 b
     - south, into the butterfly channel

The macros keep R0 or MX, because their supply pins run upright on Metal4 and
their signal pins lie on the long bottom edge. The two north rows are centred
on the core, channel 0 to 3 from west to east, with the CP row 60 um below the
core's top edge. Each transform buffer is one block in the east half: bank 0
mirrored at the bottom with its pins up, a butterfly channel, and bank 1 with
its pins down. Buffer 0 sits on the south edge strip, buffer 1 directly above
it, and the two blocks meet back to back. The banks end on the east edge
strip, which leaves 240 um between them and the middle of the core for the
engine's wiring to the SP memories.

Every macro has a halo of 20 um in which no row is left. The gaps between
neighbouring macros whose facing edges carry no pins are 110.88 um between
the memories of a row and 40 um between the two transform blocks. Each gap
gets a soft placement blockage, so that the placer keeps logic out and the
row gaps stay free for the upright wires between the extraction channel and
the logic below the SP row, which Metal1 to Metal4 cannot carry across a
memory (run 17). No blockage lies in a channel.

Channels and strips
-------------------

.. list-table::
   :header-rows: 1

   * - space
     - between
     - edge to edge
     - placeable
     - holds
   * - extraction channel
     - CP row and SP row
     - 160 um
     - 120 um
     - pilot extraction pipeline, CP wrappers and read registers
   * - butterfly channel
     - bank 0 and bank 1 of one buffer
     - 252 um
     - 212 um
     - butterfly, transform-buffer wrappers
   * - SP channel
     - SP row and buffer 1
     - 286 um
     - 246 um
     - SP wrappers, engine load path
   * - west channel
     - west strip and the north rows
     - 69 um
     - 49 um
     - carrier FIFO wiring to the north pads
   * - edge strips
     - every core edge
     - 60 um
     - 40 to 60 um
     - pad registers only

The strip inside every core edge is an exclusive fence that holds only the
pad registers: the first flop behind each registered input pad, the flop that
drives each registered output pad, the test and boundary-scan muxes between
them (at most two cells deep, buffers aside), and the tie cells that only
these cells use. No other cell may be placed there, and no macro reaches into
it. The pads that are not registered are the clock pads (core_clk, car_clk,
tck), the forwarded res_clk, test_mode and scan_en, rst_n (into its reset
synchronizers) and trst_n.

Before global placement each pad register is fixed on the middle line of the
strip opposite its own pad, and hard blockages keep all other cells out of the
strips, so that the logic is built around the pad registers. The fence itself
goes in after global placement, because the global placer diverges on a
ring-shaped fence. Legalization then spreads the cells of one pad around their
point, and every flop that a pad feeds directly, or that drives a pad, must
end within 400 um of its pad. In run 12 they lay 143 um from their pads on
average.

Buffers and delay cells that repair adds between two pad registers belong in
the strip as well, and so do the clock buffers that the tree puts there.
Every stage that legalizes new cells (the repair after placement, the clock
trees, hold repair after the tree, the repair at global route, the four hold
stages and the ECO rounds) first adds each placed core cell outside a group
whose centre lies inside a strip to the fence (``pad_fence.tcl``), as scan
stitching does with its cells. Without that, legalization moved such cells
to the nearest row outside the strips: in run 34's routed database the input
of TAP shift register ``ir_shift[3]``, in the south strip, ran from a gate
beside it through four wire buffers and a delay cell north of transform bank
``u_tb_mem[0].u_bank[0]`` and back, 1,427 um from cell to cell. With the
rule (run 35) the stages before routing put 325 cells into the fence (7, 88,
101, 85 and 44 in the order above) and the ECO
rounds 12 more. In run 35's final database the same input runs through one
delay cell beside the flop, 19 um from cell to cell, and the buffers and
delay cells outside the fence on a path from one member to another fell
from 74 to 17, all on nets that cross the core from one side to another
(final databases of runs 34 and 35).

Floorplan check
---------------

``make check-floorplan`` reads the placed database and the flow settings and
fails unless all of the following hold. CI runs it on the legalized global
placement, and ``make check-floorplan-fails`` shows it failing on a copy with
one macro turned.

* Placed utilization is at most 52%, and with the placed cell area grown by
  20% (10% once the database holds scan flops) it lies within 4 points of
  52%.
* No macro reaches into a 60 um edge strip, the strips hold only the cells of
  the pad-register fence, and every pad-register flop lies in a strip within
  400 um of its pad.
* No standard cell lies within 20 um of a macro, every macro is R0 or MX,
  fixed, inside the core, on the manufacturing grid, and clear of the others.
* Every signal pad is on the side that the pin table of the interface document
  gives it.
* Signal wires stay on Metal1 to Metal5.
* Every supply pin is on a supply net of its kind, and check_power_grid passes
  on VDD and VSS.

The floorplan check does not trace the scan chains. ``scripts/check_chains.py``
does that (Project checks, section Scan chains), and ``make signoff`` runs it
on the final database. It passed in run 47.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width, pitch
     - joins
   * - TopMetal1, TopMetal2
     - core ring, VDD and VSS
     - 4.5 um, 5 um apart, 2 um outside the core
     - pad supply pins on each side
   * - TopMetal1 (vertical)
     - core straps
     - 6 um, 100 um pitch, first at 20 um
     - ring, TopMetal2, Metal1 below
   * - TopMetal2 (horizontal)
     - core straps
     - 6 um, 50 um pitch, first at 20 um
     - ring, TopMetal1
   * - Metal1
     - follow-pins on every row
     - 0.44 um, 3.78 um
     - TopMetal1 through a via stack
   * - Metal5 (horizontal)
     - macro straps over each SRAM
     - 2 um, 20 um pitch, VDD and VSS 10 um apart
     - Metal4 pins VDD!, VDDARRAY!, VSS!, and TopMetal1 above

The stock grid never reaches the SRAM supply pins, which run upright on
Metal4, so every macro gets its own Metal5 straps across them. The VDD! pins
cover only the periphery (38.8 um of the 512x32 macro, 47.0 um of the 256x32
macro), and the 20 um pitch puts two VDD straps over that stretch in either
orientation. Signals use Metal1 to Metal5.

Most of the static drop lies in the feed of the Metal1 follow-pins, so it
is nearly even over the die. TopMetal2 runs at half the pitch of TopMetal1
because it joins only TopMetal1 and takes no track from the signal layers.
The ring's lines run the length of each side, and the kit's rule TM2.bR
(Layout Rules, TopMetal2) wants 5 um beside a TopMetal2 line wider than 5 um
over such a run: the lines are 4.5 um wide and 5 um apart, so that the ring
keeps the outer and inner edges at which the pad rails and straps join it.
On run 43's final cells our IR check read 2.15% with both at 100 um and
1.57% with TopMetal2 at 50 um, at 1.25 times the vectorless shift load of
150 mW. A VCD of the scan shift simulation later put the shift load below
the full load (65.54 mW against 88.22 mW in run 47). The ring takes its
supply from the five VDD and five VSS pads through the pad cells' own supply
rails, to which it connects on every side. In run 47 sign-off read a static
drop of 0.52% on VDD at the workload. Our own check (Project checks, section
IR drop) read 0.83% on VDD at 1.25 times the highest load, with the full
load spread by a vectorless estimate.

Clock structure
---------------

core_clk enters at the west end of the south side, at x = 375 um. The test
clock muxes of ``clk_rst`` belong next to that pad, in the southwest of the
logic region. From there a buffered trunk on the upper signal layers runs to
the middle of the core (1,362, 1,361), about 2.0 mm of Manhattan length, and
a balanced tree fans out from the middle. The farthest sink is the clock pin
of CP memory 3, about 1.45 mm further, so the longest pad-to-sink route is
about 3.5 mm. At 0.4 to 0.5 ns per mm plus the pad, the muxes, the gates and
the leaf stages this is the 2.8 to 4 ns that the plan budgets against the
3.5 ns insertion limit, so the trunk is placed by script and not left to the
tree builder. The SRAM clock pins hang on the register tree.

car_clk enters on the west side at y = 1,859 um and clocks only the carrier
pad registers and the FIFO write side, all in the west and northwest. tck
enters on the south side at x = 1,801 um and clocks the TAP, the
boundary-scan register around the ring and, in shift, every tree. The result
clock is divided in ``clk_rst`` and drives the output registers in the east
and north strips and the res_clk pad at the northeast corner.

The trunks and trees are built on the placed database (Clock trees). Scan
flops are swapped in between the floorplan and the power grid, so that the
grid, the pad-register fence and global placement see them at their final
size, and the chains are stitched after global placement (Scan insertion).

Antenna diodes at the macros
----------------------------

An SRAM input gate is joined to a diffusion only through its driver's wire.
Where that wire climbs above the layer being made and comes down again at
the pin, the pin's wire inside and beside the macro floats until the higher
layer exists. Our antenna check (Project checks, section Antennas) counts a
diffusion at a layer only if the layers up to it join it, and on run 34's
GDS it read ratios of 201.8 to 235.4 against 200 at six SRAM input gates:
two address pins, one clock pin and three data pins of a transform bank.
The router's own check passed them all.

Run 36 put an ``sg13g2_antennanp`` on the net of every macro input before
global routing, under the pin just outside the 20 um halo (2,480 diodes;
legalization moved them 31.9 um at most, and global routing grew by 0.55%
in wire length with no overflow). The check then failed on two gates only,
at 202.2 (another transform-bank data pin) and 200.3 (a standard-cell
input), but one register clock pin read 175.9 ps of slope against 150 ps
and the sign-off run failed. That pin's H-tree driver stood across the SP
row from its loads; the tree stage now moves such drivers beside their
loads (Clock trees, section Leaf drivers), and the diodes are back.
With them, the check found no marker on the GDS of runs 37 and 40, whose
worst clock pin read 114.3 ps. The diodes fill the rows just outside the
halo under the SRAM pins, and in run 38 110 new cells there stopped the
incremental global route of the last ECO round on congestion; the ECO now
leaves congestion to the detailed router, which must leave no violation.

The router's antenna repair reroutes the nets that it gives diodes. In run
42, the first flow of the K_ext reference start, FastRoute stopped inside
that reroute with GRT-0183 (heap underflow in its maze router, net30301,
second repair round), and a second global route in the same session then
stopped with GRT-0171. The route stage therefore writes the database with
the diodes placed so far and runs again on it in a new session, once. Run
42's second session routed with no violation and no antenna left.

GDS
---

The GDS is streamed from the final database and holds exactly its cells,
wires and vias. The standard cells, the I/O cells and both memories take
their layout from the kit's GDS, and the bond pad from the flow platform's.
The stage adds two things, both as plain shapes of the top cell
``pma_chip``: the seal ring and the density fill. No cell is added and none
is wrapped.

The seal ring is the kit's ``sealring`` PCell, drawn for the full die. Its
EdgeSeal boundary is the die box, its metal and via stack is 4.2 um wide at
32.2 um from the die edge, the passivation opening lies 25 um in, and the
corners are chamfered to 53.2 um. The bond pads begin at 70 um, so the ring
stays clear of them.

Fill goes only inside the seal ring, at least 2 um from it, on a grid from
the die's corner.

.. list-table::
   :header-rows: 1

   * - layers
     - fill shape
     - pitch
     - kept out of
   * - Activ with GatPoly over it
     - Activ 4.4 um square inside a GatPoly 4.85 um square
     - 5.7 um
     - every cell outline grown by 1.5 um
   * - Metal1
     - 3.0 um square
     - 4.2 um
     - same-layer metal, every cell but the filler cells, and the outline of
       any memory, pad or bond pad that draws on the layer, all grown by
       1.0 um
   * - Metal2 to Metal5
     - 2.0 um square
     - 2.6 um
     - same-layer metal and the block outlines as above, grown by 0.6 um
   * - Metal1 to Metal5, second pass
     - pieces of the remaining free space, cut across the routing direction,
       at least 1.0 um wide and at most 5 um long
     - 0.45 um apart
     - same-layer metal, first-pass squares and block outlines grown by
       0.44 um, and on Metal1 every cell but the filler cells
   * - TopMetal1, TopMetal2
     - 5 x 10 um
     - 8.1 x 13.1 um
     - same-layer metal grown by 3.1 um, and block outlines as above

Activ and GatPoly never lie over a cell, so they fill only the seal-ring
band, the gaps between the bond pads, the core ring space and the macro
halos. Every cell row is covered by cells or filler cells. The GatPoly square
encloses its Activ square by 0.225 um, above the 0.18 um end cap that the
kit asks of GatPoly fill over Activ fill. On Metal1 the second pass fills the
free band between the rails of the filler cells, where the 3 um squares do
not fit, and on the other layers the channels between wires. The stage
leaves the second pass out on a layer where it would take the global density
over 59%, below the kit's 60%. In run 47 that was Metal5 (61.7% with the
pieces).

Sign-off runs the kit's density deck on the final GDS. In run 40 it read the
global densities below and reported no marker. The limits are the kit's,
global over the die and local over every 800 um window.

.. list-table::
   :header-rows: 1

   * - layer
     - global density, run 40
     - global limits
     - local limits
   * - Activ
     - 39.3%
     - 35 to 55%
     - 25 to 65%
   * - GatPoly
     - 21.6%
     - at least 15%
     -
   * - Metal1
     - 50.7%
     - 35 to 60%
     - 25 to 75%
   * - Metal2
     - 43.0%
     - 35 to 60%
     - 25 to 75%
   * - Metal3, Metal4, Metal5
     - 56.2%, 57.9%, 53.0%
     - 35 to 60%
     - 25 to 75%
   * - TopMetal1, TopMetal2
     - 51.2%, 43.6%
     - 25 to 70%
     -

The second pass comes from a trial on a copy of the placed database of the
2,800 um die with filler cells added and no routing. With the Metal1 squares
alone, two windows in the logic region, (400, 400) and (800, 400) um at their
lower left, read 23.7% and 24.4% of Metal1 (M1Fil.h), and every other
density rule passed.

Sign-off also runs the kit's DRC deck on the final GDS, without the extra
rules, which it leaves out in a design of over 10,000 cells. In run 47 it
found no violation. The 1,025 markers where a bond pad meets its I/O cell
(Pad.fR) lie inside the kit's pad cells and are not counted. The full deck
with the extra rules ran only on a 700 um corner of the trial die (seal ring,
bond pads, I/O corner and the corner of the core). No marker lay on the fill
or the seal ring away from the cut edges. The markers of the bond pads
against the I/O cells (Pad.fR and, among the extra rules, Pad.aR, Pad.d1R,
Pad.gR and Pad.kR) come from the kit's pad cells as placed, not from this
stage.
