Run 30: a second ECO round on run 27's routed database
=======================================================

Run 30 tried the second ECO round of commit 0944a97 on run 27's routed
and ECO-repaired database (``5_7_eco.odb`` of run 27), while run 29 was
still routing. It ran the ECO script by hand as ``ROUND=2`` on 4 threads,
then the final stage, the GDS and ``signoff run signoff/pma_chip.toml -j 4``
in a worktree of commit 0944a97 whose flow settings pinned 4 threads. The
clock tree is run 27's, so our clock check fails as in run 27 (core_clk
skew 0.733 ns) and was not run again.

The round
---------

Its extraction read setup +0.240 ns at the slow corner and hold -0.000 ns
at the fast one, as run 27 ended. The new step for leftover slopes sized up
four drivers of SRAM inputs (``sg13g2_buf_1`` to ``_2`` three times, one
``buf_2`` to ``buf_4``), and the SRAM inputs then read 0.32 to 0.33 ns on
the extraction. repair_design added three ``sg13g2_buf_8`` and hold repair
(0.02 ns of margin) one delay cell. Eight cells and 14 nets changed, detailed routing took 1,417 s and was clean, with
no antenna left. The routed result: setup +0.240 ns, hold +0.006 ns, no
slope or load over its limit off the pads.

Sign-off
--------

These passed: design, size, structure, antenna, placement, crossings,
grid, equiv, routing, bench, coverage, lvs, parasitics, corners, power,
drc, macros, ir, exceptions, clocks, constrained and sdc. Slack (setup
+0.240 ns in func and capture at the slow corner, hold +0.006 ns at the
fast one) and electrical failed only because their pending rows had
nothing left under them::

  FAIL  electrical   37 of 38 items passed, 4728 s
          fail pending/*: nothing fails under the pending row pma_chip:electrical: remove the row
  FAIL  slack        75 of 76 items passed, 4737 s
          fail pending/*: nothing fails under the pending row pma_chip:slack: remove the row

Gate-level simulation failed on the final netlist, from the first random
start of every run, with the same line::

  FAIL  gatesim      12 of 24 items passed, 7739 s
          fail final/test=tap: fails from seed1: BENCH FAIL, after: ERROR 0.0 ns: result word of kind 3 on channel 0

The bench judged the result outputs on a res_clk edge at time 0, before
the reset had reached the result flops, and the random start of this
netlist left res_valid high there. The same check passed on run 27's
netlist, whose random starts differ. The bench now judges the outputs once
rst_n has been seen low at a core_clk edge (commit 706b810). The run was
stopped during mutants, so it has no verdict.
