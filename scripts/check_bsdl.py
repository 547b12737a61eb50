#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import subprocess
import sys

MACROS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
ROUNDS = 24  # random patterns for SAMPLE and for EXTEST
MARGIN = 40  # bits shifted beyond a register's length when it is measured
STANDARD_REGISTERS = {"EXTEST": "BOUNDARY", "SAMPLE": "BOUNDARY", "PRELOAD": "BOUNDARY", "BYPASS": "BYPASS",
                      "IDCODE": "DEVICE_ID"}
CELL_FUNCTIONS = {("BC_4", "input"), ("BC_4", "clock"), ("BC_4", "observe_only"), ("BC_1", "output2")}


class BsdlError(Exception):
    pass


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


# BSDL READER
# Reads the subset of IEEE 1149.1-2001 BSDL that a single die needs, and stops on anything else.
def statements(text):
    cleaned, index, in_string = [], 0, False
    while index < len(text):
        char = text[index]
        if char == '"':
            in_string = not in_string
        elif not in_string and text.startswith("--", index):
            index = text.find("\n", index)
            index = len(text) if index < 0 else index
            continue
        cleaned.append(char)
        index += 1
    if in_string:
        raise BsdlError("a string is not closed")
    parts, depth, current, in_string = [], 0, "", False
    for char in "".join(cleaned):
        if char == '"':
            in_string = not in_string
        elif not in_string and char == "(":
            depth += 1
        elif not in_string and char == ")":
            depth -= 1
        if char == ";" and depth == 0 and not in_string:
            parts.append(" ".join(current.split()))
            current = ""
        else:
            current += char
    if current.strip():
        raise BsdlError(f"text after the last statement: {current.strip()[:60]}")
    return parts


def string_value(value, what):
    if not re.fullmatch(r'"[^"]*"(\s*&\s*"[^"]*")*', value.strip()):
        raise BsdlError(f"{what} is not a string: {value[:60]}")
    return "".join(re.findall(r'"([^"]*)"', value))


def split_top(text, separator=","):
    parts, depth, current = [], 0, ""
    for char in text:
        depth += {"(": 1, ")": -1}.get(char, 0)
        if char == separator and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current.strip())
    return parts


def read_bsdl(path):
    text = open(path).read()
    bsdl = {"ports": {}, "attributes": {}, "constants": {}}
    for statement in statements(text):
        match = re.fullmatch(r'entity (\w+) is generic \( ?PHYSICAL_PIN_MAP : string := "(\w+)" ?\)', statement, re.I)
        if match:
            bsdl["entity"], bsdl["pin_map_name"] = match.groups()
            continue
        match = re.fullmatch(r"port \((.*)\)", statement, re.I)
        if match:
            for declaration in match.group(1).split(";"):
                item = re.fullmatch(r" ?(\w+(?: ?, ?\w+)*) : (in|out|linkage) (bit|bit_vector ?\( ?(\d+) to (\d+) ?\)) ?",
                                    declaration, re.I)
                if item is None:
                    raise BsdlError(f"cannot read the port declaration '{declaration.strip()}'")
                for name in re.split(r" ?, ?", item.group(1)):
                    low = int(item.group(4)) if item.group(4) else None
                    high = int(item.group(5)) if item.group(5) else None
                    if low is not None and low != 0:
                        raise BsdlError(f"port {name} does not start at index 0")
                    bsdl["ports"][name] = (item.group(2).lower(), high)
            continue
        match = re.fullmatch(r"use (\w+)\.all", statement, re.I)
        if match:
            if match.group(1).upper() != "STD_1149_1_2001":
                raise BsdlError(f"package {match.group(1)} is not STD_1149_1_2001")
            bsdl["package"] = match.group(1)
            continue
        match = re.fullmatch(r"attribute (\w+) of (\w+) : (entity|signal) is (.*)", statement, re.I)
        if match:
            bsdl["attributes"][(match.group(1).upper(), match.group(2))] = match.group(4)
            continue
        match = re.fullmatch(r"constant (\w+) : PIN_MAP_STRING := (.*)", statement, re.I)
        if match:
            bsdl["constants"][match.group(1)] = string_value(match.group(2), f"constant {match.group(1)}")
            continue
        match = re.fullmatch(r"end (\w+)", statement, re.I)
        if match and match.group(1) == bsdl.get("entity"):
            bsdl["ended"] = True
            continue
        raise BsdlError(f"cannot read the statement '{statement[:80]}'")
    for key in ("entity", "package", "ended"):
        if key not in bsdl:
            raise BsdlError(f"no {key} in the file")
    return bsdl


