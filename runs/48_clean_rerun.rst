Run 48: make signoff of the final commit from a clean checkout
==============================================================

Why
---

Run 47 built commit bcb51e6 and judged the bench of commit 9c6e3ac, which
was taken into its clone during the route stage. Run 48 builds the commit
that holds everything, so that one run from a clean checkout signs it off,
and shows whether the flow repeats itself exactly.

What was run
------------

``make signoff SIGNOFF_ARGS="-j 12 --record"`` in a fresh clone of commit
0480d3a with an empty ``build/``, eight threads per stage, 2 h 06 min of wall
time. Against commit bcb51e6 it changes only the bench, its generator and
cases, and documents.

Results
-------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        17 of 17 items passed, 32 s
  PASS  slack        75 of 75 items passed, 190 s
  PASS  gatesim      24 of 24 items passed, 930 s
  PASS  ir           2 of 2 items passed, 939 s
  PASS  mutants      2 of 2 items passed, 1045 s
  PASS  drc          3 of 3 items passed, 1322 s
  PASS  lvs          24 of 24 items passed, 1457 s
  SIGNOFF PASS pma_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS: every pad but the listed exceptions is registered at its first flop
  PASS: no control output is unknown after reset
  PASS: no control output is unknown after reset
  PASS: slow corner, every domain within 3.5 ns insertion and 0.6 ns skew
  PASS: typical corner, every domain within 3.5 ns insertion and 0.6 ns skew
  PASS: fast corner, every domain within 3.5 ns insertion and 0.6 ns skew
  PASS: every domain within 3.5 ns insertion and 0.6 ns skew at every corner
  PASS: hold-buffer area under 8 % of the cell area
  PASS: 4 chains within 10 flops, a lockup latch at every tree change, no chain ending on a synchronizer first stage
  PASS: utilization 53.49% within 4 points of 52%
  PASS: every chain shifts with its length in cycles of delay, every element in view order, no reset or SCE change and no SRAM enable during shift
  PASS: worst static drop 0.83% of the supply at 1.25 x the func load
  PASS: every flop took exactly 2 at-speed edges of its own clock and unloaded its captured value, the result tree with the core tree
  PASS: no antenna marker with diffusions counted layer by layer
  exit 0

The databases of every stage from synthesis to ``6_final.odb``, the final
netlist ``6_final.v`` and the chain view are byte for byte those of run 47.
The GDS differs only in the dates of its library and structure records
(equal once those are zeroed), and ``6_final.spef`` only in its ``*DATE``
line. The flow repeats itself exactly at eight threads, as runs 40 and 41
showed before.

Not checked
-----------

The figures of run 47's record stand for this run as well; we did not read
its reports further than the lines above.
