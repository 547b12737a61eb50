"""TopMetal2 space beside wide lines in the final GDS (the kit's rule TM2.bR).

The kit's Layout Rules (TopMetal2) ask for at least 5.0 um between TopMetal2 lines where at least one
line is wider than 5.0 um and the parallel run is more than 50.0 um. The kit's KLayout deck measures it
as a separation between TopMetal2 and its wide part, which with the KLayout installed here came out
empty on the core ring's lines 2 um apart, where a space check of TopMetal2 finds them. This check
measures the space itself: the wide part is TopMetal2 less the inductor marker, shrunk and grown
by half the width limit as the deck does, and every space shorter than the limit with a projection
over the run limit, between any TopMetal2 edges, counts where the gap touches a wide part.

The layer numbers come from the kit's layer definitions and the three values from its rule table. The
check fails when either file or entry is missing, when the GDS or its top cell is missing, and when the
top cell holds no TopMetal2 at all.
"""
import argparse
import json
import os
import re
import sys

import klayout.db as db

DECKS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def kit_layer(layers_def, name):
    match = re.search(rf"^{name} = get_polygons\((\d+), (\d+)\)$", layers_def, re.MULTILINE)
    if not match:
        fail(f"the kit's layer definitions name no {name}")
    return int(match.group(1)), int(match.group(2))


def kit_rules(decks):
    try:
        with open(os.path.join(decks, "layers_def.drc")) as source:
            layers_def = source.read()
        with open(os.path.join(decks, "sg13g2_tech_default.json")) as source:
            table = json.load(source)
    except (OSError, ValueError) as error:
        fail(f"cannot read the kit's rule files: {error}")
    values = {}

    def find(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"):
                    values[key] = float(value)
                find(value)

    find(table)
    for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"):
        if key not in values:
            fail(f"the kit's rule table has no {key}")
    return kit_layer(layers_def, "topmetal2_drw"), kit_layer(layers_def, "ind_drw"), values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", default="pma_chip")
    parser.add_argument("--decks", default=DECKS)
    arguments = parser.parse_args()

    metal, inductor, values = kit_rules(arguments.decks)
    if not os.path.isfile(arguments.gds):
        fail(f"no GDS at {arguments.gds}")
    options = db.LoadLayoutOptions()
    layers = db.LayerMap()
    layers.map(db.LayerInfo(*metal), 0)
    layers.map(db.LayerInfo(*inductor), 1)
    options.set_layer_map(layers, False)
    layout = db.Layout()
    layout.read(arguments.gds, options)
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"the GDS has no cell {arguments.top}")
    dbu = layout.dbu
    tm2 = db.Region(top.begin_shapes_rec(layout.layer(db.LayerInfo(*metal)))).merged()
    ind = db.Region(top.begin_shapes_rec(layout.layer(db.LayerInfo(*inductor))))
    if tm2.is_empty():
        fail(f"the top cell {arguments.top} holds no TopMetal2 ({metal[0]}/{metal[1]})")

    space = round(values["TM2_bR"] / dbu)
    half_width = round(values["TM2_bR_w"] / 2 / dbu)
    run = round(values["TM2_bR_cr"] / dbu) + 1
    wide = (tm2 - ind).sized(-half_width).sized(half_width)
    pairs = tm2.space_check(space, False, db.Metrics.Projection, None, run, None)
    markers = []
    for pair in pairs.each():
        gap = db.Region(pair.polygon(0)).sized(1)
        if not (gap & wide).is_empty():
            markers.append(pair)
    print(f"{arguments.gds}: {tm2.count()} TopMetal2 polygons, {wide.count()} wide parts; "
          f"space {values['TM2_bR']} um beside lines wider than {values['TM2_bR_w']} um "
          f"over runs of more than {values['TM2_bR_cr']} um")
    for pair in markers:
        box = pair.bbox()
        print(f"  TM2.bR at ({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f}) um: "
              f"{pair.distance() * dbu:.2f} um apart over {max(pair.first.length(), pair.second.length()) * dbu:.2f} um")
    if markers:
        fail(f"{len(markers)} TM2.bR markers")
    print("PASS: no TopMetal2 line closer than the rule to a wide line")


if __name__ == "__main__":
    main()
