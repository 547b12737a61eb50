Scan insertion
==============

Every flop of the core becomes a scan flop, and the flops are stitched into
four chains by placement. scan_in[k] is the pad car_re[k] and scan_out[k] is
the pad res_data[k]. The chains shift on tck, which the test clock muxes in
``clk_rst`` put on all three trees while test_mode and scan_en are high. A
lockup latch sits at every change of tree along a chain. The TAP and the
boundary-scan register are not scanned.

Insertion is done on the flow's database by two scripts, so the RTL and the
synthesized netlist hold no scan flops and no chains:

* ``flow/scripts/scan_swap.py`` runs between the floorplan and the power grid
  and replaces every plain flop by its scan twin, with SCE on the scan_en
  pad's core net and SCD left open.
* ``flow/scripts/scan_stitch.py`` runs after global placement, once the flops
  have their places. It orders the chains, connects every SCD, adds the
  lockup latches and writes the chain order as a text file.

Scan cells
----------

=================== ===================== =================================================
plain cell          scan cell             use
=================== ===================== =================================================
sg13g2_dfrbpq_1/_2  sg13g2_sdfrbpq_1/_2   every core flop (synthesis uses only the _1 size)
sg13g2_dfrbp_1/_2   sg13g2_sdfrbp_1/_2    the same, should synthesis give a flop with Q_N
--                  sg13g2_dllrq_1        lockup latch, GATE_N on the launching flop's clock
--                  sg13g2_tiehi          RESET_B of each lockup latch
=================== ===================== =================================================

``dbInst.swapMaster`` refuses a flop and its scan twin (ODB-0045, the scan
cell has two more pins) on the floorplan and on the placed database alike.
The swap therefore destroys each flop and creates it again under the same
name, at the same place and with the same connections. Flops without a
functional reset keep their tie cell on RESET_B.

A flop is left plain when its clock traces back to the tck pad without
passing a test clock mux. These are the 200 flops of ``u_jtag_tap`` and
``u_bsr`` and five TAP flops that synthesis moved out of ``u_jtag_tap``
(``core_tdo_reg``, ``u_core.bsr_extest_reg``, ``u_core.bsr_serial_reg`` and
``u_core.mbist_req[1:0]_reg``). The ten flops of the capture gates,
``u_core.u_clk_rst.u_core_pulse.*`` and ``u_core.u_clk_rst.u_car_pulse.*``,
are left plain as well. Their clocks trace to the core_clk and car_clk pads
ahead of the muxes, so they never see tck and cannot shift with a chain, and
the shift select holds them cleared through shift. Every other flop must
trace to one of the three test clock muxes, or the swap stops. The table
counts the scan flops of each tree in the chain view of run 47.

=========== ================================== ====== ===============================================
tree        root                               flops  content
=========== ================================== ====== ===============================================
core        ``u_core.u_clk_rst.u_core_mux``    9,520  everything else, the result clock divider too
carrier     ``u_core.u_clk_rst.u_car_mux``     482    ingress FIFO and write side, carrier pad registers
result      ``u_core.u_clk_rst.u_res_mux``     23     21 result bus output registers, result reset sync
=========== ================================== ====== ===============================================

Chains
------

Chain k starts at the input register of car_re[k],
``u_core.u_car_ingress.pin_word_q[12+k]_reg``, and ends at the output
register of res_data[k], ``u_core.func_res_data[k]_reg``. Both are pad
registers in the edge strip next to their pads, so the scan connection adds
no cell at the pads. The other flops are cut into four bands of equal count
by height, and band k goes to chain k, whose pads are the k-th from the
bottom on the west and east sides. Within a band the carrier flops come
first, then the core flops, then the result flops, each group in a
serpentine of 40 um columns from west to east. The carrier logic lies in the
west and the result registers in the east, so this order follows the scan
data from the input pads to the output pads. Every chain starts on the
carrier tree and ends on the result tree, and changes tree exactly twice.

The chains must not differ in length by more than 10 flops. Run 16 gave
these figures on the swapped and globally placed database:

======================================= =======================================
quantity                                value
======================================= =======================================
scan flops                              9,968
chain length                            2,492 flops each
lockup latches                          8 (4 carrier to core, 4 core to result)
scan wire, centre to centre estimate    237 mm
======================================= =======================================

In run 47 the four chains on the final database hold 10,025 scan flops
(2,507, 2,506, 2,506 and 2,506) and the same eight lockup latches, and
``scripts/check_chains.py`` passes.

Chain ends have two further rules. No chain ends on the first stage of a
synchronizer (``u_stage1`` in ``sync_2ff`` and ``rst_sync``), because the
crossing check rejects a scan output behind a metastable flop. The output
registers are not synchronizers, and the stitch stops if one ever is. No
other flop may reach res_data[k] through three muxes or fewer, so that a
trace from the pad finds exactly one scan output. The stitch stops
otherwise.

Scan output
-----------

No scan-out mux is added. The output register of res_data[k] drives its pad
through the boundary-scan mux alone, and test_mode holds the TAP in reset
(``rst_tck_n = trst_n & ~test_mode``), which clears the EXTEST select, so
that mux passes the core side in every test mode. In shift the pad
therefore shows the last flop of chain k, and the functional result bus
keeps its timing with no extra cell on res_data[3:0].

Lockup latches
--------------

A lockup latch is placed where a chain goes from one tree to another. Its
GATE_N takes the launching flop's clock net, so the latch is transparent
while that clock is low and holds the new bit through the high phase. The
flop on the next tree may therefore clock up to half a shift period
(20 ns at 25 MHz) after the launching one. RESET_B is tied high by a tie cell
of its own.

Modes
-----

