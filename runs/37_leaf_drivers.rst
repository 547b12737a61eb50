Runs 37 to 39: leaf drivers beside their loads, the SRAM-input diodes back (SIGNOFF FAIL on hold)
=================================================================================================

Why
---

Run 36 put an antenna diode beside every SRAM input and failed sign-off on
one register clock pin, ``u_pilot_extract.g_chan[2].u_cp.next_value[21]_reg``,
at 175.9 ps of slope against 150 ps. It is run 35's worst clock pin too
(143.0 ps). A probe on the tree stage of runs 35 and 36 showed why: the
builder's H-tree point that drives that register and two sink-cluster
buffers lies inside the SP row, and legalization resolved it to the row's
south edge at (1,624, 1,826) um, while its loads lie on the north side; the
routed net was 992 to 1,088 um long. On run 35's final database three more
core H-tree points and two of the result tree stood on that edge. Two TAP leaves of 271 and 293 um had registers below and above the
first bank of ``u_tb_mem[0]``, and the router took each round the bank's
east end on 933 and 938 um of wire (``u_jtag_tap.bypass_reg``: 127.8 ps in
run 35, 143.2 ps in run 36).

What changed
------------

Commit a406c68:

- Tree stage: each driver of the builder whose net clocks a register or a
  clock gate directly moves to the middle of its loads' box or to one of its
  loads, whichever is nearest to its farthest load, when that gains 100 um
  (``LEAF_GAIN``), and from any point on a macro or its halo when it gains at
  all (Clock trees, section Leaf drivers).
- Tree stage: a TAP leaf with registers on two opposite sides of a macro is
  split at the macro.
- Global route: the diode at every SRAM input returns (2,480 diodes), as in
  run 36.

What was run
------------

Run 37 is ``make signoff SIGNOFF_ARGS="-j 12 --record"`` of a406c68 in a
clone seeded with run 35's stages up to ``4_place.odb``, whose inputs are
the same; every stage from the tree on ran. Eight threads per stage.

- Tree: 24 drivers moved (the one above from 373 um to 89 um from its
  farthest load), 37 TAP leaf groups with 81 buffers (run 35: 36 and 96);
  balancing ended with the core registers at 1.084 to 2.952 ns on the
  estimate (run 35: 2.901 ns).
- Global route: no overflow. On the global-route extraction at the slow
  corner (a probe), 8 clock pins read more than 150 ps against 25 in run 35,
  and the worst 220 ps against 476 ps.
- Detailed route: 0 violations in 2,310 s.
- ECO: round 1 +0.011 ns setup, +0.018 ns hold at the fast corner, 409 nets
  touched; round 2 put 5 trim buffers ahead of three SRAM clocks; round 3
  repaired hold to +0.017 ns on its estimate, and after its route the hold
  of ``u_cp_mem[0]`` A_DIN[2] read -0.017 ns at the fast corner.

Results of run 37
-----------------

The stricter antenna check passed, with no marker::

  report .../antenna_strict.lyrdb: 0 markers on 0 gates
  PASS: no antenna marker with diffusions counted layer by layer

The worst clock pin is ``func_res_data[12]_reg/CLK`` at 114.26 ps (run 35:
142.96 ps). The sign-off command failed on hold alone, at two SRAM data
inputs::

  FAIL  slack        66 of 75 items passed, 540 s
        fail hold/func/slow_1p08V_125C: -0.012524 ns (at least 0), u_core.spc_wdata[31]_reg/Q to u_core.u_sp_mem[1].u_ram.u_macro/A_DIN[31]; 1 of 21741 endpoints miss
        fail hold/func/typ_1p20V_25C: -0.019488 ns (at least 0), u_core.spc_wdata[31]_reg/Q to u_core.u_sp_mem[1].u_ram.u_macro/A_DIN[31]; 2 of 21741 endpoints miss
        fail hold/func/fast_1p32V_m40C: -0.016708 ns (at least 0), u_core.cp_wdata[2]_reg/Q to u_core.u_cp_mem[0].u_ram.u_macro/A_DIN[2]; 2 of 21741 endpoints miss
  SIGNOFF FAIL pma_chip (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

Our clock check failed at the slow corner on the core skew::

  FAIL slow core_clk     pins   9555  insertion   3.314 ns (u_core.cfg_seg_seed[552]_reg/CLK)  skew  0.618 ns (earliest u_core.u_doppler_est.slot_re[2][26]_reg/CLK)

Every other own check passed: pad registration, four-state reset,
hold-buffer area (0.86%), chains, utilization (53.44%), IR drop (1.34%),
scan shift and launch-on-capture.

================================== ============ ============
figure                             run 35       run 37
================================== ============ ============
setup, worst mode (slow)           +0.124 ns    +0.162 ns
hold, worst                        +0.012 ns    -0.019 ns (fails)
clock slope, typical corner        143.0 ps     114.3 ps
tck port registers in shift        0.994 ns     1.121 ns
core skew, slow (own check)        0.554 ns     0.618 ns (fails)
power, workload                    87.90 mW     88.14 mW
cell area                          1,357,692    1,375,186 um2
utilization                        53.05%       53.44%
wire length                        4,559,285    4,591,891 um
antenna check, gates over 200      6            0
bench runs together                38.9 s       41.0 s (run 38 beside)
================================== ============ ============

Both misses come from the same place. The latest core registers, the
segment seeds behind ``u_spi_regs.gen_chan[3].gen_seed[11].u_gate``, were
given four balance buffers at the tree stage (three in run 35) and routed
to 3.314 ns against 3.218 ns in run 35. The second ECO round trims the SRAM
clocks to within 0.52 ns of the latest flop on the extraction, so it put two
buffers ahead of ``u_cp_mem[0]`` and ``u_sp_mem[1]`` and one ahead of
``u_cp_mem[1]``, which took that much hold margin from their data inputs.
After run 37's route, 36 endpoints had less than 0.06 ns of hold at the
fast corner, nearly all of them inputs of those SRAMs (a probe).

Run 38: hold to 0.08 ns in the last round (stopped)
---------------------------------------------------

Commit 509d2cc let the third ECO round repair hold to 0.08 ns instead of
0.02 ns. Run 38 began from run 37's databases; recomputing the stamps ran
the first round again, and its database came out byte for byte equal to run
37's, so run 37's second round was kept (the change does not enter it). The repair changed 110 cells and touched 220 nets (run
37's third round: 12 and 24), and the incremental global route stopped::

  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The changed cells lie at the SRAM inputs, where the 2,480 diodes already
fill the rows outside the halo.

Run 39 (stopped)
----------------

A clone with a clock trim of early core flops in the second and third
rounds was started from the first round and stopped during its second
round once run 38 had failed, since its third round held the same 0.08 ns
margin.
