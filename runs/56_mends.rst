Run 56: the mended RTL from an empty build
==========================================

Why
---

Commit 5f1be2e holds the RTL mends of the faults found after run 50, the
mends of the third design review round (the drop at a timing move and the
reset gating of the CP and SP memory requests) and the peak compares side by
side that run 55 showed to be needed. The die was laid out once for all of
them: ``make signoff SIGNOFF_ARGS="-j 12 --record"`` in a fresh clone with an
empty ``build/``, eight threads per flow stage.

First sign-off
--------------

The flow met every stage. The ECO rounds read::

  7_eco_1_before    slow setup wns  0.057   slow hold wns -0.096
  7_eco_1_repaired  slow setup wns  0.210   fast hold wns  0.053
  7_eco_2_repaired  slow setup wns  0.097   fast hold wns  0.022
  7_eco_3_repaired  slow setup wns  0.183   fast hold wns  0.050
  clock trim: reference 3.090 ns, 0 later flops left above it (latest 3.090 ns)
  clock trim: 9556 core flops, 24 early

The third round's reference did not move (commit aa9e7a3 bounds it against
a few late flops, as run 51 needed). Sign-off passed every check but one::

  FAIL  gatesim      22 of 24 items passed, 1333 s
        fail synth/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
          ERROR 3883397.4 ns: register 6001 reads ca100fff, expected 00000000 under mask ff000000
        fail final/test=resets: (the same)
  SIGNOFF FAIL pma_chip (not signed off): 29 passed; failed: gatesim

Every own check passed on that database (pads, four-state on the RTL and the
final netlist, BSDL, pin map, clocks, hold buffers, chains, utilization, scan
shift, activity, IR drop, capture, antennas).

Cause and fix
-------------

The case of ``resets`` that cuts pipeline writes by rst_n reads back bits
31:24 of SP slots 1 to 4 of channels 0 and 1, beyond the one slot of PN
chips that the host loads. Nothing writes those bits, so they hold the
memory's power-up contents: 0 in the kit model that the RTL simulation uses,
and 0xCA and 0xB0 (the same for every seed and for the all-ones start) in
the sign-off tool's model for the netlists. The low 24 bits were the SP
estimates of the run, written with the mask that keeps bits 31:24. The case
compared undefined contents. Commit 75bdfa5 has the host write a pattern
into bits 31:24 of those slots first, and ``make signoff`` ran again in the
same build at that commit. No flow stage was redone, since the bench is no
input of the flow.

Second sign-off
---------------

::

  PASS  gatesim      24 of 24 items passed, 1538 s
  PASS  mutants      2 of 2 items passed, 1597 s
  PASS  lvs          24 of 24 items passed, 2110 s
  PASS  faults       7 of 7 items passed, 681 s
  SIGNOFF PASS pma_chip: 30 passed; not applicable: frozen, rebuilt, levels, record

The bench took 56 s in all beside the other checks (the tool notes more
than 40 s without failing). The worst tck port spread in shift was 1.149 ns
against 1.2 ns, the clock slope 130.6 ps, the static drop at the workload
0.49%, and RTL coverage 99.3% of lines and 99.2% of branches. The second ``make signoff`` took 1 h 18 min
and ended with every own check passing (pads, four-state on the RTL and the
final netlist, BSDL, pin map, clocks, hold buffers, chains, utilization,
scan shift, activity, IR drop at 1.21%, capture, antennas with no marker).

========================================== ============ ============
figure                                     run 50       run 56
========================================== ============ ============
setup, worst mode, slow corner             +0.224 ns    +0.182 ns
hold, worst mode and corner                +0.002 ns    +0.023 ns
core_clk insertion and skew, slow corner   3.200 ns,    3.303 ns,
                                           0.560 ns     0.542 ns
hold-buffer area                           0.80%        0.79%
cells, ABC buffers left out (synthesis)    54,603       54,710
cell area                                  1,373,622    1,384,237 um2
utilization                                53.41%       53.65%
power, sign-off workload                   87.99 mW     88.75 mW
MBIST load, measured                       131.39 mW    132.20 mW
static IR drop at 1.25 x the MBIST load    1.57%        1.21%
bench figures (AGC, profile, MBIST)        16, 12,232,  16, 12,232,
                                           20,491       20,491
mutants                                    28 of 30,    28 of 30,
                                           17 of 20     17 of 20
========================================== ============ ============

Mutant 8 stayed undecided within the tool's time (it was proved equivalent
in the CI run of commit 392060b). The equivalence check of the netlist
against the RTL rests on 20,000 random cycles for two compare points of the
engine (``s5_low[0][24]`` and ``[25]``), as its note says.
