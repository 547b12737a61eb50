Project checks
==============

The sign-off tool measures timing, crossings, structure, layout and the
bench. A few targets of the specification are outside what it measures, so
we hold them with short scripts of our own. Each reads a build product,
prints what it measured, and exits non-zero on a miss. A missing input, an
unparsed line, a database without the structure the check needs, or a
simulation that stops early is a failure too, never a pass.

Every check has a small bad input in ``tests/cases/checks/``, made by a
committed generator (for the antenna check, a report written by hand), and
has been seen to fail on it. The inputs, the commands that make them and
the failures seen are listed in Bad inputs of the project checks, the notes
kept with the inputs.

============================ ================================ =================================
script                       reads                            target
============================ ================================ =================================
``check_pads.py``            mapped netlist (Verilog)         every pad registered at its first
                                                              flop, listed exceptions only
``check_four_state.py``      RTL or netlist file list         no control output unknown after
                                                              reset (Icarus, four-state)
``check_bsdl.py``            BSDL file, RTL file list         the BSDL file holds for the RTL
                                                              at the pins (Icarus)
``check_pin_map.py``         BSDL file, placed or final       every pad number of the pin map
                             database                         is the pad's place in the ring
``check_hold_buffers.py``    database after hold repair       hold-buffer area under 8% of the
                                                              cell area
``check_clocks.py``          database after the clock tree    insertion at most 3.5 ns from the
                                                              pad, skew at most 0.6 ns per domain
``check_chains.py``          database after scan stitching    four chains within 10 flops, lockup
                                                              latches, no synchronizer at an end
``check_utilization.py``     final database                   cells and macros over the core
                                                              within 4 points of 52%
``check_ir.py``              database, activity of the full,  static drop at most 2% per rail at
                             shift and MBIST loads            1.25 x the highest load (typical)
``sim_scan_shift.py``        final netlist, chain view        every chain shifts intact, no
                                                              reset, clear or memory enable moves
``sim_capture.py``           final netlist, chain view        two at-speed pulses, every result
                                                              flop captures exactly once
``sim_activity.py``          final netlist                    bench runs workload and mbist pass,
                                                              a VCD of each run's window for the
                                                              IR check
``check_antennas.py``        final GDS                        no antenna ratio over the kit's
                                                              limit, each diffusion counted
                                                              only at the layers that join it
``check_tm2_space.py``       final GDS                        5.0 um beside TopMetal2 lines
                                                              wider than 5.0 um over runs of
                                                              more than 50 um (TM2.bR)
============================ ================================ =================================

``make signoff`` runs every one of them after the sign-off run, except the
antenna check, which runs beside the sign-off run because it takes about 45
minutes. The pad check reads the synthesized netlist
(``build/flow/1_synth.v``), the four-state check runs on the RTL and on
the final netlist, and the BSDL check reads the BSDL file and the RTL, so
it needs no layout and also runs in ``make ci``. The pin map check reads
the final database in ``make signoff`` and the placed one in ``make ci``.
The others read the final database, its netlist and chain view, or its GDS. The clock check
reads the flow's own extraction of the final database, with its capacitance
scaled by 1.12 at the slow corner and 0.88 at the fast one as sign-off
scales it (the extraction of the shift-hold stage after the last ECO
round, whose wires the final database keeps), and leaves the divider flop and the flops of the capture
gates, which sit ahead of the test clock muxes, out of their domains.

Pad registration
----------------

``python3 scripts/check_pads.py NETLIST`` reads a flat netlist of
``pma_chip`` with the kit's slow Liberty files for pin directions, buffers
and sequential cells. For every ``sg13g2_IOPadIn`` it follows the ``p2c``
net through buffers and requires that each load is a data pin of a flop or a macro. A load that
passes other logic is allowed only where every path from it ends, within
four gates, on a capture flop of the boundary-scan register, because the
capture mux is a separate load. For every ``sg13g2_IOPadOut30mA`` it walks
back from ``c2p`` through buffers and through two-input muxes whose select
comes from the EXTEST flop (the boundary-scan output muxes) or from
test_mode or scan_en (the test clock and scan output muxes). Both inputs of
an EXTEST mux and the functional input of a test mux must reach a flop. The
test input of a test mux may also carry a clock pad, which is how res_clk
takes the core tree in test mode. The exceptions are those of the
specification (Pilot measurement and AGC controller, section Test):
core_clk, car_clk and tck as clock pads, trst_n as the asynchronous TAP
reset, test_mode and scan_en as static pins that steer the test clock muxes,
rst_n, which feeds its reset synchronizers, and tms and tdi, which IEEE
1149.1 samples into the TAP's state and shift registers through their own
logic.

The first run, on the synthesized netlist of the working tree at commit
f9b6ea2, failed on tms and tdi: tms reaches the 16 state flops of the TAP
controller through its next-state logic, and tdi reaches the instruction,
data, bypass and boundary-scan shift registers through their shift muxes.
IEEE 1149.1 samples both on the rising edge of tck into exactly these
registers, and a pad register in front would put the TAP a cycle behind the
pins, so the specification now lists both as exceptions. With them listed, on the
same synthesized netlist, the check passes: 55 pads checked, 9 exceptions. With an inverter put after the car_valid pad the
check also fails on car_valid.

In run 47 ``make check-pads`` passed on the synthesized netlist with 55 pads
checked and 9 exceptions.

Four-state reset
----------------

``python3 scripts/check_four_state.py [FILES]`` compiles
``tb/four_state_tb.v`` with the design files (the RTL list of
``design.json`` when none are given) and the kit's cell, pad and SRAM models
in Icarus (``-g2012 -gsupported-assertions -DFUNCTIONAL``). The testbench
runs core_clk, car_clk and tck from time 0, holds rst_n and trst_n low for
48 core cycles (12 tck cycles) with every input at a defined value, releases
both, and runs 600 core cycles. From the release on it samples on both
core_clk edges and on every change of an output. res_valid, res_clk,
res_chan, res_kind, spi_miso and tdo must be 0 or 1. Because no carrier and
no SPI frame is sent, res_valid and spi_miso must also stay 0, as the
interface document requires for an idle bus and for spi_miso outside a read,
and res_valid must already be low after the eighth core cycle of reset.
res_data is judged only while res_valid is high, since the interface gives
it no meaning otherwise. res_clk must make at least 292 rising edges in the
600 cycles. The RTL and the synthesized netlist of the working tree at
commit f9b6ea2 both pass, with 298 res_clk edges. A copy of ``res_tx.sv``
without the reset of the holding register's channel and kind fails 70 ns
after the release with res_chan and res_kind unknown.

