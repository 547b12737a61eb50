Run 24: SP window fill rule, repair against routed loads, and the ECO stage
==========================================================================

The RTL of commit bda7a92 (a P2 run keeps only a complete window fill) was
synthesized afresh and taken through every stage in a worktree, 8 threads,
with the flow files of commit 5aa5bec up to the antenna stage and those of
commit ae531bf for the ECO, final and GDS stages (the ECO stage, the tiled
fill and the Makefile; the tree and hold scripts of later commits were not
used). The stages after placement were started once more at the global-route
repair, when that script changed. The sign-off tool then ran in full
(``signoff run signoff/pma_chip.toml -j 12 --record``) with the bench of
commit 256205e, and the project's own checks with the arguments that
``make signoff`` gives them.

Flow
----

The repair at global route now plans its electrical repair with 1.8 times
the estimated wire capacitance at the slow corner, includes the scan-enable
tree, and repairs setup with 0.4 ns of margin. The routed database then
needed a small ECO.

.. list-table:: Slow corner, func, setup WNS / TNS in ns
   :header-rows: 1

   * - stage
     - run 22
     - run 24
   * - global route, after repair
     - -0.37 / -7.83
     - 0.00 / 0
   * - routed and extracted, before the ECO
     - -1.03 / -83.2 (sign-off)
     - -0.197 / -2.85
   * - after the ECO, extracted
     - 
     - +0.036 / 0

Before the ECO the extraction showed 7 slope and load violators off the pad
nets (run 22: 180). The ECO resized or added 95 cells (47 buffers for the
limits, 13 hold buffers, the rest resizes), touched 178 nets, removed 171
global-route wires that antenna repair had written into unrouted nets, and
routed clean in 16 minutes. Two antenna rounds followed (5 nets, then 1,
then none). Detailed route of the whole design took 47 minutes, the ECO
stage 47 minutes with its three routes, and the GDS stage 5 minutes.

Sign-off
--------

.. code-block:: text

   PASS  design, size, bench (17 of 17), placement, structure, antenna, equiv, crossings, coverage (99.2% lines, 99.2% branches)
   PASS  grid, parasitics, corners, routing, exceptions, constrained, macros, power (87.96 mW), ir (VDD 0.74%, VSS 0.53%)
   PASS  mutants (26 of 30, 14 of 20), rtl, lvs (24 of 24), goals
   OPEN  slack        72 of 75 items passed   (shift hold -0.49 ns slow, six endpoints; setup +0.036 ns)
   OPEN  electrical   33 of 37 items passed   (5 slopes at the slow corner on the test_mode net)
   OPEN  clocks       25 of 29 items passed   (205 ps on 14 boundary-scan clock pins, typical corner)
   FAIL  sdc, gatesim, drc                    (each only for its old pending row, under which nothing fails)
   SIGNOFF FAIL pma_chip (not signed off): 22 passed; failed: gatesim, drc, sdc; open: slack, clocks, electrical

Own checks
----------

.. code-block:: text

   PASS  check_pads, check_four_state, check_hold_buffers (0.90%), check_chains (2,506 to 2,507 flops, 8 lockups)
   PASS  check_utilization (53.04%; 2,820 um gives 52%), sim_scan_shift
   FAIL  check_clocks: core_clk skew 0.738 ns slow (earliest u_sp_mem[0] A_CLK), tck skew 1.005 ns slow, 0.640 ns typical
   FAIL  sim_capture with make's default (two pad pulses only): one core edge; PASS with free-running clocks, the default since 0eb7460
   FAIL  check_ir: func 87.96 mW (sign-off report) above the MBIST estimate of 82.30 mW and shift 67.35 mW, and the func
         load has no activity to place it (no --func-vcd), so the check stops as it must

Open after this run
-------------------

* Shift hold misses by 0.49 ns at the slow corner on six paths from carrier
  registers into their core synchronizers (``overflow_car`` into
  ``u_overflow_sync``, the FIFO pointers). In shift the core and carrier trees
  both carry tck, so paths that cross domains in func are timed within one
  clock, and this run repaired hold in func only. Commit 6b0d21e repairs
  shift as well (run 25).
* DRC found no marker in the front-end, back-end and density decks, where
  run 22 had 1,058 M1Fil.c markers and 17 density windows. The tiled fill
  took the GDS stage from 20 to 5 minutes.
* Gate-level simulation passed every run from every start on both netlists,
  p2 included, which run 22 failed from random starts.
* The five slope misses lie on the test_mode net, driven to the result
  clock mux by one ``sg13g2_buf_1`` (2.81 ns against 2.51). repair_design
  passes over nets held constant by case analysis; commit 078ee74 lifts the
  case during repair, not yet run.