def attribute(bsdl, name, target=None):
    target = target or bsdl["entity"]
    if (name, target) not in bsdl["attributes"]:
        raise BsdlError(f"no attribute {name} of {target}")
    return bsdl["attributes"][(name, target)].strip()


def port_bits(bsdl, name):
    if name not in bsdl["ports"]:
        raise BsdlError(f"{name} is not a port")
    high = bsdl["ports"][name][1]
    return [name] if high is None else [f"{name}[{index}]" for index in range(high + 1)]


def bit_of(bsdl, text):
    match = re.fullmatch(r"(\w+)(?: ?\( ?(\d+) ?\))?", text.strip())
    if match is None:
        raise BsdlError(f"cannot read the port bit '{text}'")
    name, index = match.groups()
    if name not in bsdl["ports"]:
        raise BsdlError(f"{name} is not a port")
    high = bsdl["ports"][name][1]
    if (index is None) != (high is None) or (index is not None and int(index) > high):
        raise BsdlError(f"{text.strip()} does not fit the declaration of {name}")
    return name if index is None else f"{name}[{index}]"


def interpret(bsdl):
    model = {"ports": bsdl["ports"]}

    # TAP pins
    taps = {}
    for (name, target), value in bsdl["attributes"].items():
        if name.startswith("TAP_SCAN_"):
            taps[name] = target
            if name == "TAP_SCAN_CLOCK":
                match = re.fullmatch(r"\( ?([\d.]+(?:e\d+)?) ?, ?(LOW|BOTH) ?\)", value.strip(), re.I)
                if match is None:
                    raise BsdlError(f"cannot read TAP_SCAN_CLOCK '{value}'")
                model["tck_hz"] = float(match.group(1))
            elif value.strip().lower() != "true":
                raise BsdlError(f"{name} of {target} is not true")
    for name in ("TAP_SCAN_CLOCK", "TAP_SCAN_MODE", "TAP_SCAN_IN", "TAP_SCAN_OUT"):
        if name not in taps:
            raise BsdlError(f"no {name}")
    model["tap"] = taps

    # compliance pins
    model["compliance"] = {}
    if ("COMPLIANCE_PATTERNS", bsdl["entity"]) in bsdl["attributes"]:
        text = string_value(attribute(bsdl, "COMPLIANCE_PATTERNS"), "COMPLIANCE_PATTERNS")
        match = re.fullmatch(r" ?\(([^)]*)\) ?\(([01 ,]*)\) ?", text)
        if match is None:
            raise BsdlError(f"cannot read COMPLIANCE_PATTERNS '{text}'")
        pins = [bit_of(bsdl, pin) for pin in match.group(1).split(",")]
        patterns = match.group(2).replace(" ", "").split(",")
        if len(patterns) != 1 or len(patterns[0]) != len(pins):
            raise BsdlError("COMPLIANCE_PATTERNS needs exactly one pattern, one bit per pin")
        model["compliance"] = dict(zip(pins, patterns[0]))

    # instructions
    length = int(attribute(bsdl, "INSTRUCTION_LENGTH"))
    opcodes = {}
    for entry in split_top(string_value(attribute(bsdl, "INSTRUCTION_OPCODE"), "INSTRUCTION_OPCODE")):
        match = re.fullmatch(r"(\w+) ?\(([01 ,]+)\)", entry)
        if match is None:
            raise BsdlError(f"cannot read the opcode '{entry}'")
        for code in match.group(2).replace(" ", "").split(","):
            if len(code) != length:
                raise BsdlError(f"opcode {code} of {match.group(1)} is not {length} bits")
            opcodes.setdefault(code, set()).add(match.group(1).upper())
    if "1" * length not in opcodes or opcodes["1" * length] != {"BYPASS"}:
        raise BsdlError("the all-ones opcode is not BYPASS alone")
    model["ir_length"], model["opcodes"] = length, opcodes
    model["ir_capture"] = string_value(attribute(bsdl, "INSTRUCTION_CAPTURE"), "INSTRUCTION_CAPTURE")
    if not re.fullmatch(rf"[01xX]{{{length}}}", model["ir_capture"]):
        raise BsdlError(f"INSTRUCTION_CAPTURE '{model['ir_capture']}' is not {length} bits")

    model["idcode"] = string_value(attribute(bsdl, "IDCODE_REGISTER"), "IDCODE_REGISTER")
    if not re.fullmatch(r"[01xX]{32}", model["idcode"]):
        raise BsdlError(f"IDCODE_REGISTER is not 32 bits: {model['idcode']}")

    # registers
    model["boundary_length"] = int(attribute(bsdl, "BOUNDARY_LENGTH"))
    lengths = {"BOUNDARY": model["boundary_length"], "BYPASS": 1, "DEVICE_ID": 32}
    access = dict(STANDARD_REGISTERS)
    if ("REGISTER_ACCESS", bsdl["entity"]) in bsdl["attributes"]:
        for entry in split_top(string_value(attribute(bsdl, "REGISTER_ACCESS"), "REGISTER_ACCESS")):
            match = re.fullmatch(r"(\w+)(?: ?\[ ?(\d+) ?\])? ?\(([\w ,]+)\)", entry)
            if match is None:
                raise BsdlError(f"cannot read the register access '{entry}'")
            register = match.group(1).upper()
            if match.group(2):
                lengths[register] = int(match.group(2))
            elif register not in lengths:
                raise BsdlError(f"register {register} has no length")
            for instruction in match.group(3).replace(" ", "").split(","):
                access[instruction.upper()] = register
    names = {name for group in opcodes.values() for name in group}
    unmapped = sorted(names - set(access))
    if unmapped:
        raise BsdlError(f"instructions {unmapped} have no register")
    model["registers"] = {}
    for code in (format(value, f"0{length}b") for value in range(2 ** length)):
        group = opcodes.get(code, {"BYPASS"})
        targets = {access[name] for name in group}
        if len(targets) != 1:
            raise BsdlError(f"opcode {code} selects {sorted(targets)}")
        register = targets.pop()
        model["registers"][code] = (register, lengths[register], "/".join(sorted(group)))

    # boundary cells
    cells = {}
    for entry in split_top(string_value(attribute(bsdl, "BOUNDARY_REGISTER"), "BOUNDARY_REGISTER")):
        match = re.fullmatch(r"(\d+) ?\((.*)\)", entry)
        if match is None:
            raise BsdlError(f"cannot read the boundary cell '{entry}'")
        fields = [field.strip() for field in split_top(match.group(2))]
        if len(fields) != 4:
            raise BsdlError(f"cell {match.group(1)}: control cells are not read here")
        cell_type, port, function = fields[0].upper(), fields[1], fields[2].lower()
        if (cell_type, function) not in CELL_FUNCTIONS:
            raise BsdlError(f"cell {match.group(1)}: {cell_type} as {function} is not read here")
        number = int(match.group(1))
        if number in cells:
            raise BsdlError(f"cell {number} is listed twice")
        cells[number] = (cell_type, bit_of(bsdl, port), function)
    named = {}
    for number, (_, bit, _) in sorted(cells.items()):
        if bit in named:
            raise BsdlError(f"cells {named[bit]} and {number} both name {bit}")
        named[bit] = number
    if sorted(cells) != list(range(model["boundary_length"])):
        raise BsdlError(f"the cells are not numbered 0 to {model['boundary_length'] - 1}")
    model["cells"] = cells

    # pin map
    if attribute(bsdl, "PIN_MAP") != "PHYSICAL_PIN_MAP" or bsdl.get("pin_map_name") not in bsdl["constants"]:
        raise BsdlError("no PIN_MAP_STRING for the PHYSICAL_PIN_MAP of the entity")
    pin_map = bsdl["constants"][bsdl["pin_map_name"]]
    pins = {}
    for entry in split_top(pin_map):
        match = re.fullmatch(r"(\w+) ?: ?(\w+|\(([\w ,]+)\))", entry)
        if match is None:
            raise BsdlError(f"cannot read the pin map entry '{entry}'")
        numbers = match.group(3).replace(" ", "").split(",") if match.group(3) else [match.group(2)]
        pins[match.group(1)] = numbers
    model["pins"] = pins
    return model