======== ========= ======= =================================================
mode     test_mode scan_en trees
======== ========= ======= =================================================
func     0         0       core_clk, car_clk and the divided result clock
shift    1         1       tck on all three trees, SCD selected
capture  1         0       two core_clk pulses on core and result, two
                           car_clk pulses on carrier, after every shift
======== ========= ======= =================================================

At-speed capture
----------------

The tester runs at 25 MHz, and its inputs do not change between the at-speed
pulses. The chip makes the two pulses itself, with the capture gates in
``clk_rst`` (see Clock trees, section Capture gates). One pattern goes as
follows:

#. test_mode is high for the whole test, and the pad clocks run.
#. scan_en rises, and the chains shift on tck.
#. tck stops low after the last shift edge, and scan_en falls while tck is
   low, at least 5 ns from either tck edge at the pins.
#. scan_en stays low for at least two tck periods (80 ns). In this time each
   gate passes exactly two full pulses of its pad clock, one period apart.
   The first launches and the second captures.
#. scan_en rises again while tck is low, and the next shift unloads the
   captured values and loads the next pattern.

The gates keep both trees low from the end of the second pulse until scan_en
rises, so the mux switches back to tck without a cut pulse, however long
scan_en stays low. The last pulse ends at most 55 ns after the fall of
scan_en (car_clk, with a late synchronizer), which leaves 25 ns of the
80 ns. In the functional and self-test modes test_mode is low, and the gates
pass every edge.

The core and carrier pulses are not aligned, since the pads are
asynchronous. A path from one of the two domains into the other (the FIFO
entries, the Gray pointers and the overflow flag) can capture either the
old or the new value, and pattern generation must treat those captures as
unknown.

The unit testbench of ``clk_rst`` checks this sequence over 52 capture
windows. scan_en falls at offsets that sweep both pad clocks over their
periods, and just after and before every edge of each, 26 times with
core_clk high and 24 times with car_clk high. Every window must carry
exactly two pulses on each tree, each a full half period high and one period
apart. No high or low phase of a test-mode tree may be shorter than half a
pad clock period. The bench also checks that each tree follows its pad from
power-up, and edge for edge in the functional mode and in test mode before
the first shift. ``clk_rst`` without the gates fails it with 10 or 11 core and 8 or
9 carrier pulses in every 80 ns window and 98 short high phases over the 52
windows.

The D and SCD setup and hold checks of the scan flop carry no condition in
the Liberty view, so the functional constraints time every SCD connection
within a tree too. Hold repair in the functional mode therefore covers the
shift paths inside a tree, whose clocks differ only above the test clock
mux. The lockup paths between trees are asynchronous in the functional mode
and are timed in shift only.

The shift constraints need no new port, because the scan pads are signal
pads whose shift timing ``scan_ports.sdc`` already gives against tck. They
define core_clk and car_clk as well, because car_clk runs during shift and
the capture gates' flops run on both pad clocks. The gated pad clocks are
disabled on the shift muxes, and the boundary-scan cells of the two clock
pads, which sample them as data, get the tck period as their bound.

The shift and capture constraints do not hold the EXTEST select at 0, as
the functional and self-test constraints do
(``set_case_analysis 0 [get_pins u_core.bsr_extest_reg/Q]``), although the
TAP is in reset in both modes. The paths from ``bsr_extest_reg`` and the
update flops through the boundary-scan muxes to res_data[3:0] are therefore
timed in shift and capture. This is pessimistic, because the select is 0
in both modes. In shift these paths start on the falling edge of tck, so
they have half a period less the 10 ns output delay of the scan outputs. In
run 47 the one from ``bsr_extest_reg`` to res_data[3] was the worst setup
path of the shift mode, at +0.377 ns (slow corner). In capture res_data[3:0]
are held outputs, bounded by one tck period.

Hand-off view
-------------

The stitch writes the chain order as text, one block per chain. A block
begins with a line ``chain K scan_in PORT scan_out PORT flops N lockups L``,
followed by one line per element from the scan input to the scan output,
``flop NAME TREE`` or ``latch NAME TREE``. The tree of a latch is that of the
flop before it.

Place in the flow
-----------------

The swap reads ``2_floorplan.odb`` and writes the input of the power grid,
so the grid, the pad-register fence and global placement all see the scan
flops at their final size. The stitch reads ``4_1_global_place.odb``, ends
with a detailed placement of the new latches and tie cells and a global
connect, and writes the input of ``place.tcl``, whose repair then buffers
the scan enable net and the long chain hops. The order is never rebuilt
after that, so a chain keeps the order that global placement suggested.

Open items
----------

* Scan took 14.5% of the standard-cell area at the floorplan (run 19), most
  of the 20% that the die size allows for scan, trees and repair. The
  floorplan check projects 1.10 on a scanned database instead of 1.20.
* Shift hold at the scan inputs failed in run 22 (2.66 ns). Each scan input
  pad feeds both the SCD pin of the first flop of its chain and the D pin of
  the carrier input register, and the old budget of [0, 10] ns against tck
  left the tree's insertion to be made up on the shared pad net, whose
  repair broke the carrier setup in func by 2.7 ns. The tester now drives
  the scan inputs on the falling edge of tck, a budget of [20, 30] ns in
  ``scan_ports.sdc`` and the sign-off configuration together, which leaves
  more than 15 ns of hold at both pins and needs no exception.
* The scan wire figure above is a centre-to-centre estimate from global
  placement.
* The scan shift and launch-on-capture simulations run without cell delays
  (Verilator, two-state), so they show order and pulse counts, not timing.
  The 5 ns margin of scan_en to tck is not derived from the pad and tree
  delays yet.
