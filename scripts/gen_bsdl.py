#!/usr/bin/env python3
import argparse
import re
import sys

CHIP = "rtl/pma_chip.sv"
BSR = "rtl/bsr.sv"
TAP = "rtl/jtag_tap.sv"
PACKAGE = "rtl/pma_pkg.sv"
CLOCKS = "rtl/clk_rst.sv"
FLOORPLAN = "flow/scripts/floorplan.tcl"
SDC = "flow/sdc/functional_clocks.sdc"
SOURCES = [CHIP, BSR, TAP, PACKAGE, CLOCKS, FLOORPLAN, SDC]

SUPPLY_MASTERS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD",
                  "sg13g2_IOPadIOVss": "IOVSS"}
PAD_DIRECTIONS = {"sg13g2_IOPadIn": "input", "sg13g2_IOPadOut30mA": "output"}
TAP_PINS = {"tck": "TAP_SCAN_CLOCK", "tms": "TAP_SCAN_MODE", "tdi": "TAP_SCAN_IN", "tdo": "TAP_SCAN_OUT",
            "trst_n": "TAP_SCAN_RESET"}
REGISTER_NAMES = {"MBIST_CTRL": "MBIST_CONTROL", "MBIST_STAT": "MBIST_STATUS"}

# The TAP is held in reset while test_mode is high, and scan_en selects the shift clock only with test_mode,
# so both are compliance-enable pins held at their functional level.
COMPLIANCE = {"test_mode": "0", "scan_en": "0"}

# Counter-clockwise from the west end of the south side. floorplan.tcl lists the south and north sides
# west to east and the west and east sides south to north.
RING = [("IO_SOUTH", False), ("IO_EAST", False), ("IO_NORTH", True), ("IO_WEST", True)]

PIN_MAP_NAME = "DIE82"
TCK_STOP = "BOTH"  # every TAP flop is a static flop


class ParseError(Exception):
    pass


def need(pattern, text, path, what, flags=re.S):
    match = re.search(pattern, text, flags)
    if match is None:
        raise ParseError(f"{path}: cannot find {what}")
    return match


def strip_comments(text):
    return re.sub(r"//[^\n]*", "", text)


def module_header(text, path):
    return need(r"module\s+\w+\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, path, "the module header").group(1)


def read_ports(text, path):
    """Ports of a module header in order: name -> (direction, width)."""
    ports = {}
    for item in module_header(text, path).split(","):
        item = item.strip()
        if not item:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:wire|logic)\s*(?:\[(\d+):0\]\s*)?(\w+)", item)
        if match is None:
            raise ParseError(f"{path}: cannot read the port declaration '{item}'")
        ports[match.group(3)] = (match.group(1), int(match.group(2)) + 1 if match.group(2) else 1)
    return ports


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]


# CHIP PORTS AND PADS
def read_chip():
    text = strip_comments(open(CHIP).read())
    ports = read_ports(text, CHIP)

    directions = {}
    for master, port in re.findall(r"(sg13g2_IOPad\w+)\s+\w+\s*\(\s*\.pad\((\w+)", text):
        if master not in PAD_DIRECTIONS:
            raise ParseError(f"{CHIP}: pad {master} on {port} has no BSDL port type here")
        directions.setdefault(port, set()).add(PAD_DIRECTIONS[master])
    for port, (direction, _) in ports.items():
        if directions.get(port) != {direction}:
            raise ParseError(f"{CHIP}: port {port} ({direction}) has pads {sorted(directions.get(port, []))}")

    supplies = {}
    for master, instance in re.findall(r"(sg13g2_IOPad\w+)\s+(\w+)\s*\(\s*\)\s*;", text):
        if master not in SUPPLY_MASTERS:
            raise ParseError(f"{CHIP}: {instance} is a {master} without connections")
        supplies[SUPPLY_MASTERS[master]] = supplies.get(SUPPLY_MASTERS[master], 0) + 1
    if not supplies:
        raise ParseError(f"{CHIP}: no supply pads found")
    return ports, supplies


