# pma_chip: four-channel pilot measurement and AGC controller

`pma_chip` takes OFDM carriers for up to four DVB-T2 or ISDB-T channels from
an FPGA front end, extracts the scattered and continual pilots of every
symbol, and returns per channel a gain word, a fine-timing word and a
time-interpolation depth on a 60 MHz forwarded-clock result bus. It is one
flat die in IHP SG13G2 with 82 pads, 12 SRAM macros and one delay-profile
engine, built for a 120 MHz core clock at the slow corner (1.08 V, 125 C)
with 5% OCV. The die is flat, so timing across a hierarchy of hardened
blocks does not apply: sign-off times the whole die at once.

![final layout, run 58](runs/58_shift_hold/layout.png)

Run 58 gave **SIGNOFF PASS** at commit aca3157 (runs/58_shift_hold.rst).
It ran `make signoff` on a copy of run 57's build folder: run 57 built
commit 309086f from an empty `build/` and failed sign-off on hold in shift
alone (-0.024 ns at the fast corner), and aca3157 adds the flow stage
`7_shift_hold` after the ECO rounds, so run 58 redid that stage and the
ones after it and no stage before. Every one of our own checks passed on
run 58's database. The figures below come from run 58. Later commits change
documents and run records only.

Since run 56 the core ring is 4.5 um lines 5.0 um apart, for the kit's rule
TM2.bR (`pma_chip:drc:rule/TM2.bR`), which the 6 um lines 2 um apart broke
on the bottom and top sides, and which our own check now measures; the
bench runs ISDB-T modes 2 and 3 across their segment boundaries; and sign-off
plants an eighth fault, a mode-3 segment one carrier long.

The design holds the RTL mends of eight faults found in the design of runs
49 and 50, and the mends of a third design review round (Design review,
section Third round). Each of the eight has a test that fails on the RTL
of commit 9764ce1 (Top-level verification, sections Cases of the RTL mends
and Failures on the RTL of commit 9764ce1). The drop of profiles at a
timing move has a case that fails on the RTL of commit eca03b5, and the
reset gating of the memory requests is covered by timing alone. The three
timing ECO rounds of `flow/scripts/7_eco.tcl` and the shift-hold stage of
`flow/scripts/7_shift_hold.tcl` are stages of every build.

## Targets and measured results

