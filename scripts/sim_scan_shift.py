#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

MACROS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
PHYSICAL = {"bondpad_70x70": "module bondpad_70x70 (pad);\n  inout pad;\nendmodule\n"}
FLOP = re.compile(r"sg13g2_sdfrbpq?_\d$")
LATCH = re.compile(r"sg13g2_dllrq_\d$")
MACRO_ENABLES = re.compile(r"^[AB]_(MEN|BIST_EN|BIST_MEN)$")
TCK_PERIOD = 40.0  # ns, 25 MHz
MARKER = [0, 1, 1, 1, 1, 1, 1, 1, 1, 0]
LEAD = 64  # marker and 0011 pattern ahead of the signature sequence
FLUSHED = 64  # zeros that must precede the marker at the output
SIGNATURE = 12  # bits of the m-sequence window that names a chain position
CHUNK = 200  # arguments per $fwrite


def fail(message):
    sys.exit(f"FAIL: {message}")


# CELL MODELS
# Verilator cannot run the kit's Verilog cell models, which leave their timing-check nets undriven, so the
# cells come from the kit's Liberty functions. Those leave out the clock gates, whose models follow here.
GATES = """module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;
  reg enable;
  always @* if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
"""


def models(work, cells):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    liberty = os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    files = [os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v"),
             os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
             os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")] + \
        [os.path.join(sram, f"{name}.v") for name in MACROS]
    missing = [path for path in files + [liberty] if not os.path.isfile(path)]
    if missing:
        fail(f"missing files: {' '.join(missing)}")
    generated = os.path.join(work, "cells.v")
    result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; "
                             f"write_verilog -noattr {generated}"], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not write the cell models: {result.stderr.strip()}")
    with open(os.path.join(work, "gates.v"), "w") as gates:
        gates.write(GATES + "".join(PHYSICAL.values()))
    files += [generated, os.path.join(work, "gates.v")]
    known = set()
    for path in files:
        known |= set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    unknown = sorted(set(cells.values()) - known)
    if unknown:
        fail(f"no model for {' '.join(unknown)}")
    return files


# CHAIN VIEW
def read_chains(path):
    chains = []
    header = re.compile(r"chain (\d+) scan_in car_re\[(\d+)\] scan_out res_data\[(\d+)\] flops (\d+) lockups (\d+)$")
    element = re.compile(r"  (flop|latch) (\S+) (carrier|core|result)$")
    for number, line in enumerate(open(path).read().splitlines(), 1):
        match = header.match(line)
        if match:
            k, scan_in, scan_out, flops, lockups = map(int, match.groups())
            if k != len(chains) or scan_in != k or scan_out != k:
                fail(f"{path}:{number}: chain {k} out of order or on the wrong pads")
            chains.append({"flops": flops, "lockups": lockups, "elements": []})
            continue
        match = element.match(line)
        if not match or not chains:
            fail(f"{path}:{number}: unparsed line: {line!r}")
        kind, name, tree = match.groups()
        chains[-1]["elements"].append((kind, name.replace("\\", ""), tree))
    if len(chains) != 4:
        fail(f"{path}: {len(chains)} chains, expected 4")
    for k, chain in enumerate(chains):
        kinds = [kind for kind, _, _ in chain["elements"]]
        if kinds.count("flop") != chain["flops"] or kinds.count("latch") != chain["lockups"]:
            fail(f"{path}: chain {k} lists {kinds.count('flop')} flops and {kinds.count('latch')} latches "
                 f"against its header")
        if kinds[0] != "flop" or kinds[-1] != "flop":
            fail(f"{path}: chain {k} must start and end on a flop")
    return chains


# NETLIST
def read_netlist(path):
    """Instance name to cell name, and the pins of the SRAM macros."""
    cells, macro_pins = {}, []
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    current = None
    for line in open(path):
        match = instance.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            cell, name = match.group(1), match.group(2).lstrip("\\")
            cells[name] = cell
            current = name if cell in MACROS else None
        if current:
            macro_pins += [(current, pin) for pin in re.findall(r"\.(\w+)\(", line) if MACRO_ENABLES.match(pin)]
    if not cells:
        fail(f"{path}: no cell instance found")
    return cells, macro_pins