# BOUNDARY-SCAN REGISTER
def read_boundary(chip_ports):
    text = strip_comments(open(BSR).read())
    ports = read_ports(text, BSR)
    cells = int(need(r"localparam\s+int\s+CELLS\s*=\s*(\d+);", text, BSR, "CELLS").group(1))

    need(r"assign\s+serial_out\s*=\s*chain\[0\];", text, BSR, "serial_out taken from chain[0]")
    need(r"chain\s*<=\s*\{\s*tdi\s*,\s*chain\[CELLS-1:1\]\s*\};", text, BSR, "the shift from tdi towards chain[0]")

    sources = [None] * cells
    for high, low, name, high_bit, low_bit in re.findall(
            r"assign\s+parallel_in\[(\d+)(?::(\d+))?\]\s*=\s*(\w+)(?:\[(\d+)(?::(\d+))?\])?\s*;", text):
        if high_bit:
            raise ParseError(f"{BSR}: part-select of {name} on parallel_in is not read here")
        low = int(low) if low else int(high)
        if name not in ports:
            raise ParseError(f"{BSR}: parallel_in source {name} is not a port")
        signal = bits(name, ports[name][1])
        if len(signal) != int(high) - low + 1:
            raise ParseError(f"{BSR}: parallel_in[{high}:{low}] and {name} differ in width")
        for offset, bit in enumerate(signal):
            if sources[low + offset] is not None:
                raise ParseError(f"{BSR}: cell {low + offset} is assigned twice")
            sources[low + offset] = bit
    missing = [str(cell) for cell, source in enumerate(sources) if source is None]
    if missing:
        raise ParseError(f"{BSR}: cells {', '.join(missing)} have no parallel input")

    # update flops
    concat = need(r"hold\s*<=\s*\{([^}]*)\}\s*;", text, BSR, "the update of hold").group(1)
    hold = []
    for part in reversed([part.strip() for part in concat.split(",")]):
        match = re.fullmatch(r"chain\[(\d+)(?::(\d+))?\]", part)
        if match is None:
            raise ParseError(f"{BSR}: cannot read '{part}' in the update of hold")
        high, low = int(match.group(1)), int(match.group(2) or match.group(1))
        hold += list(range(low, high + 1))

    # output muxes
    driven = {}
    for pad, high, low, core in re.findall(
            r"assign\s+(\w+)\s*=\s*extest\s*\?\s*hold\[(\d+)(?::(\d+))?\]\s*:\s*(\w+)\s*;", text):
        pad_bits = bits(pad, ports[pad][1]) if pad in ports else []
        hold_bits = list(range(int(low or high), int(high) + 1))
        if core != f"core_{pad}" or len(pad_bits) != len(hold_bits):
            raise ParseError(f"{BSR}: output mux of {pad} does not pair it with core_{pad} bit for bit")
        driven.update(zip(pad_bits, hold_bits))
    for body in re.findall(r"clock_mux\s+\w+\s*\((.*?)\);", text, re.S):
        pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", body))
        match = re.fullmatch(r"hold\[(\d+)\]", pins.get("clk1", ""))
        pad = pins.get("clk_out", "")
        if match is None or pins.get("select") != "extest" or pins.get("clk0") != f"core_{pad}":
            raise ParseError(f"{BSR}: cannot read the clock mux on {pad or 'an output'}")
        driven[pad] = int(match.group(1))

    # cell table
    table = {}
    for pad_bit, hold_bit in driven.items():
        if hold_bit >= len(hold):
            raise ParseError(f"{BSR}: {pad_bit} takes hold[{hold_bit}], which has no update flop")
        cell = hold[hold_bit]
        if sources[cell] != f"core_{pad_bit}":
            raise ParseError(f"{BSR}: {pad_bit} is driven from the update flop of cell {cell}, "
                             f"which captures {sources[cell]}")
        table[cell] = (pad_bit, "output")
    for cell, source in enumerate(sources):
        if cell in table:
            continue
        name = source.split("[")[0]
        if chip_ports.get(name, ("",))[0] != "input" or ports.get(name, ("",))[0] != "input":
            raise ParseError(f"{BSR}: cell {cell} captures {source}, which is neither an input pad nor "
                             f"a driven output")
        table[cell] = (source, "input")
    return cells, table


