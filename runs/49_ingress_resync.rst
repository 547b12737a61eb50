Run 49: ingress resync, measured IR loads, planted faults and the BSDL view
==========================================================================

Why
---

Three changes since run 48 needed a full build and sign-off. After an
ingress reset the RTL took the carriers that followed the release as the
rest of the symbol that the reset had cut, where the interface document and
the model drop them until each channel's next car_sym. ``pma_core`` now
holds a resync bit per channel between the FIFO and the pilot pipeline
(commit 93dd39e), and ``resets`` checks the case. The engine gained an
assertion that the peak holds through every readout (commits 3791826 and
a82f66a). The IR check now takes the full and MBIST loads from VCDs of the
final netlist, the sign-off configuration plants seven faults, and
``make views`` writes a BSDL file that our own check simulates.

What was run
------------

The flow ran from an empty ``build/`` in a clone of commit f6506d0 and was
stopped during the clock tree stage, because the peak assertion used ``|->``,
which Icarus (the four-state and BSDL checks) cannot parse. In the same
clone and build, commit a82f66a then reran synthesis, which wrote the same
``1_synth.v``, so the floorplan and placement stamps held and the flow went
on from the clock tree stage to GDS and views (1 h 21 min for the flow in
all). ``make`` was stopped as the sign-off step began. At commit d759f90,
whose RTL, flow, settings and constraints equal those of a82f66a (only the
fault entries of the sign-off configuration, the bench, the checks and the
documents differ), ``make signoff SIGNOFF_ARGS="-j 12 --record"`` on that
build reran no stage and ran the sign-off command and every own check in
58 min 36 s.

Results
-------

::

  PASS  bench        17 of 17 items passed, 24 s
  PASS  coverage     6 of 6 items passed, 187 s
  PASS  slack        75 of 75 items passed, 192 s
  PASS  gatesim      24 of 24 items passed, 912 s
  PASS  ir           2 of 2 items passed, 955 s
  PASS  mutants      2 of 2 items passed, 1035 s
  PASS  drc          3 of 3 items passed, 1299 s
  PASS  lvs          24 of 24 items passed, 1367 s
  PASS  faults       7 of 7 items passed, 573 s
  SIGNOFF PASS pma_chip: 30 passed; not applicable: frozen, rebuilt, levels, record
  PASS: build/flow/views/pma_chip.bsdl holds for the RTL of pma_chip in 4392 tck cycles (seed 1149)
  PASS: every domain within 3.5 ns insertion and 0.6 ns skew at every corner
  PASS: hold-buffer area under 8 % of the cell area
  PASS: utilization 53.41% within 4 points of 52%
  PASS: workload, mbist ended with BENCH PASS on build/flow/6_final.v, one VCD each under pma_chip_tb/dut
  MBIST power 131.39 mW is above the full load of 87.99 mW, so its drop is judged as well
  VDD: 18.85 mV = 1.57% of 1.2 V (limit 2%, 24 mV), sources u_pad_vdd_east, ...
  PASS: worst static drop 1.57% of the supply at 1.25 x the mbist load
  PASS: no antenna marker with diffusions counted layer by layer
  exit 0

Every own check passed as well (pads, four-state on RTL and final netlist,
BSDL, clocks, hold buffers, chains, utilization, scan shift, activity, IR,
launch-on-capture, antennas). The faults check is the first to judge
anything: all seven planted faults were caught.

========================================= ============== ==============
figure                                    run 47         run 49
========================================= ============== ==============
setup, slow corner (func and capture)     +0.161 ns      +0.224 ns
hold, worst (shift, fast corner)          +0.041 ns      +0.002 ns
hold, func at the fast corner             not recorded   +0.014 ns
core_clk insertion and skew, slow         not recorded   3.200, 0.550 ns
tck insertion and skew, slow              3.411 ns       3.181, 0.560 ns
tck port spread in shift                  0.735 ns       1.119 ns
clock slope, typical corner               131.7 ps       121.6 ps
hold-buffer area                          0.85%          0.80%
logic cells                               54,516         54,603
utilization                               53.49%         53.41%
power, sign-off workload                  88.22 mW       87.99 mW
sign-off IR drop at the workload          0.52%          0.51%
own IR drop, judged load                  0.83% (func)   1.57% (mbist)
mutants, all and control                  29/30, 17/20   28/30, 17/20
bench run time                            27.3 s         27.7 s
========================================= ============== ==============

The worst hold path is now ``u_core.u_car_ingress.fifo_mem[400]_reg`` to
``u_core.in_re[10]_reg`` in shift at the fast corner, +2.1 ps with the 50 ps
hold uncertainty counted: a FIFO word on the carrier tree read by the read
register on the core tree, both clocked by tck in shift. No repair step
looks at shift-mode hold, so this margin is as placement left it. The worst
setup path is the read of ``u_sp_mem[0]`` into the MBIST compare register
(+0.224 ns), and the third, from ``in_chan`` through the new resync bits to
the CP fetch of channel 2, has +0.240 ns.

The IR figure rose because the MBIST load is now measured. With the BIST
inputs of every macro active at 120 MHz, the macros alone draw 46.55 mW and
the clock network 35.62 mW, which the earlier vectorless estimate (82.62 mW
in all on run 47's database) put far lower. The judged drop stays below
2%, so MBIST runs all 12 macros at once.

Mutant 8 (``dp_stats.sv:144``), proved equivalent in runs 47 and 48, stayed
undecided within the tool's time for a proof in this run and in the CI run
of commits e1c56e6 and 2804ecf, the last with no other job on the machine,
and counts as a survivor. Why the proof no longer ends in time on this RTL
was not traced.

Not checked
-----------

We read the reports only as far as the lines above. The two flow sessions
of this run were not compared with run 48 stage by stage, since the RTL
changed.