# TAP DRIVER
NEXT = {"TLR": ("RTI", "TLR"), "RTI": ("RTI", "SELECT_DR"), "SELECT_DR": ("CAPTURE_DR", "SELECT_IR"),
        "CAPTURE_DR": ("SHIFT_DR", "EXIT1_DR"), "SHIFT_DR": ("SHIFT_DR", "EXIT1_DR"),
        "EXIT1_DR": ("PAUSE_DR", "UPDATE_DR"), "PAUSE_DR": ("PAUSE_DR", "EXIT2_DR"),
        "EXIT2_DR": ("SHIFT_DR", "UPDATE_DR"), "UPDATE_DR": ("RTI", "SELECT_DR"),
        "SELECT_IR": ("CAPTURE_IR", "TLR"), "CAPTURE_IR": ("SHIFT_IR", "EXIT1_IR"),
        "SHIFT_IR": ("SHIFT_IR", "EXIT1_IR"), "EXIT1_IR": ("PAUSE_IR", "UPDATE_IR"),
        "PAUSE_IR": ("PAUSE_IR", "EXIT2_IR"), "EXIT2_IR": ("SHIFT_IR", "UPDATE_IR"),
        "UPDATE_IR": ("RTI", "SELECT_DR")}


class Driver:
    """One vector per tck cycle: inputs set while tck is low, outputs sampled just before the rising edge."""

    def __init__(self, inputs, initial):
        self.inputs = inputs
        self.values = dict(initial)
        self.vectors = []
        self.states = []
        self.state = "TLR"

    def cycle(self, tms, tdi=0, **pins):
        self.values.update(tms=str(tms), tdi=str(tdi))
        self.values.update({name: str(value) for name, value in pins.items()})
        if self.values["trst_n"] == "0":
            self.state = "TLR"
        self.vectors.append("".join(self.values[name] for name in self.inputs))
        self.states.append(self.state)
        self.state = "TLR" if self.values["trst_n"] == "0" else NEXT[self.state][tms]
        return len(self.vectors) - 1

    def drive(self, values):
        self.values.update({name: str(value) for name, value in values.items()})

    def reset_pin(self):
        self.cycle(1, trst_n=0)
        self.cycle(1, trst_n=0)
        self.cycle(1, trst_n=1)
        self.cycle(0)

    def reset_tms(self):
        for _ in range(5):
            self.cycle(1)
        self.cycle(0)

    def scan(self, kind, bits):
        """From Run-Test/Idle back to it through one scan; returns the indices of the shift cycles."""
        assert self.state == "RTI"
        self.cycle(1)
        if kind == "IR":
            self.cycle(1)
        self.cycle(0)
        self.cycle(0)
        shifts = [self.cycle(1 if index == len(bits) - 1 else 0, bit) for index, bit in enumerate(bits)]
        self.cycle(1)
        self.cycle(0)
        return shifts