# TAP
def read_tap():
    text = strip_comments(open(TAP).read())
    length = int(need(r"logic\s+\[(\d+):0\]\s+ir\s*;", text, TAP, "the instruction register").group(1)) + 1
    codes = {}
    for name, width, value in re.findall(r"localparam\s+logic\s+\[\d+:0\]\s+IR_(\w+)\s*=\s*(\d+)'b([01]+)\s*;",
                                         text):
        if int(width) != length or len(value) != length:
            raise ParseError(f"{TAP}: IR_{name} is not {length} bits")
        codes[name] = value
    if "CAPTURE" not in codes:
        raise ParseError(f"{TAP}: no IR_CAPTURE")
    capture = codes.pop("CAPTURE")
    need(r"state\s*==\s*CAPTURE_IR\)\s*begin\s*ir_shift\s*<=\s*IR_CAPTURE;", text, TAP, "the capture of IR_CAPTURE")
    need(r"state\s*==\s*TEST_LOGIC_RESET\)\s*begin\s*ir\s*<=\s*IR_IDCODE;", text, TAP,
         "IDCODE selected in Test-Logic-Reset")
    need(r"bsr_extest\s*<=\s*\(ir_shift\s*==\s*IR_EXTEST\)", text, TAP, "the EXTEST select")

    def selected(signal):
        expression = need(rf"assign\s+{signal}\s*=\s*([^;]*);", text, TAP, signal).group(1)
        terms = [term.strip() for term in expression.split("||")]
        names = []
        for term in terms:
            match = re.fullmatch(r"\(ir\s*==\s*IR_(\w+)\)", term)
            if match:
                names.append(match.group(1))
            elif term in ("select_ctrl",):
                names.append("MBIST_CTRL")
            else:
                raise ParseError(f"{TAP}: cannot read '{term}' in {signal}")
        return names

    boundary = selected("select_bsr")
    control = selected("select_ctrl")
    shared = selected("select_shared")
    if sorted(boundary) != ["EXTEST", "SAMPLE"] or control != ["MBIST_CTRL"]:
        raise ParseError(f"{TAP}: unexpected boundary or control select: {boundary}, {control}")

    width = int(need(r"logic\s+\[(\d+):0\]\s+dr_shift\s*;", text, TAP, "the shared register").group(1)) + 1
    entry = need(r"if\s*\(select_ctrl\)\s*begin\s*dr_shift_next\[(\d+)\]\s*=\s*tdi\s*;", text, TAP,
                 "the tdi entry of MBIST_CTRL")
    need(r"IR_IDCODE:\s*dr_shift\s*<=\s*IDCODE\s*;", text, TAP, "the IDCODE capture")

    registers = {}
    for name in shared:
        if name == "IDCODE":
            continue
        if name not in REGISTER_NAMES:
            raise ParseError(f"{TAP}: no BSDL register name for instruction {name}")
        registers[name] = (REGISTER_NAMES[name], int(entry.group(1)) + 1 if name == "MBIST_CTRL" else width)
    unknown = sorted(set(codes) - set(boundary) - set(shared))
    if unknown:
        raise ParseError(f"{TAP}: instructions {unknown} select no register that is read here")
    if width != 32 or "IDCODE" not in shared:
        raise ParseError(f"{TAP}: IDCODE is not read from a 32-bit shared register")
    return length, codes, capture, registers


def read_idcode():
    text = strip_comments(open(PACKAGE).read())
    value = need(r"localparam\s+logic\s+\[31:0\]\s+IDCODE\s*=\s*32'h([0-9A-Fa-f_]+)\s*;", text, PACKAGE, "IDCODE")
    idcode = int(value.group(1).replace("_", ""), 16)
    if idcode & 1 != 1:
        raise ParseError(f"{PACKAGE}: IDCODE 0x{idcode:08X} does not end in 1")
    return idcode


def check_compliance(chip_ports, table):
    text = strip_comments(open(CLOCKS).read())
    need(r"assign\s+rst_tck_n\s*=\s*trst_n\s*&\s*~test_mode\s*;", text, CLOCKS, "the TAP reset by test_mode")
    observed = {pad.split("[")[0] for pad, _ in table.values()}
    free = sorted(name for name in chip_ports if name not in observed and name not in TAP_PINS)
    if free != sorted(COMPLIANCE):
        raise ParseError(f"pins without a cell other than the TAP's are {free}, compliance pins are {sorted(COMPLIANCE)}")
    for name in TAP_PINS:
        if name not in chip_ports:
            raise ParseError(f"{CHIP}: no TAP pin {name}")


