Run 45: make signoff with diodes at gates near the antenna limit
================================================================

Why
---

Runs 43 and 44 failed our stricter antenna check on one gate at 200.5,
which check_antennas reads at 199.87. Commit 565d470 gives every gate
input at 90% of its limit or more a diode in the last ECO round.

What was run
------------

``make signoff SIGNOFF_ARGS="-j 12 --record"`` in a fresh clone of commit
4b070a3 (flow of 565d470) with an empty ``build/``, eight threads per
stage. The last ECO round put in 29 diodes and routed with no violation.

Results
-------

::

  SIGNOFF PASS pma_chip: 28 passed
  setup slack 0.20566 ns, hold slack 0.006871 ns (sign-off figures)
  ok slow tck pins 205 insertion 3.427 ns (u_core.u_jtag_tap.ir_shift[3]_reg/CLK) skew 0.395 ns (earliest u_core.u_bsr.chain[51]_reg/CLK)
  PASS: worst static drop 1.57% of the supply at 1.25 x the shift load
  report /var/cache/pma_build/run45/build/flow/checks/antennas/antenna_strict.lyrdb: 0 markers on 0 gates
  PASS: no antenna marker with diffusions counted layer by layer 

Every own check passed, the stricter antenna check among them, and make
signoff ended with exit status 0. runs/signoff.csv holds the figures that
this run recorded.

The record was written from the run's output at the end of the session,
without a layout picture or a closer reading of the reports.
