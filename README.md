# pma_chip: four-channel pilot measurement and AGC controller

`pma_chip` takes OFDM carriers for up to four DVB-T2 or ISDB-T channels from
an FPGA front end, extracts the scattered and continual pilots of every
symbol, and returns per channel a gain word, a fine-timing word and a
time-interpolation depth on a 60 MHz forwarded-clock result bus. It is one
flat die in IHP SG13G2 with 82 pads, 12 SRAM macros and one delay-profile
engine, built for a 120 MHz core clock at the slow corner (1.08 V, 125 C)
with 5% OCV. The die is flat, so timing across a hierarchy of hardened
blocks does not apply: sign-off times the whole die at once.

![final layout, run 31](runs/31_clock_trim/layout.png)

The design is **not yet signed off** by the project's rule, which asks for
SIGNOFF PASS from one `make signoff` on a clean checkout. This checkout
holds the RTL, the testbench, the constraints by mode and the whole flow
from a clean checkout to GDS (`make signoff`), with scan chains, designed
clock trees, detailed routing, three ECO rounds after routing, the seal
ring and density fill on a 2,800 um die. Run 32's database gave **SIGNOFF
PASS** (28 checks passed) and passed every one of our own checks (the IR check by a vectorless
spread of the load). It was
built by the flow of commit 4589a90 up to the first ECO round (run 29), the
second round of commit ee61a42 (run 31) and the third round of commit
00bfebc (run 32), the last two run by hand on the database before. Run 26 was the
last `make signoff` from a clean checkout (commit b14038d, SIGNOFF OPEN).
The figures come from the run named at the head of each column.

## Targets and measured results

| target | limit | run 31 (ee61a42) | run 32 (00bfebc) |
|---|---|---|---|
| setup at the slow corner, routed and extracted, every mode | WNS 0 | passes (+0.129 ns, shift; func +0.223 ns) | passes (+0.128 ns, shift; func +0.223 ns) |
| hold, every mode and corner | 0 | passes (+0.011 ns, shift at the fast corner) | passes (+0.011 ns, shift at the fast corner) |
| slope, load and fanout limits | none over | one MBIST decode net, 3.156 ns against 2.507 (fails) | passes |
| clock slope, typical corner | 150 ps | 157.65 ps on one register's clock pin (fails) | passes (147.1 ps) |
| tck port registers in shift | 1.2 ns from the mean | 1.068 ns | 1.068 ns |
| carrier inputs against the car_clk pin, [0, 4] ns | as stated | passes | passes |
| AGC latency, pin to pin, bus idle | 18 core cycles | 16 | 16 |
| profile latency, four channels of 1K | 13,440 core cycles | 12,232 | 12,232 |
| MBIST from start to done, through the TAP | 49,999 cycles | 20,491 | 20,491 |
| logic cells, ABC buffers left out | 64,000 ceiling (32,000 planned) | 54,538 | 54,538 |
| core utilization at RTL freeze | 52% | 53.06% on a 2,800 um die (`check_utilization.py`) | 53.06% |
| bench runs passing | 12 | 12 on the RTL and on both netlists from every start | 12 on the RTL and on both netlists from every start |
| bench run time | 40 s | 40.5 s (over) | 42.8 s (over) |
| RTL coverage | 90% of lines and branches | 99.2% and 99.2% | 99.2% and 99.2% |
| mutants caught | 85% and 70% | 26 of 30 (86.7%), 14 of 20 in control (70%) | 26 of 30 (86.7%), 14 of 20 in control (70%) |
| clock insertion and skew, every domain and corner (`check_clocks.py`, slow extraction at the slow corner) | 3.5 ns, 0.6 ns | passes: worst skew 0.538 ns (core_clk), insertion 3.424 ns (tck) | passes: worst skew 0.538 ns (core_clk), insertion 3.425 ns (tck) |
| hold buffers | under 8% of cell area | 0.82% | 0.82% |
| scan chains | four within 10 flops, lockups at tree changes | passes | passes |
| scan shift and launch-on-capture on the final netlist | chains intact, two pulses per tree | pass, pass | pass, pass |
| power, sign-off workload | none | 87.97 mW | 87.99 mW |
| static IR drop at the workload | 1.6% | 0.75% | 0.75% |
| static IR drop at 1.25 x the highest load (`check_ir.py`) | 2% | 1.34% on VDD at 1.25 x 87.97 mW, the full load spread by a vectorless estimate (passes) | 1.34% on VDD at 1.25 x 87.99 mW, spread the same way (passes) |
| detailed route and ECO route | no violation | 0, no antenna left | 0, no antenna left |
| DRC | no marker | none | none |
| LVS | clean | clean | clean |
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL (slack on its stale row, clocks), electrical open | SIGNOFF PASS |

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
- One `make signoff` from a clean checkout to the sign-off verdict in every
  mode, with our own checks after it (run 26).
- Setup and hold in every mode at every corner (runs 31 and 32), after the
  later ECO rounds, which repair against the extraction of the round before.
- Clock insertion and skew in every domain at every corner (runs 31 and
  32): the tree is balanced on Metal4's clock wire values, the tck leaves
  aim at the latest tck register rather than a fixed floor, and the later
  ECO rounds trim SRAM clocks and tck leaves that come early against the
  extraction, and give a far clock sink a buffer of its own.
- Slopes, loads and clock slope (run 32).
- The carrier inputs timed against the car_clk pin, and the scan inputs
  driven on the falling edge of tck.
- Scan: four chains stitched by placement, a lockup latch at each tree
  change, the chain order as a hand-off view, and our own shift and
  launch-on-capture simulations on the final netlist; the capture
  simulation is seen to fail on a netlist whose core capture gate passes
  every pulse.
- DRC, LVS, density fill, antennas, routing, power and IR drop (run 32).

Open (`signoff/pending` is empty after run 32):

- A `make signoff` from a clean checkout of the current commit. Run 32's
  database was built by hand across three commits, and the current flow
  would give the second ECO round the far-sink rule that run 32 applied in
  its third round, so it would not build the same database.
- The bench takes 42.8 s against its 40 s in run 32 (40.5 s in run 31), and
  32.7 to 42 s in bench checks on a quiet machine, so it sits at its limit.
  The runs stop car_clk and tck where no check needs them; most of the
  remaining time goes to the carrier bursts of the long runs. A further
  trim of `patterns` and `fading` cut the simulated time by 2% only and was
  not taken.
- Thin margins to watch: the worst clock slope is 147.1 ps against 150 ps,
  and the `o21ai_1` in the MBIST port decode that sits in the full strip
  below transform bank `u_tb_mem[0].u_bank[0]` and drives 230 um round it
  was over its slope limit in runs 27, 29 and 31 (3.156 ns against 2.507)
  and within it in run 32, by a margin that we did not measure.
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
| `doc/` | plan (specification), interface, design review, verification, checks |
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

builds every stage from the RTL to `build/flow/6_final.gds`, runs `signoff
run signoff/pma_chip.toml` in full, and then the project's own checks on the
final database (`SIGNOFF_ARGS` passes options such as `-j 12 --record` to the
sign-off command). Run 26 was one such run from a clean checkout: the flow
took 3.5 hours on 7 threads, most of it in detailed routing, antenna repair
and the ECO stage, and the sign-off run 85 minutes on 7 cores. Run 32's
sign-off run took 44 minutes on 12 cores.
