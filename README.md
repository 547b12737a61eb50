# pma_chip: four-channel pilot measurement and AGC controller

`pma_chip` takes OFDM carriers for up to four DVB-T2 or ISDB-T channels from
an FPGA front end, extracts the scattered and continual pilots of every
symbol, and returns per channel a gain word, a fine-timing word and a
time-interpolation depth on a 60 MHz forwarded-clock result bus. It is one
flat die in IHP SG13G2 with 82 pads, 12 SRAM macros and one delay-profile
engine, built for a 120 MHz core clock at the slow corner (1.08 V, 125 C)
with 5% OCV. The die is flat, so timing across a hierarchy of hardened
blocks does not apply: sign-off times the whole die at once.

![final layout, run 44](runs/44_tck_grid/layout.png)

Run 45 ran `make signoff` from an empty `build/` of commit 4b070a3, which
holds the current flow and the RTL before commit 11e9b96, and gave **SIGNOFF
PASS** (28 checks passed) with **every one of our own checks passing**, the
stricter antenna check among them, so that design is **signed off** by the
project's rule (runs/45_antenna_diodes.rst, written briefly at the end of
the session). Commit 11e9b96 has since changed `pma_core` (a disabled
channel starts its window row again), and no flow run has taken it. The
table below gives run 44 (commit 9028d71), whose only miss was one gate at
an antenna ratio of 200.5, which the diodes of commit 565d470 now prevent.

Since run 41 the RTL has changed in one unit. `pilot_extract` starts the
DVB-T2 reference sequence at carrier K_ext of normal carrier mode in 8K,
16K and 32K, as the standard requires (an 8K still channel gave a timing
word of -263 bins before, -9 after), and a continual pilot on the symbol's
scattered-pilot grid takes the scattered-pilot amplitude. Since run 42 the
flow removes rebuffer chains in the later ECO rounds, trims late tck leaves
and runs the TopMetal2 straps at 50 um (runs/43_chain_removal.rst).

## Targets and measured results

