Run 50: run 49's design from an empty build in one make signoff
===============================================================

Why
---

Run 49 reached its verdict on a build that three commits had made in turn
(flow of f6506d0 to the clock tree stage, a82f66a to GDS, sign-off at
d759f90). Run 50 repeats it as one uninterrupted ``make signoff`` from an
empty ``build/`` at one commit, so that the sign-off of that design rests on
a single run.

What was run
------------

A fresh clone of commit da3a21d, with ``build/`` linked to an empty folder,
ran ``make signoff SIGNOFF_ARGS="-j 12 --record"`` with the flow on eight
threads. From 14:00 on, the flow of run 51 shared the machine with its
sign-off step.

Results
-------

::

  PASS  bench        17 of 17 items passed, 23 s
  PASS  mutants      2 of 2 items passed, 927 s
  PASS  lvs          24 of 24 items passed, 1336 s
  PASS  faults       7 of 7 items passed, 567 s
  SIGNOFF PASS pma_chip: 30 passed; not applicable: frozen, rebuilt, levels, record
  PASS: every domain within 3.5 ns insertion and 0.6 ns skew at every corner
  PASS: worst static drop 1.57% of the supply at 1.25 x the mbist load
  PASS: no antenna marker with diffusions counted layer by layer
  exit 0
  Elapsed (wall clock) time (h:mm:ss or m:ss): 2:09:51

Every own check passed. The final netlist and DEF are byte for byte those
of run 49 (same MD5 sums of ``6_final.v`` and ``6_final.def``), so every
figure of run 49 stands and the layout picture of run 49 shows this
database too. The recorded figures equal run 49's: setup +0.224 ns, hold
+0.002 ns, power 87.99 mW, 57,372 synthesized cells.

Mutant 8 (``dp_stats.sv:144``) was again left undecided and counts as a
survivor (28 of 30, 17 of 20 in control). The same proof finished within
the tool's time in both mutant runs on the RTL of commit e6b31c2, which
adds the tdo enable, each with two flows running beside it, while on the
RTL before it the proof did not finish even with the machine idle (CI of
2804ecf). We have not traced why.
