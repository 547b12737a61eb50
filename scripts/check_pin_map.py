import argparse
import os
import re
import sys

from openroad import Design, Tech

PADS = 82
FIRST = "core_clk"
SUPPLY_MASTERS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD",
                  "sg13g2_IOPadIOVss": "IOVSS"}

# Counter-clockwise seen from above, from the west end of the south side: the side, the coordinate
# along it, whether that coordinate falls, and the direction in words.
RING = [("south", 0, False, "west to east"), ("east", 1, False, "south to north"),
        ("north", 0, True, "east to west"), ("west", 1, True, "north to south")]

parser = argparse.ArgumentParser(description="Pad numbers of the BSDL pin map against the placed pad ring.")
parser.add_argument("bsdl")
parser.add_argument("database")
arguments = parser.parse_args()


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


class ParseError(Exception):
    pass


# BSDL PORTS AND PIN MAP
def read_ports(text):
    """Every port of the entity with its kind and its bit names in declared order."""
    match = re.search(r"^\s*port\s*\((.*?)^\s*\);", text, re.S | re.M)
    if match is None:
        raise ParseError("no port list")
    ports = {}
    for line in match.group(1).splitlines():
        if not line.strip():
            continue
        item = re.fullmatch(r"\s*(\w+)\s*:\s*(in|out|inout|buffer|linkage)\s+"
                            r"(bit|bit_vector\s*\(\s*(\d+)\s+(to|downto)\s+(\d+)\s*\))\s*;?\s*", line)
        if item is None:
            raise ParseError(f"unparsed port line: {line.strip()}")
        name, kind = item.group(1), item.group(2)
        if item.group(4) is None:
            indices = [None]
        else:
            first, last = int(item.group(4)), int(item.group(6))
            step = 1 if item.group(5) == "to" else -1
            indices = list(range(first, last + step, step))
            if not indices:
                raise ParseError(f"empty range on port {name}")
        ports[name] = (kind, indices)
    return ports


def read_pin_map(text):
    """Entries of the PIN_MAP constant that PHYSICAL_PIN_MAP names, as name -> list of numbers."""
    generic = re.search(r'PHYSICAL_PIN_MAP\s*:\s*string\s*:=\s*"(\w+)"', text)
    if generic is None:
        raise ParseError("no PHYSICAL_PIN_MAP generic")
    constant = generic.group(1)
    lines = text.splitlines()
    start = next((index for index, line in enumerate(lines)
                  if re.fullmatch(rf"\s*constant\s+{constant}\s*:\s*PIN_MAP_STRING\s*:=\s*", line)), None)
    if start is None:
        raise ParseError(f"no constant {constant}")

    body = ""
    for line in lines[start + 1:]:
        part = re.fullmatch(r'\s*"([^"]*)"\s*(&|;)\s*', line)
        if part is None:
            raise ParseError(f"unparsed line in {constant}: {line.strip()}")
        body += part.group(1)
        if part.group(2) == ";":
            break
    else:
        raise ParseError(f"{constant} does not end")

    entries = {}
    for entry in re.split(r",\s*(?![^()]*\))", body.strip()):
        item = re.fullmatch(r"\s*(\w+)\s*:\s*(?:(\d+)|\(\s*(\d+(?:\s*,\s*\d+)*)\s*\))\s*", entry)
        if item is None:
            raise ParseError(f"unparsed entry in {constant}: {entry.strip()}")
        if item.group(1) in entries:
            raise ParseError(f"{item.group(1)} appears twice in {constant}")
        numbers = [int(item.group(2))] if item.group(2) else [int(n) for n in item.group(3).split(",")]
        entries[item.group(1)] = (numbers, item.group(3) is not None)
    return constant, entries


if not os.path.isfile(arguments.bsdl):
    fail(f"no BSDL file {arguments.bsdl}")
if not os.path.isfile(arguments.database):
    fail(f"no database {arguments.database}")
text = re.sub(r"--[^\n]*", "", open(arguments.bsdl).read())
try:
    ports = read_ports(text)
    constant, entries = read_pin_map(text)
except ParseError as error:
    fail(f"{arguments.bsdl}: {error}")

