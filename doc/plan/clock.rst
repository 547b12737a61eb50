Clock trees
===========

Four trees leave the pads. core_clk enters at the west end of the south side
and must reach every corner of the core, the four CP and four SP memories on
the north edge and the four transform banks in the east half. car_clk enters
on the west side and serves the input registers and the FIFO write side next
to it. tck enters on the south side and serves the TAP in the southwest and
the boundary-scan register, whose cells sit next to their pads all round the
ring. The result clock is the divider flop in ``clk_rst``, behind the result
mux, and serves the 23 result registers next to the result pads.

.. list-table:: Clock domains, clock pins of run 47
   :header-rows: 1

   * - domain
     - source
     - clock pins
     - tree root
   * - core_clk
     - pad core_clk, capture gate ``u_core_pulse``, core mux ``u_core_mux``
     - 9,555, of them 32 SRAM clock pins, with clock gates between
     - mux output ``u_core.clk_core``
   * - car_clk
     - pad car_clk, capture gate ``u_car_pulse``, carrier mux ``u_car_mux``
     - 486
     - mux output ``u_core.clk_car``
   * - tck
     - pad tck
     - 205, the boundary-scan update flops behind an inverter among them
     - pad net
   * - res_clk_div
     - divider flop ``divider_q``, result mux ``u_res_mux``
     - 23
     - mux output ``u_core.clk_res``

Clock pins are counted by ``scripts/check_clocks.py`` on the final database:
every register clock pin and the A_CLK, B_CLK, A_BIST_CLK and B_BIST_CLK pins
of the macros. Two kinds of register are no sinks of a tree and are reported
apart: the divider flop, whose delay is part of res_clk_div, and any register
ahead of a test clock mux, such as the flops of a capture gate, which run on
the pad clock.

Targets
-------

Insertion is at most 3.5 ns from the outside pin of the clock pad and skew at
most 0.6 ns per domain, at every corner, counting the SRAM clock pins. The
result clock counts from the core_clk pad. The SRAMs are clocked about
0.5 ns ahead of their interface flops at the slow corner. This helps the read
path, which leaves about 0.8 ns for the 512x32 macro, and the macros' input
hold of 0.85 to 1.03 ns.

The two SRAM rules meet in the skew. With an SRAM 0.5 ns ahead of the mean of
its interface flops, the skew of core_clk is at least 0.5 ns plus the time
from the mean register to the latest one, which is 0.12 ns in run 18 and
0.42 ns in run 09 (slow corner). We keep the skew limit over all clock pins
and cut the lead: each SRAM is clocked 0.5 ns ahead of its interface flops,
but no more than 0.36 ns ahead of the latest core flop (mean latencies, slow
corner). The rest of the 0.6 ns is left for the 5% late derate in the check,
for the trimming steps and for the shift between the placement estimate and
global route, which was 0.05 to 0.08 ns in run 18.

Build
-----

``flow/scripts/5_cts.tcl`` builds the trees on the placed database with both
corners loaded, ``5_repair.tcl`` repairs setup and then hold, and
``6_groute.tcl`` routes globally. The tree builder moves the driver of every
net that it builds to the middle of that net's loads, so the parts that must
stay where they are (muxes, pad buffers, trunks) are laid by the script, and
the builder is given only the nets below them (``-clk_nets``). The steps of
``5_cts.tcl``:

#. Remove any buffer that electrical repair left on a clock net, and clone
   the clock inverters next to their loads (``repair_clock_inverters``).
#. Take the 32 SRAM clock pins off ``u_core.clk_core``.
#. Move the core mux beside the core_clk pad, with the capture gate between
   them where the netlist has one, and put every other load of the pad net
   behind an ``sg13g2_buf_2``. The pad then drives a few microns of wire.
   In the first try of run 18 its second load, a boundary-scan gate 800 um
   away, gave it 0.15 pF and a 0.43 ns slope.