Because Icarus takes the false branch of an ``if`` on an unknown value, the
RTL run can miss an unknown that a netlist run shows. ``make
check-four-state`` runs it on the RTL list of ``design.json`` (in ``make ci``
and ``make signoff``), and ``make check-four-state-final`` on the final
netlist (in ``make signoff``). The bond pads of the final netlist get an
empty model, since the kit has none and they carry no logic. Run 47's
``make signoff`` ran both cases, and each passed with 298 res_clk edges.
Run 40's had run the RTL case only. Its final netlist, checked after that
run, passed with 298 res_clk edges as well, in 25 s.

BSDL file
---------

``python3 scripts/check_bsdl.py BSDL [--work DIR] [--seed S]`` reads the
BSDL file that ``make bsdl`` writes (``build/flow/views/pma_chip.bsdl``)
and simulates the RTL of ``pma_chip`` in Icarus with the kit's cell, pad
and SRAM models, as the four-state check does. The script writes the
testbench from the BSDL's port list. It binds the ports by name and adds
``.*``, so a port that the BSDL names wrongly, leaves out or sizes wrongly
stops the compile, and the check fails. The testbench drives only the pins:
tck at the TAP_SCAN_CLOCK frequency (25 MHz), tms, tdi and trst_n from a
list of vectors, the compliance pins at their COMPLIANCE_PATTERNS levels,
and every other input at 0 or at a random level. core_clk and car_clk get
no clock, only the random levels of their cells. The outputs are sampled
just before each rising edge of tck. An error line of the RTL's own
assertions in the simulation log fails the check too. On the RTL of commit
9764ce1 with the memory wrapper's pin-change assertion added, the check
fails with 16 such lines, because rst_n and the random clock levels move
the CP memory pins between clock edges there.

The reader takes the subset of BSDL that ``scripts/gen_bsdl.py`` writes and
fails on any other statement, cell type or function. Before the simulation
the file must also meet these rules: every input other than the TAP and
compliance pins has a cell, every output other than tdo has one, each cell
names a port bit of its own direction and no bit is named twice, and the
pin map gives every port one pad per bit with no pad used twice.

====================== ==================================================================
step                   what must hold
====================== ==================================================================
reset                  IDCODE_REGISTER is read after trst_n and after five tms ones
instruction register   INSTRUCTION_CAPTURE in every instruction scan (19), and
                       INSTRUCTION_LENGTH as the delay from tdi to tdo
every opcode           for each of the 16 codes, the delay from tdi to tdo is the length
                       of the register that INSTRUCTION_OPCODE and REGISTER_ACCESS give
                       (a code that is not listed counts as BYPASS); BYPASS captures 0
                       and IDCODE its register
SAMPLE                 24 rounds of random levels on the 34 input pads with cells: each
                       input cell reads its pad, each output cell the level on its pad
PRELOAD and EXTEST     a random preload reaches the 23 output pads at Update-IR of
                       EXTEST, then in 24 rounds the output pads show the newly loaded
                       cells after Update-DR while the input cells read random pad levels
====================== ==================================================================

A length is measured by shifting the register's length plus 40 random
bits and finding the delay at which tdo repeats tdi. The script fails when
the random rounds leave two cells with the same column of values, because a
swap of those two would then pass. The values come from ``--seed`` (1149 by
default).

At commit 889ca49, ``make bsdl check-bsdl`` from an empty ``build/flow``
took 0.9 s, generation included, and passed::

  IDCODE after trst_n: 0001 0101000001001101 00000000000 1 (0x1504D001)
  instruction register: 0 of 19 scans differ from the capture 0001
  length 2, as in the BSDL: 1000 MBIST_CTRL (MBIST_CONTROL)
  length 57, as in the BSDL: 0000 EXTEST (BOUNDARY), 0001 PRELOAD/SAMPLE (BOUNDARY)
  SAMPLE: 24 rounds, 34 input cells against their driven pads and 23 output cells against their pads (537 of 552 pad levels known), 0 mismatches
  EXTEST: preload and 24 rounds, 23 output pads against their cells and 34 input cells against their pads, 0 mismatches
  PASS: build/flow/views/pma_chip.bsdl holds for the RTL of pma_chip in 4392 tck cycles (seed 1149)

``make check-bsdl-fails`` makes a copy of the file in which cells 46 and 47
name each other's pads (``tests/cases/checks/bsdl_swap.py``) and must see
the check fail. At the same commit it did, in 1.0 s::

  SAMPLE: 24 rounds, 34 input cells against their driven pads and 23 output cells against their pads (537 of 552 pad levels known), 22 mismatches
  EXTEST: preload and 24 rounds, 23 output pads against their cells and 34 input cells against their pads, 12 mismatches
  SAMPLE round 2: cell 46 (car_chan(1)) read 1, pad car_chan(1) driven 0
  SAMPLE round 2: cell 47 (car_chan(0)) read 0, pad car_chan(0) driven 1
  FAIL: 34 differences between build/flow/checks/bad_swapped.bsdl and the RTL

With output cells 3 and 4 swapped instead (``--cells 3 4``), SAMPLE passes
and EXTEST fails with 28 mismatches, the first being ``EXTEST preload: pad
res_data(4) at 1, cell 3 loaded 0``. A copy with MBIST_CONTROL declared as
32 bits fails with ``1000 MBIST_CTRL (MBIST_CONTROL): 2 bits from tdi to
tdo, BSDL 32``.

Not checked:

- The pad numbers of the pin map. The check sees only that every port has
  its pads and no pad is used twice. The pin map check below compares the
  numbers with the pads of a database.
- Output cells in SAMPLE do not tell the cells apart, because the core is
  not clocked and its outputs sit at the same levels (15 of the 552 levels
  are unknown). Only EXTEST separates the output cells.
- What the output cells capture in EXTEST, the contents of the MBIST
  registers, the safe values, the TAP with test_mode high, and timing, since
  the RTL runs without delays.
- The BSDL syntax is read only by this script. No independent BSDL checker
  has been run on the file.
- The check runs on the RTL, not on the final netlist.

Pin map
-------

``openroad -python -exit scripts/check_pin_map.py BSDL DATABASE`` compares
the pad numbers of the BSDL file with the pad ring of a database. It reads
the port list and the PIN_MAP constant that PHYSICAL_PIN_MAP names
(``DIE82``) and gives every number the database's name of what must sit
there. An element of a vector port takes its index from the declared range
(``res_data(3)`` is ``res_data[3]``), and a linkage port is one of the
supply types VDD, VSS, IOVDD and IOVSS. From the database the check takes
every ``sg13g2_IOPad*`` instance, which leaves out the corner, filler and
bond-pad cells. A signal pad is named by the port on its ``pad`` pin, and a
supply pad by its master (``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``,
``sg13g2_IOPadIOVdd`` or ``sg13g2_IOPadIOVss``). Each pad belongs to the die
edge nearest its box, and the pads are counted counter-clockwise seen from
above, from the west end of the south side, as the integration notes number
them (section Pad numbers). The check requires:

