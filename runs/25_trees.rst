Run 25: tck leaves behind the builder's own buffers, hold repaired in shift
===========================================================================

Run 24's placed database (commit 5aa5bec) was taken from the clock tree to
the antenna stage on commit 6b0d21e, 4 threads, beside run 24: the tree
stage counts the builder's ``max_length`` buffers as leaf drivers, so that
their leaves get a cluster buffer and the tck lift, and the hold stage
repairs shift after func, one corner a session. Only the timing group of
the sign-off tool was run, on the antenna-repaired database
(``signoff run signoff/pma_chip.toml --only timing -D database=5_6_antenna
-j 2``). There was no ECO, so setup and the electrical limits are those of a
database before it.

.. list-table:: Sign-off timing group, the items that the two changes aim at
   :header-rows: 1

   * - item
     - run 23
     - run 24 (trees of run 23)
     - run 25
   * - shift hold, slow corner
     - -0.40 ns, 5 endpoints
     - -0.49 ns, 6 endpoints
     - passes
   * - shift hold, fast corner
     - -0.23 ns, 8 endpoints
     - -0.28 ns, 6 endpoints
     - -0.045 ns, 8 endpoints, inside the TAP
   * - shift output setup, slow corner
     - passes
     - passes
     - -0.034 ns, bsr_extest to res_data[3]
   * - tck port registers in shift
     - 1.35 ns from the mean
     - passes
     - passes
   * - TAP clock slope, typical corner
     - 184 ps, 4 pins
     - 205 ps, 14 pins
     - 201 ps, 14 pins

The hold sessions in shift left the FIFO pointer paths with 0.075 ns at the
slow corner and 0.051 ns at the fast one on the placement estimate, and
sign-off found none of them missing after routing. The TAP now misses hold
by 0.045 ns on two state-register paths at the fast corner, which the
placement estimate did not show.

The slope misses are on the boundary-scan ring, not on the TAP: 14 cells
of ``u_bsr.chain`` share leaf nets that run a few hundred microns along the
edge of the die. A cluster buffer at the centre of such a leaf does not
shorten it. The raised tck trees also cost the EXTEST path from the
falling-edge ``bsr_extest`` register to ``res_data[3]`` its last 34 ps in
shift, where the port budget leaves half a tck period less the 10 ns
output delay.

Detailed route took 41 minutes (4 threads) and ended clean; the antenna
stage found 21 nets, then none.