#. Lay the core trunk: four ``sg13g2_buf_16`` from the mux to the core
   centre, about 690 um apart (``TRUNK_STEP``, 700 um at most). Every load
   of the mux except the result clock source moves to the last trunk net.
#. Do the same for car_clk (carrier mux beside its pad, two buffers to the
   middle of its loads) and tck (a buffer beside the pad).
#. Split tck into a rising tree and a falling tree. The boundary-scan update
   flops take the falling edge, which the tck pad passes about 0.6 ns later
   than the rising edge at the slow corner (0.77 against 0.18 ns). The
   inverters beside them are removed and one ``sg13g2_inv_8`` drives a tree
   of their own.
#. Move the divider flop and the result mux beside the core mux, on its
   output net, so that the divided clock starts about 2.2 ns ahead of the
   core registers. The divider's synchronizer and next-state gates and the
   res_phase flop move with it, and any other load of the divider output
   goes behind a buffer. In test mode the result mux takes the core mux
   output, which is the same net.
#. Lay the result trunk: five ``sg13g2_buf_16`` from the result mux to the
   west end of the channel between the two banks of ``u_tb_mem[1]``, and east
   along it to the result registers.
#. Build the trees below the trunks with the settings below.
#. Put the pad isolation buffers back beside their capture gates, as
   ``sg13g2_buf_8``. The builder moves the driver of every net that it
   builds to the middle of its loads, and in run 27 it had taken the core
   pad's buffer 760 um up the west edge (202 ps of slope at the capture
   gate, typical corner).
#. Move each driver of the builder that clocks a register or a clock gate
   directly (core, carrier and result trees) beside its loads (Leaf drivers,
   below).
#. Give the tck registers their leaf groups (below).
#. Balance the clock gates, the SRAMs and the tck leaves (Balancing, below).
#. Remove tree buffers that lost all their loads, legalize, and read the
   constraints again with ``::clock_tree_built`` set, so that the port
   budgets follow the tree.

.. list-table:: Tree builder settings
   :header-rows: 1

   * - setting
     - value
     - reason
   * - ``-clk_nets``
     - the trunk ends, the nets behind the clock gates and the clock inverters
     - the builder leaves the trunks and the muxes where they are
   * - ``-sink_clustering_size``
     - 8
     - the kit's fanout limit of 8 holds on clock nets
   * - ``-sink_clustering_max_diameter``
     - 60 um
     -
   * - ``-distance_between_buffers``
     - 400 um
     - 0.23 ns less mean register latency than 200 um (run 09)
   * - ``-buf_list``, ``-root_buf``
     - sg13g2_buf_8, sg13g2_buf_16; sg13g2_buf_16
     -
   * - ``-apply_ndr``
     - none
     - repair after the tree can stop with ODB-0445 on nets that carry a rule
   * - ``-dont_use_dummy_load``
     - set
     - the first trees held 687 dummy loads, cells without a function
   * - repair inside the builder
     - none
     - repair follows in ``5_repair.tcl`` once the constraints are read again

The trunk step follows from the placement estimate of clock wire
(2.49 ohm and 0.145 fF per micron). A buffer stage costs about 0.09 ns in the
cell and 0.5 rcL\ :sup:`2` in the wire, which is least per micron near
700 um. With stages of 343 um the core trunk took 0.98 ns from the mux to
the centre, with stages of 686 um it takes 0.89 ns.

Balancing
---------

After the build, ``5_cts.tcl`` measures the slow-corner latency of every
register (the mean of early and late, as the port budgets count it) and
balances four kinds of load. It estimates clock wires with Metal4's values
(0.63 ohm and 0.166 fF per micron), because the clock is routed on Metal4
and Metal5. On run 24's tree the platform's clock wire values put the clock
of ``u_sp_mem[0]`` 0.62 ns and the latest register 0.37 ns later than
routed, and Metal4's values 0.22 and 0.11 ns (run 28). The hold stage uses
the same values. Every change moves the arrivals, so it does
this in up to five passes, and a sixth pass only measures.