def check_elements(chains, cells):
    for k, chain in enumerate(chains):
        for kind, name, _ in chain["elements"]:
            cell = cells.get(name)
            if cell is None:
                fail(f"chain {k}: {name} is not in the netlist")
            if not (FLOP if kind == "flop" else LATCH).match(cell):
                fail(f"chain {k}: {name} is a {cell}, not a scan {kind}")


def ref(name, pin):
    return f"dut.\\{name} .{pin}"


def dump(handle, tag, refs):
    """Verilog that writes a tag and the values of many nets as one line."""
    lines = [f'$fwrite(f, "{tag}");']
    for start in range(0, len(refs), CHUNK):
        part = refs[start:start + CHUNK]
        lines.append(f'$fwrite(f, "{"%b" * len(part)}",\n  {handle}{f",{chr(10)}  {handle}".join(part)});')
    lines.append('$fwrite(f, "\\n");')
    return "\n".join(f"{handle}{line}" for line in lines)


def monitor(label, refs, expected):
    """Verilog that reports every element of refs leaving its expected value while checking is high."""
    width = len(refs)
    return f"""
  wire [{width - 1}:0] {label} = {{
    {f",{chr(10)}    ".join(reversed(refs))}}};
  integer {label}_reports = 0;
  always @({label} or checking)
    if (checking && {label} !== {{{width}{{1'b{expected}}}}})
      for (i = 0; i < {width}; i = i + 1)
        if ({label}[i] !== 1'b{expected} && {label}_reports < 20) begin
          $fwrite(f, "{label} %0t %0d %b\\n", $realtime, i, {label}[i]);
          {label}_reports = {label}_reports + 1;
        end
"""