- the numbers 1 to 82 once each in the constant, and one number for every
  bit of every declared port;
- every port bit on the pad whose place in the count is its number;
- the numbers of each supply vector to be exactly the places of the pads of
  that type, in any order, because the elements of a linkage vector are not
  told apart;
- core_clk as the first pad, on the south side.

An unparsed line of the port list or the constant, a missing constant, a pad
whose ``pad`` pin reaches no port or more than one, a port with two pads, a
pad as near to two die edges, or a ring of other than 82 pads fails the
check.

``make check-pin-map`` runs it on the final database and is one of the checks
of ``make signoff``. ``make ci`` runs it on the placed database
(``make check-pin-map-placed``). That database is a prerequisite only while
it is missing, so in a built tree the targets take it as it stands and never
start the flow. On the BSDL file and the final database of run 50 it
passed with the same four side lines as below. With the BSDL file that
``make bsdl`` wrote at commit 9c711d7 and the placed database of that
commit (``build/flow/4_2_scan.odb``, with the three-state tdo pad that was
taken out again, see the run 51 record), the check passed in 0.8 s::

  south: pads 1 to 19 west to east, core_clk to trst_n, 0 mismatches
  east: pads 20 to 40 south to north, res_data[0] to res_kind[1], 0 mismatches
  north: pads 41 to 61 east to west, res_clk to car_im[0], 0 mismatches
  west: pads 62 to 82 north to south, car_chan[1] to car_re[0], 0 mismatches
  PASS: DIE82 in build/flow/views/pma_chip.bsdl numbers the 82 pads of build/flow/4_2_scan.odb counter-clockwise from core_clk

The floorplan database (``2_floorplan.odb``) of the same design passed with
the same four lines per side.

``make check-pin-map-fails`` writes two copies of the BSDL file with
``tests/cases/checks/pin_map_swap.py``, one with car_re(0) and car_re(1) on
each other's pads and one with tdo and VSS(1) exchanged, and must see the
check fail on both against the placed database. At the same commit it did,
with these lines among the four per side::

  pad 81 (west, g_car_re\[1\].u_pad at 230.0, 474.0 um) is car_re[1], DIE82 gives it to car_re(0)
  pad 82 (west, g_car_re\[0\].u_pad at 230.0, 371.0 um) is car_re[0], DIE82 gives it to car_re(1)
  FAIL: 2 of 82 pads of build/flow/4_2_scan.odb differ from DIE82 in build/flow/checks/bad_pin_map.bsdl

  pad 17 (south, u_pad_tdo at 2196.0, 230.0 um) is tdo, DIE82 gives it to VSS(1)
  pad 18 (south, u_pad_vss_south1 at 2309.0, 230.0 um) is VSS, DIE82 gives it to tdo
  FAIL: 2 of 82 pads of build/flow/4_2_scan.odb differ from DIE82 in build/flow/checks/bad_pin_map_supply.bsdl

Two copies of the placed database, made once by hand and not kept, failed as
well. With the ``pad`` pin of the tms pad disconnected the check stopped at
``u_pad_tms (sg13g2_IOPadIn) has 0 ports on its pad pin, not one``. With
the core_clk and rst_n pads moved into each other's places it failed on pads
1 and 3 and with ``the count starts at rst_n on the south side, core_clk is
pad 3 on the south side``.

Not checked:

- The final database. The check has run only on the placed and floorplan
  databases named above, not in a ``make signoff`` run.
- Two pads of one supply type exchanged in the map. Such a copy (VDD(0) and
  VDD(1)) passes, as the rule for linkage vectors allows.
- The counting rule itself. The check holds the map to the numbering of the
  integration notes, not to a package or bonding drawing.
- In a built tree the placed database may be older than the BSDL file's
  sources, since the ``make ci`` targets do not rebuild it.

Hold-buffer area
----------------

``openroad -python -exit scripts/check_hold_buffers.py DATABASE [--log
LOG]`` counts as hold buffers the instances that ``repair_timing -hold``
names ``hold<n>`` and every ``sg13g2_dlygate4sd*`` cell, which synthesis
never uses. The cell area is the LEF area of every standard cell except fill
and decap cells, and excludes pads and macros. The limit of 8% is the
specification's. The check needs a built tree (a ``clkbuf_`` instance of
``clock_tree_synthesis``), and when it finds no hold buffer it needs the log
of the repair stage with its RSZ-0032 or RSZ-0033 line to show that hold
repair ran. On the placed database of run 04_place it fails because there is
no tree. On the small database ``hold_area_high`` it fails at 14.00%, and
``hold_area_low`` passes at 3.15%.

Clock insertion and skew
------------------------

``openroad -python -exit scripts/check_clocks.py DATABASE [--sdc SDC]
[--spef CORNER=FILE ...]`` times the database in the functional mode
(``flow/sdc/func.sdc``) with propagated clocks at the three corners of the
sign-off configuration: slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
fast (1.32 V, -40 C), with the kit's Liberty files for cells, pads and
memories. Each corner runs in its own session, because with two corners in
one session the timer gives the generated result clock one source latency
taken over both. The sinks are every register clock pin and the A_CLK,
B_CLK, A_BIST_CLK and B_BIST_CLK pins of the SRAM macros. A sink's latency
is the late rising arrival of its clock at the pin, less the time of the
clock edge, so it runs from the pad's outside pin and includes the pad cell
and the 5% late derate. The domains are core_clk, car_clk, tck and the
divided result clock (res_clk_div, measured from the core_clk pad). For each
domain and corner the insertion is the largest latency and the skew is the
largest less the smallest. The limits, 3.5 ns and 0.6 ns, are the
specification's (the insertion limit is derived in Pilot measurement and AGC
controller, section Floorplan). A routed database needs its extracted SPEF
for every corner. Before routing the check uses the placement estimate and
says so.

The check first walks each clock pad's network through buffers, inverters,
clock muxes and clock gates, and fails with "no clock tree" if any net there
drives more than 64 clock pins. The placed database of run 04_place fails
that way at every corner, with 7,072 pins on ``u_core.clk_core``. The small
database ``clock_insertion``, with eight delay cells before half of its core
registers, fails at 5.473 ns insertion and 5.136 ns skew (slow), 3.242 ns
skew (typical) and 2.213 ns skew (fast). ``clock_balanced`` passes at every
corner.

Scan chains
-----------