* Clock gates. A gate whose registers are early against the mean of all
  core registers gets a string of ``sg13g2_buf_1`` (about 0.08 ns each) in
  front of its clock pin. A gate whose registers are late by more than one
  such buffer first loses its string and then moves to an earlier tap of the
  ungated tree (a net with fewer than 8 loads). The tap taken is the latest
  one whose arrival, plus 0.1 ns for every 400 um of wire to the gate, is at
  or below the target, within 400 um or failing that 800 um. The late gates
  were the four grid gates of the pilot extractor, with 320 registers each.
* SRAMs. Each SRAM has its own ``sg13g2_buf_8`` beside its clock pins, hung
  on a tap and then trimmed like a gate. Its target is 0.5 ns ahead of the
  mean of its interface flops, but never more than 0.36 ns (``SKEW_BUDGET``)
  ahead of the latest core flop, so that the skew holds (see Targets). The
  interface flops are the flops on the macro's signal nets, found through at
  most one repair buffer.
* Core leaves. A leaf net of the ungated core tree whose earliest flop is
  more than 0.40 ns (``CORE_SPREAD``) below the latest core flop of the
  first pass gets ``sg13g2_buf_1`` ahead of its driver, about 0.12 ns each,
  as far as its own latest flop allows. Run 22 balanced only gates and
  SRAMs and routed to 0.686 ns of core skew.
* tck leaves. The TAP sits beside the tck pad and the boundary-scan cells
  round the ring, so the rising tree spreads by 0.6 ns. Every leaf net (one
  that drives registers alone) whose earliest register is more than 0.30 ns
  below the reference gets ``sg13g2_buf_1`` ahead of its driver, as far as
  its own latest register allows. A leaf that comes out later than the
  reference loses a buffer. The reference is the latest tck register of the
  first pass, but no lower than 0.8 ns (``TCK_PORT_GAP``) below the mean
  core register. In shift the first and last flops of each chain take tck
  through the core and carrier trees, and the port skew allows them 1.2 ns
  against the boundary-scan cells on the same ports at 40 ns (in run 22
  they came 1.48 ns apart). Runs 22 to 28 used a fixed floor of 3.3 ns
  instead. In run 28 it strung up to eleven buffers ahead of the TAP, which
  legalization spread over the crowded TAP area, and the latest tck
  register, 2.87 ns on the estimate, routed at 3.97 ns.

The lockup latches open on the falling edge and are left out of the SRAM
target, because the check counts rising edges. The delay buffers are named
``clkbuf_balance_*``, so the hold-buffer check counts them as tree buffers.
Run 18 placed 348 of them. The passes made 125, 70, 15, 5 and 0 changes,
against about 100 moves in every pass of run 09.

Leaf drivers
------------

The builder puts each buffer of its H-tree on a tree point, and a point that
falls on a macro is legalized to the macro's nearest edge, however far its
loads lie on the other side. On run 35's final database six H-tree points
(four of the core tree, two of the result tree) stood on the south edge of
the SP row with their loads on the north side. One of them
clocked ``u_pilot_extract.g_chan[2].u_cp.next_value[21]_reg`` and two
sink-cluster buffers from (1624, 1826) um, 250 to 330 um away; its routed net
was 992 um long, and that clock pin had the worst slope of the die, 143.0 ps
at the typical corner in run 35 and 175.9 ps in run 36, against 150 ps.

Each driver of the builder (``clkbuf_``, ``max_length``, ``wire``) on the
core, carrier and result trees whose net clocks a register or a clock gate
directly therefore moves, before balancing, to whichever of the middle of
its loads' box (unless that lies on a macro or its halo) and its loads'
own places is nearest to its farthest load. It moves when that brings the
farthest load 100 um closer or more (``LEAF_GAIN``), and from a point on a
macro or its halo whenever it brings that load closer at all. The long wire
then lies ahead of the buffer, where its slope reaches only the buffer's
input. On run 35's placement 24 drivers move; the one above goes from
373 um to 89 um from its farthest load.

