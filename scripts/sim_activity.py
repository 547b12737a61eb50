#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sim_scan_shift import fail, models, read_netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "pma_chip_tb.sv")
HARNESS = os.path.join(ROOT, "tb", "activity_window.sv")
MAIN = os.path.join(ROOT, "tb", "activity_main.cpp")
RUNS = ("workload", "mbist")
WINDOW = re.compile(r"^ACTIVITY window (\w+) from core cycle (\d+) \(([\d.]+) ns\) to (\d+) \(([\d.]+) ns\), (\d+) cycles$",
                    re.M)
MBIST_START = re.compile(r"^ACTIVITY mbist start at core cycle (\d+)$", re.M)
SYMBOL_CYCLES = 13440
MBIST_END_EDGE = 20496
MBIST_OPEN_EDGES = 4  # the run holds the units from edge 4 after the start


# VCD
def vcd_span(path):
    """Time unit, first and last time stamp of a VCD, and whether the design sits at pma_chip_tb/dut."""
    unit, scopes, first = None, [], None
    with open(path, "rb") as stream:
        for raw in stream:
            line = raw.decode(errors="replace").strip()
            if line.startswith("$timescale"):
                unit = line.split()[1]
            elif line.startswith("$scope") and len(scopes) < 2:
                scopes.append(line.split()[2])
            elif line.startswith("#"):
                first = int(line[1:])
                break
        stream.seek(max(0, os.path.getsize(path) - (1 << 16)))
        last = re.findall(r"^#(\d+)", stream.read().decode(errors="replace"), re.M)
    if unit is None or first is None or not last:
        return None
    return unit, first, int(last[-1]), scopes == ["pma_chip_tb", "dut"]


