Run 51: three-state tdo, failed sign-off
=======================================

Why
---

IEEE 1149.1 asks for tdo to float outside Shift-IR and Shift-DR, and the
design drove it low there, which the BSDL file had to state as a design
warning. Commit 2e44678 put tdo on ``sg13g2_IOPadTriOut30mA`` with an enable
flop on the falling tck edge, and later commits on the same line taught
the bench, the unit bench, the four-state check, the BSDL check and the pad
checks the new rule (commits 1328ad9 to e6b31c2). The netlist gained one
flop and the pad changed, so the design needed a full build.

What was run
------------

``make signoff SIGNOFF_ARGS="-j 12 --record"`` from an empty build at
commit e6b31c2 stopped in the second ECO round::

  [WARNING STA-0363] pin 'tdo' not found.
  Error: 7_eco.tcl, 416 TypeError in method 'sta_to_db_pin', argument 1 of type 'Pin *'

The three-state pad passes a 2.64 ns slope to the port ``tdo``, above the
2.0 ns that the second round uses to find nets to mend, and the round took
the port for a pin. Commit d75ef4a left ports out of that list, as the
outside pad pins already were, and ``make signoff`` went on in the same
build from the first ECO round (the stages before it have no input from
that script).

Results
-------

::

  FAIL  parasitics   0 of 3 items passed, 287 s
        fail slow_1p08V_125C: 1 of 84590 loaded nets have no or partial parasitics (unrouted or open?): net26022
  FAIL  slack        70 of 75 items passed, 317 s
        fail hold/func/slow_1p08V_125C: -0.022695 ns (at least 0), u_core.bist_tp_a_din[1]_reg/Q to u_core.u_tb_mem[1].u_bank[0].u_ram.u_macro/B_BIST_DIN[25]; 5 of 21750 endpoints miss, by 0.08965 ns in all
        fail hold/shift/fast_1p32V_m40C: -0.049546 ns (at least 0), u_core.u_car_ingress.u_write_sync.d[2]_reg/Q to u_core.u_car_ingress.u_write_sync.gen_bit[2].u_stage1/D; 7 of 20366 endpoints miss, by 0.1713 ns in all
  FAIL  clocks       28 of 29 items passed, 714 s
        fail port_skew/shift/slow_1p08V_125C/tck: 1.2246 ns (at most 1.2), u_core.u_bsr.chain[36]_reg/CLK at 2.495, mean 3.719; 3 of 17 port registers over
  PASS  lvs          25 of 25 items passed, 2054 s
  PASS  faults       7 of 7 items passed, 542 s
  SIGNOFF FAIL pma_chip (not signed off): 27 passed; failed: parasitics, slack, clocks; not applicable: frozen, rebuilt, levels, record

The bench, gate-level runs, coverage, mutants (29 of 30 and 17 of 20, mutant
8 proved equivalent), electrical, DRC and LVS passed, as did the own
checks that had ended when this record was written (pads, four-state on
the RTL and the final netlist, BSDL, pin map, clocks, hold buffers, chains,
utilization). LVS is clean, so net26022 is connected in the layout, and we
have not found why the extraction left it partial.

Cause
-----

The final netlist holds 21,090 buffers against 12,110 in run 50, and 8,828
of the extra ones are ``clkbuf_trim_3_*``, the trims that the third ECO
round puts ahead of core flops that come early::

  clock trim: 9523 core flops, 6683 early      (run 50: 3 early)
  clock trim buffers: 8828                      (run 50: 3)

The round measures each core flop against the latest one less the allowed
spread, and the latest core flop arrived at 3.223 ns in run 51 against
2.991 ns in run 50. One late flop therefore moved the goal for all of them.
The trims raised the cell area by 5.1% (utilization 53.41% to 54.99%) and
the power of the sign-off workload from 87.99 to 105.18 mW, and the
reshaped core tree is the likely source of the hold and port spread misses,
whose margins in run 49 were +0.002 ns and 0.081 ns. On the database that
the third round starts from (``5_7_eco.odb`` with its slow extraction),
``report_clock_latency -clock core_clk`` names the latest core flop::

  run 51:  3.41 network latency u_core.mbist_fail_map[10]_reg/CLK
  run 50:  3.17 network latency u_core.u_pilot_extract.g_chan[0].u_cp.next_value[11]_reg/CLK

That flop sits at (1003, 327) um beside the self-test controller. We have
not traced why its clock comes 0.24 ns after run 50's latest.

========================== ============= =============
figure                     run 50        run 51
========================== ============= =============
setup, slow corner         +0.224 ns     +0.134 ns
hold, worst                +0.002 ns     -0.050 ns
tck port spread in shift   1.119 ns      1.225 ns
buffers in the netlist     12,110        21,090
utilization                53.41%        54.99%
power, sign-off workload   87.99 mW      105.18 mW
========================== ============= =============

What followed
-------------

The three-state tdo and everything that depends on it stay on the branch
``tdo-three-state``. Main went back to the RTL, flow, bench and checks of
da3a21d (commit c474bba), which runs 49 and 50 signed off, and keeps the pin
map check. The next attempt needs the third round's core trim bounded, so
that one late flop cannot set the goal for every flop (either trim against
a goal that a few late flops do not move, or treat those few first), and
then a build of the branch from an empty folder.
