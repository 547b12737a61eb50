import argparse
import csv
import json
import math
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SUPPLY_V = 1.2            # typical corner
LIMIT = 0.02              # share of the supply, per rail
DERATE = 1.25
LOADS = ("func", "shift", "mbist")
SUPPLY_PADS = {"VDD": ("sg13g2_IOPadVdd", "vdd"), "VSS": ("sg13g2_IOPadVss", "vss")}
PAD_COUNT = 5             # supply pads per rail
SOURCE_LAYER = "TopMetal2"  # bond pads
BOND_REACH_UM = 1.0
SHIFT_TOGGLE = 0.5        # transitions per tck cycle of every scan flop in the vectorless shift load
SHIFT_CELLS = ("sg13g2_sdf*", "sg13g2_dlh*", "sg13g2_dll*")  # scan flops and lockup latches
MBIST_TOGGLE = 0.5        # transitions per core_clk cycle of the macros' BIST inputs in the vectorless MBIST load
FUNC_TOGGLE = 0.1         # transitions per core_clk cycle of every pin in the vectorless full load
ANNOTATED_SHARE = 0.9     # of the pins, from a VCD
DEFAULT_SCOPE = "pma_chip_tb/dut"
SHIFT_SCOPE = "scan_shift_tb/dut"


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


