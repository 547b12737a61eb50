Integration notes
=================

``pma_chip`` is a complete die with its pad ring, seal ring and fill, so it
is integrated on a board or in a package and not into another design. The
hand-off set below is built from the committed files by ``make signoff``,
which ends with the sign-off run, or by ``make views`` once the final
database exists. Every file lies under ``build/flow``.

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

The TAP instruction map and IDCODE are in the interface document (section
TAP). The memory self-test on the final netlist is one of the sign-off
tool's gate-level runs: in run 40 the ``mbist`` run passed on
``6_final.v`` from three random starts and from all ones, and took 20,491
core cycles from start to done.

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