TAP leaves
----------

Before balancing, the tck registers of a leaf net above the test clock muxes
get buffers of their own when the driver stands 100 um or more from their
centre, when they span more than 350 um (``LEAF_SPAN``, width plus height of
their box), when they lie on two opposite sides of a macro, or when the net
also drives the next tree level. An ``sg13g2_buf_8`` goes at their centre
(or, if that lies on a macro, the groups hang on the net itself), and a
group that still spans more than 350 um is split in halves along its
longer side, or at the macro that it straddles, each half behind a buffer at
its own centre. In run 35 two TAP leaves of 271 and 293 um had registers
below and above the first bank of ``u_tb_mem[0]``; the router took each of
them round the bank's east end on 933 and 938 um of wire, and
``u_jtag_tap.bypass_reg`` took 127.8 ps of clock slope (143.2 ps in run 36). The builder's
H-tree serves the sparse tck sinks badly. In run 22 it left TAP clusters
600 um from their driver, with 234 ps of slope at the typical corner against
150 ps, and in run 25 one leaf held six boundary-scan cells over
413 x 1,338 um (200 ps). Registers that shared a net with the next level were
never lifted, and in run 24 the earliest of them (``u_bsr.chain[42]``) was
1.0 ns ahead of the latest tck register. Run 27 walked past the muxes and
regrouped carrier and result registers too, which cost the carrier tree
0.77 ns of skew.

Trim after routing
------------------

Routing moves single clock pins by up to 0.25 ns against the placement
estimate, so every ECO round after the first reads the extraction and trims
the tree before it repairs timing (``7_eco.tcl``):

* An SRAM whose clock comes more than 0.52 ns (mean of early and late, about
  0.55 ns late) before the latest core flop gets ``sg13g2_buf_1`` ahead of
  its clock buffer, about 0.1 ns each.
* A tck leaf whose earliest register is that far before the latest tck
  register gets ``sg13g2_buf_1`` ahead of its driver, as far as its own
  latest register allows.
* A flop or latch 400 um or more from the driver of a tree net that also
  drives clock buffers gets an ``sg13g2_buf_8`` of its own beside it.
* In the third and last round, on the route of the second round's trims,
  each core flop more than 0.52 ns before the latest core flop gets
  ``sg13g2_buf_1`` of its own ahead of its clock pin. The flops ahead of the
  core mux, the result clock divider and the clock gates are left out. In
  run 37 the segment seeds behind one SPI clock gate routed to 3.314 ns
  (four balance buffers at the tree stage, three in run 35) and ten flops
  came more than 0.6 ns earlier, a core skew of 0.618 ns; in run 40 this
  step gave 16 flops one buffer each and the skew read 0.552 ns.

The SRAM trims take hold time from the SRAM inputs. The last round
therefore holds every SRAM input to 0.05 ns of hold at the fast corner, by
an ``sg13g2_dlygate4sd3_1`` in front of each pin below it, while the setup
slack at that pin stays above 1 ns. In run 37 two SRAM data inputs ended at
-0.017 and -0.013 ns after the last round's route. Repairing every endpoint
to 0.08 ns instead (run 38) changed 110 cells beside the SRAM inputs and the
incremental global route stopped on congestion; run 40 placed 17 delay
cells.

In run 31 the first two put in eight buffers (one SRAM, seven tck leaves)
and took the slow-corner skew from 0.609 to 0.538 ns (core_clk) and from
0.647 to 0.536 ns (tck). The third comes from run 31's one clock pin over
the slope limit, a register 485 um from its driver across the SP row
(157.65 ps at the typical corner). The trim buffers are named
``clkbuf_trim_*``.