# WORKER
# One OpenROAD session per load: typical libraries, the mode's constraints, the load's activity, power,
# then the static drop on VDD and VSS fed from the supply pads.
def worker(arguments):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    tcl = design.evalTclString
    result = {"load": arguments.load}

    # TYPICAL CORNER
    tcl("source flow/config.tcl")
    tcl(f"set_thread_count {arguments.threads}")
    tcl("set typical_names {slow_1p08V_3p0V_125C typ_1p2V_3p3V_25C slow_1p08V_125C typ_1p20V_25C}")
    tcl("foreach lib $SLOW_LIBS { read_liberty [string map $typical_names $lib] }")
    tcl("foreach name $MACRO_NAMES { read_liberty $SRAM_DIR/lib/${name}_typ_1p20V_25C.lib }")
    tcl(f"read_db {arguments.database}")
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    tcl(f"read_sdc flow/sdc/{arguments.mode}.sdc")
    if arguments.spef:
        tcl(f"read_spef {arguments.spef}")
        result["parasitics"] = f"SPEF {arguments.spef}"
    else:
        tcl("source $PLATFORM_DIR/setRC.tcl")
        tcl("estimate_parasitics -placement")
        result["parasitics"] = "placement estimate (no SPEF given)"

    # ACTIVITY
    if arguments.vcd:
        tcl("sta::redirect_string_begin")
        tcl(f"read_vcd -scope {arguments.scope} {arguments.vcd}")
        tcl("report_activity_annotation")
        text = tcl("sta::redirect_string_end")
        annotated = re.search(r"Annotated (\d+) pin activities", text)
        counts = {kind.strip(): int(count) for kind, count in re.findall(r"^\s*([a-z][a-z ]*?)\s+(\d+)\s*$", text, re.M)}
        if annotated is None or not counts:
            fail(f"{arguments.load}: read_vcd printed no annotation count:\n{text}")
        # OpenSTA prints the unannotated count as an unsigned difference, which wraps below zero when it
        # counts more annotations than pins, as it does with the shift VCD. No pin is then left out.
        if counts.get("unannotated", 0) >= 2 ** 63:
            result["twice"] = 2 ** 64 - counts["unannotated"]
            counts["unannotated"] = 0
        share = int(annotated.group(1)) / max(1, sum(counts.values()))
        result["activity"] = f"VCD {arguments.vcd} (scope {arguments.scope}), {100 * share:.1f}% of the pins annotated"
        result["annotation"] = counts
        if "twice" in result:
            result["activity"] += f" ({result['twice']} more annotations than pins)"
        if share < ANNOTATED_SHARE:
            fail(f"{arguments.load}: only {100 * share:.1f}% of the pins took their activity from {arguments.vcd} "
                 f"(scope {arguments.scope}), below {100 * ANNOTATED_SHARE:.0f}%")
    elif arguments.load == "shift":
        # Every scan flop and lockup latch toggles on half the tck cycles, the scan-in pads likewise, and
        # every other input is held. The tck trees run at the SDC period.
        period = float(tcl("get_property [get_clocks tck] period"))
        density = SHIFT_TOGGLE / period
        tcl("set_power_activity -input -density 0.0")
        tcl(f"set_power_activity -input_ports {{car_re[0] car_re[1] car_re[2] car_re[3]}} -density {density}")
        tcl("set shift_cells {}")
        for pattern in SHIFT_CELLS:
            tcl(f"set shift_cells [concat $shift_cells [get_cells -quiet -filter {{ref_name =~ {pattern}}} *]]")
        tcl("set shift_pins [get_pins -quiet -of_objects $shift_cells -filter {direction == output}]")
        cells = int(tcl("llength $shift_cells"))
        pins = int(tcl("llength $shift_pins"))
        if cells == 0 or pins == 0:
            fail(f"{arguments.load}: no scan flop in {arguments.database} for the vectorless shift load")
        tcl(f"set_power_activity -pins $shift_pins -density {density}")
        result["activity"] = (f"vectorless, not measured: {pins} outputs of {cells} scan flops and latches at "
                              f"{SHIFT_TOGGLE} transitions per tck cycle ({period:g} ns), scan-in pads alike, "
                              "other inputs held")
    elif arguments.load == "mbist":
        # The march drives the BIST ports of all 12 macros every core cycle: address, data and mask pins
        # and the read and write enables at half a transition per cycle, the memory enables held on.
        # Every pad input is held, and the clocks run at their SDC periods.
        period = float(tcl("get_property [get_clocks core_clk] period"))
        density = MBIST_TOGGLE / period
        tcl("set_power_activity -input -density 0.0")
        tcl("set mbist_pins [get_pins -quiet -filter {direction == input} *.u_macro/*_BIST_*]")
        tcl("set mbist_held [get_pins -quiet *.u_macro/*_BIST_MEN]")
        pins = int(tcl("llength $mbist_pins"))
        if pins == 0:
            fail(f"{arguments.load}: no BIST pin of a macro in {arguments.database}")
        tcl(f"set_power_activity -pins $mbist_pins -density {density}")
        tcl("set_power_activity -pins $mbist_held -density 0.0 -duty 1.0")
        result["activity"] = (f"vectorless, not measured: {pins} BIST input pins of the macros at {MBIST_TOGGLE} "
                              f"transitions per core_clk cycle ({period:g} ns), memory enables held on, pad inputs held")
    else:
        # Every pin but the clocks at 0.1 transitions per core_clk cycle. Propagating the inputs' activity
        # instead diverges in the accumulators and gives an infinite power. The density is given directly,
        # because -activity divides by a minimum clock period that comes out as 0 in this mode.
        period = float(tcl("get_property [get_clocks core_clk] period"))
        tcl(f"set_power_activity -global -density {FUNC_TOGGLE / period}")
        result["activity"] = (f"vectorless, not measured: {FUNC_TOGGLE} transitions per core_clk cycle "
                              f"({period:g} ns) on every non-clock pin")

    # POWER
    # design_power gives internal, switching, leakage and total for the design, then for the
    # sequential, combinational, clock, macro and pad groups.
    values = [float(value) for value in tcl("sta::design_power [sta::cmd_scene]").split()]
    if len(values) != 24:
        fail(f"{arguments.load}: unexpected design_power result {values}")
    groups = ("total", "sequential", "combinational", "clock", "macro", "pad")
    result["power_w"] = {group: values[4 * index + 3] for index, group in enumerate(groups)}
    if not all(math.isfinite(value) and value >= 0.0 for value in values):
        fail(f"{arguments.load}: the power is not a finite figure ({result['power_w']}), so the activity "
             "propagation diverged")

    # SOURCES
    # Each supply pad is fed at its bond pad, the block pin of the net beside the pad cell. The pad
    # cells' supply pins carry the current around the pad ring, as the solver sees them.
    tcl(f"set_pdnsim_net_voltage -net VDD -voltage {SUPPLY_V}")
    tcl("set_pdnsim_net_voltage -net VSS -voltage 0.0")
    os.makedirs(arguments.work, exist_ok=True)
    result["drop"] = {}
    result["sources"] = {}
    reach = int(BOND_REACH_UM * dbu)
    for net_name, (pad_master, pin) in SUPPLY_PADS.items():
        net = block.findNet(net_name)
        if net is None:
            fail(f"{arguments.load}: no net {net_name}")
        bond_pads = [box for bterm in net.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()
                     if not box.isVia() and box.getTechLayer().getName() == SOURCE_LAYER]
        lines = []
        pads = []
        for inst in block.getInsts():
            iterm = inst.findITerm(pin)
            if inst.getMaster().getName() != pad_master or iterm is None or iterm.getNet() is None \
                    or iterm.getNet().getName() != net_name:
                continue
            cell = inst.getBBox()
            near = [box for box in bond_pads
                    if box.xMin() <= cell.xMax() + reach and box.xMax() >= cell.xMin() - reach
                    and box.yMin() <= cell.yMax() + reach and box.yMax() >= cell.yMin() - reach]
            if len(near) != 1:
                fail(f"{arguments.load}: pad {inst.getName()} has {len(near)} bond pads of {net_name} on "
                     f"{SOURCE_LAYER} beside it, not one")
            box = near[0]
            size = min(box.xMax() - box.xMin(), box.yMax() - box.yMin()) / dbu
            voltage = SUPPLY_V if net_name == "VDD" else 0.0
            lines.append(f"{(box.xMin() + box.xMax()) / 2 / dbu:.3f}, {(box.yMin() + box.yMax()) / 2 / dbu:.3f}, "
                         f"{size:.3f}, {voltage}")
            pads.append(inst.getName())
        if len(pads) != PAD_COUNT:
            fail(f"{arguments.load}: {len(pads)} {pad_master} pads on {net_name}, the pad ring has {PAD_COUNT}")
        result["sources"][net_name] = sorted(pads)
        source_file = os.path.join(arguments.work, f"{arguments.load}_{net_name}.vsrc")
        with open(source_file, "w") as stream:
            stream.write("\n".join(lines) + "\n")

        # STATIC DROP
        voltage_file = os.path.join(arguments.work, f"{arguments.load}_{net_name}.voltage.csv")
        if os.path.exists(voltage_file):
            os.remove(voltage_file)
        tcl("sta::redirect_string_begin")
        try:
            tcl(f"check_power_grid -net {net_name}")
            tcl(f"analyze_power_grid -net {net_name} -vsrc {source_file} -voltage_file {voltage_file}")
        except Exception as error:
            print(tcl("sta::redirect_string_end"))
            fail(f"{arguments.load}: the drop on {net_name} was not solved: {error}")
        report = tcl("sta::redirect_string_end")
        print(report)
        solved = re.search(r"Total power\s*:\s*(\S+) W", report)
        if solved is None or "PSM-0040" not in report or not os.path.exists(voltage_file):
            fail(f"{arguments.load}: analyze_power_grid on {net_name} gave no connected grid, report or voltage file")
        worst = None
        with open(voltage_file) as stream:
            for row in csv.DictReader(stream):
                drop = SUPPLY_V - float(row["Voltage"]) if net_name == "VDD" else float(row["Voltage"])
                if worst is None or drop > worst[0]:
                    worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
        if worst is None or not math.isfinite(worst[0]):
            fail(f"{arguments.load}: {voltage_file} holds no finite instance voltage")
        result["drop"][net_name] = {"worst_v": worst[0], "instance": worst[1], "x": worst[2], "y": worst[3],
                                    "solved_power_w": float(solved.group(1))}

    with open(arguments.result, "w") as stream:
        json.dump(result, stream, indent=1)


