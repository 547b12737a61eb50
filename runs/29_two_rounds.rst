Run 29: Metal4 clock estimate, tck reference from the core tree, ECO in two rounds
==================================================================================

Run 29 is ``make signoff THREADS=12 SIGNOFF_ARGS="-j 12 --record"`` on
commit 4589a90, in a worktree whose build folder held the stages up to
placement from an earlier build of the same inputs (the content stamps
matched, so the run began at the clock tree). The flow scripts pin 8
threads. The ECO script was brought to the state of commit ac98c2c before
the first round began. The second round stopped (see below), and was run
again by hand with the script of commit 8136f95, followed by the final
stage and the GDS. Its sign-off run was stopped after a few checks, to
give the cores to run 31, which continues from this run's first ECO round.

Changes against run 27
----------------------

* The tree stage balances with clock wires estimated as Metal4 (run 28's
  change), and the hold stage repairs with the same estimate.
* The tck reference is the latest tck register of the first balancing
  pass, but no lower than 0.8 ns below the mean core register, in place of
  a fixed 3.3 ns. The spread allowed below it is 0.30 ns (was 0.40).
* The separate antenna stage is gone. Each ECO round repairs antennas with
  its own route, and a second round repairs what the first round's
  extraction still shows.
* The ECO mends slopes and loads that repair_design leaves, by sizing up the
  driver or buffering at its output pin, and holds SRAM inputs to 0.50 ns.

Clock tree
----------

The tree stage gave::

  tck reference 2.805 ns (latest tck register 2.805 ns, mean core register 2.629 ns)
  balancing pass 6: registers 1.084 to 2.901 ns, mean 2.780 ns, 973 taps, worst gate miss 0.065 ns, worst SRAM miss 0.084 ns, 0 changes

with the tck leaves at 2.386 to 2.802 ns and the SRAM leads at 0.13 to
0.29 ns (slow corner, estimate). Our clock check on the final database:

.. list-table::
   :header-rows: 1

   * - slow corner
     - run 27
     - run 29, unscaled extraction
     - run 29, first ECO round, slow extraction
   * - core_clk insertion, skew
     - 3.431 ns, 0.733 ns
     - 3.145 ns, 0.579 ns
     - 3.243 ns, 0.609 ns
   * - car_clk skew
     - 0.765 ns
     - 0.360 ns
     - 0.369 ns
   * - tck insertion, skew
     - 3.406 ns, 0.755 ns
     - 3.280 ns, 0.595 ns
     - 3.425 ns, 0.647 ns
   * - res_clk_div insertion
     - 3.832 ns
     - 3.019 ns
     - 3.096 ns

The middle column is the check as ``make signoff`` ran it at this commit,
with one unscaled extraction at every corner, and it passed. Sign-off
scales capacitance by 1.12 at the slow corner, so from commit f661d5f the
check reads the ECO's slow and fast extractions, and by that reading the
core and tck skews are 9 and 47 ps over. The earliest core pin is the clock
of ``u_sp_mem[1]`` (2.633 ns, the next pin 2.705 ns). The earliest tck pins
are seven boundary-scan leaves from 2.778 ns, against ``u_bsr.chain[46]`` at
3.425 ns.

Routing and the ECO rounds
--------------------------

Detailed routing took 3,274 s and went from 20,672 violations to none in
eight iterations. The stage results (ECO extraction, func mode):

.. list-table::
   :header-rows: 1

   * - step
     - setup, slow
     - hold, fast
     - slopes and loads off the pads
   * - routed, before the ECO
     - -0.504 ns (TNS -13.07)
     - see below
     - 4
   * - first round, repair estimate
     - +0.062 ns
     - +0.050 ns
     - 0
   * - first round, routed
     - -0.331 ns (TNS -5.83)
     - +0.043 ns
     - 0
   * - second round, routed
     - +0.218 ns
     - +0.043 ns
     - 4 pins on 2 nets

(The hold before the ECO reads -4.3 ns on the result outputs, whose hold is
judged one corner a session before routing and left out of this session.)

The worst path after the first round runs from ``bist_sp_dout[122]`` through
an ``sg13g2_nor4_2`` that drives 0.147 pF (1.95 ns of slope) into
``cp_wdata[101]``. The first round's repair read it as met: it resized the
gate behind the nor4, so that the net was estimated again with the
platform's values. Its launch clock is 0.56 ns later than its capture clock.

The second round stopped in repair_design::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place25572/X' and net 'net25571' at grid (1515600, 2142000): found route to 5 pins, expected 8

The guide of that net did not include the antenna diodes that the first
round had added after its global route. From commit 8136f95 the second
round estimates from placement, keeps the slow factor of 1.8 for timing
repair, and may buffer. Run again so, it routed clean and left two nets
over the slope limit, both in the MBIST port decode: ``_92326_``, an
``o21ai_1`` that drives a new repair buffer ``wire31574`` 230 um away
(2.94 ns against 2.51), and ``_92982_`` (2.52 ns). That repair buffer was
placed by the second round's repair_design on a net that the first round
had left clean. Run 27 had the same ``o21ai_1`` over its limit (2.87 ns),
so from commit ee61a42 the second round leaves repair_design out and mends
only what the extraction shows.

What was not run
----------------

The sign-off run was stopped after its first checks, and our own checks
after check-pads, check-four-state, check-clocks (the unscaled reading
above) and check-hold-buffers, which passed. Run 31 takes this run's first
ECO round further with the clock trim and the fixes above.