Budget
------

At the slow corner the core tree of run 18 spends its insertion as follows
(mean of early and late, placement estimate):

.. list-table::
   :header-rows: 1

   * - part
     - latency
   * - pad cell with the port's input slope, short pad net
     - 0.35 ns
   * - core mux
     - 0.29 ns
   * - trunk, four buffers over 2,059 um
     - 0.89 ns
   * - tree from the core centre, 6 to 7 levels, and balancing
     - 1.35 ns
   * - mean register latency
     - 2.88 ns

The latest core flop is 0.12 ns above the mean, and the latest late arrival,
which the check counts, is 3.32 ns. With the pad still driving a second load
800 um away (0.15 pF, the first try of run 18), the mux output came at
0.86 ns instead of 0.63 ns.

The result clock adds the divider (0.40 ns from clock to output) and the
result mux (0.24 ns) to the core mux output, then runs 2,740 um of trunk
(five buffers, 1.29 ns) and a tree of 23 registers spread along 2 mm of the
east edge (0.78 ns). These are late arrivals at the slow corner, and the
latest result register comes at 3.43 ns.

Measured
--------

On the final database of run 47, ``scripts/check_clocks.py`` reads the slow
and fast corners from the extraction of the last ECO round and the typical
corner from the final extraction. Every domain is within its limits at every
corner.

.. list-table:: Insertion and skew, ns, run 47
   :header-rows: 1

   * - domain
     - slow
     - typical
     - fast
   * - core_clk
     - 3.062 / 0.503
     - 1.981 / 0.337
     - 1.379 / 0.259
   * - car_clk
     - 2.511 / 0.358
     - 1.627 / 0.241
     - 1.111 / 0.163
   * - tck
     - 3.411 / 0.426
     - 2.219 / 0.270
     - 1.546 / 0.205
   * - res_clk_div
     - 3.124 / 0.137
     - 2.019 / 0.107
     - 1.385 / 0.088

The tables below give the same check on the databases of run 18 (tree
built by ``5_cts.tcl`` on the placed database that the flow wrote at 10:27 on
commit f44c7a5, before the capture gates). The placement estimate uses the
platform's clock wire values. The global-route columns read the parasitics
of ``6_groute.tcl`` after ``5_repair.tcl``, with the clock on Metal4 and
Metal5.

.. list-table:: Insertion and skew, ns, run 18
   :header-rows: 1

   * - domain
     - slow
     - typical
     - fast
     - slow, global route
     - fast, global route
   * - core_clk
     - 3.322 / 0.515
     - 2.301 / 0.334
     - 1.758 / 0.301
     - 2.946 / 0.598
     - 1.371 / 0.297
   * - car_clk
     - 2.765 / 0.311
     - 1.977 / 0.260
     - 1.524 / 0.245
     - 2.426 / 0.362
     - 1.265 / 0.326
   * - tck
     - 3.120 / 0.630
     - 2.374 / 0.582
     - 1.925 / 0.613
     - 2.794 / 0.602
     - 1.534 / 0.455
   * - res_clk_div
     - 3.427 / 0.206
     - 2.444 / 0.197
     - 1.852 / 0.188
     - 2.986 / 0.206
     - 1.390 / 0.159