# DRIVER
def run_load(arguments, load, vcd, scope):
    result_file = os.path.join(arguments.work, f"{load}.json")
    log_file = os.path.join(arguments.work, f"{load}.log")
    for path in (result_file, log_file):
        if os.path.exists(path):
            os.remove(path)
    command = ["openroad", "-python", "-exit", "-threads", str(arguments.threads), "-log", log_file,
               os.path.abspath(__file__), "--worker", load, "--mode", load, "--work", arguments.work,
               "--result", result_file, "--threads", str(arguments.threads), arguments.database]
    if arguments.spef:
        command += ["--spef", arguments.spef]
    if vcd:
        command += ["--vcd", vcd, "--scope", scope]
    print(f"{load}: running OpenROAD, log {log_file}", flush=True)
    completed = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(arguments.work, f"{load}.out"), "w") as stream:
        stream.write(completed.stdout)
    failure = next((line for line in completed.stdout.splitlines() if line.startswith("FAIL:")), None)
    if failure:
        fail(failure[len("FAIL: "):])
    if completed.returncode != 0 or not os.path.exists(result_file):
        fail(f"{load}: the OpenROAD session ended with code {completed.returncode} and no result, see {log_file}")
    return json.load(open(result_file))


def report_power(report_path):
    report = json.load(open(report_path))
    figures = report.get("figures", report)
    if "power_mw" not in figures:
        fail(f"{report_path} has no power_mw figure")
    return float(figures["power_mw"]) / 1000