| target | limit | run 56 (5f1be2e, sign-off at 75bdfa5) | run 58 (aca3157, on run 57's build of 309086f) |
|---|---|---|---|
| setup at the slow corner, routed and extracted, every mode | WNS 0 | passes (+0.182 ns) | passes (+0.173 ns) |
| hold, every mode and corner | 0 | passes (+0.023 ns) | passes (+0.049 ns; shift +0.056 ns at the fast corner, run 57 -0.024 ns) |
| slope, load and fanout limits | none over | passes | passes |
| clock slope, typical corner | 150 ps | passes (130.6 ps) | passes (117.1 ps) |
| tck port registers in shift | 1.2 ns from the mean | passes (1.149 ns) | passes (1.123 ns) |
| carrier inputs against the car_clk pin, [0, 4] ns | as stated | passes | passes |
| AGC latency, pin to pin, bus idle | 18 core cycles | 16 | 16 |
| profile latency, four channels of 1K | 13,440 core cycles | 12,232 | 12,232 |
| MBIST from start to done, through the TAP | 49,999 cycles | 20,491 | 20,491 |
| logic cells, ABC buffers left out | 64,000 ceiling (32,000 planned) | 54,710 | 54,708 |
| core utilization at RTL freeze | 52% | 53.65% | 53.64% |
| bench runs passing | 12 | 12 on the RTL and on both netlists from every start | 12 on the RTL and on both netlists from every start |
| bench run time | 40 s | 56 s beside the other checks (the tool notes it) | under 40 s (no note; `rtl_simulation_s` 33.8 s) |
| RTL coverage | 90% of lines and branches | passes (99.3% and 99.2%) | passes (99.3% and 99.2%) |
| mutants caught | 85% and 70% | 28 of 30, 17 of 20 in control | 28 of 30, 17 of 20 in control |
| planted faults caught (sign-off `faults`) | every one | 7 of 7 | 8 of 8 |
| clock insertion and skew, every domain and corner (`check_clocks.py`) | 3.5 ns, 0.6 ns | passes: worst skew 0.542 ns (core_clk), insertion 3.303 ns (core_clk) | passes: worst skew 0.542 ns (core_clk), insertion 3.293 ns (core_clk) |
| hold buffers | under 8% of cell area | 0.79% | 0.79% |
| scan chains | four within 10 flops, lockups at tree changes | passes | passes |
| scan shift and launch-on-capture on the final netlist | chains intact, two pulses per tree | pass, pass | pass, pass |
| power, sign-off workload | none | 88.75 mW | 88.75 mW |
| static IR drop at the workload | 1.6% | passes (0.49%) | passes (0.56%) |
| static IR drop at 1.25 x the highest load (`check_ir.py`) | 2% | 1.21%, MBIST load of 132.20 mW | 1.37%, MBIST load of 132.22 mW (the narrower ring; limit 2%) |
| BSDL file against the RTL driven at its pins (`check_bsdl.py`) | no difference | passes | passes |
| BSDL pad numbers against the final pad ring (`check_pin_map.py`) | no difference | passes | passes |
| detailed route and ECO route | no violation | 0 | 0 |
| antenna ratios with each diffusion counted at the layers that join it (`check_antennas.py`) | 200 | passes: no marker | passes: no marker |
| TopMetal2 space beside lines wider than 5.0 um, TM2.bR (`check_tm2_space.py`) | 5.0 um over runs of more than 50 um | fails: two markers, ring lines 2.00 um apart (the check came later, and read them on a GDS of the power-grid stage with that ring) | passes |
| DRC (sign-off, the kit's deck) | no marker | none | none |
| LVS | clean | clean | clean |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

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
  quiet in shift (R2-6) (Design review).
- The top-level testbench from the interface document: twelve runs that
  compare every result word with the whole-chip model, all passing on the
  RTL and on both netlists from random and all-ones starts, with coverage
  and mutants run by the sign-off tool in CI. Mutant round 14 (commit
  5b04c80) caught 29 of 30 and 17 of 20 in control, and round 15 (run 49)
  28 of 30 and 17 of 20, because a proof of equivalence did not finish in
  time (see Open); round 14's new checks cover
  the capture pulses of both trees (`tap`), a self-test raised into test
  mode during a profile (`fading`), DOPPLER after a short symbol
  (`length`), a row of 32 good symbols and a channel disabled in
  mid-symbol (`p2`) (Top-level verification, section Mutants).
- A channel that the host disables through CONTROL starts its window row
  again (commit 11e9b96, RTL and model), so the first data symbol after the
  enable, taken without frame lock, gives no profile, as the interface
  document requires. Bench run `p2` checks it and fails on the RTL from
  before that commit.
- After an ingress reset every channel drops carriers until its own next
  car_sym, so the cut symbol ends there with a length error and no words
  (RTL since commit 93dd39e, and the model). Until a channel's first
  gain word after a reset GAIN reads AGC_LOOP[31:16] as it stands (RTL, and
  the model since the same commit). Bench run `resets` checks both. It fails
  on the RTL of commit ab5d6d7 for the first and with run files from that
  commit's model for the second (Top-level verification, section Points
  settled in the interface).
- The interface document gives the reset values of the registers, the
  release of every reset in clock edges, the boundary-scan cell order and
  the rules for the first profile, the AGC after a cut symbol and DOPPLER
  after a channel reset, as the RTL and the model agree on them. The
  verification notes say which of them the bench checks and which it only
  assumes (Top-level verification, section Points settled in the
  interface).
- The pilot unit testbench runs every DVB-T2 pattern: 1K PP4 and the window
  writes of 2K PP2 with frame counting run in its set `short` (commit
  00d680a), which fails on an altered expected SP and on six altered RTL
  copies that passed every set before (Pilot extraction and SP window).
- Eight faults of the RTL of runs 49 and 50, each mended at its cause with
  a test that fails on that RTL (Top-level verification, section Cases of
  the RTL mends): a left-out P2 symbol restarts the window row (`isdbt`); a
  channel reset or a cleared enable bit drops the channel's profiles
  waiting or under way, and the move count goes on through them (`isdbt`);
  the engine reset drops a record that steer has not sent, and the
  long-symbol mark belongs to the long symbol's own profile (`resets`); a
  CP read after an escape never takes the cycle of a due write (`echo`); a
  write of both MBIST_CTRL bits is one start whichever request line
  resolves first (`mbist_ctrl_tb +request_skew`); the core reset asserts at
  a core_clk edge, so no reset moves the CP or SP memory pins between
  edges (a pin-change assertion in the memory wrapper, `resets`, `mbist`,
  `tap`); and the BIST_EN guard assertions pause in the chip reset
  (`mbist`). The interface document and the plan state the new rules, and
  twelve corrections and gaps of those documents are settled.
- Third design review round on the changed rules (Design review): a timing
  word drops every other profile of its channel measured before the move
  (`length`), each requester's CP and SP memory request is cut by its own
  reset through a timed path, and host, receiver and board rules around
  rst_n (least low time of five core periods, channels kept disabled after
  rst_n, a self-test not cut by rst_n, the result bus ignored in reset).
- Sign-off of the current design: run 58, SIGNOFF PASS in every mode at every corner (setup, hold, slopes and loads, clock slope, port budgets, DRC, LVS, antennas, density fill, power and IR drop, the bench on the RTL and both netlists, coverage, mutants and planted faults) with every own check passing. Run 56 signed off the same RTL with the earlier ring, runs 49 and 50
  the RTL before the mends, runs 35, 41, 45, 47 and 48 earlier RTL, and
  runs 41 and 48 rebuilt the databases of runs 40 and 47 byte for byte.
- `pma_chip:drc:rule/TM2.bR`, TopMetal2 space beside a line wider than
  5.0 um over a run of more than 50 um: the core ring's 6 um TopMetal2
  lines, 2 um apart along the bottom and top sides, broke it at (1400.16,
  331.20) and (1400.16, 2466.00) in run 56 and in every earlier run (the
  ring's settings date from the first flow commit), though the sign-off DRC
  passed them. The ring is now 4.5 um lines 5.0 um apart with the same
  outer and inner edges, so the pad rails and straps join it as before. The
  kit's deck, as the installed KLayout runs it, gives no marker for this
  rule, so our own check `check_tm2_space.py` measures it on the final GDS
  in `make signoff` (passing in runs 57 and 58) and is seen to fail on a
  generated GDS in `make ci` (Project checks, section TopMetal2 beside wide
  lines).
- Hold in shift after routing: the stage `7_shift_hold` after the ECO rounds
  puts a delay cell in front of each shift endpoint under 0.05 ns of hold at
  the fast corner whose setup slack is at least 1.0 ns in every mode (Clock
  trees, section Hold in shift after routing). Run 57, without it,
  missed by 0.024 ns; run 58 closed shift hold at +0.056 ns.
- ISDB-T modes 2 and 3 across their segment boundaries in the top-level
  bench (`isdbt`, 700 and 1,000 carriers): a segment of mode 2 or 3 one
  carrier long, which the twelve runs of commit 9ff747c passed, fails it
  at the timing word (Top-level verification, section Segment boundaries of
  modes 2 and 3).
- Eight planted faults, which the sign-off tool puts into a copy of the
  project and which must each fail a named run or check: a stuck cell of
  the 512x32 memories, a stuck read bit of port B of the 256x32 banks,
  BIST_EN falling with no guard cycle, the engine's peak cleared in
  mid-readout, ISDB-T mode-3 segments one carrier long, an inverter after
  a pad, a reset and an SRAM enable disturbed in shift, and an open core
  capture gate. Runs 57 and 58 caught all eight, runs 49 and 56 the seven
  other ones (Top-level verification, section Planted faults).
- Clock insertion and skew in every domain at every corner: the tree is
  balanced on Metal4's clock wire values, the builder's drivers of register
  clocks stand beside their loads, the tck leaves aim at the latest tck
  register and are split at macros, and the later ECO rounds trim SRAM
  clocks, tck leaves and (in the last round) core flops that come early
  against the extraction. They also take delay buffers out of tck leaves
  whose late arrival of either edge lies beyond 3.40 ns, since the tck pad
  passes a falling edge about 0.58 ns slower than a rising one.
- Antennas: a diode at every SRAM input before global routing, the router's
  repair, and in the last ECO round a diode beside every gate input at 90%
  of its limit or more leave no marker in our stricter check (each
  diffusion counted only at the layers that join it) in runs 45, 47, 49,
  56, 57 and 58.
- IR drop: the TopMetal2 straps run at 50 um, and our IR check takes every
  load's activity from a VCD of the final netlist: the scan shift
  simulation for the shift load, and the bench runs `workload` and `mbist`,
  traced with Verilator's `-fno-localize` (which avoids the internal error
  that stopped tracing before), for the full and MBIST loads. In run 58 the
  MBIST load (132.22 mW, 46.55 mW of it in the macros) is above the full
  load (88.75 mW) and the shift load (65.35 mW), and its drop at 1.25 times
  is 1.37% of the supply (1.21% in run 56, with 6 um ring lines), so all 12
  macros are tested at once (Project checks, sections Activity runs and IR
  drop).
- The carrier inputs timed against the car_clk pin, and the scan inputs
  driven on the falling edge of tck.
- Scan: four chains stitched by placement, a lockup latch at each tree
  change, the chain order as a hand-off view, and our own shift and
  launch-on-capture simulations on the final netlist; the capture
  simulation is seen to fail on a netlist whose core capture gate passes
  every pulse.
- Every stage that legalizes new cells puts those that lie in an edge strip
  into the pad-register fence, so repair, hold and clock buffers of a pad
  register stay beside it (Floorplan).
- The DVB-T2 reference sequence starts at K_ext in 8K, 16K and 32K, and a
  continual pilot on the scattered-pilot grid takes that grid's amplitude,
  in the RTL and the model (Pilot extraction and SP window).
- Hand-off views from `make views`: abstract LEF, parasitics at three
  corners, constraints by mode and a timing model per corner, each written
  in a session with only its corner loaded (Integration notes). The
  four-state check also runs on the final netlist.
- A BSDL file for board test, written from the RTL, the pad ring and the
  tck constraint (`make bsdl`, also in `make views`), and our own check
  that simulates the RTL from its pins against it (`make check-bsdl`, in
  `make ci` and `make signoff`). It passed in run 56 and fails on a copy
  with two cells swapped, and on the RTL of commit 9764ce1 through the
  memory wrapper's pin-change assertion, since it now reads the RTL's own
  assertion failures (Project checks, section BSDL file).

Open (`signoff/pending` is empty):

- Mutants surviving with reasons only, none proved by us: one CP entry
  fewer read ahead of an idle channel's first car_sym (9), a two-port
  march that skips port B (93), which a good memory cannot show (the
  planted port B fault is caught with the design as it is), and the profile
  peak loaded at every readout bin (106), which equals the design while the
  peak holds through a readout, as an assertion now checks in every bench
  run. Control mutant 109 (channel 2 takes a P2 symbol as good) has no
  defined input that we know of. Mutant 8, proved equivalent by the tool in
  runs 47 and 48 and in the CI run of commit 392060b, is left undecided
  within the tool's time in most runs since the RTL of commit 93dd39e (run
  56 and the CI run of 5f1be2e among them), so it counts as a survivor. We
  have not found why.
