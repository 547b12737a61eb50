Run 55: the eight RTL mends, stopped in the second ECO round
============================================================

Why
---

Commit 392060b holds the RTL mends of the faults found after run 50 (the P2
row restart, profiles dropped with a disabled or reset channel and at a
timing move, the long-symbol mark, the engine reset and steer's record, the
CP walk after an escape, the MBIST request pair, the core reset asserted at
a core_clk edge with the memory requests cut by their resets, and the guard
assertions at rst_n). The netlist changed, so the die was built again from
an empty ``build/`` with ``make signoff SIGNOFF_ARGS="-j 12 --record"``.

What happened
-------------

Synthesis gave 54,606 logic cells without ABC buffers (run 50: 54,603).
Setup read -0.239 ns after the global-route repair, on the engine's path
from the transform write data to the peak register. After detailed routing
and extraction the first ECO round read it at -1.415 ns and its repair,
which may only resize, left -1.109 ns on 32 endpoints. The second round
read -1.132 ns and ended at -1.365 ns, so the run was stopped there::

  7_eco_1_before    slow setup wns -1.415 tns -40.986
  7_eco_1_repaired  slow setup wns -1.109 tns -30.676
  7_eco_2_before    slow setup wns -1.132 tns -32.027
  7_eco_2_repaired  slow setup wns -1.365 tns -39.986

Cause
-----

The one engine writes both transform buffers, so ``wr_data`` drives banks
in both butterfly channels of the east half. In this placement the peak
register and most of its compare logic sat in the channel of buffer 1
(y = 1,077 to 1,202 um) and the write data flop of the worst path in the
channel of buffer 0 (y = 748 um). Between them lie two banks, back to
back, with a soft blockage and no rows in the 40 um between them, so the
repair's wire buffers took the net around the east end of the banks::

   1    0.113    1.703    1.398    8.075 ^ _78108_/Y (sg13g2_o21ai_1)        (2077.9, 752.2)
   1    0.051    0.116    0.517    8.592 ^ wire30438/X (sg13g2_buf_8)        (2453.8, 801.4)
   1    0.131    0.070    0.175    8.767 ^ wire30437/X (sg13g2_buf_16)       (2448.0, 1058.4)
   3    0.028    0.035    0.169    8.935 ^ place22149/X (sg13g2_buf_16)      (2076.0, 1126.4)

The path then still holds two 32-bit compares in series (the pair, then the
pair against the peak) and a multiplexer between them, about 8.2 ns of data
path, and the capture clock came 0.43 ns before the launch clock. Earlier
runs met this path by 0.2 ns at best (runs 42 to 45 name it), so a
different split of the engine's cells was enough to lose it.

Fix
---

Commit a181642 computes the three compares of
the written pair and the peak side by side, which takes one compare and a
multiplexer out of the path and keeps the peak of every case; the bench
and the engine unit bench pass, and the planted fault on the peak follows
the new lines. Run 56 builds it from an empty ``build/``.

================================= ============ ============
figure                            run 50       run 55
================================= ============ ============
logic cells, ABC buffers left out 54,603       54,606
setup after global-route repair   not kept     -0.239 ns
setup after the first ECO round   not kept     -1.109 ns
setup at the end                  +0.224 ns    stopped
================================= ============ ============

Run 54 had built commit 68fbd38, before the last RTL mends, and was stopped
in detailed routing when they landed; its global-route repair read +0.30
ns. Neither run reached sign-off, so no check was run on them.