# Each pad number takes the database's name of what sits there: a port bit as gen_bsdl.py writes it
# back to bus notation (res_data(3) is res_data[3]), or the supply type of a linkage port.
claims = {}
for name, (kind, indices) in ports.items():
    if name not in entries:
        fail(f"port {name} has no entry in {constant}")
    numbers, vector = entries.pop(name)
    if vector != (indices != [None]) or len(numbers) != len(indices):
        fail(f"{constant} gives {name} {len(numbers)} pads, the port has {len(indices)} bits")
    for index, number in zip(indices, numbers):
        if kind == "linkage":
            if name not in SUPPLY_MASTERS.values():
                fail(f"linkage port {name} is not a supply type of the pad ring")
            item = name
        else:
            item = name if index is None else f"{name}[{index}]"
        label = name if index is None else f"{name}({index})"
        if number in claims:
            fail(f"pad {number} is given to both {claims[number][1]} and {label}")
        claims[number] = (item, label)
if entries:
    fail(f"{constant} names {', '.join(sorted(entries))}, which the port list does not declare")
if sorted(claims) != list(range(1, PADS + 1)):
    odd = sorted(set(claims) ^ set(range(1, PADS + 1)))
    fail(f"{constant} does not number pads 1 to {PADS} once each: {len(claims)} numbers, "
         f"missing or extra {odd[:6]}")

# PADS OF THE DATABASE
tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
if block is None:
    fail(f"{arguments.database} holds no block")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

pads = {side: [] for side, _, _, _ in RING}
ports_seen = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if not master.startswith("sg13g2_IOPad"):
        continue
    if master in SUPPLY_MASTERS:
        item = SUPPLY_MASTERS[master]
    else:
        iterm = inst.findITerm("pad")
        net = iterm.getNet() if iterm is not None else None
        bterms = [bterm.getName() for bterm in net.getBTerms()] if net is not None else []
        if len(bterms) != 1:
            fail(f"{inst.getName()} ({master}) has {len(bterms)} ports on its pad pin, not one")
        item = bterms[0]
        if item in ports_seen:
            fail(f"port {item} has two pads, {ports_seen[item]} and {inst.getName()}")
        ports_seen[item] = inst.getName()
    if not inst.isPlaced():
        fail(f"{inst.getName()} is not placed")

    box = inst.getBBox()
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    nearest = sorted(distances.values())
    if nearest[0] == nearest[1]:
        fail(f"{inst.getName()} is as near to two die edges, its side is not clear")
    side = min(distances, key=distances.get)
    centre = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    pads[side].append((centre, item, inst.getName()))

count = sum(len(side) for side in pads.values())
if count != PADS:
    fail(f"{arguments.database} holds {count} pads, not {PADS}")

# RING ORDER
order = []
for side, axis, falling, _ in RING:
    pads[side].sort(key=lambda pad: pad[0][axis], reverse=falling)
    along = [pad[0][axis] for pad in pads[side]]
    if len(set(along)) != len(along):
        fail(f"two pads on the {side} side share a position")
    order += [(side,) + pad for pad in pads[side]]

# COMPARISON
mismatches = []
position = 1
for side, _, _, direction in RING:
    if not pads[side]:
        print(f"{side}: no pads")
        continue
    first = position
    wrong = 0
    for centre, item, instance in pads[side]:
        claimed, label = claims[position]
        if claimed != item:
            wrong += 1
            mismatches.append(f"pad {position} ({side}, {instance} at {centre[0] / dbu:.1f}, {centre[1] / dbu:.1f} um) "
                              f"is {item}, {constant} gives it to {label}")
        position += 1
    print(f"{side}: pads {first} to {position - 1} {direction}, {pads[side][0][1]} to {pads[side][-1][1]}, "
          f"{wrong} mismatches")
for line in mismatches:
    print(line)

# The count starts at the west end of the south side, so core_clk must sit there.
faults = len(mismatches)
if order[0][0] != "south" or order[0][2] != FIRST:
    numbers = [number for number, pad in enumerate(order, 1) if pad[2] == FIRST]
    where = f"pad {numbers[0]} on the {order[numbers[0] - 1][0]} side" if numbers else "on no pad"
    print(f"the count starts at {order[0][2]} on the {order[0][0]} side, {FIRST} is {where}")
    faults += 1

if faults:
    fail(f"{len(mismatches)} of {PADS} pads of {arguments.database} differ from {constant} in {arguments.bsdl}"
         f"{'' if faults == len(mismatches) else f', and {FIRST} is not the first pad'}")
print(f"PASS: {constant} in {arguments.bsdl} numbers the {PADS} pads of {arguments.database} counter-clockwise "
      f"from {FIRST}")
