Run 43: make signoff with rebuffer chains removed (SIGNOFF PASS, three own checks fail)
=======================================================================================

Why
---

Run 42 missed setup by 0.196 ns behind 32 rebuffer cells that the second
ECO round strung on one engine path. Commit 0ffdbf7 makes the later ECO
rounds remove every new rebuffer cell whose only load is another new
rebuffer cell and repair setup once more without buffering. It also carries
the SP amplitude of a CP on the SP grid (``pilot_extract``), which had not
been through the flow.

What was run
------------

``make signoff SIGNOFF_ARGS="-j 12 --record"`` in a fresh clone of commit
0ffdbf7 with an empty ``build/``, eight threads per stage. The route stage
met no GRT-0183 this time, and detailed routing took 1,011 s. The whole
target took 1 h 46 min of wall time on this machine.

Before the run, the removal was tried on run 43's hold database with a
chain of four buffers put in front of ``peak[20]``: it removed three and
left the last. In the run itself neither later round found a chain
(``rebuffer cells in chains: 0`` in both), so the run does not show the
removal at work.

Results
-------

::

  PASS  slack        75 of 75 items passed, 165 s
  PASS  clocks       29 of 29 items passed, 376 s
  PASS  drc          3 of 3 items passed, 1188 s
  PASS  lvs          24 of 24 items passed, 1258 s
  SIGNOFF PASS pma_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Three of our own checks failed::

  FAIL slow tck  pins 205  insertion 3.565 ns (u_core.u_jtag_tap.ir[3]_reg/CLK)  skew 0.532 ns
  FAIL: VDD drop 25.80 mV (2.15%) at 1.25 x the shift load is above 2% of 1.2 V
    gate at (1738.34, 2153.64) um: cumulative ratio 200.5 against 200, flagged from Metal3
  FAIL: 1 gates over the antenna limit (10 markers)

Pad registration, the four-state checks on both netlists, hold-buffer area
(0.82%), chains (spread 1), utilization (53.48%), scan shift and
launch-on-capture passed.

================================== ============ ============
figure                             run 42       run 43
================================== ============ ============
setup, worst (slow)                -0.196 ns    +0.055 ns (shift, bsr_extest to res_data[3])
setup, core paths (slow)           -0.196 ns    +0.206 ns
hold, worst                        +0.047 ns    +0.005 ns (shift, fast, car_ingress write sync)
clock slope, typical corner        132.8 ps     106.5 ps
tck port registers in shift        1.170 ns     0.792 ns
core_clk skew, slow (own check)    0.562 ns     0.554 ns
tck insertion, slow (own check)    pass         3.565 ns
power, workload                    90.37 mW     88.33 mW
IR drop, own check                 1.42% (func) 2.15% (shift)
cell area                          1,382,388    1,376,743 um2
utilization                        53.60%       53.48%
================================== ============ ============

Causes
------

*tck insertion.* The instruction register of the TAP takes the falling tck
edge. At the slow corner the tck pad passes a falling edge about 0.58 ns
slower than a rising one (0.709 against 0.132 ns in the path report), and
the tree stage and the ECO trims measure tck by its rising edge. The TAP's
leaves carry strings of nine delay buffers from the tree stage, aimed at the
latest boundary-scan cell, so the falling-edge leaf ends 3.565 ns from the
pad. The ECO rounds now measure each tck leaf as the clock check does, by
the late arrival of either edge, take out one delay buffer for every 0.1 ns
that a leaf lies beyond 3.40 ns, and trim no early leaf beyond that time.
On run 43's last database this measure reads 3.537 ns for the falling-edge
leaf of the TAP and 3.499 ns for its rising-edge state leaf.

*IR drop.* The vectorless shift load came to 150.37 mW (sequential 42.46,
clock 32.79, macro 25.46, pad 25.62 mW), above the workload's 88.33 mW,
so the shift load was judged. Earlier runs judged the full load, and run 40
passed at 1.34%. The drop is nearly even over the die (median 15.0 mV,
worst 20.6 mV, before the 1.25 factor), so it lies mostly in the feed of
the Metal1 follow-pins and not in one region. We rebuilt the grid on run
43's final cells in several ways and ran our IR check on each:

=============================================== ============ ============
grid (straps 6 um unless stated)                VDD, shift   check
=============================================== ============ ============
as built: TopMetal1 and TopMetal2 at 100 um     20.59 mV     2.15%
both at 100 um, 12 um wide                      19.10 mV     1.99%
core ring 7 um                                  20.57 mV     2.15%
TopMetal1 at 50 um, TopMetal2 at 100 um (4 um)  15.11 mV     1.58%
TopMetal1 at 100 um, TopMetal2 at 50 um         15.00 mV     1.57%
both at 50 um                                   8.92 mV      0.93%
=============================================== ============ ============

TopMetal2 at 50 um gives the same figure as TopMetal1 at 50 um without
adding via stacks through the signal layers, since TopMetal2 joins only
TopMetal1. The grid now has TopMetal2 straps at 50 um. We have not found
why the vectorless shift load is so much higher than in run 40, whose
check judged the full load of 88.17 mW, and no run of this session kept
run 40's figures to compare.

*Antenna.* The flagged gate is the A input of ``_74112_``
(``sg13g2_nand2_1``) on net ``u_core.bist_sp_dout[98]``. check_antennas
reads the same pin at a cumulative ratio of 199.87 on Metal3, just under the
limit, so neither the route stage nor the ECO rounds repaired it. We tried
an antenna repair with a 10% margin after the last route, in a rerun of the
third ECO round on run 43's second-round database: it found no violation
and left the pin at 199.87, so that step was not kept. The miss stays open.

Not checked
-----------

The grid and tck fixes were made after this run. The tck change was tried
in that rerun of the third ECO round, where it took 22 delay buffers out of
18 tck leaves between 3.408 and 3.537 ns, and the round routed with no
violation (setup +0.206 ns, hold +0.029 ns at the fast corner on its own
estimate). Neither fix has been through a full run here.