``openroad -python -exit scripts/check_chains.py DATABASE`` traces the four
chains through the netlist rather than through a scan definition. Chain k
starts at the ``p2c`` net of the car_re[k] pad and steps from each scan
flop's Q to the one SCD pin it reaches through buffers, or through a latch
(the lockup latch), until the net reaches the ``c2p`` pin of the res_data[k]
pad through buffers and at most three muxes. A chain that ends early,
branches or loops fails. The clock tree of each flop is the test clock mux
or clock pad at the root of its clock pin. Where the tree changes between
two flops a lockup latch must sit between them, enabled from the tree of the
launching flop. The chain lengths may differ by 10 flops at most, no chain
may end on a flop named ``u_stage1`` (the first stage of every
``sync_2ff``), and every scan flop must be on a chain. The limits are the
specification's (section Test). The placed database of run 04_place fails
because it holds 10,162 plain flops and no scan flop. The small database
``scan_chains`` fails on a tree change with no lockup latch, on lengths of
3, 3, 3 and 15, and on a chain ending at ``u_sync.gen_bit[0].u_stage1``.
``scan_chains_clean`` passes.

Scan shift simulation
---------------------

``python3 scripts/sim_scan_shift.py NETLIST CHAINS [--work DIR]`` shifts the
four chains of a netlist with scan in Verilator and compares them with the
chain view that the stitch wrote. Verilator cannot run the kit's Verilog
cell models, which leave their timing-check nets undriven, so the script
builds the cell models from the functions in the kit's typical Liberty file
with Yosys (``read_liberty``) and adds its own models of the two clock gates
(``sg13g2_slgcp_1``, ``sg13g2_lgcp_1``), which the Liberty file gives as a
state table. The pads and the SRAM macros use the kit's Verilog models with
``FUNCTIONAL`` set. The simulation has two states, so a register without a
reset starts from a random value (``+verilator+rand+reset+2``) rather than
an unknown one.

The bench holds test_mode and scan_en high and trst_n low, and releases
rst_n before the first tck edge. tck runs at 25 MHz, while core_clk and
car_clk keep running at their own periods, so a register left on them
would break the pattern. The four chains shift together for 2L + 76 cycles,
L being the longest chain. Each scan input receives L zeros that flush the
random start, a marker (0111111110), 0011 repeating up to 64 bits, and a
degree-12 m-sequence that differs between the chains. The check requires:

- the marker at each scan output after exactly the chain's length in tck
  cycles, behind at least 64 zeros, and every later output bit equal to
  the input bit that many cycles before;
- in the last 12 cycles, every flop of the view holding the bit that
  entered as many cycles ago as its place in the chain, and every lockup
  latch the bit of the flop before it. Each 12-bit window of the m-sequence
  is unique, so any chain order that differs from the view fails;
- RESET_B of every chain flop and latch, and SCE of every chain flop, at 1
  through the whole shift. No soft reset or reset synchronizer may reach a
  chain flop, and with SCE high no synchronous clear on D can either
  (Design review, DR-13);
- A_MEN, A_BIST_EN and A_BIST_MEN of every macro, and the same B pins of
  the two-port macros (48 pins), at 0 through the whole shift (Design
  review, R2-6).

With ``--vcd FILE`` the script builds the bench with tracing and records
every net of the netlist over the last 76 cycles, from the cycle at which
each chain holds only the 0011 lead and the m-sequence, so that every scan
flop toggles on about half the tck cycles. Yosys names most nets with a
leading underscore, which Verilator leaves out of a trace unless it is
given ``--trace-underscore``. The traced build takes about 6.5 minutes
instead of about one. ``make check-scan-shift`` writes
``build/flow/checks/scan_shift/shift.vcd``, and ``make signoff`` gives that
file to the IR check as the shift load.

The netlist for the runs below was written by ``write_verilog`` from the
placed database that the flow wrote at 10:27 on commit 8b37784, without the
I/O filler and bond-pad cells, and read with the chain view of the same
build. The check passes::

  chain 0: car_re[0] -> res_data[0], 2492 flops, 2 lockup latches, delay 2492 cycles, 2568 of 2568 bits out intact, 2494 of 2494 elements in view order
  ...
  chain 3: car_re[3] -> res_data[3], 2492 flops, 2 lockup latches, delay 2492 cycles, 2568 of 2568 bits out intact, 2494 of 2494 elements in view order
  PASS: every chain shifts with its length in cycles of delay, every element in view order, no reset or SCE change and no SRAM enable during shift

The build takes about 110 s and the simulation under a second. An earlier
version of the bench, 2,568 cycles in Icarus with the kit's Verilog cell
models, took 30 minutes. Those models also change Q in the same time step as
the clock, so that a flop behind a deeper clock tree can take its
neighbour's new bit.

``tests/cases/scan/scan_sim_cases.py`` makes the bad inputs of both
simulations from the same netlist and view, for example::

  python3 tests/cases/scan/scan_sim_cases.py swap CHAINS build/checks/swapped.scan_chains
  python3 tests/cases/scan/scan_sim_cases.py cut NETLIST CHAINS build/checks/cut.v
  python3 tests/cases/scan/scan_sim_cases.py disturb NETLIST CHAINS build/checks/disturb.v
  python3 tests/cases/scan/scan_sim_cases.py result-mux NETLIST build/checks/result_mux.v

The shift check fails on each of its three:

.. list-table::
   :header-rows: 1

   * - bad input
     - failure
   * - ``swap``: flops 1000 and 1001 of chain 1 swapped in the view
     - ``chain 1: 2 elements hold another place's bits, first
       u_core.u_doppler_est.acc_re[2][6]_reg (flop 1000),
       u_core.u_doppler_est.acc_re[1][6]_reg (flop 1001)``
   * - ``cut``: SCD of flop 1200 of chain 2 tied to 0 in the netlist
     - ``chain 2: the marker never came out``, 43 output bits wrong and
       1,293 elements holding another place's bits
   * - ``disturb``: RESET_B of flop 600 of chain 0 on the core tree, and
       A_MEN of ``u_cp_mem[0]`` tied to 1
     - ``u_core.u_cp_mem[0].u_ram.u_macro/A_MEN = 1 at 200.000 ns during
       shift``, RESET_B of the flop at 0 in every tck low phase, and chain 0
       broken from flop 600 on

Launch-on-capture simulation
----------------------------

