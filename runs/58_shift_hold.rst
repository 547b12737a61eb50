Runs 57 and 58: the core ring under TM2.bR, and hold in shift after routing
==========================================================================

Why
---

The kit's rule TM2.bR (Layout Rules, TopMetal2) wants 5.0 um beside a
TopMetal2 line wider than 5.0 um over a run of more than 50 um. The core
ring's TopMetal2 lines on the bottom and top sides were 6 um wide and 2 um
apart over 2,135.68 um, at (1400.16, 331.20) and (1400.16, 2466.00). The
kit's deck, as the installed KLayout runs it, gives no marker for the rule,
and the sign-off DRC passed those databases. Commit 82fe9fd makes the ring
4.5 um lines 5.0 um apart, with its outer and inner edges where they were,
and adds our own check of the rule (Project checks, section TopMetal2
beside wide lines). Commit 8fe8c00 adds the bench case of the segment
boundaries of ISDB-T modes 2 and 3, and the planted fault
``isdbt_mode3_segment``; neither is an input of the flow.

Run 57
------

``make signoff SIGNOFF_ARGS="-j 12 --record"`` at commit 309086f in a fresh
clone with an empty ``build/``, eight threads per flow stage; 2 h 27 min.
The power grid stage first ran alone at each ring: the GDS streamed from
the old grid failed our TM2.bR check with the two markers above, and the
new one passed it; the kit's TopMetal2 table gave no marker on either. With
6 um lines 5 um apart, tried first, the outer line came 3 um nearer the pad
cells, and pdngen drew one pad rail of each side as a VDD line across the
die in place of the first VSS strap, so that ring was not kept.

The ECO rounds read::

  7_eco_1_repaired  slow setup wns  0.287   fast hold wns  0.051
  7_eco_2_repaired  slow setup wns  0.113   fast hold wns  0.024
  7_eco_3_repaired  slow setup wns  0.164   fast hold wns  0.051
  clock trim: reference 3.087 ns, 0 later flops left above it (latest 3.087 ns)
  clock trim: 9556 core flops, 23 early

Sign-off failed one check::

  FAIL  slack        74 of 75 items passed, 174 s
        fail hold/shift/fast_1p32V_m40C: -0.024437 ns (at least 0),
          u_core.u_car_ingress.u_write_sync.d[4]_reg/Q to
          u_core.u_car_ingress.u_write_sync.gen_bit[4].u_stage1/D;
          3 of 20431 endpoints miss, by 0.04864 ns in all
  PASS  drc          3 of 3 items passed, 1326 s
  PASS  lvs          24 of 24 items passed, 1758 s
  PASS  faults       8 of 8 items passed, 597 s
  SIGNOFF FAIL pma_chip (not signed off): 29 passed; failed: slack

In shift the carrier tree delivered tck to the write pointer's register
at 1.260 ns and the core tree to its synchronizer at 1.849 ns (fast
corner). The other two misses were FIFO entries into the read registers
``in_im[5]`` and ``in_im[1]``. The hold stage before routing repairs shift
at both corners on placement estimates, but the three ECO rounds repair
func alone. Our own checks all passed on that database, the IR check at
1.37% of the supply at 1.25 times the MBIST load (run 56: 1.21%, with 6 um
ring lines), and the TM2.bR check on the final GDS. The clock check of
this run read the extraction of the new stage's trial (below) against run
57's final database, because the Makefile of its checkout was replaced
while its own checks ran; the clock nets are the same in both.

Stage 7_shift_hold
------------------

Commit aca3157 adds a stage after the last ECO round
(``flow/scripts/7_shift_hold.tcl``): it lists the shift endpoints under
0.05 ns of hold at the fast corner on the last round's extraction, one
corner and mode a session as sign-off times them, reads their setup slack
at the slow corner in func, shift, capture and mbist, puts an
``sg13g2_dlygate4sd3_1`` in front of each with at least 1.0 ns of setup
slack in every mode, and routes the touched nets incrementally. Its trial
on run 57's database (the same script and settings as the commit) read::

  hold fast shift: 12 endpoints under 0.050 ns, worst -0.0244 ns
  shift hold delay cells: 12, endpoints left: 0
  routing violations: 0, antenna violations: 0 nets
  hold fast shift: 0 endpoints under 0.050 ns, worst none

The 12 endpoints were the synchronizer bits above, eight read registers of
the carrier FIFO, the overflow synchronizer and two TAP data-register bits,
from -0.024 to +0.049 ns, each with at least 4.0 ns of setup slack in every
mode.

Run 58
------

A copy of run 57's build folder with the stage's trial output, in a clone
at aca3157: ``make signoff SIGNOFF_ARGS="-j 12 --record"`` redid no stage
before ``7_shift_hold`` (whose inputs matched), and ran the final stage,
the GDS, the views, the sign-off run and our own checks::

  PASS  slack        75 of 75 items passed, 181 s
  PASS  drc          3 of 3 items passed, 1248 s
  PASS  lvs          24 of 24 items passed, 2073 s
  PASS  faults       8 of 8 items passed, 761 s
  SIGNOFF PASS pma_chip: 30 passed; not applicable: frozen, rebuilt, levels, record

========================================== ============ ============
figure                                     run 56       run 58
========================================== ============ ============
setup, worst mode, slow corner             +0.182 ns    +0.173 ns
hold, worst mode and corner                +0.023 ns    +0.049 ns
hold in shift, fast corner                              +0.056 ns
tck port registers in shift, spread        1.149 ns     1.123 ns
clock slope, typical corner                130.6 ps     117.1 ps
power, sign-off workload                   88.75 mW     88.75 mW
static IR drop at the workload (sign-off)  0.49%        0.56%
cell area                                  1,384,237    1,384,042
                                           um2          um2
utilization                                53.65%       53.64%
logic cells                                54,710       54,708
RTL coverage, lines and branches           99.3%, 99.2% 99.3%, 99.2%
mutants, all and control                   28/30, 17/20 28/30, 17/20
planted faults                             7 of 7       8 of 8
========================================== ============ ============

The twelve bench runs took 56 s in all in run 56, as the sign-off tool
noted beside its other checks. In run 58 it printed no such note, so they
took under 40 s, and its figure ``rtl_simulation_s`` read 33.8 s (36.8 s in
run 57); the machine was another one than run 56's.

``make signoff`` took 1 h 25 min and ended with every own check passing:
pads, four-state on the RTL and the final netlist, BSDL, pin map, clocks
(worst skew 0.542 ns and insertion 3.293 ns, core_clk, slow corner), hold
buffers (0.79%), chains, utilization (53.64%), scan shift, activity, IR
drop (1.37% at 1.25 times the MBIST load of 132.22 mW), capture, TM2.bR
(319 TopMetal2 polygons, 269 wide parts, no marker) and antennas (no
marker).
