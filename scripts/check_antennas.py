"""Antenna ratios of the final GDS, one metal layer at a time, with a diffusion counted only once joined.

The kit's antenna deck takes a net as protected when any diffusion is joined to it through the whole
stack, so a gate whose driver is reached only over a higher metal passes, although it floats while the
lower layers are made. This check writes a run-time copy of that deck, outside the repository, in
which a gate's ratio at each layer counts as protected only if a diffusion of more than 0.16 um2 is
joined through the layers up to that one, runs it with KLayout on the GDS, and fails on every marker.

It also fails when the deck is missing or its text no longer matches the three edits, when KLayout
stops, times out or writes no report, and when the report holds a category or value that it cannot read.
With --report it only reads an existing report, which is how its failure is shown on a bad input.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

LIMIT = 200.0  # Ant.b: cumulative metal area over gate area without a protection diode
DIODE_AREA = 0.16  # um2, the deck's own threshold for a protection diode
TIMEOUT_S = 5400

# Each edit must match the kit's deck exactly once.
EDITS = [
    # the diode flag of every net is cleared, so that Ant.b judges every ratio
    (re.compile(r"area\(d\) > 0\.16 \? 1 : 0"), "0"),
    # each layer's ratio is evaluated together with the diffusions joined up to that layer ...
    (re.compile(r"\{ var => eval\(layer\.to_s\) \}"), '{ "d" => diode, var => eval(layer.to_s) }'),
    # ... and is zero where such a diffusion exists
    (re.compile(r"put\('#\{ratio_name\}', area\(#\{var\}\) / area\)"),
     "put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)"),
]
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$", re.MULTILINE)
POINT = re.compile(r"^polygon: \((.*)\)$")
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
CATEGORY = re.compile(r"^'?(Ant\.[a-i](?:_\w+)?)'?$")


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def strict_deck(deck_dir, work):
    source = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"no antenna deck at {source}")
    text = open(source).read()
    for pattern, replacement in EDITS:
        text, count = pattern.subn(replacement, text)
        if count != 1:
            fail(f"the deck {source} matched the edit {pattern.pattern!r} {count} times, not once")
    text, count = SCRIPT_DIR.subn(f"script_dir = '{deck_dir}'", text)
    if count != 1:
        fail(f"the deck {source} has {count} script_dir lines, not one")
    path = os.path.join(work, "antenna_strict.drc")
    with open(path, "w") as out:
        out.write(text)
    return path


def run_deck(deck, gds, top, report, threads, work):
    if not os.path.isfile(gds):
        fail(f"no GDS at {gds}")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    log = os.path.join(work, "antenna_strict.log")
    print(" ".join(command))
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"the deck ran longer than {TIMEOUT_S} s")
    if result.returncode != 0:
        fail(f"KLayout stopped with status {result.returncode}; see {log}")
    if not os.path.isfile(report):
        fail(f"KLayout wrote no report {report}; see {log}")


def read_report(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the report {report}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"the report {report} has no categories or no items section")
    names = [category.findtext("name") for category in categories]
    if not any(name and name.startswith("Ant.b_") for name in names):
        fail(f"the report {report} lists no Ant.b category, so the deck did not judge the metal ratios")
    markers = []
    for item in items:
        category = CATEGORY.match(item.findtext("category") or "")
        if not category:
            fail(f"unreadable category {item.findtext('category')!r} in {report}")
        shape = None
        values = {}
        for value in item.find("values"):
            text = (value.text or "").strip()
            point = POINT.match(text)
            number = VALUE.match(text)
            if point:
                shape = [tuple(float(c) for c in pair.split(",")) for pair in point.group(1).split(";")]
            elif number:
                values[number.group(1)] = float(number.group(2))
            else:
                fail(f"unreadable value {text!r} in {report}")
        if shape is None:
            fail(f"a marker of {category.group(1)} in {report} has no polygon")
        markers.append((category.group(1), shape, values))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--top", default="pma_chip")
    parser.add_argument("--deck-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                           "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"))
    parser.add_argument("--work", default="build/checks/antennas")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--report", help="read this report instead of running the deck")
    arguments = parser.parse_args()

    if arguments.report:
        report = arguments.report
        if not os.path.isfile(report):
            fail(f"no report {report}")
    else:
        if not arguments.gds:
            fail("no GDS given")
        os.makedirs(arguments.work, exist_ok=True)
        report = os.path.abspath(os.path.join(arguments.work, "antenna_strict.lyrdb"))
        deck = strict_deck(os.path.abspath(arguments.deck_dir), arguments.work)
        run_deck(deck, arguments.gds, arguments.top, report, arguments.threads, arguments.work)

    markers = read_report(report)
    # One gate is flagged once for each layer from the first whose cumulative ratio passes the limit,
    # and a gate of several fingers once for each finger: markers within 3 um of each other count as
    # one gate, with its worst cumulative ratio and the lowest layer flagged.
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    gates = []
    for category, shape, values in markers:
        x = sum(px for px, _ in shape) / len(shape)
        y = sum(py for _, py in shape) / len(shape)
        ratio = max((value for name, value in values.items() if name.startswith("sum_")), default=None)
        if ratio is None:
            ratio = max(values.values(), default=0.0)
        layer = category.split("_", 1)[-1]
        rank = order.index(layer) if layer in order else len(order)
        for gate in gates:
            if abs(gate["x"] - x) <= 3.0 and abs(gate["y"] - y) <= 3.0:
                gate["ratio"] = max(gate["ratio"], ratio)
                gate["rank"] = min(gate["rank"], rank)
                break
        else:
            gates.append({"x": x, "y": y, "ratio": ratio, "rank": rank})
    print(f"report {report}: {len(markers)} markers on {len(gates)} gates")
    for gate in sorted(gates, key=lambda gate: -gate["ratio"]):
        layer = order[gate["rank"]] if gate["rank"] < len(order) else "a via layer"
        print(f"  gate at ({gate['x']:.2f}, {gate['y']:.2f}) um: cumulative ratio {gate['ratio']:.1f} "
              f"against {LIMIT:.0f}, flagged from {layer}")
    if markers:
        fail(f"{len(gates)} gates over the antenna limit ({len(markers)} markers)")
    print("PASS: no antenna marker with diffusions counted layer by layer")


if __name__ == "__main__":
    main()