def main():
    parser = argparse.ArgumentParser(description="Static drop at 1.25 times the highest of the full, shift and "
                                                 "MBIST loads, against 2% of the supply.")
    parser.add_argument("database")
    parser.add_argument("--spef", help="typical-corner SPEF of the database")
    parser.add_argument("--func-vcd", help="VCD of the bench run workload on the netlist of the database")
    parser.add_argument("--func-report", help="report.json of a sign-off run, for the workload's power_mw")
    parser.add_argument("--shift-vcd", help="VCD of a scan-shift simulation; without it a vectorless estimate")
    parser.add_argument("--func-vectorless", action="store_true", help="estimate the full load without a VCD")
    parser.add_argument("--mbist-vcd", help="VCD of the bench run mbist on the netlist of the database")
    parser.add_argument("--mbist-vectorless", action="store_true", help="estimate the MBIST load without a VCD")
    parser.add_argument("--scope", default=DEFAULT_SCOPE, help="scope of the design in the bench's VCDs")
    parser.add_argument("--shift-scope", default=SHIFT_SCOPE, help="scope of the design in the shift VCD")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "flow", "checks", "ir"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--worker", choices=LOADS, help=argparse.SUPPRESS)
    parser.add_argument("--mode", help=argparse.SUPPRESS)
    parser.add_argument("--vcd", help=argparse.SUPPRESS)
    parser.add_argument("--result", help=argparse.SUPPRESS)
    arguments = parser.parse_args()
    arguments.database = os.path.abspath(arguments.database)
    arguments.work = os.path.abspath(arguments.work)
    for name in ("spef", "func_vcd", "func_report", "shift_vcd", "mbist_vcd"):
        path = getattr(arguments, name)
        if path is not None:
            if not os.path.isfile(path):
                fail(f"no file {path}")
            setattr(arguments, name, os.path.abspath(path))

    if arguments.worker:
        arguments.load = arguments.worker
        worker(arguments)
        return

    if not os.path.isfile(arguments.database):
        fail(f"no database {arguments.database}")
    if arguments.func_vcd is None and arguments.func_report is None and not arguments.func_vectorless:
        fail("no full load: give --func-vcd, --func-report or --func-vectorless")
    if arguments.mbist_vcd is None and not arguments.mbist_vectorless:
        fail("no MBIST load: give --mbist-vcd or --mbist-vectorless")
    os.makedirs(arguments.work, exist_ok=True)

    # LOADS
    results = {}
    if arguments.func_vcd or arguments.func_vectorless:
        results["func"] = run_load(arguments, "func", arguments.func_vcd, arguments.scope)
    results["shift"] = run_load(arguments, "shift", arguments.shift_vcd, arguments.shift_scope)
    results["mbist"] = run_load(arguments, "mbist", arguments.mbist_vcd, arguments.scope)
    power = {load: result["power_w"]["total"] for load, result in results.items()}
    if arguments.func_report:
        power["func"] = report_power(arguments.func_report)
    figures = list(power.values()) + [drop["worst_v"] for result in results.values() for drop in result["drop"].values()]
    if not all(math.isfinite(value) for value in figures):
        fail(f"a power or drop figure is not finite: {power}")

    print(f"corner: typical (1.20 V, 25 C), Liberty typ_1p20V_25C for cells and memories, typ_1p2V_3p3V_25C for pads")
    print(f"parasitics: {results['shift']['parasitics']}")
    for load in LOADS:
        if load == "func" and arguments.func_report:
            print(f"func   {1000 * power[load]:8.2f} mW: power_mw of {arguments.func_report}")
            continue
        result = results[load]
        groups = ", ".join(f"{group} {1000 * value:.2f}" for group, value in result["power_w"].items() if group != "total")
        print(f"{load:6s} {1000 * power[load]:8.2f} mW ({groups} mW); activity {result['activity']}")
        if "annotation" in result:
            print(f"       annotation {result['annotation']}")

    # MBIST AGAINST FULL LOAD
    above = power["mbist"] > power["func"]
    print(f"MBIST power {1000 * power['mbist']:.2f} mW is {'above' if above else 'not above'} the full load of "
          f"{1000 * power['func']:.2f} mW{', so its drop is judged as well' if above else ''}")

    # JUDGED LOAD
    judged = max(("func", "shift", "mbist") if above else ("func", "shift"), key=lambda load: power[load])
    if judged not in results:
        fail(f"the {judged} load is the highest, and its drop needs an activity (--func-vcd or --func-vectorless)")
    limit = LIMIT * SUPPLY_V
    worst_share = 0.0
    for load, result in results.items():
        for net_name, drop in result["drop"].items():
            print(f"{load:6s} {net_name} drop {1000 * drop['worst_v']:6.2f} mV at its own power "
                  f"(solved {1000 * drop['solved_power_w']:.2f} mW), worst at {drop['instance']} "
                  f"({drop['x']:.0f}, {drop['y']:.0f}) um")
    # The solver is linear in the load current, so the drop at another power of the same activity is
    # the solved drop scaled by the ratio of the powers. The ratio is 1 but for a full load taken from
    # the sign-off report, which is spread like the func activity given.
    print(f"judged load: {judged}, {1000 * power[judged]:.2f} mW x {DERATE} = {1000 * DERATE * power[judged]:.2f} mW")
    faults = []
    for net_name, drop in results[judged]["drop"].items():
        scale = DERATE * power[judged] / drop["solved_power_w"]
        derated = scale * drop["worst_v"]
        print(f"{net_name}: solved drop {1000 * drop['worst_v']:.2f} mV at {1000 * drop['solved_power_w']:.2f} mW, "
              f"scaled by {scale:.3f}")
        share = derated / SUPPLY_V
        worst_share = max(worst_share, share)
        print(f"{net_name}: {1000 * derated:.2f} mV = {100 * share:.2f}% of {SUPPLY_V} V (limit {100 * LIMIT:.0f}%, "
              f"{1000 * limit:.0f} mV), sources {', '.join(results[judged]['sources'][net_name])}")
        if derated > limit:
            faults.append(f"{net_name} drop {1000 * derated:.2f} mV ({100 * share:.2f}%) at {DERATE} x the {judged} "
                          f"load is above {100 * LIMIT:.0f}% of {SUPPLY_V} V")
    estimated = [load for load, result in results.items() if result["activity"].startswith("vectorless")]
    if estimated:
        print(f"note: the {', '.join(estimated)} activity is a vectorless estimate, not a measurement")
    if faults:
        for text in faults:
            print(f"FAIL: {text}")
        sys.exit(1)
    print(f"PASS: worst static drop {100 * worst_share:.2f}% of the supply at {DERATE} x the {judged} load")


main()
