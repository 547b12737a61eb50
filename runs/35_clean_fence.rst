Run 35: make signoff from a clean checkout, repair cells in the pad-register fence
==================================================================================

Run 35 is ``make signoff SIGNOFF_ARGS="-j 12 --record"`` in a fresh clone of
commit 2df420c with an empty ``build/``: synthesis, the floorplan, placement,
scan, the clock trees, repair, routing, three ECO rounds, the GDS, the
sign-off command in full and our own checks, at eight threads per flow
stage. It started at 17:11 and ended with status 0 at 20:57, after 3 h 45
min. The flow reached the GDS at 19:51, and the sign-off command took about
45 minutes. From 18:00 a second flow of eight threads (run
36) ran beside it, so the machine carried 16 to 18 threads on 15 cores for
most of the run.

The change
----------

Commit 2df420c puts the rule that commit a44811f gave the ECO rounds into
every stage that legalizes new cells: a placed core cell outside a group
whose centre lies inside an edge strip joins the pad-register fence first
(``flow/scripts/pad_fence.tcl``). The stages added these cells::

  4_place            new cells in the pad-register fence: 7
  5_1_cts            new cells in the pad-register fence: 88
  5_2_repair         new cells in the pad-register fence: 101
  5_4_groute_repair  new cells in the pad-register fence: 84, then 1
  5_4_hold_1         new cells in the pad-register fence: 44
  5_4_hold_2 to _4   new cells in the pad-register fence: 0
  5_6_eco            new cells in the pad-register fence: 2
  5_7_eco            new cells in the pad-register fence: 10

The fence holds 602 cells in the final database, against 270 in run 34's.
The input of TAP shift register ``ir_shift[3]`` in the south strip, which
ran 1,427 um from cell to cell through four wire buffers and a delay cell
north of transform bank ``u_tb_mem[0].u_bank[0]`` in run 34, now runs from
its gate through one delay cell to the flop, 19 um::

  run 34: ir_shift[3]_reg <- hold30103 (dlygate4sd3_1) <- wire31219 (buf_8) <- wire31220 (buf_8)
          <- wire31526 (buf_8, fence) <- wire31527 (buf_8, fence) <- _92326_ (o21ai_1, fence)
  run 35: ir_shift[3]_reg <- hold30103 (dlygate4sd3_1, fence) <- _92326_ (o21ai_1, fence)

Buffers and delay cells outside the fence on a path from one member to
another fell from 74 to 17; the 17 are on nets that cross the core from one
side to the other, such as the boundary-scan chain. These counts come from
a probe script on the final databases of runs 34 and 35, not from a
committed check.

Sign-off
--------

::

  SIGNOFF PASS pma_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every own check passed: pad registration, four-state reset, clock insertion
and skew at three corners, hold-buffer area, chains, utilization, IR drop,
scan shift and launch-on-capture.

================================== ============ ============
figure                             run 34       run 35
================================== ============ ============
setup, worst mode                  +0.153 ns    +0.124 ns
                                   (shift)      (func, slow)
hold, worst                        +0.011 ns    +0.012 ns
                                   (shift fast) (func fast)
clock slope, typical corner        147.1 ps     143.0 ps
tck port registers in shift        1.068 ns     0.994 ns
power, workload                    87.99 mW     87.90 mW
IR drop at the workload            0.75%        0.75%
cell area                          1,358,102    1,357,692 um2
wire length                        4,578,269    4,559,285 um
worst skew (own check, slow)       0.538 ns     0.554 ns (core_clk)
worst insertion (own check, slow)  3.424 ns     3.352 ns (tck)
hold buffers                       0.82%        0.84%
bench runs together                33.9 s       38.9 s
================================== ============ ============

The bench time of run 35 was taken while the second flow ran.

Antennas
--------

The stricter antenna check (commit 88b710a) came after this commit. Run on
run 35's GDS afterwards (45 minutes, two threads), it failed on six gates::

  report .../antenna_strict.lyrdb: 62 markers on 6 gates
    gate at (2022.71, 483.82) um: cumulative ratio 240.1 against 200, flagged from Metal4   u_tb_mem[0].u_bank[0] B_ADDR[2]
    gate at (1659.09, 2234.51) um: cumulative ratio 223.8 against 200, flagged from Metal4  u_cp_mem[2] A_ADDR[1]
    gate at (2174.88, 2242.91) um: cumulative ratio 208.1 against 200, flagged from Metal2  u_cp_mem[3] A_ADDR[6]
    gate at (2283.84, 527.63) um: cumulative ratio 204.8 against 200, flagged from Metal2   u_tb_mem[0].u_bank[0] B_DIN[25]
    gate at (2248.47, 525.82) um: cumulative ratio 202.5 against 200, flagged from Metal2   u_tb_mem[0].u_bank[0] B_DIN[23]
    gate at (1285.37, 2140.44) um: cumulative ratio 202.2 against 200, flagged from Metal3  _70749_ (mux2_1)
  FAIL: 6 gates over the antenna limit (62 markers)

The pin names come from a probe that took the nearest input pin to each
marker. Run 36 tried diodes at the SRAM inputs.
