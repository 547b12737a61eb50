# pma_chip: four-channel pilot measurement and AGC controller

`pma_chip` takes OFDM carriers for up to four DVB-T2 or ISDB-T channels from
an FPGA front end, extracts the scattered and continual pilots of every
symbol, and returns per channel a gain word, a fine-timing word and a
time-interpolation depth on a 60 MHz forwarded-clock result bus. It is one
flat die in IHP SG13G2 with 82 pads, 12 SRAM macros and one delay-profile
engine, built for a 120 MHz core clock at the slow corner (1.08 V, 125 C)
with 5% OCV. The die is flat, so timing across a hierarchy of hardened
blocks does not apply: sign-off times the whole die at once.

![routed layout, run 24](runs/24_eco/layout.png)

The design is **not signed off**. This checkout holds the RTL, the
testbench, the constraints by mode and the whole flow from a clean checkout
to GDS (`make signoff`), with scan chains, designed clock trees, detailed
routing, an ECO stage after routing, the seal ring and density fill on a
2,800 um die. The last whole sign-off run (run 24) reached its verdict in
every mode and at every corner; what it did not pass is listed in
`signoff/pending` with its figure, and below. Run 24 used the RTL and
bench of commit 256205e, the flow files of commit 5aa5bec up to the antenna
stage and those of commit ae531bf after it. Its verdict was SIGNOFF FAIL:
sdc, gatesim and drc failed only on their old pending rows, under which
nothing failed any more and which are now gone, and slack, clocks and
electrical stayed open. The figures come from the run named in each row.

## Targets and measured results

| target | limit | measured | run and commit |
|---|---|---|---|
| setup at the slow corner, routed and extracted, every mode | WNS 0 | passes (ECO stage: +0.036 ns) | run 24 |
| hold in func, capture and mbist, every corner | 0 | passes | run 24 |
| hold in shift | 0 | -0.49 ns at the slow corner, six carrier-to-core synchronizer paths (fails); passes in run 25 except -0.045 ns inside the TAP at the fast corner | runs 24 and 25 |
| slope, load and fanout limits | none over | 5 slopes on the test_mode net, 2.81 ns against 2.51 (fails) | run 24 |
| carrier inputs against the car_clk pin, [0, 4] ns | as stated | passes | run 24 |
| AGC latency, pin to pin, bus idle | 18 core cycles | 16 | bench `agc`, run 24 |
| profile latency, four channels of 1K | 13,440 core cycles | 12,232 | bench `workload`, run 24 |
| MBIST from start to done, through the TAP | 49,999 cycles | 20,491 | bench `mbist`, run 24 |
| logic cells, ABC buffers left out | 64,000 ceiling (32,000 planned) | 54,538 | run 24 |
| core utilization at RTL freeze | 52% | 53.04% on a 2,800 um die; 2,820 um gives 52% | run 24, `check_utilization.py` |
| bench runs passing | 12 | 12 on the RTL, and on both netlists from every start | run 24 |
| RTL coverage | 90% of lines and branches | 99.2% and 99.2% | run 24 |
| mutants caught | 85% and 70% | 26 of 30 (86.7%), 14 of 20 in control (70%) | run 24 |
| core_clk insertion and skew, slow corner | 3.5 ns, 0.6 ns | 3.41 ns, 0.74 ns (skew fails; the earliest pin is an SRAM clock) | run 24, `check_clocks.py` |
| tck skew, slow and typical corners | 0.6 ns | 1.01 ns and 0.64 ns (fails) | run 24, `check_clocks.py` |
| other domains, every corner | 3.5 ns, 0.6 ns | pass | run 24, `check_clocks.py` |
| clock slope, typical corner | 150 ps | 205 ps on 14 boundary-scan clock pins (fails) | run 24 |
| tck port registers in shift | 1.2 ns from the mean | passes | run 24 |
| hold buffers | under 8% of cell area | 0.90% | run 24 |
| scan chains | four within 10 flops, lockups at tree changes | 2,506 to 2,507 flops, 8 lockups | run 24, `check_chains.py` |
| scan shift on the final netlist | chains intact | pass | run 24, own simulation |
| launch-on-capture on the final netlist | two pulses per tree | two on every tree, with free-running pad clocks | run 24, own simulation (rerun after the default stimulus was mended) |
| power, sign-off workload | none | 88.0 mW | run 24 |
| static IR drop at the workload | 1.6% | 0.74% | run 24 |
| static IR drop at 1.25 x the highest load | 2% | not measured: the measured full load (88.0 mW) is now above the MBIST estimate (82.3 mW), and the check fails for want of a full-load activity (VCD) | run 24, `check_ir.py` |
| detailed route | no violation | 0, antenna repaired to none | run 24 |
| DRC | no marker | none; 1,025 recommended pad-rule markers where bond pads meet their I/O cells are not counted | run 24 |
| LVS | clean | clean | run 24 |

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
- Setup and hold in func, capture and mbist at every corner after routing,
  through repair at global route against the routed loads and an ECO stage
  on the routed database (run 24).
- The carrier inputs timed against the car_clk pin, and the scan inputs
  driven on the falling edge of tck (run 23).
- Scan: four chains stitched by placement, a lockup latch at each tree
  change, the chain order as a hand-off view, and our own shift simulation
  on the final netlist.
- Density fill that meets the kit's fill and density rules (run 24).
- Our own checks of pad registration, four-state reset, hold-buffer area,
  scan chains, utilization, scan shift and launch-on-capture pass on the
  final database (doc/checks.rst).

Open, each with its figure in `signoff/pending`:

- Shift hold on six carrier-to-core synchronizer paths (-0.49 ns). The hold
  stage repairs shift since commit 6b0d21e; run 25 then passed them but
  missed by 0.045 ns inside the TAP at the fast corner, and the raised tck
  trees cost one EXTEST output 34 ps in shift.
- Five slopes on the test_mode net. Commit 078ee74 repairs that net with
  scan enable; it has not been run.
- Clock slope of 205 ps on 14 boundary-scan clock pins, whose leaf nets run
  along the die edge; the cluster buffers of commit 4187a50 cured the TAP
  but not the ring.
- core_clk skew of 0.74 ns and tck skew of 1.01 ns at the slow corner in
  our clock check. The earliest core pin is an SRAM clock, which leads its
  interface flops by design (DR-11), and the tck trees were raised unevenly
  for the shift port skew. The SRAMs lead by 0.05 to 0.30 ns (slow corner,
  placement estimate), not the planned 0.5 ns, because the skew limit
  counts their pins.
- Our IR check at 1.25 times the highest load fails for want of an
  activity: the full load of run 24 (88.0 mW) is above the MBIST estimate
  (82.3 mW), and the check needs a VCD of the workload on the final
  netlist for it, which the flow does not write yet. Its shift and MBIST
  loads are vectorless estimates.
- The bench takes about 48 s against its 40 s, with one P2 symbol in 1K
  frames where the standard has 16.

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
final database. On 8 threads the flow takes about two and a half hours, most
of it in detailed routing and the ECO stage, and the sign-off run about an
hour. Run 24 was built stage by stage (`make antenna`, then `make gds`) in a
clean worktree of the repository, its synthesis included, and the sign-off
command and the own checks were then run by hand with the arguments that
`make signoff` gives them; `make signoff` itself has not yet been run in one
go from a clean checkout.