``python3 scripts/sim_capture.py NETLIST CHAINS [--clock pulsed|free]
[--window N] [--seed S] [--work DIR]`` uses the same models. It loads the
chains with random bits, reads every flop to confirm the load, drops scan_en
with tck low, gives the capture clocks, raises scan_en again and unloads.
With ``--clock free`` (the default) both clocks run through the whole test
and scan_en stays low for N core_clk cycles (16 by default), so the capture
gates (Design review, R2-5) must pick exactly two pulses of each clock after
scan_en falls. With ``--clock pulsed`` core_clk and car_clk stay low through
the shifts and each gets only two pulses, 20 ns after scan_en falls. That
was the case before the capture gates. On a gated netlist the gates'
synchronizers take both pulses, and because the pad clocks are low while the
gates' flops are cleared, what passes then depends on the flops' random
start values, so ``pulsed`` is not a test of the gated netlist. Run 24's
first check used it by mistake (``make check-capture`` gave no ``--clock``
and ``pulsed`` was the default) and failed with one core edge.

For every chain flop the bench counts the rising edges at its CLK pin from
just before scan_en falls to just after it rises again, and keeps their
times and the value of D at the last one. The check requires that every flop
sees exactly two edges, that the flops of one tree see the same two edges,
that these are two pad edges of the tree's clock one at-speed period apart
(core_clk for the core and result trees, car_clk for the carrier tree), and
that every flop unloads the value that its D input had at the second edge.
For the result tree this is DR-5 of the design review: its flops take the
launch and the capture edge of the core tree and never an edge of the
divider.

On run 24's final netlist the check passes with free clocks::

  carrier tree (car_clk): 482 flops, 2 edges: 482, capture edges at 100505.000 and 100515.000 ns ...
  core tree (core_clk): 9520 flops, 2 edges: 9520, capture edges at 100500.146 and 100508.479 ns ..., 9520 unloaded values match D
  result tree (core_clk): 23 flops, 2 edges: 23, capture edges at 100500.146 and 100508.479 ns ...
  PASS: every flop took exactly 2 at-speed edges ...

The edges are the third and fourth pad edges after scan_en falls.

The build takes about 10 minutes, because the bench holds one edge
recorder for each flop, and the simulation a few seconds. It failed on
the inputs below. The first two were run on the placed netlist of commit
8b37784 from the shift simulation, which has no capture gates, and have not
been run again on a gated netlist. The ``core-gate`` input was made from run
24's final netlist and run with its chain view and free clocks:

.. list-table::
   :header-rows: 1

   * - input
     - failure
   * - a netlist before the capture gates, with ``--clock free``
     - ``core tree: flops see 16 edges: 9463, expected 2 each``, the same
       for the result tree (16 edges) and the carrier tree (13 edges), each
       with edges that are not two pulses one period apart
   * - ``result-mux``: select of ``u_core.u_clk_rst.u_res_mux.u_mux`` tied
       to 0, so the result tree stays on the divider in test mode
     - ``result tree: flops see 0 edges: 23, expected 2 each``. The result
       flops also stop shifting, so eight of them fail to load, and 4,447
       flops of the other trees unload values other than those captured
   * - ``core-gate``: GATE of ``u_core.u_clk_rst.u_core_pulse.u_gate.u_gate``
       tied to 1, so the core capture gate passes every core_clk pulse
     - ``core tree: flops see 16 edges: 9520, expected 2 each`` and ``core
       tree: edges at 100483.480 and 100608.475 ns are not two core_clk
       pulses 8.333 ns apart``, the same two for the result tree (16 edges:
       23). The carrier tree keeps its two edges

The simulations do not judge timing. The cells have no delays, so a hold
or setup miss on a shift or capture path, or a clock glitch that needs
delays to appear, is not seen here. Unknown values are not seen either, because the
simulation has two states.

Activity runs
-------------

The IR check takes the full and MBIST loads from the net activity of two
runs of the top-level testbench on the final netlist.
``python3 scripts/sim_activity.py NETLIST [--runs workload mbist] [--work
DIR]`` builds ``tb/pma_chip_tb.sv`` around the netlist in Verilator with the
cell models of the scan shift simulation, runs ``+test=workload`` and
``+test=mbist`` side by side from the same random start (seed 1), and writes
``workload.vcd`` and ``mbist.vcd`` in the work folder, with every net of the
netlist under ``pma_chip_tb/dut``. The bench is used as committed. A small
module of our own, ``tb/activity_window.sv``, is bound into it and reads the
bench's counters to find the window, and the simulation loop in
``tb/activity_main.cpp`` keeps the VCD open for that window only. The build
uses ``--trace --trace-depth 2 --trace-underscore -fno-localize``. Without
``-fno-localize``, Verilator 5.046 stops on the traced bench with an internal
error (``V3Localize.cpp:210``).

The windows follow the bench's own behaviour:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - run
     - opens
     - closes
   * - workload
     - at the first core edge at which all four channels have sent the
       car_sym of their seventh and last symbol (``symbol_count``)
     - once every expected result word has arrived, and not before 13,440
       core cycles (one 1K symbol at the minimum spacing)
   * - mbist
     - at the first core edge after the bench has noted the start
       (``mbist_start_time``, half a tck period after the falling tck edge
       in Update-DR)
     - on core edge 20,496 after the start, where done rises
       (``mbist_start_cycle`` plus the bench's ``MBIST_END_EDGE``)

In ``workload`` the four channels send their 1K symbols together at the
minimum spacing, and the seventh symbol gives the profile of every channel.
The window therefore holds one symbol of four-channel traffic and the four
profiles made from it, which is what each symbol costs once every symbol
gives a profile. The last profile word leaves 12,232 core cycles after the
symbol's last carrier, so the window is longer than a symbol, and its
traffic is spread over 1.21 symbol periods. Only the spread over the die is
taken from this VCD, because the check takes the full load's total from the
sign-off report. The ``mbist`` window is the march from the start to done,
with whatever else the run does meanwhile (the symbol that must be dropped
and the SPI set-up of channel 1).

A run passes when it prints ``BENCH PASS`` and exits with 0, prints one
window line, and its VCD holds the scope ``pma_chip_tb/dut`` and time stamps
from the window's opening to its close. The ``mbist`` window must open
before core edge 4 after the start and close on edge 20,496. Anything else,
including a build error or a missing file, fails the script.

On run 48's final netlist (commit 0480d3a) both runs pass::

  workload: window core cycles 161660 to 177983 (16323 cycles, 1347.279 to 1483.314 us), VCD .../workload.vcd 534.7 MB
  mbist: window core cycles 15477 to 35971 (20494 cycles, 128.989 to 299.786 us), VCD .../mbist.vcd 196.5 MB
  PASS: workload, mbist ended with BENCH PASS on .../6_final.v, one VCD each under pma_chip_tb/dut

The ``mbist`` window opens on core edge 2 after the start, and the run prints
``FIGURE mbist_cycles 20491``. On the shared build machine the build took
337 s and 386 s in two passes with 4 jobs (646 s with 2). The simulations
run side by side, and in the last pass ``mbist`` took 69 s and ``workload``
106 s. The work folder holds 1.5 GB, of which 0.8 GB is the compiled model.
Three passes gave byte-identical VCDs.

``make check-activity-fails`` runs the script on a copy of the final
netlist whose ``u_core.mbist_done_reg`` takes 0 on D
(``tests/cases/checks/activity_done_stuck.py``), so the self-test never
reports done. The bench's poll of MBIST_STAT fails, and so does the script::

  FAIL: mbist: no BENCH PASS (exit 0), ERROR 302067.0 ns: MBIST_STAT cycle count 20491 while the test runs, expected 20591 to 20599

The run's log ends with ``MBIST_STAT never shows done, last 1402c000`` and
``BENCH FAIL``. The window and its VCD are written as on the good netlist,
so only the bench's verdict tells the two apart.

IR drop
-------

The specification limits the static drop to 2% of the supply per rail at
1.25 times the higher of the four-channel full-load power and the scan-shift
power (Pilot measurement and AGC controller, section Budgets). MBIST clocks
all 12 macros at once, so its power is measured too, and when it is above the
full load its drop is judged in the same way (Design review, DR-12). The
sign-off tool judges the drop at the workload's own power only, so the
derated judgment over the three loads is ours.

``python3 scripts/check_ir.py DATABASE [--spef FILE] LOADS`` runs one
OpenROAD session per load at the typical corner (1.20 V, 25 C, the kit's
``typ_1p20V_25C`` Liberty for cells and memories and ``typ_1p2V_3p3V_25C``
for the pads), with the constraints of the load's mode (``func``, ``shift``
or ``mbist``) and the given SPEF or, without one, the placement estimate.
Each session sets the activity, takes the total power from OpenSTA, and
solves the static drop on VDD and on VSS with ``analyze_power_grid``. The
sources (``-vsrc``) are the bond pads of the five VDD and five VSS pads, the
block pins of the supply nets. The solver sees the supply pins of the pad
cells as metal, so the current runs along the pad ring to the strap ends
that reach it. The pads' own current is included, which is pessimistic,
because most of it comes from IOVDD.