def main():
    parser = argparse.ArgumentParser(description="Bench runs workload and mbist on a pma_chip netlist with a VCD of "
                                                 "each run's measured window, for the IR check.")
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/flow/checks/activity")
    parser.add_argument("--runs", nargs="+", choices=RUNS, default=list(RUNS))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, help="Verilator and compile jobs")
    parser.add_argument("--timeout", type=int, default=7200)
    arguments = parser.parse_args()
    for path in (arguments.netlist, BENCH, HARNESS, MAIN):
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    netlist = os.path.abspath(arguments.netlist)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    # CELL MODELS
    cells, _ = read_netlist(netlist)
    sources = models(work, cells) + [netlist, BENCH, HARNESS, MAIN]

    # BUILD
    # -fno-localize avoids an internal error of Verilator 5.046 (V3Localize.cpp:210) that a traced build
    # of the bench stops on. Yosys names most nets with a leading underscore, which a trace leaves out
    # unless told.
    binary = os.path.join(work, "obj", "activity")
    if os.path.exists(binary):
        os.remove(binary)
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "-j", str(arguments.jobs), "--threads", "1",
               "-O1", "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-ASSIGNIN", "-DFUNCTIONAL", "--top-module", "pma_chip_tb", "--trace", "--trace-depth", "2",
               "--trace-underscore", "-fno-localize", "-Mdir", os.path.join(work, "obj"), "-o", "activity"] + sources
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"verilator ran past {arguments.timeout} s")
    with open(os.path.join(work, "compile.log"), "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.isfile(binary):
        print("\n".join(line for line in result.stderr.splitlines() if line.startswith("%Error"))[:3000])
        fail(f"verilator exited with {result.returncode} (see {work}/compile.log)")
    print(f"build {time.time() - start:.0f} s", flush=True)

    # RUNS
    # Both runs go side by side, one thread each. Registers without a reset start from random values.
    started = time.time()
    processes = {}
    for run in arguments.runs:
        vcd = os.path.join(work, f"{run}.vcd")
        if os.path.exists(vcd):
            os.remove(vcd)
        log = open(os.path.join(work, f"{run}.log"), "w")
        processes[run] = (subprocess.Popen([binary, f"+test={run}", f"+cases={ROOT}/tests/cases/bench/{run}",
                                            f"+vcd={vcd}", "+verilator+rand+reset+2",
                                            f"+verilator+seed+{arguments.seed}"],
                                           cwd=work, stdout=log, stderr=subprocess.STDOUT), log)
    codes, finished = {}, {}
    while len(finished) < len(processes):
        for run, (process, log) in processes.items():
            if run not in finished and process.poll() is not None:
                codes[run], finished[run] = process.returncode, time.time() - started
                log.close()
                print(f"{run}: simulation {finished[run]:.0f} s", flush=True)
        if time.time() - started > arguments.timeout:
            for run, (process, log) in processes.items():
                if run not in finished:
                    process.kill()
                    codes[run], finished[run] = None, time.time() - started
                    log.close()
        time.sleep(1)

    # CHECKS
    problems = []
    for run in arguments.runs:
        vcd = os.path.join(work, f"{run}.vcd")
        text = open(os.path.join(work, f"{run}.log")).read()
        window = [match for match in WINDOW.finditer(text) if match.group(1) == run]
        if codes[run] is None:
            problems.append(f"{run}: the simulation ran past {arguments.timeout} s")
        elif "BENCH PASS" not in text.splitlines():
            line = next((line for line in text.splitlines() if line.startswith(("ERROR", "BENCH FAIL", "ACTIVITY FAIL",
                                                                                 "%Error"))), "no pass line")
            problems.append(f"{run}: no BENCH PASS (exit {codes[run]}), {line}")
        elif codes[run] != 0:
            problems.append(f"{run}: the simulation exited with {codes[run]} after BENCH PASS")
        if len(window) != 1:
            problems.append(f"{run}: {len(window)} window lines in {run}.log, expected 1")
            continue
        open_cycle, open_ns, close_cycle, close_ns, cycles = (int(window[0].group(2)), float(window[0].group(3)),
                                                              int(window[0].group(4)), float(window[0].group(5)),
                                                              int(window[0].group(6)))
        if run == "workload" and cycles < SYMBOL_CYCLES:
            problems.append(f"workload: window of {cycles} core cycles, shorter than a 1K symbol ({SYMBOL_CYCLES})")
        if run == "mbist":
            match = MBIST_START.search(text)
            if match is None:
                problems.append("mbist: no start cycle in mbist.log")
            else:
                begin = int(match.group(1))
                if open_cycle - begin >= MBIST_OPEN_EDGES or close_cycle != begin + MBIST_END_EDGE:
                    problems.append(f"mbist: window from core edge {open_cycle - begin} to {close_cycle - begin} "
                                    f"after the start, expected before {MBIST_OPEN_EDGES} to {MBIST_END_EDGE}")
        if not os.path.isfile(vcd) or os.path.getsize(vcd) == 0:
            problems.append(f"{run}: no VCD {vcd}")
            continue
        span = vcd_span(vcd)
        if span is None or not span[3]:
            problems.append(f"{run}: {vcd} has no time stamps or no scope pma_chip_tb/dut")
            continue
        unit, first, last, _ = span
        scale = {"1ps": 1e-3, "1ns": 1.0}.get(unit)
        if scale is None or abs(first * scale - open_ns) > 0.1 or abs(last * scale - close_ns) > 0.1 or last <= first:
            problems.append(f"{run}: {vcd} runs from {first} to {last} ({unit}), not the window "
                            f"{open_ns:.1f} to {close_ns:.1f} ns")
            continue
        print(f"{run}: window core cycles {open_cycle} to {close_cycle} ({cycles} cycles, {open_ns / 1000:.3f} to "
              f"{close_ns / 1000:.3f} us), VCD {vcd} {os.path.getsize(vcd) / 1e6:.1f} MB")
    if problems:
        print("\n".join(problems))
        fail(problems[0])
    print(f"PASS: {', '.join(arguments.runs)} ended with BENCH PASS on {arguments.netlist}, one VCD each under "
          "pma_chip_tb/dut")


if __name__ == "__main__":
    main()