# COMPILE AND RUN
def build_and_run(netlist, bench, top, work, timeout, cells, seed=1, traced=False):
    sources = models(work, cells) + [netlist, bench]
    start = time.time()
    # A traced build records the nets of the netlist only, not those inside the cell models. Yosys names
    # most nets with a leading underscore, which Verilator leaves out of a trace unless told.
    tracing = ["--trace", "--trace-depth", "2", "--trace-underscore"] if traced else []
    command = ["verilator", "--binary", "--timing", "-j", "2", "--threads", "1", "-O1", "--x-assign", "unique",
               "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ASSIGNIN", "-DFUNCTIONAL",
               "--top-module", top, "-Mdir", os.path.join(work, "obj")] + tracing + sources
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"verilator ran past {timeout} s")
    with open(os.path.join(work, "compile.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        print("\n".join(line for line in result.stderr.splitlines() if line.startswith("%Error"))[:3000])
        fail(f"verilator exited with {result.returncode}")
    compiled = time.time()
    trace = os.path.join(work, "trace.txt")
    if os.path.exists(trace):
        os.remove(trace)
    # Registers without a reset start from random values, as the two-state model has no unknown.
    try:
        result = subprocess.run([os.path.join(work, "obj", f"V{top}"), "+verilator+rand+reset+2",
                                 f"+verilator+seed+{seed}"], capture_output=True, text=True, timeout=timeout,
                                cwd=work)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {timeout} s")
    with open(os.path.join(work, "simulate.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(trace):
        fail(f"simulation exited with {result.returncode} (see simulate.log)")
    print(f"build {compiled - start:.0f} s, simulation {time.time() - compiled:.1f} s")
    return open(trace).read().splitlines()


# STIMULUS
def msequence(length, offset):
    """x^12 + x^11 + x^10 + x^4 + 1: every 12-bit window of one period is unique."""
    state, bits = [1] * 12, []
    for _ in range(length + offset):
        bits.append(state[-1])
        state = [state[11] ^ state[10] ^ state[9] ^ state[3]] + state[:-1]
    return bits[offset:]


def streams(flush, cycles):
    """Zeros that flush the random start, the marker, 0011 repeating and the m-sequence."""
    result = []
    for k in range(4):
        lead = MARKER + [(1 if (position + k) % 4 >= 2 else 0) for position in range(LEAD - len(MARKER))]
        result.append([0] * flush + lead + msequence(cycles - flush - LEAD, 1000 * k))
    return result


def bench_text(chains, macro_pins, cycles, peek_from, vcd=None, vcd_from=None):
    flops = [name for chain in chains for kind, name, _ in chain["elements"] if kind == "flop"]
    latches = [name for chain in chains for kind, name, _ in chain["elements"] if kind == "latch"]
    peeks = "\n".join(f'        $fwrite(f, "peek %0d {k} ", cycle);\n' +
                      dump("        ", "", [ref(name, "Q") for _, name, _ in chain["elements"]])
                      for k, chain in enumerate(chains))
    recording = (f'      if (cycle == {vcd_from}) begin\n        $dumpfile("{vcd}");\n        $dumpvars(1, dut);\n'
                 f'      end\n') if vcd else ""
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg core_clk = 0, car_clk = 0, tck = 0, rst_n = 0, trst_n = 0, test_mode = 1, scan_en = 1;
  reg [3:0] scan_in = 0;
  reg [3:0] stream [0:{cycles - 1}];
  reg checking = 0;
  wire [15:0] res_data;
  integer f, i, cycle;

  pma_chip dut (.core_clk(core_clk), .car_clk(car_clk), .tck(tck), .rst_n(rst_n), .trst_n(trst_n),
    .test_mode(test_mode), .scan_en(scan_en), .car_re({{8'h00, scan_in}}), .car_im(12'h000), .car_chan(2'b00),
    .car_sym(1'b0), .car_valid(1'b0), .spi_csn(1'b1), .spi_mosi(1'b0), .spi_sck(1'b0), .tms(1'b1), .tdi(1'b0),
    .res_data(res_data));

  // FUNCTIONAL CLOCKS
  // Both run through the shift, so a register left on them breaks the pattern.
  always begin #4.166 core_clk = 1; #4.167 core_clk = 0; end
  always begin #5 car_clk = 1; #5 car_clk = 0; end

  // MONITORS
{monitor("reset_pins", [ref(name, "RESET_B") for name in flops + latches], 1)}
{monitor("enable_pins", [ref(name, "SCE") for name in flops], 1)}
{monitor("macro_pins", [ref(name, pin) for name, pin in macro_pins], 0)}

  initial begin
    f = $fopen("trace.txt", "w");
    $readmemb("stream.mem", stream);
    #100 rst_n = 1;
    #100 checking = 1;

    // SHIFT
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
{recording}      #{TCK_PERIOD / 4};
      $fwrite(f, "out %0d %b\\n", cycle, res_data[3:0]);
      if (cycle >= {peek_from}) begin
{peeks}
      end
      scan_in = stream[cycle];
      #{TCK_PERIOD / 4} tck = 1;
      #{TCK_PERIOD / 2} tck = 0;
    end
    checking = 0;
    $fwrite(f, "end\\n");
    $fclose(f);
    $finish;
  end
endmodule
"""


# CHECKS
def check(chains, trace, stream, macro_pins, flush, peek_from):
    outputs, peeks, events, ended = {}, {}, [], False
    for line in trace:
        fields = line.split()
        if fields[0] == "out":
            outputs[int(fields[1])] = fields[2]
        elif fields[0] == "peek":
            peeks[(int(fields[1]), int(fields[2]))] = fields[3]
        elif fields[0] in ("reset_pins", "enable_pins", "macro_pins"):
            events.append(fields)
        elif fields[0] == "end":
            ended = True
        else:
            fail(f"unparsed trace line: {line!r}")
    if not ended:
        fail("the simulation stopped before the end of the shift")
    cycles = len(stream[0])
    problems = []
    flop_pins = [name for chain in chains for kind, name, _ in chain["elements"] if kind == "flop"]
    latch_names = [name for chain in chains for kind, name, _ in chain["elements"] if kind == "latch"]
    names = {"reset_pins": [f"{name}/RESET_B" for name in flop_pins + latch_names],
             "enable_pins": [f"{name}/SCE" for name in flop_pins],
             "macro_pins": [f"{name}/{pin}" for name, pin in macro_pins]}
    for label, at, index, value in events:
        problems.append(f"{names[label][int(index)]} = {value} at {float(at) / 1000:.3f} ns during shift")

    for k, chain in enumerate(chains):
        length, bits = chain["flops"], stream[k]
        out = [outputs[cycle][3 - k] for cycle in range(cycles)]
        text = "".join(out)
        # The random start can hold the marker by chance, but not behind a flush of zeros.
        found = text.find("0" * FLUSHED + "".join(map(str, MARKER)))
        delay = found + FLUSHED - flush if found >= 0 else -1
        wrong = [cycle for cycle in range(length, cycles) if out[cycle] != str(bits[cycle - length])]

        # Every flop, and every latch behind its flop, must hold the bit that entered as many cycles ago as
        # its place in the chain. The m-sequence windows make each place's bits unique.
        misplaced = {}
        for cycle in range(peek_from, cycles):
            values = peeks.get((cycle, k))
            if values is None or len(values) != len(chain["elements"]):
                fail(f"chain {k}: no complete peek at cycle {cycle}")
            position = -1
            for (kind, name, _), value in zip(chain["elements"], values):
                position += kind == "flop"
                if value != str(bits[cycle - 1 - position]) and name not in misplaced:
                    misplaced[name] = f"{kind} {position}"
        intact = cycles - length - len(wrong)
        print(f"chain {k}: car_re[{k}] -> res_data[{k}], {length} flops, {chain['lockups']} lockup latches, "
              f"delay {delay if delay >= 0 else 'none'} cycles, {intact} of {cycles - length} bits out intact, "
              f"{len(chain['elements']) - len(misplaced)} of {len(chain['elements'])} elements in view order")
        if delay < 0:
            problems.append(f"chain {k}: the marker never came out, expected after {length} cycles")
        elif delay != length:
            problems.append(f"chain {k}: the marker came out after {delay} cycles, expected {length}")
        if wrong:
            problems.append(f"chain {k}: {len(wrong)} output bits differ from the input, first at cycle {wrong[0]}")
        if misplaced:
            problems.append(f"chain {k}: {len(misplaced)} elements hold another place's bits, first "
                            + ", ".join(f"{name} ({place})" for name, place in list(misplaced.items())[:4]))
    return problems


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the pma_chip netlist in Verilator.")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain view written by the stitch")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--vcd", help="write the nets' activity over the last shift cycles, for the IR check")
    arguments = parser.parse_args()
    for path in (arguments.netlist, arguments.chains):
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)

    chains = read_chains(arguments.chains)
    cells, macro_pins = read_netlist(arguments.netlist)
    check_elements(chains, cells)
    if not macro_pins:
        fail("no enable pin of an SRAM macro found in the netlist")
    longest = max(chain["flops"] for chain in chains)
    flush = longest
    peek_from = flush + LEAD + longest
    cycles = peek_from + SIGNATURE
    stream = streams(flush, cycles)
    with open(os.path.join(arguments.work, "stream.mem"), "w") as memory:
        memory.write("".join("".join(str(stream[k][cycle]) for k in (3, 2, 1, 0)) + "\n" for cycle in range(cycles)))
    bench = os.path.join(arguments.work, "scan_shift_tb.v")
    # The recorded window starts once every chain holds only the lead pattern and the m-sequence, so
    # every scan flop toggles on about half the tck cycles.
    vcd = os.path.abspath(arguments.vcd) if arguments.vcd else None
    vcd_from = flush + longest
    if vcd and os.path.exists(vcd):
        os.remove(vcd)
    with open(bench, "w") as text:
        text.write(bench_text(chains, macro_pins, cycles, peek_from, vcd, vcd_from))
    print(f"{sum(c['flops'] for c in chains)} flops and {sum(c['lockups'] for c in chains)} lockup latches in "
          f"{len(chains)} chains, {len(macro_pins)} SRAM enable pins watched, {cycles} shift cycles")

    trace = build_and_run(arguments.netlist, bench, "scan_shift_tb", arguments.work, arguments.timeout, cells,
                          traced=vcd is not None)
    if vcd:
        if not os.path.isfile(vcd) or os.path.getsize(vcd) == 0:
            fail(f"the simulation wrote no VCD {vcd}")
        print(f"VCD {vcd}: shift cycles {vcd_from} to {cycles}")
    problems = check(chains, trace, stream, macro_pins, flush, peek_from)
    if problems:
        print("\n".join(problems[:40]))
        fail(f"scan shift: {len(problems)} problems")
    print("PASS: every chain shifts with its length in cycles of delay, every element in view order, "
          "no reset or SCE change and no SRAM enable during shift")


if __name__ == "__main__":
    main()