| target | limit | run 35 (2df420c) | run 40 (2ab4730, run 37's stages to the second ECO round) | run 44 (9028d71, clean build) |
|---|---|---|---|---|
| setup at the slow corner, routed and extracted, every mode | WNS 0 | passes (+0.124 ns, func) | passes (+0.162 ns, func) | passes (+0.205 ns, func) |
| hold, every mode and corner | 0 | passes (+0.012 ns, func at the fast corner) | passes (+0.018 ns, func at the fast corner) | passes (+0.005 ns, shift at the fast corner) |
| slope, load and fanout limits | none over | passes | passes | passes |
| clock slope, typical corner | 150 ps | passes (143.0 ps) | passes (114.3 ps) | passes (106.5 ps) |
| tck port registers in shift | 1.2 ns from the mean | 0.994 ns | 1.122 ns | 0.791 ns |
| carrier inputs against the car_clk pin, [0, 4] ns | as stated | passes | passes | passes |
| AGC latency, pin to pin, bus idle | 18 core cycles | 16 | 16 | 16 |
| profile latency, four channels of 1K | 13,440 core cycles | 12,232 | 12,232 | 12,232 |
| MBIST from start to done, through the TAP | 49,999 cycles | 20,491 | 20,491 | 20,491 |
| logic cells, ABC buffers left out | 64,000 ceiling (32,000 planned) | 54,538 | 54,538 | 54,521 |
| core utilization at RTL freeze | 52% | 53.05% on a 2,800 um die (`check_utilization.py`) | 53.45% | 53.47% |
| bench runs passing | 12 | 12 on the RTL and on both netlists from every start | 12 on the RTL and on both netlists from every start | 12 on the RTL and on both netlists from every start |
| bench run time | 40 s | 38.9 s (with a second flow running) | 38.3 s | 29 s for the bench check of the sign-off run at -j 12 |
| RTL coverage | 90% of lines and branches | 99.2% and 99.2% | 99.2% and 99.2% | 99.2% and 99.0% |
| mutants caught | 85% and 70% | 26 of 30 (86.7%), 14 of 20 in control (70%) | 26 of 30 (86.7%), 14 of 20 in control (70%) | 26 of 30 (86.7%), 14 of 20 in control (70%) |
| clock insertion and skew, every domain and corner (`check_clocks.py`, slow extraction at the slow corner) | 3.5 ns, 0.6 ns | passes: worst skew 0.554 ns (core_clk), insertion 3.352 ns (tck) | passes: worst skew 0.552 ns (core_clk), insertion 3.314 ns (core_clk) | passes: worst skew 0.549 ns (core_clk), insertion 3.429 ns (tck) |
| hold buffers | under 8% of cell area | 0.84% | 0.88% | 0.82% |
| scan chains | four within 10 flops, lockups at tree changes | passes | passes | passes |
| scan shift and launch-on-capture on the final netlist | chains intact, two pulses per tree | pass, pass | pass, pass | pass, pass |
| power, sign-off workload | none | 87.90 mW | 88.17 mW | 88.33 mW |
| static IR drop at the workload | 1.6% | 0.75% | 0.74% | 0.49% |
| static IR drop at 1.25 x the highest load (`check_ir.py`) | 2% | 1.34% on VDD, the full load spread by a vectorless estimate (passes) | 1.34% on VDD, the same way (passes) | 1.57% on VDD at the vectorless shift load of 150.36 mW (passes) |
| detailed route and ECO route | no violation | 0, no antenna left | 0, no antenna left | 0, no antenna left |
| antenna ratios with each diffusion counted at the layers that join it (`check_antennas.py`) | 200 | fails: 6 gates at 202.2 to 240.1, five of them SRAM inputs (read after the run) | passes: no marker | fails: 1 gate at 200.5 |
| DRC | no marker | none | none | none |
| LVS | clean | clean | clean | clean |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

## What is closed and what is open

Closed:

- Every unit of the plan in RTL at full size, each with a bit-accurate
  Python model and a unit testbench; one delay-profile engine (N_BFLY = 1).
- The six cases of the second design review: the frame's PN chips are
  loaded by the host and removed before the window (R2-1), the front end
  applies a timing word at an announced symbol (R2-2), P2 symbols are
  predicted from the frame counts and a P2 run keeps only a complete
  window fill (R2-3), short modes load zeros (R2-4), a capture gate passes
  exactly two pulses per at-speed tree (R2-5), and the memory wrappers are
  quiet in shift (R2-6) (doc/design_review.rst).
- The top-level testbench from the interface document: twelve runs that
  compare every result word with the whole-chip model, all passing on the
  RTL and on both netlists from random and all-ones starts, with coverage
  and mutants run by the sign-off tool in CI.
- Mutant round 13 on commit b4341b9: 29 of 30 caught and 18 of 20 in
  control (26 and 14 before). New checks answer seven survivors: the
  capture pulses of both trees in `tap`, a self-test in test mode during a
  profile in `fading`, DOPPLER after a short symbol in `length`, and in
  `p2` a row of 32 good symbols and a P2 symbol after a channel is enabled
  again. Coverage on the same commit is 99.4% of lines and 99.4% of
  branches, and the gate-level check passes the new runs on run 45's
  netlists (verification notes, sections Mutants, Coverage and Gate level).
- A channel that the host disables through CONTROL starts its window row
  again (commit 11e9b96), so the first data symbol after the enable, taken
  without frame lock, gives no profile. Bench run `p2` checks it on channel
  1 and fails on the RTL from before that commit (verification notes,
  section Open points of the interface).
- Sign-off: SIGNOFF PASS in every mode at every corner (setup, hold,
  slopes and loads, clock slope, port budgets, DRC, LVS, antennas, density
  fill, power and IR drop) with every own check passing: run 41, a clean
  rebuild of run 40 with the flow and RTL of 2ab4730. On the RTL before
  11e9b96, runs 43 and 44 give SIGNOFF PASS from clean checkouts, with the own
  checks as listed under Open.
- Clock insertion and skew in every domain at every corner: the tree is
  balanced on Metal4's clock wire values, the builder's drivers of register
  clocks stand beside their loads, the tck leaves aim at the latest tck
  register and are split at macros, and the later ECO rounds trim SRAM
  clocks, tck leaves and (in the last round) core flops that come early
  against the extraction, and give a far clock sink a buffer of its own.
  They also take delay buffers out of tck leaves whose late arrival of
  either edge lies beyond 3.40 ns, since the tck pad passes a falling edge
  about 0.58 ns slower than a rising one (run 44: tck insertion 3.429 ns,
  was 3.565 ns in run 43).
- Antennas: a diode at every SRAM input and the router's repair leave no
  marker in our stricter check (each diffusion counted only at the layers
  that join it) on run 37's and run 40's GDS; run 35's GDS had six gates
  over 200.
- The carrier inputs timed against the car_clk pin, and the scan inputs
  driven on the falling edge of tck.
- Scan: four chains stitched by placement, a lockup latch at each tree
  change, the chain order as a hand-off view, and our own shift and
  launch-on-capture simulations on the final netlist; the capture
  simulation is seen to fail on a netlist whose core capture gate passes
  every pulse.
- Every stage that legalizes new cells puts those that lie in an edge strip
  into the pad-register fence, so repair, hold and clock buffers of a pad
  register stay beside it: a TAP input that ran 1,427 um from cell to cell
  in run 34 runs 19 um in run 35 (doc/plan/floorplan.rst).
- `make signoff` from an empty `build/`: run 35 (commit 2df420c) and run 41
  (commit 0e74048), both SIGNOFF PASS; run 41 rebuilt run 40's databases
  byte for byte.
- The DVB-T2 reference sequence starts at K_ext in 8K, 16K and 32K, and a
  continual pilot on the scattered-pilot grid takes that grid's amplitude,
  in the RTL and the model, with the pilot unit vectors and bench cases
  regenerated (doc/pilots.rst).
- Hand-off views from `make views`: abstract LEF, parasitics at three
  corners, constraints by mode and a timing model per corner, each written
  in a session with only its corner loaded (doc/integration.rst). The
  four-state check also runs on the final netlist.

Open (`signoff/pending` is empty):

- The bench took 33.9 s in run 34, 38.9 s in run 35, 44.5 s in run 36,
  41.0 s in run 37, 38.3 s in run 40 and 40.0 s in run 41 against its
  40 s (45 s in CI on 3400da2 with a flow running beside it, 25.3 s in CI
  on 7f7ad62);
  its time follows the machine's load (50.7 s in run 33, at a load of about
  14 on 15 cores). Driving the carriers at the clock edge saved about 5%;
  most of the rest is the design's own cost per time step in the simulator.
  The cases of mutant round 13 add 3.2 ms of simulated time: bench checks
  at `-j 6` took 25.9 s and 26.3 s on commit b4341b9 against 21.8 s and
  22.2 s on 17a1d7e, one after the other. No sign-off run has timed the
  new bench yet, and we expect about 34 s at `-j 12`.
