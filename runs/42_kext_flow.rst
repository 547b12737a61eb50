Run 42: make signoff of the K_ext reference start (SIGNOFF FAIL, one setup endpoint)
===================================================================================

Why
---

Commit d7ef395 changed ``pilot_extract`` so that the DVB-T2 reference
sequence starts at K_ext in 8K, 16K and 32K. The netlist changes with it,
so the flow of 2ab4730 had to be run again from synthesis.

What was run
------------

``make signoff SIGNOFF_ARGS="-j 12 --record"`` in a fresh clone of commit
f9cab4e with an empty ``build/``, eight threads per stage. A first start in
an earlier session stopped in the route stage. This start ran from
synthesis to the end.

Route stage
-----------

FastRoute stopped inside the antenna repair, in its second round, on the
same net as in the first start::

  [INFO GRT-0006] Repairing antennas, iteration 2.
  [INFO GRT-0015] Inserted 12 diodes.
  [ERROR GRT-0183] Net net30301: heap underflow during 3D maze routing.
  antenna repair stopped: GRT-0183

The stage wrote the database with the diodes placed so far and ran again on
it in a new session (commit f9cab4e). The second session routed with no
violation and no antenna left, and detailed routing took 1,773 s.

Results
-------

::

  FAIL  slack        72 of 75 items passed, 251 s
        fail setup/func/slow_1p08V_125C: -0.1961 ns (at least 0),
          u_core.g_engine[0].u_dp_engine.tb_wr_data[14]_reg/Q to
          u_core.g_engine[0].u_dp_engine.peak[20]_reg/D; 1 of 21803 endpoints miss
  PASS  drc          3 of 3 items passed, 2357 s
  PASS  lvs          24 of 24 items passed
  SIGNOFF FAIL pma_chip (not signed off): 27 passed; failed: slack

The same endpoint misses in capture and mbist, which share the core paths.
Every other check passed, among them hold at every corner, the clock slope,
DRC, LVS, IR drop and the bench on both netlists.

Cause
-----

The path from the transform bank's write data to the peak register runs
through 32 ``rebuffer`` cells in series behind one ``sg13g2_mux2_2``::

     3   26.5795    0.1162    0.5415    7.1088 v _78224_/X (sg13g2_mux2_2)
     1    4.4339    0.0405    0.1480    7.2568 v rebuffer31855/X (sg13g2_buf_1)
   ...
     1    7.8686    0.0403    0.1271   10.8386 v rebuffer31824/X (sg13g2_buf_2)
                                       11.0362   data arrival time

They add 3.7 ns. None is in the database after the hold stage. The second
ECO round added them: its setup repair may buffer, and it reported 67
buffers inserted with the worst endpoint at ``peak[30]`` and -0.106 ns. The
third round read -0.847 ns on ``peak[20]`` after extraction and could only
resize. Run 40 met the same rounds without such a chain. Placement and the
repair after the tree leave buffering out for this reason (run 20 lost
1.2 ns the same way), but the later ECO rounds still allow it.

The next step is a scripted ECO stage on this routed database that removes
the chain by name and routes the touched nets again, and in the flow either
no buffering in the later ECO rounds or a removal of rebuffer chains after
their repair. Neither was run.

================================== ============ ============
figure                             run 40       run 42
================================== ============ ============
setup, worst mode (slow)           +0.162 ns    -0.196 ns (one endpoint)
hold, worst                        +0.018 ns    +0.047 ns
clock slope, typical corner        114.3 ps     132.8 ps
tck port registers in shift        1.122 ns     1.170 ns
core_clk skew, slow (own check)    0.552 ns     0.562 ns
power, workload                    88.17 mW     90.37 mW
IR drop at the workload, VDD       0.74%        0.83%
cells (sign-off count)             54,538       54,375
cell area                          1,375,596    1,382,388 um2
utilization                        53.45%       53.60%
================================== ============ ============

The tck spread in shift again comes from ``u_core.u_bsr.chain[34]`` (2.433
ns against a mean of 3.603 ns), as in run 40.

Own checks
----------

After the sign-off command, ``make signoff`` ran the project's checks and
ended with exit status 2 after 3 h 50 min of wall time. Every check passed
except the stricter antenna check::

  PASS: worst static drop 1.42% of the supply at 1.25 x the func load
  PASS: every flop took exactly 2 at-speed edges of its own clock ...
  report antenna_strict.lyrdb: 8 markers on 1 gates
    gate at (1131.57, 2232.37) um: cumulative ratio 202.2 against 200, flagged from Metal4
  FAIL: 1 gates over the antenna limit (8 markers)

The gate lies under the northern SRAM row. Which pin it is was not read in
this run. Clock insertion and skew, hold-buffer area, chains, utilization,
pad registration, scan shift, launch-on-capture and the four-state checks
on both netlists passed.