The loads take their activity as follows.

============ =============================== =====================================================
load         measured                        vectorless estimate (stated in the output)
============ =============================== =====================================================
full load    ``--func-vcd``: VCD of the      ``--func-vectorless``: every pin but the clocks at
             bench run ``workload`` on the   0.1 transitions per core_clk cycle
             netlist, or ``--func-report``:
             ``power_mw`` of a sign-off run
scan shift   ``--shift-vcd``: VCD of the     the default: every scan flop and lockup latch, and
             scan shift simulation           the four scan-in pads, at 0.5 transitions per tck
             (``--shift-scope``, default     cycle (25 MHz), every other input held
             ``scan_shift_tb/dut``)
MBIST        ``--mbist-vcd``: VCD of the     ``--mbist-vectorless``: the BIST inputs of all 12
             bench run ``mbist``             macros at 0.5 transitions per core_clk cycle, the
                                             memory enables held on, every pad input held
============ =============================== =====================================================

A VCD must annotate at least 90% of the pins in the given scope (``--scope``,
default ``pma_chip_tb/dut``, for the bench's VCDs). OpenSTA prints the count
of pins left unannotated as an unsigned difference, which wraps below zero
when it counts more annotations than pins, and the check reads such a count
as none left. The full load and the MBIST load must be given
one way or the other, and the check fails without them. The judged load is the
higher of the full and shift loads, or the MBIST load when it is above the
full load. The solver is linear in the load current, so the drop at 1.25 times
a load is 1.25 times the drop solved at that load. A full load taken from the
sign-off report is solved with the func activity given and scaled to
``power_mw``. The check passes when the derated drop is at most 24 mV on both
rails. A grid that check_power_grid finds open, a supply pad without its
bond pad, a count of supply pads other than five, or a power that is not a
finite figure is a failure.

The first run was on the placed database of commit f44c7a5, without SPEF and
with all three loads estimated. It fails.

====== ========== ============= =============
load   power      VDD drop      VSS drop
====== ========== ============= =============
func   157.18 mW  21.13 mV      101.20 mV
shift  65.73 mW   11.67 mV      12.43 mV
mbist  15.48 mW   1.93 mV       11.21 mV
====== ========== ============= =============

::

  MBIST power 15.48 mW is not above the full load of 157.18 mW
  VDD: 26.44 mV = 2.20% of 1.2 V (limit 2%, 24 mV), sources u_pad_vdd_east, ...
  VSS: 126.65 mV = 10.55% of 1.2 V (limit 2%, 24 mV), sources u_pad_vss_east, ...
  note: the func, shift, mbist activity is a vectorless estimate, not a measurement
  FAIL: VDD drop 26.44 mV (2.20%) at 1.25 x the func load is above 2% of 1.2 V
  FAIL: VSS drop 126.65 mV (10.55%) at 1.25 x the func load is above 2% of 1.2 V

Two effects make these figures. On VDD the drop is nearly uniform (median
15.7 mV over all cells at the full load), so most of it lies between the pads
and the core ring. The ring meets the pad rails only through the TopMetal2
straps on the west and east sides, and the south and north supply pads feed
it around the corners of the pad ring. On VSS the worst cells are
``u_core.u_clk_rst.u_core_mux.u_mux`` and its neighbour at (406, 1126) um.
Before the clock tree that mux drives all 7,185 pins of ``u_core.clk_core``,
and its current flows through the Metal1 follow-pin of its row. The median VSS drop is
6.9 mV. The database with the clock tree is needed before the VSS figure
means much.

The copy made by ``tests/cases/checks/ir_pad_links.py``, in which the VDD ring
meets the pad rails at one strap end only, fails with the same estimated
loads:

::

  func   VDD drop 138.44 mV at its own power (solved 157.00 mW), worst at u_core.u_doppler_est.product\[22\]_reg_3680 (1054, 896) um
  VDD: 173.25 mV = 14.44% of 1.2 V (limit 2%, 24 mV), sources u_pad_vdd_east, ...
  FAIL: VDD drop 173.25 mV (14.44%) at 1.25 x the func load is above 2% of 1.2 V

The VDD drop rises from 26.44 mV to 173.25 mV, and the VSS figures are
unchanged.

With the measured loads below, the copy made from run 48's final database
fails on the judged MBIST load (``make check-ir-fails`` with the activity
VCDs and run 48's sign-off report and shift VCD, 7 min 34 s)::

  VDD: 59.32 mV = 4.94% of 1.2 V (limit 2%, 24 mV), sources u_pad_vdd_east, ...
  FAIL: VDD drop 59.32 mV (4.94%) at 1.25 x the mbist load is above 2% of 1.2 V

On run 26's final database, with the full load taken from the sign-off
report (87.97 mW) and spread by the vectorless func activity, the check
passes. The MBIST load is estimated, and the shift load too::

  VDD: 16.08 mV = 1.34% of 1.2 V (limit 2%, 24 mV), sources u_pad_vdd_east, ...
  VSS: 7.88 mV = 0.66% of 1.2 V (limit 2%, 24 mV), sources u_pad_vss_east, ...
  note: the func, shift, mbist activity is a vectorless estimate, not a measurement
  PASS: worst static drop 1.34% of the supply at 1.25 x the func load

On run 45's final database (commit 4b070a3), with the shift load taken
from the VCD of the scan shift simulation of its final netlist and the full
load from that run's sign-off report, the shift load is 65.43 mW against
150.36 mW for the vectorless estimate on the same database, and the full load
is judged::

  shift     65.43 mW (sequential 22.24, combinational 8.64, clock 11.52, macro 1.41, pad 21.63 mW); activity VCD .../shift.vcd (scope scan_shift_tb/dut), 100.0% of the pins annotated (18 more annotations than pins)
  judged load: func, 88.32 mW x 1.25 = 110.40 mW
  VDD: 7.83 mV = 0.65% of 1.2 V (limit 2%, 24 mV), sources u_pad_vdd_east, ...
  note: the func, mbist activity is a vectorless estimate, not a measurement
  PASS: worst static drop 0.65% of the supply at 1.25 x the func load

The estimate put 25.46 mW in the macros and 32.78 mW in the clock network,
the simulation 1.41 mW and 11.52 mW. In shift the memory wrappers hold every
enable low, which the estimate's propagated activity does not see. We have
not traced the clock network's difference. The 90% annotation floor failed
the first VCD, which was written without ``--trace-underscore``::

  FAIL: shift: only 39.2% of the pins took their activity from .../shift.vcd (scope scan_shift_tb/dut), below 90%

On run 48's final database (commit 0480d3a) the full and MBIST loads were
measured from the VCDs of the activity runs on its final netlist (see
Activity runs), the shift load from its shift VCD, and the full load's total
taken from the run's sign-off report, as ``make signoff`` now gives them.
The MBIST load is above the full load, so the check judges it, and passes::

  func      88.22 mW: power_mw of .../signoff/pma_chip/report.json
  shift     65.54 mW (sequential 22.23, combinational 8.72, clock 11.54, macro 1.40, pad 21.65 mW); activity VCD .../shift.vcd (scope scan_shift_tb/dut), 100.0% of the pins annotated (18 more annotations than pins)
  mbist    131.85 mW (sequential 36.98, combinational 3.87, clock 36.04, macro 46.55, pad 8.42 mW); activity VCD .../mbist.vcd (scope pma_chip_tb/dut), 100.0% of the pins annotated (18 more annotations than pins)
  MBIST power 131.85 mW is above the full load of 88.22 mW, so its drop is judged as well
  func   VDD drop  13.01 mV at its own power (solved 97.70 mW), worst at FILLER_270_2758 (1664, 1365) um
  func   VSS drop   7.36 mV at its own power (solved 97.70 mW), worst at FILLER_480_1584 (1101, 2155) um
  shift  VDD drop   5.20 mV at its own power (solved 65.50 mW), worst at FILLER_270_2758 (1664, 1365) um
  shift  VSS drop   4.67 mV at its own power (solved 65.50 mW), worst at clkbuf_regs_0_ (424, 1717) um
  mbist  VDD drop  14.39 mV at its own power (solved 132.00 mW), worst at FILLER_270_2758 (1664, 1365) um
  mbist  VSS drop  10.61 mV at its own power (solved 132.00 mW), worst at wire31305 (1895, 1852) um
  judged load: mbist, 131.85 mW x 1.25 = 164.82 mW
  VDD: 17.97 mV = 1.50% of 1.2 V (limit 2%, 24 mV), sources u_pad_vdd_east, ...
  VSS: 13.25 mV = 1.10% of 1.2 V (limit 2%, 24 mV), sources u_pad_vss_east, ...
  PASS: worst static drop 1.50% of the supply at 1.25 x the mbist load

Both VCDs annotate all 258,877 pins. The workload VCD's own power, which only
spreads the full load, is 97.70 mW (sequential 37.55, combinational 5.53,
clock 36.60, macro 9.58, pad 8.42 mW). The sign-off report's 88.22 mW comes
from the sign-off tool's own activity and the extracted parasitics, so the two
are not expected to agree. The check took 7 min 14 s with 2 threads.

Against ``make signoff`` of run 48, which estimated the spread of the full
load and the whole MBIST load:

============================= ============================ ============================
figure                        run 48, estimates            activity VCDs
============================= ============================ ============================
full load (total)             88.22 mW, sign-off report    88.22 mW, sign-off report
own power of the func spread  204.47 mW, vectorless        97.70 mW, workload window
MBIST load                    82.62 mW (macros 19.02 mW)   131.85 mW (macros 46.55 mW)
judged load                   full, 110.27 mW              MBIST, 164.82 mW
VDD drop at the judged load   9.95 mV (0.83%)              17.97 mV (1.50%)
VSS drop at the judged load   7.27 mV (0.61%)              13.25 mV (1.10%)
============================= ============================ ============================

The run 48 drops are its solved func drops scaled to 1.25 x 88.22 mW, as
the check scales them. Scaled the same way, the measured func spread gives
14.69 mV on VDD and 8.30 mV on VSS, so most of the rise comes from judging
the MBIST load. The macros draw 46.55 mW in the march, which clocks all 12 at
once, against 9.58 mW in the workload window, and the plan's figure of about
50 mW is the nearer one. The clock and sequential power are about the same
in both windows (36.04 and 36.98 mW in the march, 36.60 and 37.55 mW in the
workload).

Not checked:

- Each load comes from one window of one run from one random start. The
  workload window is 1.21 symbols long, and a stream in which every symbol
  gives a profile would put the same work into one symbol. That would raise the
  workload VCD's own power, but not the judged total, which is the sign-off
  report's.
- The ``mbist`` window closes on edge 20,496 as the bench counts it. When
  the request synchronizer resolves late, done rises one edge later. The
  simulation has no delays, so that case is not seen here.
- The drops are solved with the placement estimate of the parasitics, as
  in run 48's ``make signoff``, not with the SPEF of the final database.

Core utilization
----------------

The core is sized for 52% utilization at RTL freeze, with cells and macros
over the core area (Floorplan, section Die size), and the flow settings give
the tolerance (``UTIL_TARGET`` 52, ``UTIL_TOLERANCE`` 4 points).
``openroad -python -exit scripts/check_utilization.py DATABASE`` sums the
LEF area of every standard cell except the fill and decap cells, and of the
12 macros, over the core box, and fails when the utilization is more than 4
points from 52%. It also prints the square die that would give exactly 52%
with the measured areas: a core of the square root of the area over 0.52, plus
340 um on each side for the seal ring offset, bond pad, pad cell and core ring
space, rounded up to 5 um. The check is meant for the final database. A
database with no standard cell, with other than 12 macros or without a core
area fails.

On the placed database of commit f44c7a5 it passes::

  cells    69614       1207897 um2  (fill and decap cells left out: 0)
  macros      12       1022826 um2
  core   2119.68 x 2116.80 um       4486939 um2
  utilization 49.72% against 52% +/- 4 points
  die for exactly 52%: core 2071 um square, die 2071 + 2 x 340 um rounded up to 2755 um (this die 2800 x 2800 um)
  PASS: utilization 49.72% within 4 points of 52%

On a copy whose core box and rows stop a quarter of the core height below the
top (``tests/cases/checks/utilization_shrunk_core.py``) it fails::

  core   2119.68 x 1587.60 um       3365204 um2
  utilization 66.29% against 52% +/- 4 points
  FAIL: utilization 66.29% is more than 4 points from 52%

In run 47, on the final database, it passed at 53.49% and printed a die of
2,830 um for exactly 52%, against the 2,800 um die that the flow builds.
Floorplan, section Die size, derives its 2,820 um in the same way from the
cells of run 24.

What is not checked
-------------------

In run 47 (the flow of commit bcb51e6) ``make signoff`` ran every project
check of its time, which did not yet include the BSDL check, and each
passed. The database checks read the final database with its
clock trees, hold repair and scan chains. These points are still not
checked:

- The pad check reads the synthesized netlist. The scan flops, buffers and
  delay cells that the flow adds after synthesis are not traced by it.
- The pad check recognizes a scan output mux by its select, but scan
  stitching (``flow/scripts/scan_stitch.py``) adds none. Each chain ends on
  the output register of res_data[k], which reaches its pad through the
  boundary-scan mux alone, so that part of the check has not been seen on a
  netlist.
- The clock check times the functional mode only. Skew in shift mode, where
  tck drives every tree, is not measured here. The sign-off run judges the
  tck port registers in shift (0.735 ns from their mean against 1.2 ns in
  run 47).
- The hold-buffer check knows hold buffers by the name that
  ``repair_timing -hold`` gives them and by the delay cells. A buffer of
  another name added for hold by a later step would be missed.

Antennas
--------

``python3 scripts/check_antennas.py GDS [--work DIR] [--threads N]`` judges
the antenna ratios of the final GDS with the kit's own KLayout antenna deck,
changed at run time in three places: a net counts as protected at a metal
layer only if a diffusion of more than 0.16 um2 is joined to the gate
through the layers up to that one, and never through a higher one. The
kit's deck counts any diffusion that the whole stack joins, so a gate whose
driver is reached only over a higher metal passes there, although its wire
floats while the lower layers are made. The copy is written to the work
folder under ``build/``, never into the repository; the script fails if any
of the three edits does not match the kit's text exactly once. It then runs
KLayout in batch mode on the top cell ``pma_chip``, reads the report, and
fails on every marker of a ratio rule, printing each flagged gate with its
worst cumulative ratio and the first layer at which it was flagged. A
missing GDS, deck or report, a KLayout error or time-out (90 minutes), a
report without the metal-ratio categories, and a marker or value that it
cannot read are failures too.

The flow's own antenna check (OpenROAD's ``check_antennas``) passed every
net of run 34. On the nets flagged below it reads a Metal2 ratio of 192.0 at
a transform-bank data pin where the deck finds 207.8, and 1.0 at the
address pin of ``u_cp_mem[3]`` where the deck finds 208.1. This check, on run 34's
GDS, took 45 minutes on two threads and failed on seven gates with 68
markers: six SRAM input gates, at cumulative ratios of 201.8 to 235.4
against 200 (an address pin of ``u_cp_mem[3]`` and of ``u_sp_mem[0]``, the
clock pin of ``u_sp_mem[2]``, three data pins of transform bank
``u_tb_mem[0].u_bank[0]``), and the input of one ``sg13g2_and2_1`` at 200.8.
``make check-antennas-fails`` reads a report cut down by hand to one of
those gates (``tests/cases/checks/antenna_markers.lyrdb``) and must see the
check fail; CI runs it.

On run 35's GDS, read after the run, it failed on six gates with 62
markers: five SRAM inputs (address pins of ``u_cp_mem[2]``, ``u_cp_mem[3]``
and transform bank ``u_tb_mem[0].u_bank[0]``, two data pins of that bank)
at 202.5 to 240.1, and an ``sg13g2_mux2_1`` input at 202.2; the pins were
named by a probe from the marker positions. Run 36, with a diode beside
every SRAM input, left two gates over the limit, at 202.2 (a transform-bank
data pin) and 200.3 (an ``sg13g2_a21oi_1`` input), 18 markers. On the GDS
of runs 37 and 40 (diodes back, clock drivers moved) it found no marker and
passed, in ``make signoff``.

TopMetal2 beside wide lines
---------------------------

``python3 scripts/check_tm2_space.py GDS`` measures the kit's rule TM2.bR
(Layout Rules, TopMetal2): at least 5.0 um between TopMetal2 lines where
one of them is wider than 5.0 um and their parallel run is more than
50.0 um. The kit's KLayout deck writes this rule as a separation between
TopMetal2 and its own wide part; with the KLayout installed here that
separation comes out empty, and the deck's TopMetal2 table, run on the
power grid of the design before this check (6 um ring lines 2 um apart),
gave no marker. The check takes the wide part as the deck does (TopMetal2
less the inductor marker, shrunk and grown by half of 5.0 um), measures the
space between all TopMetal2 edges with a projection of more than 50.0 um,
and counts each short space whose gap touches a wide part. Layer numbers
come from the kit's layer definitions and the three values from its rule
table. A missing kit file or entry, a missing GDS or top cell, and a top
cell without TopMetal2 are failures.

On a GDS streamed from the power-grid database of that earlier grid it
failed with two markers, 2.00 um apart over 2,135.68 um, at (1400.16,
331.20) and (1400.16, 2466.00): the bottom and top sides of the ring. On
the same stage with the ring of 4.5 um lines 5.0 um apart it passed.
``make check-tm2-space-fails`` writes a GDS with four pairs of lines
(``tests/cases/checks/tm2_close_lines.py``), of which only the 6 um lines
2 um apart over 100 um break the rule, and must see the check fail with
exactly one marker; CI runs it. ``make signoff`` runs the check on the
final GDS; it passed on those of runs 57 and 58 (319 TopMetal2 polygons,
269 wide parts).
