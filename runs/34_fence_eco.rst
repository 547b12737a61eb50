Run 34: ECO cells in the pad-register fence, and the bench driven at the edge
=============================================================================

Run 34 is ``make signoff SIGNOFF_ARGS="-j 12 --record"`` in a fresh clone
of commit a44811f. Its ``build/flow`` was seeded with run 33's stages up to
the routed database (``5_5_route.odb``), whose inputs are byte for byte the
same in both commits, so make's content stamps kept them and it rebuilt the
three ECO rounds, the final stage and the GDS, and then ran the sign-off
command in full and our own checks. The two commits differ in the ECO
script, the top-level testbench and the documents.

The slope of the TAP input gates
--------------------------------

The ``o21ai_1`` that runs 27 to 33 flagged (``_92326_``) is not stuck in a
full strip, as run 32's record supposed. It is a member of the pad-register
fence in the south strip, beside the TAP's ``ir_shift[3]`` flop, and the
strip around it is almost empty (0 to 9% of the rows' length in use between
x = 1950 and 2300 um). Legalization keeps every cell that is not a member
out of the strips, so the buffer that the ECO put at the gate's output went
to the nearest row outside them, 232 um away, north of transform bank
``u_tb_mem[0].u_bank[0]``. The same holds for the repair buffers and hold
cells of the stages before routing. In run 29's routed database that flop's
input ran from the gate beside it through four ``sg13g2_buf_8`` and an
``sg13g2_dlygate4sd3_1`` north of the bank and back, about 1,400 um from
cell to cell.

A first attempt moved such a driver to the mean location of its pins. On
run 31's first-round database the mean lay inside the bank, the gate was
legalized back into the strip, and the net read 2.99 ns against 2.51 ns
after the route, so we dropped it. Commit a44811f instead puts every new ECO
cell that lies inside a strip into the fence before legalization. On the
same database the largest move in legalization fell from 231.8 um to
27.3 um, and the round's route was clean of slopes::

  new cells in the pad-register fence: 2
  max displacement           27.3 u
  slew and capacitance violators: 48, on pad pins: 48

In run 34 the first round put five new cells in the fence. The second
round found no net over 2.0 ns, and the third changed nothing::

  5_6_eco  new cells in the pad-register fence: 5
  5_7_eco  leftover slopes and loads: 0 nets, 0 drivers sized up, 0 buffered
  5_8_eco  no net touched: the routed database stands

The repair stages before routing still leave their cells outside the
fence. That would take a run of the whole flow, and it is open.

The bench
---------

The carrier driver now puts each carrier on the bus at the car_clk edge by
nonblocking assignments, which saves the time step 3.0 ns after every edge.
The ingress pin registers took the same values on the same edges in all
twelve runs, and coverage and the mutant counts did not change (see the
Status section of the verification notes).

Sign-off
--------

::

  SIGNOFF PASS pma_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

================================== ============ ===========
figure                             run 33       run 34
================================== ============ ===========
setup, worst mode (shift, slow)    +0.128 ns    +0.153 ns
setup, func at the slow corner     +0.223 ns    +0.223 ns
hold, worst (shift, fast)          +0.011 ns    +0.011 ns
clock slope, typical corner        147.1 ps     147.1 ps
tck port registers in shift        1.068 ns     1.068 ns
power, workload                    87.99 mW     87.99 mW
IR drop at the workload            0.75%        0.75%
cell area                          1,358,146    1,358,102 um2
wire length                        4,579,594    4,578,269 um
bench runs together                50.7 s       33.9 s
================================== ============ ===========

The bench figure depends on the machine's load more than on the change.
Run 34's sign-off ran with run 33's own checks beside it; run 33's ran
beside run 34's ECO routes. DRC, LVS, gate-level simulation, coverage
(99.2% of lines and branches) and mutants (26 of 30, 14 of 20) passed.

Own checks
----------

Every own check passed on the same terms as in run 33 (clock skew 0.538 ns
on core_clk, insertion 3.424 ns on tck, hold buffers 0.82%, utilization
53.06%, IR drop 1.34% on VDD with the vectorless spread, scan shift and
launch-on-capture on the final netlist), and ``make signoff`` ended with
status 0 after 2 h 38 min from the first ECO round.
