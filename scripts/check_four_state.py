#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

BENCH = "tb/four_state_tb.v"
MACROS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
PHYSICAL = "module bondpad_70x70 (pad);\n  inout pad;\nendmodule\n"


def kit_models():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    models = [os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
              os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
              os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v"),
              os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
              os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    models += [os.path.join(sram, f"{name}.v") for name in MACROS]
    return models


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of pma_chip in Icarus.")
    parser.add_argument("files", nargs="*", help="design files (default: the RTL list in design.json)")
    parser.add_argument("--work", default="build/checks/four_state")
    parser.add_argument("--cycles", type=int, default=600)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    files = arguments.files or json.load(open("design.json"))["files"]
    sources = kit_models() + files + [BENCH]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        sys.exit(f"FAIL: missing files: {' '.join(missing)}")
    os.makedirs(arguments.work, exist_ok=True)
    image = os.path.join(arguments.work, "four_state.vvp")

    # The bond pads of a final netlist have no model in the kit and carry no logic.
    physical = os.path.join(arguments.work, "physical_cells.v")
    with open(physical, "w") as stub:
        stub.write(PHYSICAL)
    sources.append(physical)

    # COMPILE
    # The kit memories simulate only with FUNCTIONAL set, and the wrappers' assertions need the supported subset.
    compile_command = ["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", "-s", "four_state_tb",
                       "-o", image] + sources
    result = subprocess.run(compile_command, capture_output=True, text=True, timeout=arguments.timeout)
    with open(os.path.join(arguments.work, "compile.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        sys.exit(f"FAIL: iverilog exited with {result.returncode}")

    # SIMULATE
    try:
        result = subprocess.run(["vvp", "-n", image, f"+cycles={arguments.cycles}"], capture_output=True, text=True,
                                timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"FAIL: simulation ran past {arguments.timeout} s")
    output = result.stdout + result.stderr
    with open(os.path.join(arguments.work, "simulate.log"), "w") as log:
        log.write(output)
    lines = [line for line in output.splitlines() if line.startswith("FOUR_STATE")]
    print("\n".join(lines))
    if result.returncode != 0:
        sys.exit(f"FAIL: vvp exited with {result.returncode}")
    if re.search(r"^FOUR_STATE PASS$", output, re.M) is None:
        sys.exit("FAIL: a control output of pma_chip is unknown or wrong after reset")
    if re.search(r"ERROR", output):
        sys.exit("FAIL: the simulation printed an error beside its pass line")
    print("PASS: no control output is unknown after reset")


if __name__ == "__main__":
    main()
