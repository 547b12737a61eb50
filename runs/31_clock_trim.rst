Run 31: clock trim and a second ECO round without repair_design
================================================================

Run 31 continues run 29 from its first ECO round (``5_6_eco.odb``). It ran
the second round of commit ee61a42 by hand (``ROUND=2``, 8 threads as the
flow settings pin them), then the final stage, the GDS and ``signoff run
signoff/pma_chip.toml -j 12 --record``, with our own checks beside the
sign-off run, in a worktree of commit ee61a42. ``make signoff`` on that
commit runs the same stages, with the first round unchanged from run 29.

Changes in the second round
---------------------------

* Clock trim. The round reads the extraction, and puts one or more
  ``sg13g2_buf_1`` ahead of the clock buffer of each SRAM that is more than
  0.52 ns (mean of early and late) ahead of the latest core flop, and ahead
  of the driver of each tck leaf whose earliest register is that far ahead
  of the latest tck register, as far as its own latest register allows.
* No repair_design. The slopes and loads that the extraction shows over
  their limits, and in this round every net over 2.0 ns of slope, get a
  stronger driver or a buffer at the driver's output pin.
* Timing repair keeps the slow factor of 1.8 on the capacitance of the nets
  that it changes, may buffer, and uses 0.1 ns of setup margin and 0.02 ns
  of hold margin.

The trim put in eight buffers::

  clock trim: u_core.u_sp_mem[1].u_ram.u_macro/A_CLK at 2.460 ns, latest flop 3.039 ns, 1 buffers ahead of clkbuf_sram_5
  clock trim: tck leaf clk_tck_leaf_94, 2 registers at 2.608 to 2.609 ns, latest 3.224 ns, 1 buffers
  ...
  clock trim buffers: 8

and the leftover step buffered two nets in the MBIST port decode, the
``o21ai_1`` ``_92326_`` and the ``a22oi_1`` ``_92982_``, which the first
round's route had left at 2.0 to 2.51 ns. 18 cells and 41 nets changed, and
detailed routing took 1,009 s and was clean.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 29 (second round with repair_design, no trim)
     - run 31
   * - setup, slow, func (ECO extraction)
     - +0.218 ns
     - +0.223 ns
   * - hold, fast, func (ECO extraction)
     - +0.043 ns
     - +0.044 ns
   * - slopes off the pads
     - 2 nets (2.94 and 2.52 ns)
     - 1 net (3.16 ns)
   * - core_clk insertion, skew, slow (our check)
     - 3.243 ns, 0.609 ns (first round)
     - 3.243 ns, 0.538 ns
   * - tck insertion, skew, slow
     - 3.425 ns, 0.647 ns (first round)
     - 3.424 ns, 0.536 ns
   * - car_clk skew, res_clk_div insertion, slow
     - 0.369 ns, 3.096 ns
     - 0.369 ns, 3.096 ns

The same round with repair_design and the trim (from commit bc8d7ef, run
beside this one) gave the same clock figures (0.532 and 0.536 ns) and run
29's two slope misses.

The slope that is left
----------------------

The buffer that the leftover step put at the output pin of ``_92326_``
(2072, 367 um) was legalized to (2053, 567 um). The gate sits in the 60 um
strip between the core's south edge and transform bank
``u_tb_mem[0].u_bank[0]`` (y 400.7 to 537.7 um), and its load lies north
of the bank. The strip has no free site near the gate, so the buffer went
to the nearest one above the bank, and the ``o21ai_1`` drives 230 um of
wire round the bank into it (3.16 ns against 2.51). Run 27's miss and run
29's were the same gate. A buffer beside the gate needs a free site in the
strip (placement padding or a reserved site next to such drivers), or the
gate belongs north of the bank with its load. Not tried.

Sign-off
--------

The sign-off run ended::

  SIGNOFF FAIL pma_chip (not signed off): 25 passed; failed: slack, clocks; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Slack failed only on its pending row, under which nothing failed: the worst
setup is +0.129 ns (shift, slow corner; func +0.223 ns) and the worst hold
+0.011 ns (shift, fast corner; func +0.044 ns). Electrical is open on the
one net above. The clocks check failed on one clock pin::

  fail slew/func/typ_1p20V_25C: 157.65 ps (at most 150), u_core.bist_sp_dout[67]_reg/CLK; 1 of 10248 pins over

That register shares a tree net with four leaf buffers, 485 um from their
driver across the SP row. From commit 924c84f the later ECO rounds give
such a register a clock buffer of its own (run 32). The lock check was not
applicable in this worktree, which has no lock folder beside it. Gate-level
simulation passed in every run from every start (with the bench of commit
706b810), and so did DRC (no marker), LVS, power (87.97 mW), IR drop
(0.75%), coverage (99.2% of lines and branches) and mutants (26 of 30, 14
of 20). The bench runs took 40.5 s together. The tck port registers in
shift are 1.068 ns apart against 1.2 ns.

Own checks
----------

Our checks on the final database passed: pad registration, the four-state
simulation, clocks (above), hold buffers (0.82% of the standard-cell area),
chains, utilization (53.06% on the 2,800 um die), the scan shift
simulation and the launch-on-capture simulation. The IR check, run after the
sign-off run, read 1.34% on VDD at 1.25 times the sign-off workload's
87.97 mW, with the full load spread by the vectorless estimate.