def read_clocks():
    text = open(SDC).read()
    clocks = dict((port, float(period)) for period, port in
                  re.findall(r"create_clock\s+-name\s+\w+\s+-period\s+([\d.]+)\s+\[get_ports\s+(\w+)\]", text))
    if "tck" not in clocks:
        raise ParseError(f"{SDC}: no clock on tck")
    return clocks


# PAD RING
def tcl_words(text):
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif depth:
            word += char
        elif not char.isspace():
            word += char
        elif word:
            words.append(word)
            word = ""
    if depth:
        raise ParseError(f"{FLOORPLAN}: unbalanced braces in pad_sides")
    if word:
        words.append(word)
    return words


def read_ring(chip_ports, supplies):
    text = open(FLOORPLAN).read()
    start = need(r"set pad_sides \{", text, FLOORPLAN, "pad_sides").end()
    depth, end = 1, start
    while depth:
        if end >= len(text):
            raise ParseError(f"{FLOORPLAN}: pad_sides is not closed")
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    words = tcl_words(text[start:end - 1])
    sides = dict(zip(words[0::2], [side.split() for side in words[1::2]]))
    if sorted(sides) != sorted(side for side, _ in RING):
        raise ParseError(f"{FLOORPLAN}: pad_sides has sides {sorted(sides)}")

    order = []
    for side, reverse in RING:
        order += list(reversed(sides[side])) if reverse else sides[side]
    signals = [bit for name, (_, width) in chip_ports.items() for bit in bits(name, width)]
    placed = [item for item in order if item not in supplies]
    if sorted(placed) != sorted(signals):
        raise ParseError(f"{FLOORPLAN}: pad_sides does not hold every signal pad once: "
                         f"missing {sorted(set(signals) - set(placed))}, extra {sorted(set(placed) - set(signals))}")
    for supply, count in supplies.items():
        if order.count(supply) != count:
            raise ParseError(f"{FLOORPLAN}: {order.count(supply)} {supply} pads placed, {CHIP} has {count}")
    return {number: item for number, item in enumerate(order, 1)}


# BSDL TEXT
def string_lines(items, indent="    "):
    lines = [f'{indent}"{item}, " &' for item in items[:-1]]
    lines.append(f'{indent}"{items[-1]}";')
    return lines


def bsdl_name(bit):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
    return f"{match.group(1)}({match.group(2)})" if match else bit