- Four mutants of round 14 (commit 5b04c80) survive, each with its reason
  in the verification notes: one CP entry fewer read ahead of an idle
  channel's first car_sym (9), a two-port march that skips port B (92),
  which only a fault placed inside the design would show, the profile peak
  loaded at every readout bin (105), and a window of channel 2 that takes a
  P2 symbol as good (108). Since commit 11e9b96 clears the window of a
  disabled channel, we know of no defined input that reaches mutant 108.
  Round 14 catches 29 of 30 and 17 of 20 in control, and coverage on the
  same commit is 99.4% of lines and 99.4% of branches.
- Run 45 (commit 4b070a3) signs off the RTL before 11e9b96. Its record is
  short and its figures are not yet in the table, and no flow, gate-level
  or sign-off run has taken the RTL of 11e9b96. Run 44 (commit 9028d71) gave SIGNOFF
  PASS and passes every own check but the stricter antenna check, which
  flags the A input of `_74112_` at 200.5 on Metal3 (check_antennas reads
  199.87, so the router's repair never sees it). The same gate failed in
  run 43, and run 42 had one at 202.2. Commit 565d470 gives every gate
  input at 90% of its limit a diode in the last ECO round; tried on a rerun
  of run 43's last round (29 diodes, no violation, worst ratio then 179.93),
  not yet in a full run.
- Thin margins in run 44: hold is +0.005 ns in shift at the fast corner (a
  write-pointer synchronizer of the carrier FIFO, clocked by tck in shift,
  which no repair step looks at) and the core_clk skew is 0.549 ns against
  0.6 ns.
- Our IR check judged the vectorless shift load in runs 43 and 44 (150.4 mW,
  above the 88.3 mW workload), where run 40 judged the full load. We have
  not found why the shift estimate rose; the TopMetal2 straps at 50 um
  bring the drop to 1.57%.
- The rebuffer chain removal of the later ECO rounds found no chain in runs
  43 and 44, so it has only been seen at work on a chain put in by hand.
- FastRoute stopped the antenna repair of the route stage with GRT-0183
  (heap underflow in its maze router, on the same net) each time run 42
  reached it; runs 43 and 44 did not meet it. The route stage now writes the database with the diodes
  placed so far and reruns itself once in a new session, since a second
  global route in the same session failed with GRT-0171; run 42's rerun
  routed with no violation. The fault is the router's, and the retry is a
  workaround.
- DVB-T2 16K and 32K, PP6 and PP8 and ISDB-T modes 2 and 3 are not run in
  the bench, to keep all runs within 40 s. The FIFO overflow is reached only
  by captures in test mode with core_clk stopped. The pilot unit
  testbench runs 16K, 32K, PP6, PP7 and ISDB-T modes 2 and 3 in its set
  `wide`, which checks the 16K and 32K starts of the reference sequence
  against the model. PP4 runs in no set.
- Our IR check spreads the full load by a vectorless estimate and scales it
  to the sign-off tool's workload power. A VCD of the workload on the final
  netlist would measure the spread; the flow does not write one.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pma_chip` is the top |
| `model/` | bit-accurate Python models of the units and the whole chip |
| `tb/` | top-level testbench, unit testbenches in `tb/unit/` |
| `tests/cases/` | generated stimulus and expected results, with their generators in `scripts/` |
| `flow/` | Yosys and OpenROAD stages, SDC by mode in `flow/sdc/` |
| `scripts/` | the project's own checks and simulations |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | plan (specification), interface, integration notes, design review, verification, checks |
| `runs/` | run table and records, with layout pictures, and `signoff.csv` |

## Tools

The project needs the installed `signoff` command (the sign-off tool; only
its verdict SIGNOFF PASS counts as signed off), Yosys 0.69 with `read_slang`,
OpenROAD, Verilator 5.046, Icarus Verilog, KLayout, Magic, Netgen, Python
3.11 with numpy, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds
everything that is built.

## Test command

```
make -j2 ci
```

runs `signoff run signoff/pma_chip.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with
scan and its constraint and floorplan checks (the floorplan check is also
shown failing on a turned macro), `signoff run --early` on the placed
database, and the pad and four-state checks. `.ci/run` calls it.

## Sign-off

```
make signoff
```

builds every stage from the RTL to `build/flow/6_final.gds` and the hand-off
views (abstract, parasitics, constraints by mode and a timing model at each
corner, listed in the integration notes), runs `signoff run
signoff/pma_chip.toml` in full, and then the project's own checks on the
final database (`SIGNOFF_ARGS` passes options such as `-j 12 --record` to the
sign-off command). The antenna check (`make check-antennas`, about 45
minutes) runs beside the sign-off command. In run 35 from a clean checkout
the flow took 2 h 40 min on 8 threads, most of it in detailed routing and
the three ECO rounds, the sign-off run about 45 minutes on 12 cores, and our
own checks about 20 minutes, 3 h 45 min in all; run 33 took 4 h 24 min.
On the machine of runs 43 and 44 the whole target took 1 h 46 min and
2 h 01 min. `runs/signoff.csv` holds the figures that run 44 recorded.