- Margins in run 58: setup +0.173 ns, hold +0.049 ns, and the tck port
  registers in shift spread 1.123 ns from their mean against 1.2 ns. The engine's path
  from the transform write data to the peak register crosses two banks
  whenever the placer splits the engine between the two butterfly
  channels; run 55 missed it by 1.1 to 1.4 ns that way before the compares
  were put side by side (runs/55_peak_split.rst). Hold in shift is repaired
  before routing and again after the ECO rounds, not by the ECO rounds
  themselves, whose clock trims move it.
- Run 58 is not a build from an empty `build/`: it ran on a copy of run
  57's build folder (commit 309086f, built from empty), in which only the
  stage `7_shift_hold` and the stages after it are new, and that stage's
  output came from a trial in run 57's folder with the same script and
  settings. A build of commit aca3157 from an empty folder has not been run.
- TM2.bR is measured by our own check, because the kit's deck as run here
  gives no marker for it; the sign-off DRC does not show it.
- Weak points of the new cases, each listed in the verification notes: no
  car_sym reaches a channel while it is in reset in the move-count case, so
  a count that stops while the channel is off would pass; the disabled-
  channel version of that case, a profile still waiting for the engine at
  a timing word, and a clear just before a word leaves are not run; the
  engine-reset sweep samples the cycles around a record; the reset edge of
  the reset-in-writes case was probed on a different stream position than
  the merged run's; `request_pair_skew` never runs, since `mbist_ctrl_tb`
  runs in Icarus; the model decides drops at a timing move about 650 core
  cycles later than the chip. The host, receiver and board rules around
  rst_n are stated, not checked. The reset gating of the memory requests
  is covered by timing; a check that MEN is constant 0 in each reset was
  run on a synthesized netlist outside the repository only.
