#!/usr/bin/env python3
import argparse
import os
import re
import sys

# PAD EXCEPTIONS
EXCEPTIONS = {
    "core_clk": "clock pad, roots the core tree",
    "car_clk": "clock pad, roots the carrier tree",
    "tck": "clock pad, roots the TAP tree and the shift clock",
    "trst_n": "asynchronous TAP reset",
    "test_mode": "static in every mode, steers the test clock muxes by case analysis",
    "scan_en": "static in every mode, steers the test clock muxes by case analysis",
    "rst_n": "goes into its reset synchronizers",
    "tms": "IEEE 1149.1 samples it into the TAP state on tck through the next-state logic; the TAP is off the scan chains",
    "tdi": "IEEE 1149.1 samples it into the selected shift register on tck through its shift mux; the TAP is off the scan chains",
}

CLOCK_PADS = {"core_clk", "car_clk", "tck"}
BOUNDARY_SCAN_FLOP = re.compile(r"u_bsr\.chain\[\d+\]")
EXTEST_FLOP = re.compile(r"bsr_extest")
SHIFT_SELECT_GATE = re.compile(r"u_clk_rst\.u_shift_select$")
CAPTURE_DEPTH = 4  # gates allowed between a pad and its boundary-scan capture flop
BOND_PAD = re.compile(r"bondpad_")
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}


def default_libraries():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    return [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"),
            os.path.join(kit, "sg13g2_io", "lib", "sg13g2_io_slow_1p08V_3p0V_125C.lib"),
            os.path.join(kit, "sg13g2_sram", "lib", "RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"),
            os.path.join(kit, "sg13g2_sram", "lib", "RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib")]


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}      # pin base name -> input, output, inout
        self.function = {}       # output pin -> Liberty function
        self.sequential = False
        self.data_pins = set()   # pins in next_state or data_in
        self.clock_pins = set()

    def is_buffer(self):
        inputs = [pin for pin, way in self.direction.items() if way == "input"]
        outputs = [pin for pin, way in self.direction.items() if way == "output"]
        if self.sequential or len(inputs) != 1 or len(outputs) != 1:
            return False
        function = self.function.get(outputs[0], "").replace(" ", "").strip('"()')
        return function == inputs[0]


def read_liberty(path, cells):
    """Pin directions, functions and sequential groups of every cell in one Liberty file."""
    stack = []
    cell = None
    for number, line in enumerate(open(path, errors="replace"), 1):
        text = line.split("/*")[0].strip()
        opening = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", text)
        if opening:
            kind, name = opening.group(1), opening.group(2).replace('"', "").strip()
            stack.append((kind, name))
            if kind == "cell":
                cell = Cell(name)
                cells[name] = cell
            elif cell is not None and kind in SEQUENTIAL_GROUPS:
                cell.sequential = True
            elif cell is not None and kind == "pg_pin":
                cell.direction[name] = "supply"
            text = text[opening.end():]
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
        if attribute and cell is not None and stack and not opening:
            key, value = attribute.group(1), attribute.group(2).strip()
            kind, name = stack[-1]
            base = name.split("[")[0]
            if kind in ("pin", "bus") and len(stack) >= 2:
                owner = [entry for entry in stack if entry[0] in ("pin", "bus")][0][1].split("[")[0]
                if key == "direction":
                    cell.direction[owner] = value
                elif key == "function":
                    cell.function[base] = value
                elif key == "clock" and value == "true":
                    cell.clock_pins.add(owner)
            elif kind in SEQUENTIAL_GROUPS:
                if key in ("next_state", "data_in"):
                    cell.data_pins |= set(re.findall(r"[A-Za-z_]\w*", value))
                elif key in ("clocked_on", "enable"):
                    cell.clock_pins |= set(re.findall(r"[A-Za-z_]\w*", value))
        for _ in range(text.count("}")):
            if not stack:
                raise ValueError(f"{path}:{number}: unbalanced braces")
            kind, _name = stack.pop()
            if kind == "cell":
                cell = None
    if stack:
        raise ValueError(f"{path}: file ends inside group {stack[-1]}")