def write_bsdl(chip_ports, supplies, cells, table, tap, idcode, clocks, pads):
    length, codes, capture, registers = tap
    out = ["-- Generated by scripts/gen_bsdl.py, do not edit.", f"-- Sources: {', '.join(SOURCES)}.", "",
           "entity pma_chip is", "",
           f'  generic (PHYSICAL_PIN_MAP : string := "{PIN_MAP_NAME}");', "", "  port ("]

    declarations = []
    for name, (direction, width) in chip_ports.items():
        kind = {"input": "in", "output": "out"}[direction]
        declarations.append((name, f"{kind} bit" if width == 1 else f"{kind} bit_vector(0 to {width - 1})"))
    for name, count in supplies.items():
        declarations.append((name, "linkage bit" if count == 1 else f"linkage bit_vector(0 to {count - 1})"))
    column = max(len(name) for name, _ in declarations)
    for index, (name, kind) in enumerate(declarations):
        out.append(f"    {name.ljust(column)} : {kind}{';' if index < len(declarations) - 1 else ''}")
    out += ["  );", "", "  use STD_1149_1_2001.all;", "",
            '  attribute COMPONENT_CONFORMANCE of pma_chip : entity is "STD_1149_1_2001";', "",
            "  attribute PIN_MAP of pma_chip : entity is PHYSICAL_PIN_MAP;", ""]

    # pin map
    numbers = {}
    for number, item in pads.items():
        numbers.setdefault(item, []).append(number)
    entries = []
    for name, (_, width) in chip_ports.items():
        pins = [numbers[bit][0] for bit in bits(name, width)]
        entries.append(f"{name} : {pins[0]}" if width == 1 else f"{name} : ({', '.join(map(str, pins))})")
    for name, count in supplies.items():
        pins = numbers[name]
        entries.append(f"{name} : {pins[0]}" if count == 1 else f"{name} : ({', '.join(map(str, pins))})")
    out.append(f"  constant {PIN_MAP_NAME} : PIN_MAP_STRING :=")
    out += string_lines(entries)
    out.append("")

    # TAP pins
    frequency = 1e3 / clocks["tck"]
    for pin, attribute in TAP_PINS.items():
        value = f"({frequency:.1f}e6, {TCK_STOP})" if pin == "tck" else "true"
        out.append(f"  attribute {attribute.ljust(14)} of {pin.ljust(6)} : signal is {value};")
    out += ["", "  attribute COMPLIANCE_PATTERNS of pma_chip : entity is",
            f'    "({", ".join(COMPLIANCE)}) ({"".join(COMPLIANCE.values())})";', ""]

    # instructions
    bypass = [format(code, f"0{length}b") for code in range(2 ** length - 1, -1, -1)
              if format(code, f"0{length}b") not in codes.values()]
    if not bypass or bypass[0] != "1" * length:
        raise ParseError(f"{TAP}: the all-ones code is not BYPASS")
    opcodes = []
    for name, code in codes.items():
        opcodes.append(f"{name} ({code})")
        if name == "SAMPLE":
            opcodes.append(f"PRELOAD ({code})")
    opcodes.append(f"BYPASS ({', '.join(bypass)})")
    out += [f"  attribute INSTRUCTION_LENGTH of pma_chip : entity is {length};",
            "  attribute INSTRUCTION_OPCODE of pma_chip : entity is"]
    out += string_lines(opcodes)
    out += [f'  attribute INSTRUCTION_CAPTURE of pma_chip : entity is "{capture}";', ""]

    # identification
    word = format(idcode, "032b")
    out += ["  attribute IDCODE_REGISTER of pma_chip : entity is",
            f'    "{word[0:4]}" &  -- version',
            f'    "{word[4:20]}" &  -- part number',
            f'    "{word[20:31]}" &  -- manufacturer',
            f'    "{word[31]}";', ""]

    out.append("  attribute REGISTER_ACCESS of pma_chip : entity is")
    out += string_lines([f"{register}[{width}] ({name})" for name, (register, width) in
                         sorted(registers.items(), key=lambda item: codes[item[0]])])
    out.append("")

    # boundary register
    clock_pins = set(clocks)
    column = max(len(bsdl_name(pad)) for pad, _ in table.values()) + 1
    rows = []
    for cell in range(cells):
        pad, kind = table[cell]
        if kind == "output":
            rows.append(f"{cell:2d} (BC_1, {(bsdl_name(pad) + ',').ljust(column)} output2, X)")
        else:
            function = "clock" if pad in clock_pins else "input"
            rows.append(f"{cell:2d} (BC_4, {(bsdl_name(pad) + ',').ljust(column)} {(function + ',').ljust(8)} X)")
    out += [f"  attribute BOUNDARY_LENGTH of pma_chip : entity is {cells};",
            "  attribute BOUNDARY_REGISTER of pma_chip : entity is"]
    out += string_lines(rows)
    out += ["", "  attribute DESIGN_WARNING of pma_chip : entity is",
            '    "tdo is a two-state output, driven low outside Shift-IR and Shift-DR. " &',
            '    "The cells of car_clk and core_clk sample a running clock at random.";', "",
            "end pma_chip;", ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="BSDL file of pma_chip from its RTL, pad ring and clocks.")
    parser.add_argument("-o", "--output", help="BSDL file to write (default: standard output)")
    parser.add_argument("--sources", action="store_true", help="print the files read and stop")
    arguments = parser.parse_args()
    if arguments.sources:
        print(" ".join(SOURCES))
        return
    try:
        chip_ports, supplies = read_chip()
        cells, table = read_boundary(chip_ports)
        check_compliance(chip_ports, table)
        text = write_bsdl(chip_ports, supplies, cells, table, read_tap(), read_idcode(), read_clocks(),
                          read_ring(chip_ports, supplies))
    except (ParseError, OSError) as error:
        sys.exit(f"gen_bsdl: {error}")
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
