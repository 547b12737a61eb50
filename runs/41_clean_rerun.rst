Run 41: make signoff from an empty build of commit 0e74048 (SIGNOFF PASS)
=========================================================================

Why
---

Run 40 signed off with the flow of commit 2ab4730, but it took run 37's
databases up to the second ECO round, and run 37 took run 35's up to
placement. No `make signoff` had started from an empty ``build/`` with that
flow.

What was run
------------

``make signoff SIGNOFF_ARGS="-j 12 --record"`` in a fresh clone of commit
0e74048, whose flow inputs are those of 2ab4730, with an empty ``build/``.
Eight threads per stage. From its hold stage on, a second flow (run 42) ran
beside it on eight threads.

Results
-------

Every stage from synthesis to the GDS ran. The tree database
(``5_1_cts.odb``), the last ECO round's database, the final database and
the final netlist are byte for byte those of run 40, so every figure of run
40 holds for the flow of 2ab4730 built from its committed files alone.

::

  PASS  gatesim      24 of 24 items passed, 1251 s
  PASS  lvs          24 of 24 items passed, 2707 s
  PASS  drc          3 of 3 items passed, 2741 s
  SIGNOFF PASS pma_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

================================== ============ ============
figure                             run 40       run 41
================================== ============ ============
setup, worst mode (slow)           +0.162 ns    +0.162 ns
hold, worst                        +0.018 ns    +0.018 ns
clock slope, typical corner        114.3 ps     114.3 ps
tck port registers in shift        1.122 ns     1.122 ns
power, workload                    88.17 mW     88.17 mW
cell area                          1,375,596    1,375,596 um2
bench run time                     38.3 s       40.0 s
================================== ============ ============

The bench time is the sum of the twelve runs' times, measured while the
sign-off run's other checks and the second flow loaded the machine. The
same runs took 26.9 s one after another on a lightly loaded machine.

The project's own checks that ``make signoff`` runs after the command all
passed, the stricter antenna deck with 0 markers, and make ended with exit
status 0. The run took 3 h 22 min of wall time. Its logs were not kept, so
this record gives no further lines from them.

The four-state simulation of the final netlist and the hand-off views came
later (commits 9501ca6 and f0dec2c) and were not part of this run.
