Run 32: a third ECO round on run 31's database
===============================================

Run 32 ran the third ECO round of commit 00bfebc by hand on run 31's
database (``5_7_eco.odb``, ``ROUND=3``, 8 threads as the flow settings pin
them), then the final stage, the GDS and ``signoff run
signoff/pma_chip.toml -j 12 --record`` in a worktree of that commit, with
``signoff/pending`` emptied there for the run, and our own checks beside
it. ``make signoff`` on that commit would run the second round with the
far-sink rule as well, so it would not build this database exactly.

The round
---------

It reads run 31's extraction and changed two cells and four nets::

  clock sink u_core.bist_sp_dout[67]_reg/CLK: 485 um from clkbuf_8_212__f_clk_core_trunk_4_regs, own buffer
  clock trim buffers: 1
  buffered: _92326_ sg13g2_o21ai_1 on _05462_, 1 loads
  leftover slopes and loads: 1 nets, 0 drivers sized up, 1 buffered
  new or resized cells: 2
  nets touched: 4

The new buffer of ``_92326_`` was again legalized above the transform bank,
at (2099.5, 574.6 um). The 70 cells within 20 um of the two changed cells
were free to move in this round, and none did, because the detailed placer
leaves legal cells where they are (commit c40b8c3 locks them again). The
gate now drives that ``sg13g2_buf_4`` (and an antenna diode), which drives
run 31's buffer, and the net is within its slope limit in the ECO's
extraction and in sign-off's. We did not measure by how much, and did not
find why about the same distance routed to 3.16 ns in run 31 and to
2.94 ns with an ``sg13g2_buf_8`` load in run 29, so this net stays the one
to watch. Detailed routing took 636 s and was clean. The ECO
extraction read setup +0.223 ns, hold +0.044 ns and no slope or load over
its limit off the pads.

Sign-off
--------

The sign-off run ended::

  SIGNOFF PASS pma_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

with ``signoff/pending`` empty. Setup passes by 0.128 ns (shift, slow
corner; func +0.223 ns) and hold by 0.011 ns (shift, fast corner; func
+0.044 ns). The worst clock slope is 147.1 ps against 150 ps at the typical
corner, and the tck port registers in shift are 1.068 ns apart against
1.2 ns. No slope, load or fanout is over its limit off the board-facing pad
pins. DRC (no marker), LVS, gate-level simulation from every start, power
(87.99 mW), IR drop (0.75%), coverage (99.2% of lines and branches) and
mutants (26 of 30, 14 of 20) passed. The bench runs took 42.8 s together.
The lock check does not apply in a worktree without the lock folder beside
it.

The database comes from three commits (the flow of 4589a90 to the first ECO
round, the second round of ee61a42 and this third round), so it is a
sign-off of run 32's database and not of a ``make signoff`` from a clean
checkout.

Own checks
----------

Our checks on the final database passed: pad registration, the four-state
simulation, clocks (core_clk skew 0.538 ns, tck 0.536 ns, worst insertion
3.425 ns at the slow corner, with the slow extraction), hold buffers (0.82%
of the standard-cell area), chains, utilization (53.06%), the scan shift
simulation, the launch-on-capture simulation and the IR check (1.34% on VDD
at 1.25 times the sign-off workload's 87.99 mW, with the full load spread
by the vectorless estimate).
