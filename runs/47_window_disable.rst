Run 47: make signoff of the disabled-channel window fix
======================================================

Why
---

A bench case found that a channel disabled through CONTROL in mid-symbol
kept its window row and an SP of the cut symbol, so the first data symbol
after the enable, taken without frame lock, gave a profile. Commit 11e9b96
clears the window row of a disabled channel (one AND in ``pma_core``), so
the design had to go through the flow again. The same commits take the
scan-shift load of our IR check from a VCD of the scan shift simulation
(d6c6704). Run 46, started on d6c6704 before the fix, was stopped in
detailed routing.

What was run
------------

``make signoff SIGNOFF_ARGS="-j 12 --record"`` in a fresh clone of commit
bcb51e6 with an empty ``build/``, eight threads per stage, 2 h 05 min of
wall time. During the route stage the clone was brought to commit 9c6e3ac,
which adds the bench case for the fix (``p2``) and changes only the bench,
its generator and cases, and documents; no flow stage reads those files, so
the sign-off run judged the bench of 9c6e3ac on the layout of bcb51e6.

The route stage's antenna repair put in 223, 6, 1, 49 and 3 diodes and met
no GRT-0183. The second ECO round took delay buffers out of three tck
leaves (3.417 to 3.488 ns). No round found a rebuffer chain. The last round
put a diode beside 30 gate inputs at 90% of their limit or more and routed
with no violation.

Results
-------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        17 of 17 items passed, 27 s
  PASS  slack        75 of 75 items passed, 184 s
  PASS  gatesim      24 of 24 items passed, 994 s
  PASS  ir           2 of 2 items passed, 1000 s
  PASS  mutants      2 of 2 items passed, 1109 s
  PASS  drc          3 of 3 items passed, 1510 s
  PASS  lvs          24 of 24 items passed, 1601 s
  SIGNOFF PASS pma_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  setup/func/slow_1p08V_125C   0.16134 ns, u_core.u_spi_regs.chan_q[0]_reg/Q to u_core.spc_wdata[4]_reg/D
  hold/shift/fast_1p32V_m40C   0.040723 ns, u_core.u_car_ingress.u_write_sync.d[2]_reg/Q to ...gen_bit[2].u_stage1/D
  ok   slow tck  pins 205  insertion 3.411 ns  skew 0.426 ns
  ok   slow core_clk  pins 9555  insertion 3.062 ns  skew 0.503 ns
  shift     65.54 mW (sequential 22.23, combinational 8.72, clock 11.54, macro 1.40, pad 21.65 mW); activity VCD .../shift.vcd (scope scan_shift_tb/dut), 100.0% of the pins annotated
  judged load: func, 88.22 mW x 1.25 = 110.27 mW
  PASS: worst static drop 0.83% of the supply at 1.25 x the func load
  report .../antenna_strict.lyrdb: 0 markers on 0 gates
  PASS: no antenna marker with diffusions counted layer by layer

Every own check passed and make signoff ended with exit status 0. The lock
check ran this time, because the clone had the locked limits beside it.

================================== ============ ============
figure                             run 45       run 47
================================== ============ ============
setup, worst (slow)                +0.206 ns    +0.161 ns (func and capture, SPI write data)
hold, worst                        +0.007 ns    +0.041 ns (shift, fast, car_ingress write sync)
clock slope, typical               106.5 ps     131.7 ps
tck port registers in shift        0.791 ns     0.735 ns
tck insertion, slow (own check)    3.427 ns     3.411 ns
core_clk skew, slow (own check)    0.549 ns     0.503 ns
IR drop, own check                 1.57%        0.83%
  judged load                      shift, 150.36 mW (estimate)  full, 88.22 mW
IR drop, sign-off (workload)       0.49%        0.52%
power, workload                    88.32 mW     88.22 mW
hold-buffer area                   0.82%        0.85%
cells (sign-off count)             54,521       54,516
utilization                        53.48%       53.49%
bench check time, -j 12            33.9 s       27.3 s
coverage, lines and branches       99.2%, 99.0% 99.4%, 99.4%
mutants caught                     26/30, 14/20 29/30, 17/20
================================== ============ ============

The one-gate change moved placement and the tree everywhere, so the worst
paths moved too: setup now ends at an SPI write-data register, and the
typical clock slope rose to 131.7 ps at a result register, within 150 ps.
The IR figure differs mainly because the judged load changed from the
shift estimate to the full load (the sign-off workload's power spread by
the vectorless func activity).

.. image:: 47_window_disable/layout.png

Not checked
-----------

The worst hold is again the shift-mode write-pointer synchronizer of the
carrier FIFO at the fast corner, which no repair step looks at; it came out
at +0.041 ns here. Mutants 9, 92, 105 and 108 survive, with their reasons
in the verification notes.
