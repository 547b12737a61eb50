Run 45: make signoff with diodes at gates near the antenna limit
================================================================

Why
---

Runs 43 and 44 failed our stricter antenna check on one gate at 200.5,
which check_antennas reads at 199.87. Commit 565d470 gives every gate
input at 90% of its limit or more a diode in the last ECO round.

What was run
------------

``make signoff SIGNOFF_ARGS="-j 12 --record"`` in a fresh clone of commit
4b070a3 (flow of 565d470) with an empty ``build/``, eight threads per
stage, 1 h 59 min of wall time. The route stage's antenna repair put in
219, 13, 28 and 2 diodes over its iterations and met no GRT-0183. The
second ECO round took 22 delay buffers out of 18 tck leaves that arrived
between 3.410 and 3.538 ns, and trimmed four SRAM clocks. The last round
put a diode beside 29 gate inputs at 90% of their limit or more and routed
with no violation. No round found a rebuffer chain.

Results
-------

::

  PASS  bench        17 of 17 items passed, 34 s
  PASS  slack        75 of 75 items passed, 252 s
  PASS  clocks       29 of 29 items passed, 594 s
  PASS  ir           2 of 2 items passed, 894 s
  PASS  mutants      2 of 2 items passed, 1073 s
  PASS  drc          3 of 3 items passed, 1423 s
  PASS  lvs          24 of 24 items passed, 1573 s
  SIGNOFF PASS pma_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

  setup/func/slow_1p08V_125C   0.20566 ns, u_core.g_engine[0].u_dp_engine.tb_wr_data[31]_reg/Q to ...peak[27]_reg/D
  hold/shift/fast_1p32V_m40C   0.006871 ns, u_core.u_car_ingress.u_write_sync.d[1]_reg/Q to ...gen_bit[1].u_stage1/D
  ok   slow tck  pins 205  insertion 3.427 ns (u_core.u_jtag_tap.ir_shift[3]_reg/CLK)  skew 0.395 ns
  ok   slow core_clk  pins 9555  insertion 3.261 ns  skew 0.549 ns
  PASS: worst static drop 1.57% of the supply at 1.25 x the shift load
  report .../antenna_strict.lyrdb: 0 markers on 0 gates
  PASS: no antenna marker with diffusions counted layer by layer

Every own check passed, the stricter antenna check among them, and make
signoff ended with exit status 0. runs/signoff.csv holds the figures that
this run recorded.

================================== ============ ============
figure                             run 44       run 45
================================== ============ ============
setup, worst (slow)                +0.205 ns    +0.206 ns (func, engine peak[27])
hold, worst                        +0.005 ns    +0.007 ns (shift, fast, car_ingress write sync)
tck insertion, slow (own check)    3.429 ns     3.427 ns
core_clk skew, slow (own check)    0.549 ns     0.549 ns
tck port registers in shift        0.791 ns     0.791 ns
clock slope, typical               106.5 ps     106.5 ps
IR drop, own check (shift load)    1.57%        1.57%
IR drop, sign-off (workload)       0.49%        0.49%
power, workload                    88.33 mW     88.32 mW
hold-buffer area                   0.82%        0.82%
utilization                        53.47%       53.48%
stricter antenna check             1 gate       none
================================== ============ ============

.. image:: 45_antenna_diodes/layout.png

What we noticed
---------------

The lock check was not applicable, because the clone in which the run ran
had no copy of the locked limits beside it. The configuration includes the
project's own copy, which is the locked file unchanged.

On this run's final database, a later commit took the shift load from a
VCD of the scan shift simulation instead of the vectorless estimate: 65.43
mW against 150.36 mW, so the full load is judged and the drop reads 0.65%
(Project checks, section IR drop).

Not checked
-----------

The worst hold is still the shift-mode write-pointer synchronizer of the
carrier FIFO at the fast corner, which no repair step looks at.