class Netlist:
    """One flat structural module: instances, and each net's driver and loads."""

    def __init__(self, path, top, cells):
        self.instances = {}      # name -> (master, {pin: [nets]})
        self.drivers = {}        # net -> (instance, pin)
        self.loads = {}          # net -> [(instance, pin)]
        self.widths = {}
        text = open(path).read()
        module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if module is None:
            raise ValueError(f"{path}: no module {top}")
        body = re.sub(r"\(\*.*?\*\)|/\*.*?\*/|//[^\n]*", "", module.group(1), flags=re.S)
        for kind, high, low, name in re.findall(r"\b(wire|input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;",
                                                body):
            if high:
                self.widths[name] = (int(high), int(low))
        statements = [part.strip() for part in re.split(r";\s*\n", body)]
        for statement in statements:
            if not statement or re.match(r"(wire|input|output|inout|reg)\b", statement) or statement.startswith("("):
                continue
            if statement.startswith("assign"):
                raise ValueError(f"{path}: assign statement in a mapped netlist: {statement[:80]}")
            match = re.match(r"(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
            if match is None:
                raise ValueError(f"{path}: statement not understood: {statement[:80]}")
            master, name, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
            if master not in cells:
                if connections.strip() and not BOND_PAD.match(master):
                    raise ValueError(f"{path}: instance {name} of {master}, which no Liberty file defines")
                continue  # bond pads touch only the outside pad nets, and fill and corner cells have no pins
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                pins[pin] = self._bits(expression.strip())
            self.instances[name] = (master, pins)
            for pin, nets in pins.items():
                direction = cells[master].direction.get(pin)
                if direction is None:
                    raise ValueError(f"{path}: pin {master}.{pin} of {name} is not in the Liberty file")
                if direction == "supply":
                    continue
                for net in nets:
                    if net is None:
                        continue
                    if direction == "output":
                        if net in self.drivers:
                            raise ValueError(f"{path}: net {net} has two drivers")
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        if not self.instances:
            raise ValueError(f"{path}: module {top} has no instances")

    def _bits(self, expression):
        if not expression:
            return []
        if expression.startswith("{"):
            bits = []
            for part in self._split(expression[1:-1]):
                bits += self._bits(part)
            return bits
        if re.fullmatch(r"\d*'[bhd][0-9a-fA-FxXzZ]+", expression):
            return [None]
        if expression.startswith("\\"):
            return [expression[1:].strip()]
        select = re.fullmatch(r"(\w+)\s*\[(\d+)\]", expression)
        if select:
            return [f"{select.group(1)}[{select.group(2)}]"]
        if re.fullmatch(r"\w+", expression):
            if expression in self.widths:
                high, low = self.widths[expression]
                step = -1 if high >= low else 1
                return [f"{expression}[{index}]" for index in range(high, low + step, step)]
            return [expression]
        raise ValueError(f"connection not understood: {expression[:80]}")

    @staticmethod
    def _split(text):
        return [part.strip() for part in re.findall(r"\\\S+\s*|[^,\s][^,]*", text) if part.strip()]

    def pin_net(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None


class PadCheck:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.test_nets = set()

    def master(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def kind(self, instance):
        master = self.master(instance)
        if master.name.startswith("sg13g2_IOPad"):
            return "pad"
        if master.sequential or master.name.startswith("RM_IHPSG13_"):
            return "sequential"
        if master.is_buffer():
            return "buffer"
        if "output" not in master.direction.values():
            return "passive"
        return "logic"

    def output_pins(self, instance):
        master = self.master(instance)
        return [pin for pin in self.netlist.instances[instance][1] if master.direction.get(pin) == "output"]

    def loads_through_buffers(self, net, buffers):
        found = []
        for instance, pin in self.netlist.loads.get(net, []):
            if self.kind(instance) == "buffer":
                buffers.append(instance)
                for output in self.output_pins(instance):
                    found += self.loads_through_buffers(self.netlist.pin_net(instance, output), buffers)
            else:
                found.append((instance, pin))
        return found

    def source_through_buffers(self, net, buffers):
        driver = self.netlist.drivers.get(net)
        while driver is not None and self.kind(driver[0]) == "buffer":
            buffers.append(driver[0])
            master = self.master(driver[0])
            source = [pin for pin, way in master.direction.items() if way == "input"][0]
            driver = self.netlist.drivers.get(self.netlist.pin_net(driver[0], source))
        return driver

    def capture_only(self, instance, depth):
        """True when every path from this gate ends, within a few gates, on a boundary-scan capture flop."""
        if depth > CAPTURE_DEPTH:
            return False
        for output in self.output_pins(instance):
            loads = self.loads_through_buffers(self.netlist.pin_net(instance, output), [])
            if not loads:
                return False
            for load, pin in loads:
                kind = self.kind(load)
                if kind == "sequential":
                    if not BOUNDARY_SCAN_FLOP.search(load) or pin not in self.master(load).data_pins:
                        return False
                elif kind != "logic" or not self.capture_only(load, depth + 1):
                    return False
        return True

    def check_input(self, net):
        """The first flops behind an input pad, and the faults on its way."""
        flops, faults, buffers, captures = [], [], [], []
        for load, pin in self.loads_through_buffers(net, buffers):
            kind = self.kind(load)
            master = self.master(load)
            if kind == "sequential":
                if master.name.startswith("RM_IHPSG13_") or pin in master.data_pins:
                    flops.append(f"{load}.{pin}")
                else:
                    faults.append(f"reaches the {pin} pin of {load} ({master.name})")
            elif kind == "passive":
                continue
            elif kind == "logic" and self.capture_only(load, 1):
                captures.append(load)
                continue
            else:
                faults.append(f"passes {master.name} {load} on pin {pin}")
        if not flops and not faults:
            faults.append("reaches no flop")
        buffers += [f"{load} (boundary-scan capture)" for load in captures]
        return flops, faults, buffers

    def allowed_mux(self, instance):
        """A two-input mux selected by the EXTEST flop or by a test pad: the EXTEST, test clock and scan output muxes."""
        master = self.master(instance)
        if not re.match(r"sg13g2_mux2_\d+$", master.name):
            return None
        driver = self.source_through_buffers(self.netlist.pin_net(instance, "S"), [])
        if driver is None:
            return None
        if self.kind(driver[0]) == "sequential" and EXTEST_FLOP.search(driver[0]):
            return "EXTEST mux"
        if self.kind(driver[0]) == "pad" and self.netlist.pin_net(driver[0], driver[1]) in self.test_nets:
            return "test mux"
        if SHIFT_SELECT_GATE.search(driver[0]):
            return "test mux"
        return None

    def check_output(self, net, test_leg=False, depth=0):
        """The flops that drive an output pad, and the faults on the way back. The functional leg of a test
        mux must reach a flop. Its test leg may also carry one of the clock pads, as the result clock does in
        test mode."""
        buffers = []
        driver = self.source_through_buffers(net, buffers)
        if driver is None:
            return [], ["has no driver"], buffers
        instance, pin = driver
        kind = self.kind(instance)
        if kind == "sequential":
            return [instance], [], buffers
        if kind == "pad" and test_leg:
            port = self.netlist.instances[instance][1]["pad"][0]
            if port in CLOCK_PADS:
                return [f"{port} (test leg)"], [], buffers
        role = self.allowed_mux(instance)
        if role is None or depth >= 4:
            return [], [f"is driven by {self.master(instance).name} {instance}"], buffers
        flops, faults = [], []
        for data in ("A0", "A1"):
            leg = test_leg or (role == "test mux" and data == "A1")
            more_flops, more_faults, more_buffers = self.check_output(self.netlist.pin_net(instance, data), leg,
                                                                      depth + 1)
            flops += more_flops
            faults += more_faults
            buffers += more_buffers
        buffers.append(f"{instance} ({role})")
        return flops, faults, buffers


def main():
    parser = argparse.ArgumentParser(description="Pad registration of pma_chip on a mapped netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="pma_chip")
    parser.add_argument("--liberty", action="append", help="Liberty file (default: the kit's slow corner)")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty or default_libraries():
        read_liberty(path, cells)
    netlist = Netlist(arguments.netlist, arguments.top, cells)
    check = PadCheck(netlist, cells)

    # PADS
    pads = []
    for name, (master, pins) in netlist.instances.items():
        if master == "sg13g2_IOPadIn":
            pads.append((pins["pad"][0], "in", pins["p2c"][0], name))
        elif master.startswith("sg13g2_IOPadOut"):
            pads.append((pins["pad"][0], "out", pins["c2p"][0], name))
        elif master.startswith("sg13g2_IOPadInOut") or master.startswith("sg13g2_IOPadTri"):
            pads.append((pins["pad"][0], "bidirectional", None, name))
    if not pads:
        sys.exit("FAIL: no signal pads in the netlist")
    check.test_nets = {core for port, _, core, _ in pads if port in ("test_mode", "scan_en")}
    if len(check.test_nets) != 2:
        sys.exit("FAIL: the test_mode and scan_en pads are not both in the netlist")

    failures = []
    seen_exceptions = set()
    for port, direction, core_net, pad in sorted(pads):
        if port in EXCEPTIONS:
            seen_exceptions.add(port)
            print(f"exception {port:12s} {EXCEPTIONS[port]}")
            continue
        if direction == "in":
            flops, faults, buffers = check.check_input(core_net)
        elif direction == "out":
            flops, faults, buffers = check.check_output(core_net)
        else:
            flops, faults, buffers = [], ["is bidirectional, which the pad list does not allow"], []
        if faults:
            summary = "; ".join(faults[:3]) + (f"; and {len(faults) - 3} more" if len(faults) > 3 else "")
            failures.append(f"{port} ({direction}, {pad}) {summary}")
            for fault in faults:
                print(f"FAIL      {port:12s} {fault}")
        else:
            between = f" through {', '.join(buffers)}" if buffers else ""
            print(f"ok        {port:12s} {direction:3s} {' '.join(sorted(set(flops)))}{between}")

    missing = sorted(set(EXCEPTIONS) - seen_exceptions)
    if missing:
        failures.append(f"listed exceptions with no pad in the netlist: {', '.join(missing)}")
    registered = len(pads) - len(seen_exceptions)
    print(f"pads {len(pads)}, exceptions {len(seen_exceptions)}, checked {registered}, failing pads {len(failures)}")
    if failures:
        print("FAIL: pads not registered at their first flop:")
        for failure in failures:
            print(f"  {failure}")
        sys.exit(1)
    print("PASS: every pad but the listed exceptions is registered at its first flop")


if __name__ == "__main__":
    main()
