Run 33: make signoff from a clean checkout
=========================================

Run 33 is one ``make signoff SIGNOFF_ARGS="-j 12 --record"`` in a fresh
clone of commit 0f4f7f5, with an empty ``build/``. It built every stage from
the RTL to the GDS with the three ECO rounds, ran ``signoff run
signoff/pma_chip.toml`` in full, and then our own checks, with no step run
by hand. The flow took 2 h 57 min on 8 threads (detailed routing 2,252 s,
ECO routes 1,032, 966 and 830 s), and the sign-off run 56 minutes on
12 cores, beside run 34's ECO rounds.

The rounds
----------

The flow of 0f4f7f5 repeated runs 29, 31 and 32, which were built across
three commits, except that the far clock sink got its buffer in the second
round instead of the third. The first round read setup -0.504 ns and left +0.062 ns
before its route, the second trimmed one SRAM clock and seven tck leaves,
gave ``bist_sp_dout[67]`` its own clock buffer and buffered two TAP input
gates, and the third buffered ``_92326_`` once more::

  5_7_eco  buffered: _92326_ sg13g2_o21ai_1 on _05462_, 1 loads
  5_7_eco  buffered: _92982_ sg13g2_a22oi_1 on _45983_, 1 loads
  5_7_eco  slew and capacitance violators: 50, on pad pins: 48   (after its route)
  5_8_eco  buffered: _92326_ sg13g2_o21ai_1 on _05462_, 1 loads
  5_8_eco  slew and capacitance violators: 48, on pad pins: 48   (after its route)

After the second round ``_92326_`` read 3.15 ns of slope against 2.51 ns,
as in run 31, and the third round's buffer brought it within the limit, as
in run 32. The cause is in run 34's record.

Sign-off
--------

::

  SIGNOFF PASS pma_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check does not apply in a clone without the lock folder beside it.

================================== ============ ===========
figure                             run 32       run 33
================================== ============ ===========
setup, worst mode (shift, slow)    +0.128 ns    +0.128 ns
setup, func at the slow corner     +0.223 ns    +0.223 ns
hold, worst (shift, fast)          +0.011 ns    +0.011 ns
clock slope, typical corner        147.1 ps     147.1 ps
tck port registers in shift        1.068 ns     1.068 ns
power, workload                    87.99 mW     87.99 mW
IR drop at the workload            0.75%        0.75%
cell area                          1,358,151    1,358,146 um2
bench runs together                42.8 s       50.7 s
================================== ============ ===========

The bench ran beside run 34's ECO routes, at a load of about 14 on 15
cores, and took 50.7 s against its 40 s. DRC, LVS, gate-level simulation,
coverage (99.2% of lines and branches) and mutants (26 of 30, 14 of 20)
passed.

Own checks
----------

Every own check passed, and ``make signoff`` ended with status 0 after
4 h 24 min in all:

* pad registration with the listed exceptions, and the four-state
  simulation (no control output unknown after reset);
* clocks: worst skew 0.538 ns (core_clk) and worst insertion 3.424 ns (tck)
  at the slow corner with the slow extraction;
* hold buffers 0.82% of the standard-cell area (685 cells), and four chains
  of 2,506 to 2,507 flops with two lockup latches each;
* utilization 53.06%;
* IR drop 1.34% on VDD at 1.25 times the workload's 87.99 mW, the load
  spread by the vectorless estimate;
* the scan shift simulation (5,090 shift cycles through four chains) and the
  launch-on-capture simulation (exactly two at-speed edges on each of the
  car, core and result trees, every captured value unloaded).

This is the run that the project's rule asks for: one ``make signoff`` from
a clean checkout, with SIGNOFF PASS and every own check passing.
