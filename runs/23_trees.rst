Run 23: pin-timed carrier inputs, scan inputs on the falling edge, lifted tck trees
===================================================================================

Run 22's netlist (same RTL, synthesis reused) was taken from the floorplan
to the antenna stage on commit 4187a50, 8 threads, with the constraints and
tree changes that run 22 asked for:

* the carrier inputs timed against the car_clk pin, as the specification
  states them, with hold made up by repair;
* scan inputs driven on the falling edge of tck ([20, 30] ns);
* a buffer at the centre of each TAP cluster whose leaf driver stood 100 um
  or more away, the tck trees raised to 3.3 ns, and early core leaves lifted
  (114 leaves in the first balancing pass).

The repair stages were those of run 22. Only the timing group of the
sign-off tool was run, on the antenna-repaired database (``signoff run
signoff/pma_chip.toml --only timing -D database=5_6_antenna -j 3``). No GDS
was made.

.. list-table:: Sign-off timing group, run 22 against run 23
   :header-rows: 1

   * - item
     - run 22
     - run 23
   * - sdc, carrier input budget
     - fails ([2.345, 6.345] ns against the pin)
     - passes
   * - shift hold at the scan inputs
     - -2.66 ns, 17 endpoints
     - passes
   * - shift hold elsewhere
     - passes
     - -0.40 ns slow, five FIFO pointer paths into their synchronizers
   * - func hold, fast corner
     - -0.50 ns (boundary-scan sample of car_clk)
     - -0.038 ns, 7 SRAM data inputs
   * - TAP clock slope, typical corner
     - 234 ps, 39 pins
     - 184 ps, 4 pins
   * - tck port registers in shift, slow corner
     - 1.48 ns from the mean
     - 1.35 ns
   * - func setup, slow corner
     - -1.03 / -83.2 ns, 131 endpoints
     - -1.28 / -113.5 ns, 179 endpoints
   * - slopes and loads over, slow corner
     - 108 and 72
     - 111 and 75

The carrier inputs needed no hold cells of their own: the repair after the
tree met them (worst hold 0.05 ns at the fast corner on the placement
estimate). Setup and the electrical limits are no better, since the repair
at global route was unchanged.

The four slow TAP pins and the early boundary-scan cell (chain[36] at
2.354 ns against a mean of 3.708 ns) share one leaf net, whose driver is a
``max_length`` buffer that the builder's own repair added 800 um away. The
tree stage looked only at ``clkbuf_*`` drivers, so this leaf got neither a
cluster buffer nor a lift. The shift hold misses appeared once the core and
carrier trees moved apart: in shift both carry tck, and the FIFO pointers
cross between them. Both are addressed in commit 6b0d21e (run 25).

Detailed route took 45 minutes and ended clean. The antenna stage found 35
nets, then 2, then none.
