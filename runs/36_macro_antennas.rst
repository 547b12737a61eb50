Run 36: antenna diodes at the SRAM inputs (SIGNOFF FAIL, taken out again)
=========================================================================

Why
---

Our stricter antenna check (``scripts/check_antennas.py``, commit 88b710a)
runs the kit's antenna deck with each diffusion counted only at the layers
that join it. On run 34's GDS it took 45 minutes on two threads and failed
on seven gates, with 68 markers::

  gate at (1657.56, 1880.83) um: cumulative ratio 235.4 against 200, flagged from Metal4   u_sp_mem[2] A_CLK
  gate at (590.79, 1893.18) um: cumulative ratio 224.5 against 200, flagged from Metal4    u_sp_mem[0] A_ADDR[6]
  gate at (1706.51, 527.63) um: cumulative ratio 211.2 against 200, flagged from Metal4    u_tb_mem[0].u_bank[0] B_DIN[0]
  gate at (2174.88, 2244.72) um: cumulative ratio 208.1 against 200, flagged from Metal2   u_cp_mem[3] A_ADDR[6]
  gate at (2319.20, 525.82) um: cumulative ratio 207.8 against 200, flagged from Metal2    u_tb_mem[0].u_bank[0] B_DIN[27]
  gate at (2283.84, 527.63) um: cumulative ratio 201.8 against 200, flagged from Metal2    u_tb_mem[0].u_bank[0] B_DIN[25]
  gate at (1365.78, 1887.24) um: cumulative ratio 200.8 against 200, flagged from Metal4   _60774_ (and2_1) A and B

The pin names were found by a probe on run 34's database, from the marker
positions. OpenROAD's ``check_antennas`` passes all of these nets: on
B_DIN[27] it reads a Metal2 ratio of 192.0, and on the A_ADDR[6] of
``u_cp_mem[3]`` 1.0.

What was run
------------

Commit 88b710a puts an ``sg13g2_antennanp`` on the net of every macro input
before global routing, under the pin just outside the halo. Run 36 is
``make signoff SIGNOFF_ARGS="-j 12 --record"`` in a clone whose
``build/flow`` was seeded with run 35's stages up to ``5_2_repair.odb``,
whose inputs are the same in both commits. Eight threads per stage, beside
run 35 until 20:57.

- Global route: 2,480 diodes, largest legalization move 31.9 um, no
  overflow, wire length 5,992,718 um against run 35's 5,959,893 (+0.55%),
  worst setup estimate -0.90 ns against -0.79 ns (the same endpoint,
  ``cp_addr[7]``), before the repair at global route.
- Detailed route: 0 violations in 2,628 s (run 35: 2,447 s).
- ECO round 1: setup -0.026 ns at the slow corner after its route (run 35:
  +0.128 ns), 385 nets touched.
- ECO round 2 stopped with ``[ERROR EST-0104] inconsistent parasitics
  state`` in ``repair_timing -setup``, after it had sized up one driver for a
  leftover slope on the extraction. Commit e9154f3 estimates the changed
  nets and reads the extraction again in that case, as the clock trim
  already did. The first round's database was kept (its stamp recomputed
  by hand, since the change is not entered in round 1), and rounds 2 and 3
  ran again: +0.202 ns setup, -0.003 ns hold at the fast corner after
  round 2, +0.013 ns after round 3 (12 nets).

Results
-------

The antenna check passed on five of the seven gates and failed on two::

  report .../antenna_strict.lyrdb: 18 markers on 2 gates
    gate at (2248.47, 800.04) um: cumulative ratio 202.2 against 200, flagged from Metal3   u_tb_mem[0].u_bank[1] B_DIN[23]
    gate at (1854.95, 1817.02) um: cumulative ratio 200.3 against 200, flagged from Metal4  _72887_ (a21oi_1)
  FAIL: 2 gates over the antenna limit (18 markers)

The sign-off command failed on one clock pin::

  FAIL  clocks       25 of 29 items passed, 1316 s
        fail slew/func/typ_1p20V_25C: 175.89 ps (at most 150), u_core.u_pilot_extract.g_chan[2].u_cp.next_value[21]_reg/CLK; 1 of 10248 pins over
  SIGNOFF FAIL pma_chip (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other own check passed: pad registration, four-state reset, clock
insertion and skew, hold-buffer area, chains, utilization (53.42%), IR drop,
scan shift and launch-on-capture. The second ``make signoff``, from ECO
round 2 on, took 1 h 56 min and ended with status 2.

================================== ============ ============
figure                             run 35       run 36
================================== ============ ============
setup, worst mode (slow)           +0.124 ns    +0.202 ns
hold, worst (func, fast)           +0.012 ns    +0.013 ns
clock slope, typical corner        143.0 ps     175.9 ps (fails)
tck port registers in shift        0.994 ns     1.090 ns
power, workload                    87.90 mW     87.98 mW
cell area                          1,357,692    1,374,027 um2
utilization                        53.05%       53.42%
wire length                        4,559,285    4,598,285 um
antenna check, gates over 200      not run      2 (202.2, 200.3)
bench runs together                38.9 s       44.5 s
================================== ============ ============

The pin is the worst clock pin of run 35 as well (142.96 ps). Its leaf net
``clknet_8_213__leaf_clk_core_trunk_4_regs`` is driven by an
``sg13g2_buf_16`` at (1,623.8, 1,825.7) um, while its four registers lie at
y = 2,075 to 2,155 um, 250 to 330 um away on the far side of the SP row, in
both runs (a probe on the final databases; the wire reads 1,088 um in run
35 and 993 um in run 36). The ECO gives a clock sink its own buffer only
from 400 um.

What we decided
---------------

The flow repairs slopes up to the cells' limits, but nothing in it holds
clock pins to the 150 ps of the specification; runs 33 to 35 passed with
142.96 to 147.1 ps. The diodes changed the routing enough for one leaf to
read 175.9 ps. The diode insertion is therefore taken out of the global
route stage again, so that the flow is the one of run 35, until an ECO step
holds every clock pin under the limit. The antenna check stays in ``make
signoff``, and the ECO fix of commit e9154f3 stays; run 35's later rounds
do not enter it, since they left no slope over (0 nets).
