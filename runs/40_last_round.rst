Run 40: early core flops and SRAM-input hold in the last ECO round (SIGNOFF PASS)
=================================================================================

Why
---

Run 37 closed the stricter antenna check and
the clock slope, but failed sign-off on hold at two SRAM data inputs
(-0.019 ns at worst) and our clock check on the core skew at the slow
corner (0.618 ns against 0.6 ns). Repairing every endpoint to 0.08 ns of
hold in the last round (run 38) stopped the incremental global route on
congestion.

What changed
------------

Commit 2ab4730, in the third and last ECO round only (``7_eco.tcl``):

- Each core flop more than 0.52 ns (mean of early and late) before the
  latest core flop on the extraction gets an ``sg13g2_buf_1`` of its own
  ahead of its clock pin; the flops ahead of the core mux, the result clock
  divider and the clock gates are left out.
- Every SRAM input with less than 0.05 ns of hold at the fast corner gets an
  ``sg13g2_dlygate4sd3_1`` in front of it, at the pin, while its setup slack
  stays above 1 ns; hold repair keeps its 0.02 ns margin. The delay cells of
  every round now go at the pin rather than at the instance's origin, which
  for a macro lies far away (no earlier round of run 37 placed one).
- The incremental global route of every round leaves congestion to the
  detailed router (``-allow_congestion``); the stage still fails on any
  routing or antenna violation that remains.

What was run
------------

``make signoff SIGNOFF_ARGS="-j 12 --record"`` in a clone of 509d2cc with
the script of 2ab4730, seeded with run 37's stages up to the second ECO
round (``5_7_eco.odb``; the stamps of rounds 1 and 2 recomputed, since the
changes do not enter them). Eight threads per stage. A first start was
stopped in its third round when its log showed the result clock divider
among the early flops (19 buffers planned); the divider is left out since.

- Third round: 16 early flops with one buffer each (the earliest at 2.516
  ns against 3.094 ns), 17 delay cells, 46 new or resized
  cells, 87 nets touched, no routing violation. Our extraction: setup
  +0.162 ns at the slow corner, hold +0.041 ns at the fast corner.
- Core skew at the slow corner (``check_clocks.py`` on the third round's
  database): 0.552 ns, latest ``cfg_seg_seed[552]`` at 3.314 ns.

Results
-------

::

  PASS  slack        75 of 75 items passed, 354 s
  PASS  clocks       29 of 29 items passed, 550 s
  PASS  drc          3 of 3 items passed, 2226 s
  PASS  lvs          24 of 24 items passed, 2252 s
  SIGNOFF PASS pma_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

================================== ============ ============ ============
figure                             run 35       run 37       run 40
================================== ============ ============ ============
setup, worst mode (slow)           +0.124 ns    +0.162 ns    +0.162 ns
hold, worst                        +0.012 ns    -0.019 ns    +0.018 ns
clock slope, typical corner        143.0 ps     114.3 ps     114.3 ps
tck port registers in shift        0.994 ns     1.121 ns     1.122 ns
core skew, slow (own check)        0.554 ns     0.618 ns     0.552 ns
power, workload                    87.90 mW     88.14 mW     88.17 mW
cell area                          1,357,692    1,375,186    1,375,596 um2
utilization                        53.05%       53.44%       53.45%
wire length                        4,559,285    4,591,891    4,592,617 um
antenna check, gates over 200      6            0            0
bench runs together                38.9 s       41.0 s       38.3 s
================================== ============ ============ ============

The worst hold path is ``cp_wdata[81]`` to ``u_cp_mem[2]`` A_DIN[17] at
+0.041 ns (func, fast); the +0.018 ns figure is the sign-off tool's worst
hold slack of that mode and corner. The worst setup path runs inside the
delay-profile engine (``tb_wr_data[5]`` to ``peak[1]``).

Own checks
----------

Every own check that ``make signoff`` runs passed, and it ended with
status 0 after 1 h 23 min (from the third ECO round on)::

  PASS: every pad but the listed exceptions is registered at its first flop
  PASS: no control output is unknown after reset
  ok   slow core_clk     pins   9555  insertion   3.314 ns (u_core.cfg_seg_seed[552]_reg/CLK)  skew  0.552 ns
  PASS: every domain within 3.5 ns insertion and 0.6 ns skew at every corner
  PASS: hold-buffer area under 8 % of the cell area        (0.88 %)
  PASS: 4 chains within 10 flops, a lockup latch at every tree change, no chain ending on a synchronizer first stage
  PASS: utilization 53.45% within 4 points of 52%
  PASS: worst static drop 1.34% of the supply at 1.25 x the func load
  PASS: every chain shifts with its length in cycles of delay, every element in view order, no reset or SCE change and no SRAM enable during shift
  PASS: every flop took exactly 2 at-speed edges of its own clock and unloaded its captured value, the result tree with the core tree
  report .../antenna_strict.lyrdb: 0 markers on 0 gates
  PASS: no antenna marker with diffusions counted layer by layer

What we noticed and left
------------------------

- The last round makes the early flops later instead of making the late
  gated branch earlier. A tree stage that balanced that gate on a better
  estimate would keep the SRAM trims and these buffers smaller.
- The tck port registers in shift read 1.122 ns from their mean against
  1.2 ns (run 35: 0.994 ns). Traced after the run: the earliest is the
  boundary-scan capture flop of scan input car_re[0]
  (``u_core.u_bsr.chain[34]``), on tck's own tree, at 2.534 ns against a
  mean of 3.656 ns. In run 35 the second ECO round had put two trim buffers
  ahead of its leaf, and in runs 37 and 40 it trimmed no tck leaf, so that
  flop came 0.18 ns earlier. The trim judges a tck leaf against the latest
  tck register, not against the port registers in shift.
- Run 40 ran from run 37's databases; no empty-build run of 2ab4730 has
  been made.
