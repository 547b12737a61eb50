Run 53: the main line after the tdo change was taken out
=======================================================

Commit c474bba returned main to the RTL, flow, bench and sign-off
configuration of da3a21d and kept the pin map check. Run 53 ran
``make signoff SIGNOFF_ARGS="-j 12 --record"`` once from an empty build at
that commit, to show that the main line still builds to the signed-off
database and to run the pin map check inside ``make signoff``.

::

  SIGNOFF PASS pma_chip: 30 passed; not applicable: frozen, rebuilt, levels, record
  PASS: every pad but the listed exceptions is registered at its first flop
  PASS: no control output is unknown after reset
  PASS: build/flow/views/pma_chip.bsdl holds for the RTL of pma_chip in 4392 tck cycles (seed 1149)
  PASS: DIE82 in build/flow/views/pma_chip.bsdl numbers the 82 pads of build/flow/6_final.odb counter-clockwise from core_clk

The final netlist and DEF have the MD5 sums of runs 49 and 50. Mutant 8 was
undecided again. This record was written while the later own checks
(clocks, hold buffers, chains, utilization, scan shift, activity, IR,
launch-on-capture and antennas) were still running, so their outcome in
this run is not recorded here. On the same database in run 50 every one of
them passed.