# BENCH
def write_bench(path, model, inputs, outputs, count, period):
    declarations = []
    for name, (direction, high) in model["ports"].items():
        if direction == "linkage":
            continue
        width = "" if high is None else f"[{high}:0] "
        declarations.append(f"  {'reg ' if direction == 'in' else 'wire'} {width}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name, (direction, _) in model["ports"].items()
                             if direction != "linkage")
    quarter = period / 4
    text = f"""`timescale 1ns/1ps
module bsdl_tb;
{chr(10).join(declarations)}
  reg [{len(inputs) - 1}:0] vectors [0:{count - 1}];
  integer index;
  integer samples;

  pma_chip dut (
{connections},
    .*
  );

  initial begin
    $readmemb("vectors.mem", vectors);
    samples = $fopen("samples.txt", "w");
    tck = 1'b0;
    for (index = 0; index < {count}; index = index + 1) begin
      #{quarter:.3f} {{{", ".join(inputs)}}} = vectors[index];
      #{quarter:.3f} $fwrite(samples, "%b\\n", {{{", ".join(outputs)}}});
      tck = 1'b1;
      #{2 * quarter:.3f} tck = 1'b0;
    end
    $fclose(samples);
    $display("BSDL_TB DONE %0d", index);
    $finish;
  end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def kit_models():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref")
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    models = [os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
              os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
              os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v"),
              os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
              os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    return models + [os.path.join(sram, f"{name}.v") for name in MACROS]


def simulate(work, model, inputs, outputs, vectors, timeout):
    period = 1e9 / model["tck_hz"]
    bench = os.path.join(work, "bsdl_tb.v")
    write_bench(bench, model, inputs, outputs, len(vectors), period)
    with open(os.path.join(work, "vectors.mem"), "w") as handle:
        handle.write("\n".join(vectors) + "\n")
    sources = kit_models() + json.load(open("design.json"))["files"] + [bench]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        fail(f"missing files: {' '.join(missing)}")

    # The kit memories simulate only with FUNCTIONAL set, as in the four-state check.
    image = os.path.join(work, "bsdl_tb.vvp")
    try:
        result = subprocess.run(["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", "-s", "bsdl_tb",
                                 "-o", image] + sources, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"iverilog ran past {timeout} s")
    log = result.stdout + result.stderr
    with open(os.path.join(work, "compile.log"), "w") as handle:
        handle.write(log)
    bench_lines = [line for line in log.splitlines() if line.startswith(bench)]
    if result.returncode != 0 or bench_lines:
        print("\n".join(bench_lines or log.splitlines()[-20:]))
        fail("the ports of the BSDL do not bind to pma_chip" if bench_lines else
             f"iverilog exited with {result.returncode}")

    try:
        result = subprocess.run(["vvp", "-n", "bsdl_tb.vvp"], cwd=work, capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {timeout} s")
    with open(os.path.join(work, "simulate.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or f"BSDL_TB DONE {len(vectors)}" not in result.stdout:
        fail(f"the simulation stopped early (vvp exited with {result.returncode})")
    # The RTL's own assertions report through the simulator and must stay quiet.
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if line.startswith("ERROR") or "Assertion failed" in line]
    if errors:
        print("\n".join(errors[:10]))
        fail(f"the RTL reports {len(errors)} errors in the simulation")
    samples = open(os.path.join(work, "samples.txt")).read().split()
    if len(samples) != len(vectors) or any(len(sample) != len(outputs) for sample in samples):
        fail("the sample file does not hold one full line per vector")
    return [dict(zip(outputs, sample)) for sample in samples]


# PATTERNS
def random_bits(generator, count):
    return [generator.randint(0, 1) for _ in range(count)]


def bsdl_bit(bit):
    return re.sub(r"\[(\d+)\]", r"(\1)", bit)


def separated(columns):
    """Pairs of cells that no round tells apart, so a swap of them would go unseen."""
    seen, pairs = {}, []
    for cell, column in columns.items():
        key = tuple(column)
        if key in seen:
            pairs.append((seen[key], cell))
        seen[key] = cell
    return pairs


def main():
    parser = argparse.ArgumentParser(description="IEEE 1149.1 BSDL of pma_chip against an RTL simulation.")
    parser.add_argument("bsdl")
    parser.add_argument("--work", default="build/checks/bsdl")
    parser.add_argument("--seed", type=int, default=1149)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    try:
        model = interpret(read_bsdl(arguments.bsdl))
    except (BsdlError, OSError, ValueError) as error:
        fail(f"{arguments.bsdl}: {error}")
    os.makedirs(arguments.work, exist_ok=True)
    generator = random.Random(arguments.seed)
    errors = []

    # PINS
    ports = model["ports"]
    tap = {target: name for name, target in model["tap"].items()}
    expected_tap = {"tck": "TAP_SCAN_CLOCK", "tms": "TAP_SCAN_MODE", "tdi": "TAP_SCAN_IN", "tdo": "TAP_SCAN_OUT",
                    "trst_n": "TAP_SCAN_RESET"}
    for pin, name in expected_tap.items():
        if tap.get(pin) != name:
            fail(f"the BSDL does not give {pin} as {name} (the bench drives the TAP by these names)")
    cells = model["cells"]
    inputs_seen = {bit for _, bit, function in cells.values() if function != "output2"}
    outputs_seen = {bit for _, bit, function in cells.values() if function == "output2"}
    in_bits = [bit for name, (direction, _) in ports.items() if direction == "in" and name != "tck"
               for bit in port_bits(model, name)]
    out_bits = [bit for name, (direction, _) in ports.items() if direction == "out"
                for bit in port_bits(model, name)]
    for bit in in_bits:
        if bit not in inputs_seen and bit not in model["compliance"] and bit not in tap:
            errors.append(f"input {bsdl_bit(bit)} has no boundary cell and is neither a TAP nor a compliance pin")
    for bit in out_bits:
        if bit not in outputs_seen and bit not in tap:
            errors.append(f"output {bsdl_bit(bit)} has no boundary cell")
    for cell, (_, bit, function) in cells.items():
        direction = ports[bit.split("[")[0]][0]
        if (function == "output2") != (direction == "out"):
            errors.append(f"cell {cell} ({function}) sits on {bsdl_bit(bit)}, a port of direction {direction}")
    all_pins = [pin for numbers in model["pins"].values() for pin in numbers]
    for name, (direction, high) in ports.items():
        width = 1 if high is None else high + 1
        if len(model["pins"].get(name, [])) != width:
            errors.append(f"pin map gives {name} {len(model['pins'].get(name, []))} pins for {width} bits")
    duplicates = sorted({pin for pin in all_pins if all_pins.count(pin) > 1})
    if duplicates or sorted(model["pins"]) != sorted(ports):
        errors.append(f"pin map: pins used twice {duplicates}, names {sorted(set(model['pins']) ^ set(ports))} "
                      f"not in both the map and the ports")
    print(f"pins: {len(all_pins)} in the pin map, {len(in_bits) + 1} inputs, {len(out_bits)} outputs, "
          f"compliance {', '.join(f'{pin}={value}' for pin, value in model['compliance'].items()) or 'none'}")
    if errors:
        print("\n".join(errors))
        fail("the BSDL's pins do not fit the standard's rules")

    # Every input bit is driven from the vectors, in the bench's order, tms and tdi first.
    drive_order = ["tms", "tdi"] + [bit for bit in in_bits if bit not in ("tms", "tdi")]
    initial = {bit: "0" for bit in drive_order}
    initial.update(model["compliance"])
    initial["trst_n"] = "0"
    driver = Driver(drive_order, initial)
    observed_inputs = sorted((cell for cell, (_, _, function) in cells.items() if function != "output2"))
    output_cells = sorted((cell for cell, (_, _, function) in cells.items() if function == "output2"))
    length = model["ir_length"]
    opcode = {}
    for code, (_, _, names) in model["registers"].items():
        for name in names.split("/"):
            opcode.setdefault(name, code)
    for name in ("EXTEST", "SAMPLE", "IDCODE", "BYPASS"):
        if name not in opcode:
            fail(f"the BSDL has no {name} opcode")
    bypass = "1" * length

    def ir_bits(code):
        return [int(char) for char in reversed(code)]

    def random_inputs():
        return {cells[cell][1]: generator.randint(0, 1) for cell in observed_inputs}

    checks = []  # (kind, data) read after the simulation

    # RESET AND IDCODE
    driver.reset_pin()
    checks.append(("idcode", ("after trst_n", driver.scan("DR", [0] * 32))))
    driver.scan("IR", ir_bits(bypass))
    driver.reset_tms()
    checks.append(("idcode", ("after Test-Logic-Reset", driver.scan("DR", [0] * 32))))

    # INSTRUCTION REGISTER LENGTH
    stream = random_bits(generator, MARGIN) + ir_bits(bypass)
    checks.append(("length", ("instruction register", length, None, stream, driver.scan("IR", stream))))

    # EVERY OPCODE
    for code, (register, register_length, names) in sorted(model["registers"].items()):
        checks.append(("ir", driver.scan("IR", ir_bits(code))))
        stream = random_bits(generator, register_length + MARGIN) + [0] * 2
        captured = {"BYPASS": "0", "DEVICE_ID": model["idcode"]}.get(register)
        checks.append(("length", (f"{code} {names} ({register})", register_length, captured, stream,
                                  driver.scan("DR", stream))))

    # SAMPLE
    checks.append(("ir", driver.scan("IR", ir_bits(opcode["SAMPLE"]))))
    sample_rounds = []
    for _ in range(ROUNDS):
        values = random_inputs()
        driver.drive(values)
        driver.cycle(0)
        capture_cycle = len(driver.vectors) + 2
        shifts = driver.scan("DR", random_bits(generator, model["boundary_length"]))
        sample_rounds.append((values, capture_cycle, shifts))

    # PRELOAD AND EXTEST
    preload = random_bits(generator, model["boundary_length"])
    driver.scan("DR", preload)
    checks.append(("ir", driver.scan("IR", ir_bits(opcode["EXTEST"]))))
    extest_rounds = [(preload, driver.cycle(0), None, None)]
    for _ in range(ROUNDS):
        values = random_inputs()
        driver.drive(values)
        driver.cycle(0)
        loaded = random_bits(generator, model["boundary_length"])
        shifts = driver.scan("DR", loaded)
        extest_rounds.append((loaded, driver.cycle(0), values, shifts))
    checks.append(("ir", driver.scan("IR", ir_bits(bypass))))
    driver.reset_pin()

    # Both pattern sets must tell every pair of cells apart, or a swap could pass.
    input_columns = {cell: [values[cells[cell][1]] for values, _, _ in sample_rounds] for cell in observed_inputs}
    output_columns = {cell: [loaded[cell] for loaded, _, _, _ in extest_rounds]
                      for cell in output_cells}
    for pair in separated(input_columns) + separated(output_columns):
        fail(f"the random patterns do not tell cells {pair[0]} and {pair[1]} apart; change --seed")

    # SIMULATE
    outputs = ["tdo"] + [bit for bit in out_bits if bit != "tdo"]
    samples = simulate(arguments.work, model, drive_order, outputs, driver.vectors, arguments.timeout)
    tdo = [sample["tdo"] for sample in samples]

    def read(shifts):
        return [tdo[index] for index in shifts]

    # REPORT
    ir_scans, capture_errors = 0, []
    lengths_seen = {}
    for kind, data in checks:
        if kind == "ir":
            ir_scans += 1
            got = "".join(reversed(read(data)[:length]))
            if not re.fullmatch(model["ir_capture"].replace("X", ".").replace("x", "."), got):
                capture_errors.append(got)
        elif kind == "idcode":
            label, shifts = data
            got = "".join(reversed(read(shifts)[:32]))
            if re.fullmatch(model["idcode"].replace("X", ".").replace("x", "."), got):
                print(f"IDCODE {label}: {got[0:4]} {got[4:20]} {got[20:31]} {got[31]} (0x{int(got, 2):08X})")
            else:
                errors.append(f"IDCODE {label}: read {got}, BSDL {model['idcode']}")
        elif kind == "length":
            label, expected, captured, stream, shifts = data
            out = read(shifts)
            delay = next((shift for shift in range(len(stream) - MARGIN // 2 + 1)
                          if all(out[shift + index] == str(bit) for index, bit in
                                 enumerate(stream[:len(stream) - shift]))), None)
            lengths_seen.setdefault((expected, delay), []).append(label)
            if delay != expected:
                errors.append(f"{label}: {'no fixed delay' if delay is None else f'{delay} bits'} from tdi to tdo, "
                              f"BSDL {expected}")
            elif captured is not None:
                got = "".join(reversed(out[:expected]))
                if not re.fullmatch(captured.replace("X", ".").replace("x", "."), got):
                    errors.append(f"{label}: captured {got}, BSDL {captured}")
    for got in capture_errors:
        errors.append(f"instruction capture: read {got}, BSDL {model['ir_capture']}")
    print(f"instruction register: {len(capture_errors)} of {ir_scans} scans differ from the capture "
          f"{model['ir_capture']}")
    for (expected, delay), labels in sorted(lengths_seen.items(), key=lambda item: (item[0][0], str(item[0][1]))):
        verdict = "as in the BSDL" if expected == delay else f"BSDL {expected}"
        print(f"length {delay}, {verdict}: {', '.join(labels)}")

    sample_errors = 0
    for round_index, (values, capture_cycle, shifts) in enumerate(sample_rounds):
        if driver.states[capture_cycle] != "CAPTURE_DR":
            fail("the driver lost its place before a capture")
        out = read(shifts)
        for cell in observed_inputs:
            bit = cells[cell][1]
            if out[cell] != str(values[bit]):
                sample_errors += 1
                errors.append(f"SAMPLE round {round_index}: cell {cell} ({bsdl_bit(bit)}) read {out[cell]}, "
                              f"pad {bsdl_bit(bit)} driven {values[bit]}")
        for cell in output_cells:
            bit = cells[cell][1]
            pad = samples[capture_cycle][bit]
            if out[cell] != pad:
                sample_errors += 1
                errors.append(f"SAMPLE round {round_index}: cell {cell} ({bsdl_bit(bit)}) read {out[cell]}, "
                              f"pad {bsdl_bit(bit)} at {pad}")
    known = sum(1 for _, capture_cycle, _ in sample_rounds for cell in output_cells
                if samples[capture_cycle][cells[cell][1]] in "01")
    print(f"SAMPLE: {ROUNDS} rounds, {len(observed_inputs)} input cells against their driven pads and "
          f"{len(output_cells)} output cells against their pads ({known} of {ROUNDS * len(output_cells)} "
          f"pad levels known), {sample_errors} mismatches")

    extest_errors = 0
    for round_index, (loaded, check_cycle, values, shifts) in enumerate(extest_rounds):
        label = "preload" if round_index == 0 else f"round {round_index}"
        for cell in output_cells:
            bit = cells[cell][1]
            expected = str(loaded[cell])
            if samples[check_cycle][bit] != expected:
                extest_errors += 1
                errors.append(f"EXTEST {label}: pad {bsdl_bit(bit)} at {samples[check_cycle][bit]}, "
                              f"cell {cell} loaded {expected}")
        if values is not None:
            out = read(shifts)
            for cell in observed_inputs:
                bit = cells[cell][1]
                if out[cell] != str(values[bit]):
                    extest_errors += 1
                    errors.append(f"EXTEST {label}: cell {cell} ({bsdl_bit(bit)}) read {out[cell]}, "
                                  f"pad driven {values[bit]}")
    print(f"EXTEST: preload and {ROUNDS} rounds, {len(output_cells)} output pads against their cells and "
          f"{len(observed_inputs)} input cells against their pads, {extest_errors} mismatches")

    if errors:
        for line in errors[:40]:
            print(line)
        if len(errors) > 40:
            print(f"... {len(errors) - 40} more")
        fail(f"{len(errors)} differences between {arguments.bsdl} and the RTL")
    print(f"PASS: {arguments.bsdl} holds for the RTL of pma_chip in {len(driver.vectors)} tck cycles "
          f"(seed {arguments.seed})")


if __name__ == "__main__":
    main()