- The twelve bench runs took 45 to 69 s in all on a loaded machine, and
  56 s in run 56, above the 40 s that the sign-off tool asks for (it notes
  this and does not fail). On this session's machine, with the segment case
  added, runs 57 and 58 and the CI run of commit 4b10be7, alone on the
  machine, printed no such note (`rtl_simulation_s` 35.9 s in that CI run);
  the CI runs of commits 309086f and aca3157, each beside a flow or
  sign-off run, noted 56 s and 45 s. The margin under 40 s is thin.
- We have not traced why the vectorless shift estimate put 32.78 mW in the
  clock network where the shift VCD gives 11.52 mW. Each measured load
  comes from one seed and one window of its run.
- The rebuffer chain removal of the later ECO rounds found no chain in
  runs 43 to 49, so it has only been seen at work on a chain put
  in by hand.
- FastRoute stopped the antenna repair of the route stage with GRT-0183
  (heap underflow in its maze router) each time run 42 reached it; later
  runs did not meet it. The route stage then writes the database with the
  diodes placed so far and reruns itself once in a new session. The fault
  is the router's, and the retry is a workaround.
- DVB-T2 16K and 32K and PP6 and PP8 are not run in the top-level bench,
  to keep its run time down, and ISDB-T modes 2 and 3 run there only over
  their first 700 and 1,000 carriers, one profile each; the pilot unit
  testbench runs them all. The FIFO overflow is reached only by captures in
  test mode with core_clk stopped.
