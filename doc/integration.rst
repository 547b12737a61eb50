Integration notes
=================

``pma_chip`` is a complete die with its pad ring, seal ring and fill, so it
is integrated on a board or in a package and not into another design. The
hand-off set below is built from the committed files by ``make signoff``,
which ends with the sign-off run, or by ``make views`` once the final
database exists. The BSDL file needs no layout, and ``make bsdl`` builds it
alone. Every file lies under ``build/flow``.

Hand-off set
------------

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - ``6_final.gds``
     - the final database with the seal ring and density fill (Floorplan,
       section GDS)
   * - netlist
     - ``6_final.v``
     - the gate-level netlist of the final database, fill cells left out,
       for simulation and equivalence
   * - scan chains
     - ``pma_chip.scan_chains``
     - the chain order from scan input to scan output (Scan insertion,
       section Hand-off view)
   * - abstract
     - ``views/pma_chip.lef``
     - the 2,800 um die, each signal pin on Metal5 over its pad cell's pad
       pin, each supply pin on the bond pads of its pads (TopMetal2), and
       every layer obstructed over the die
   * - parasitics
     - ``views/pma_chip_slow.spef``, ``_typ``, ``_fast``
     - the flow's own extraction with the kit's rules, at nominal
       capacitance for the typical corner and scaled by 1.12 and 0.88 for the
       slow and fast ones
   * - constraints
     - ``views/pma_chip_func.sdc``, ``_shift``, ``_capture``, ``_mbist``
     - the constraints of each mode in one file, with propagated clocks
       for the routed design
   * - timing models
     - ``views/pma_chip_slow.lib``, ``_typ``, ``_fast``
     - func mode at each corner, from the extraction of the same corner
   * - boundary scan
     - ``views/pma_chip.bsdl``
     - IEEE 1149.1-2001 BSDL of the die, written by ``scripts/gen_bsdl.py``
       from the RTL, the pad ring of the floorplan and the tck constraint

The TAP instruction map and IDCODE are in the interface document (section
TAP) and in the BSDL file (section Boundary scan below). The memory self-test on the final netlist is one of the sign-off
tool's gate-level runs: in run 40 the ``mbist`` run passed on
``6_final.v`` from three random starts and from all ones, and took 20,491
core cycles from start to done.

Boundary scan
-------------

The BSDL file uses the package STD_1149_1_2001. ``scripts/gen_bsdl.py``
takes the cell order and kinds from ``bsr``, the instruction codes, the
instruction capture and the register lengths from ``jtag_tap``, IDCODE from
``pma_pkg``, the ports and supply pads from ``pma_chip``, the pad order from
``pad_sides`` in the floorplan script, and the tck period from the
functional clock constraints. It stops with a message at any text it cannot
read, and it checks that the cell of every output pad is the one whose update
flop drives that pad's EXTEST mux.

=================== =======================================================
attribute           value
=================== =======================================================
INSTRUCTION_LENGTH  4, capture 0001
INSTRUCTION_OPCODE  EXTEST 0000, SAMPLE and PRELOAD 0001, IDCODE 0010,
                    MBIST_CTRL 1000, MBIST_STAT 1001, BYPASS 1111 and the
                    ten other codes
IDCODE_REGISTER     0x1504D001
REGISTER_ACCESS     MBIST_CONTROL[2] for MBIST_CTRL, MBIST_STATUS[32] for
                    MBIST_STAT
BOUNDARY_REGISTER   57 cells: BC_4 on the 34 inputs (function ``clock`` on
                    car_clk and core_clk), BC_1 ``output2`` on the 23
                    outputs, safe value X throughout
TAP_SCAN_CLOCK      25 MHz, tck may stop high or low
COMPLIANCE_PATTERNS test_mode and scan_en low
=================== =======================================================

MBIST_CTRL is two bits long, because under that instruction tdi enters the
shared 32-bit register at bit 1 (Test access, boundary scan and memory
self-test, section TAP). A board tool must shift two bits for it. The
compliance pattern is needed because test_mode holds the TAP in reset.

Two points of the design fall outside what IEEE 1149.1 asks, and the file
cannot change them:

* tdo is a two-state output, driven low outside Shift-IR and Shift-DR,
  where the standard asks for high impedance. The BSDL has no attribute for
  this, so a DESIGN_WARNING says it. The tdo of this die must not share a
  net with another device's tdo.
* The manufacturer field of IDCODE is 0, which is not a JEDEC code.

The DESIGN_WARNING also notes that the cells of car_clk and core_clk
sample a running clock at a random time, so they give a defined value only
while the board holds the clock still.

Pad numbers
~~~~~~~~~~~

The BSDL names the 82 pads of the die by number in its PIN_MAP (constant
``DIE82``). We count them counter-clockwise, seen from above, starting from
the core_clk pad at the west end of the south side. The supply pads are
linkage pins (VDD, VSS, IOVDD and IOVSS, as vectors).

====== ==================== ========= ============================
side   direction of count   pads      first and last
====== ==================== ========= ============================
south  west to east         1 to 19   core_clk, trst_n
east   south to north       20 to 40  res_data[0], res_kind[1]
north  east to west         41 to 61  res_clk, car_im[0]
west   north to south       62 to 82  car_chan[1], car_re[0]
====== ==================== ========= ============================

These numbers are checked against the placed pad ring by the pin map check
(Project checks, section Pin map).

Timing models
-------------

Each model is written in an OpenROAD session that has loaded only its own
corner's Liberty and parasitics. With several corners loaded, every model
takes the slow corner's clock latency, and the fast model would then hide
hold at the board. In the models written from run 47's final database, the
tdo clock-to-output after the falling edge of tck reads 6.37 ns rising and
6.24 ns falling into the smallest load of the table at the slow corner, and
2.76 and 2.48 ns at the fast one.

The models leave out the board's driver and load that the constraints set
(``sg13g2_buf_4`` on every input, 8 pF on every output). The timer would
otherwise count the driver into every arc from an input, and the output arcs
are tables over the load.

The models have arcs for the carrier inputs against car_clk and tck, for the
SPI and TAP pins, and for rst_n. The result bus has none, because its
registers are clocked by the divided clock, which the model writer does not
trace to a clock pin. Its timing is that of the interface document (section
Result bus): the words are launched by res_clk, and the board samples them
against the res_clk pin. The writer also gives the res_clk pin, an output
that carries a generated clock, two groups related to itself, which OpenSTA
drops on reading with a warning (timing group from output port).

Power and clocks
----------------

The core is fed through five VDD and five VSS pads, one pair on the west,
north and east sides and two on the south, and the I/O cells through one
IOVDD and one IOVSS pad on each side. Every supply pad must be bonded,
because the static IR drop is judged with the bond pad of each of them as a
source. car_clk must keep running after the last carrier of a symbol, since
the word needs further car_clk edges to reach the core.
core_clk must run while rst_n is low, because the core reset asserts on the
second core_clk edge after rst_n falls, and rst_n must stay low for at least
five core_clk periods (Interface of pma_chip, section Resets). A board that
holds rst_n low from power-up while core_clk starts meets both.