The check leaves out the divider flop (clocked at 0.70 ns, slow) because its
delay is counted in res_clk_div, and it would leave out any register on the
pad side of a test clock mux (the capture gates' flops), which run 18 did not
yet have.

.. list-table:: SRAM lead over the mean of the interface flops, run 18
   :header-rows: 1

   * - macros
     - slow
     - fast
   * - cp_mem 0 to 3
     - 0.19 to 0.28 ns
     - 0.09 to 0.15 ns
   * - sp_mem 0 to 3
     - 0.15 to 0.19 ns
     - 0.08 to 0.13 ns
   * - tb_mem banks
     - 0.24 to 0.28 ns
     - 0.11 to 0.20 ns

Every SRAM sits at the skew budget rather than at the 0.5 ns lead, because
the mean latencies of the core registers run from 2.63 to 2.99 ns at the
slow corner.

Capture gates
-------------

Launch-on-capture test needs exactly one launch and one capture pulse on
each at-speed tree after a shift. The tester cannot give them, because
car_clk runs freely and its inputs do not change at speed, and a bare test
clock mux would pass every pad clock edge while scan_en is low, and a cut
pulse when scan_en falls in a high phase. Each at-speed domain therefore has
a capture gate between its pad and its test clock mux: ``u_core_pulse`` for
core_clk and ``u_car_pulse`` for car_clk, both instances of
``capture_pulse`` in ``clk_rst``. The result tree takes the core mux output
in test mode, so it carries the core pulses.

A capture gate is one kit clock gate (``clock_gate``, sg13g2_slgcp_1) on the
pad net and five flops clocked by the pad clock ahead of the mux:

.. list-table::
   :header-rows: 1

   * - element
     - function
   * - ``u_sync`` (``sync_2ff``, D tied high)
     - ``armed``, the fall of the shift select released on the second rising edge
   * - ``passed_q[1:0]``
     - ``armed`` delayed by one and two edges, which closes the window
   * - ``free_q``
     - set while test_mode is low, so the gate stays open in test mode until
       the first shift
   * - ``u_gate``
     - GATE is ``free_q | (armed & ~passed_q[1])``, SCE is ``~test_mode``

The shift select (test_mode and scan_en, ``u_shift_select``) clears all five
flops asynchronously. Only the first synchronizer stage can see its release
close to an edge, because every other flop has its reset value on D at that
moment.

The gate works as follows:

* With test_mode low (functional use and self-test) SCE holds the gate open
  from power-up, and every pad edge reaches the tree. The tree path gains the
  gate and nothing else, and the flops hang on the pad net beside it.
* When test_mode rises with scan_en low, ``free_q`` keeps the gate open, and
  the trees run on the pad clocks until the first shift. The chains hold
  nothing of use before that shift.
* In shift the flops are cleared and the gate output is low, and the mux
  passes tck.
* When scan_en falls, the mux switches while both its inputs are low (the
  tester holds tck low). If e1 is the first rising edge of the pad clock after
  the fall, ``armed`` rises at e2 and the gate passes the pulses that begin at
  e3 and e4. From e4 on the enable is low, and the gate stays closed until
  scan_en rises and falls again.
* The latch in the gate follows the enable only while the clock is low, so
  every pulse it passes is a full high phase, whatever the phase of the fall.

Counted from the fall of scan_en at the pins, the two pulses come in these
windows. The last column applies when the first stage misses e1.

.. list-table::
   :header-rows: 1

   * - clock
     - first pulse rises
     - second pulse ends
     - second pulse ends, e1 missed
   * - core_clk, 8.333 ns
     - 16.7 to 25.0 ns
     - 29.2 to 37.5 ns
     - 45.8 ns
   * - car_clk, 10 ns
     - 20 to 30 ns
     - 35 to 45 ns
     - 55 ns

The gate enable is timed as the clock-gating check of the cell within its
own pad clock. In a timing run on the synthesized netlist with the gates,
with ideal clocks and no wires, that check has 7.4 ns of setup slack and
0.35 ns of hold slack at the slow corner, and the gate adds 0.15 ns (CLK to
GCLK) to the path from the pad to the mux. The run 18 figures above were
taken without the gates.

Open
----

Run 47 passes every domain at every corner in ``scripts/check_clocks.py``
and in sign-off. The open items of run 18 (the tck skew, the res_clk_div
insertion, the SRAM input hold, and capture gates that had not yet been
through the tree stage) are closed. These margins remain thin:

* core_clk skew is 0.503 ns against 0.6 ns, and its insertion 3.062 ns
  against 3.5 ns (slow corner, run 47), where the latest register is
  ``cfg_ft_margin[34]``. In run 40 they were 0.552 and 3.314 ns, and the
  latest registers were the segment seeds (``cfg_seg_seed``) behind one SPI
  clock gate, which the tree stage gave a fourth balance buffer. The last
  ECO round answers by delaying the early core flops (Trim after routing)
  rather than by making that branch earlier. In run 47 it found no early
  core flop. A tree stage that balanced the gate on a better estimate would
  need fewer of these buffers.
* The tck port registers in shift are 0.735 ns from their mean against
  1.2 ns (slow corner, sign-off, run 47). The earliest is the input register
  of car_re[3] (``u_core.u_car_ingress.pin_word_q[15]``) on the carrier tree
  at 2.778 ns, against a mean of 3.513 ns over the 17 port registers, most
  of which take tck through the test clock muxes on the core, carrier and
  result trees. In run 40 the spread was 1.122 ns. Its earliest register
  was ``u_core.u_bsr.chain[34]``, the boundary-scan capture flop of scan
  input car_re[0], on tck's own tree at 2.534 ns, against a mean of
  3.656 ns. In run 35 the second ECO round put
  two trim buffers ahead of that leaf (``clkbuf_trim_2_7`` and
  ``clkbuf_trim_2_8``), and sign-off read chain[34] at 2.713 ns and the
  earliest register, chain[37], at 2.647 ns. In runs 37 and 40 the trim
  delayed no tck leaf. It measures a leaf against the latest register of
  tck's own tree, not against the port registers in shift, so it does not
  see this spread. In run 40 chain[34] came 0.18 ns earlier than in run 35.
* Hold closes at +0.046 ns at the fast corner in func mode (sign-off,
  run 47), between the two stages of bit 19 of the TAP status synchronizer
  (``u_jtag_tap.u_sync_status``). In shift it closes at +0.041 ns (fast
  corner, run 47), from the carrier FIFO's write pointer into its
  synchronizer (``u_car_ingress.u_write_sync``, bit 2). In run 40 func mode
  closed at +0.018 ns, and the nearest register paths were the SRAM data
  inputs, which the last ECO round repairs to 0.05 ns on its own
  extraction. The worst of them was ``cp_wdata[81]`` to A_DIN[17] of
  ``u_cp_mem[2]`` at +0.041 ns.
* The result trunk takes its path from the two banks of ``u_tb_mem[1]`` and
  must follow them if the macros move.

Hold in shift after routing
---------------------------

In shift the carrier and core trees both carry tck, so the FIFO write
pointer into its synchronizer and the FIFO entries into the core's read
registers become paths of one clock, and the scan flops' Liberty checks
hold at D whatever SCE holds. The hold stage repairs them on placement
estimates, but the three ECO rounds repair func alone and trim core clocks.
In run 57 sign-off read -0.024 ns in shift at the fast corner, on
``u_car_ingress.u_write_sync`` bit 4 and two read registers
(``in_im[5]``, ``in_im[1]``), where the carrier tree delivered tck about
0.6 ns before the core tree. The stage after the last ECO round
(``flow/scripts/7_shift_hold.tcl``) reads that round's extraction one
corner and mode a session, as sign-off times them: it lists the endpoints
under 0.05 ns of hold in shift at the fast corner, reads their setup slack
at the slow corner in each of the four modes, and puts an
``sg13g2_dlygate4sd3_1`` in front of each endpoint whose setup slack is at
least 1.0 ns in every mode, then routes the touched nets incrementally. A
cell in front of a D pin only delays the paths into that pin. On run 57's
database it found 12 endpoints from -0.024 to +0.049 ns, all with at least
4.0 ns of setup slack in every mode, and after its route and extraction
none was under 0.05 ns.