- Two points of the TAP are outside IEEE 1149.1 and stated in the BSDL
  file and the integration notes: tdo is never high-impedance, and the
  IDCODE manufacturer field is 0, not a JEDEC code. The branch
  `tdo-three-state` puts tdo on `sg13g2_IOPadTriOut30mA` with an enable
  flop and checks it in the bench, the unit bench, the four-state, BSDL and
  pad checks. Its build, run 51, failed sign-off: one net with partial
  parasitics (LVS clean), hold -0.050 ns in shift and -0.023 ns in func,
  and a tck port spread of 1.225 ns. The third ECO round had trimmed 6,683
  of 9,523 core flops (8,828 buffers, 17 mW more) against a single late
  flop at 3.223 ns (runs/51_tdo_three_state.rst). Main now bounds that
  trim (commit aa9e7a3; in run 56 it trimmed 24 flops and its reference did
  not move); the branch, which predates the RTL mends, has not been built
  again.
- Run 53's own checks after the pin map check (clocks to antennas) had not
  ended when it was recorded, and their results were lost with that
  machine's build folder; those of runs 56 to 58 passed. Run 57's clock
  check read the extraction of the shift-hold trial against run 57's final
  database, because its checkout's Makefile was replaced while its own
  checks ran (the clock nets are the same in both).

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
3.11 with numpy and the klayout module, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds
everything that is built.

## Test command

```
make -j2 ci
```

runs `signoff run signoff/pma_chip.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with
scan and its constraint and floorplan checks (the floorplan check is also
shown failing on a turned macro), `signoff run --early` on the placed
database, the pad and four-state checks, the BSDL check (also shown
failing on a BSDL file with two cells swapped), and the pin map check on
the placed database (also shown failing on two BSDL files with pad numbers
exchanged), and the failures of the antenna check on a hand-written report
and of the TopMetal2 space check on a generated GDS. `.ci/run` calls it.

## Sign-off

```
make signoff
```

builds every stage from the RTL to `build/flow/6_final.gds` and the hand-off
views (abstract, parasitics, constraints by mode, a timing model at each
corner and the BSDL file, listed in the integration notes), runs `signoff run
signoff/pma_chip.toml` in full, and then the project's own checks on the
final database (`SIGNOFF_ARGS` passes options such as `-j 12 --record` to the
sign-off command). The antenna check (`make check-antennas`, about 45
minutes) runs beside the sign-off command, and the scan shift simulation
records the VCD that the IR check reads, as the activity runs on the final
netlist record those of the workload and MBIST loads. On this machine the
whole target took 2 h 05 min in run 47, with the flow on eight threads and
the sign-off run on 12 cores; in run 49 the flow took 1 h 21 min and the
sign-off command with our own checks 59 min, and run 50 took 2 h 10 min
as one command. Run 56 took 2 h 21 min as one command, with a CI run beside
it for part of the time, and run 57, on another machine, 2 h 27 min; run
58, which redid only the stages from `7_shift_hold` on, took 1 h 25 min. `runs/signoff.csv` holds the figures that the
sign-off runs recorded.
