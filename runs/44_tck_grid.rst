Run 44: make signoff with late tck leaves trimmed and the denser grid (SIGNOFF PASS)
===================================================================================

Why
---

Run 43 signed off but failed three of our own checks. Commit 332e882 puts
the TopMetal2 straps at 50 um and lets the later ECO rounds take delay
buffers out of tck leaves that arrive late on either edge. Commit 9028d71
only moves two comments off their setting lines, which the settings reader
refused (the first start of this run stopped there at once).

What was run
------------

``make signoff SIGNOFF_ARGS="-j 12 --record"`` in a fresh clone of commit
9028d71 with an empty ``build/``, eight threads per stage, 2 h 01 min of
wall time. The second ECO round took 22 delay buffers out of 18 tck leaves
between 3.410 and 3.538 ns (by the check's measure), and the third round
two more from leaves at 3.404 and 3.406 ns. Neither round found a rebuffer
chain. The route stage met no GRT-0183.

Results
-------

::

  PASS  slack        75 of 75 items passed, 228 s
  PASS  clocks       29 of 29 items passed, 352 s
  PASS  ir           2 of 2 items passed, 881 s
  PASS  drc          3 of 3 items passed, 1501 s
  PASS  lvs          24 of 24 items passed, 1622 s
  SIGNOFF PASS pma_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

  ok   slow tck  pins 205  insertion 3.429 ns (u_core.u_jtag_tap.ir_shift[3]_reg/CLK)  skew 0.395 ns
  PASS: every domain within 3.5 ns insertion and 0.6 ns skew at every corner
  PASS: worst static drop 1.57% of the supply at 1.25 x the shift load
    gate at (1738.34, 2153.64) um: cumulative ratio 200.5 against 200, flagged from Metal3
  FAIL: 1 gates over the antenna limit (10 markers)

Every own check but the stricter antenna check passed: pad registration,
four-state on both netlists, clocks, hold-buffer area (0.82%), chains,
utilization (53.47%), IR, scan shift and launch-on-capture.

================================== ============ ============
figure                             run 43       run 44
================================== ============ ============
setup, worst (slow)                +0.055 ns    +0.205 ns (func, engine peak[27])
output setup in shift (slow)       +0.055 ns    +0.277 ns
hold, worst                        +0.005 ns    +0.005 ns (shift, fast, car_ingress write sync)
tck insertion, slow (own check)    3.565 ns     3.429 ns
tck skew, slow (own check)         0.532 ns     0.395 ns
tck port registers in shift        0.792 ns     0.791 ns
core_clk skew, slow (own check)    0.554 ns     0.549 ns
IR drop, own check (shift load)    2.15%        1.57%
IR drop, sign-off (workload)       0.72%        0.49%
power, workload                    88.33 mW     88.33 mW
cell area                          1,376,743    1,376,560 um2
utilization                        53.48%       53.47%
================================== ============ ============

Antenna
-------

The stricter antenna check flags the same gate as in run 43, the A input
of ``_74112_`` on ``u_core.bist_sp_dout[98]``, which check_antennas puts at
199.87 on Metal3. Commit 565d470, made during this run, gives every gate
input at 90% of its limit or more a diode in the last ECO round. On run 43's
second-round database that round put in 29 diodes, routed with no violation,
and check_antennas then read no gate above 179.93. It has not been through a
full run.

Not checked
-----------

The worst hold, +0.005 ns in shift at the fast corner, is a two-flop write
pointer synchronizer of the carrier FIFO clocked by tck in shift. It passes,
but no repair step looks at shift-mode hold.
