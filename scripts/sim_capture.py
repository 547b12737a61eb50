#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sim_scan_shift import TCK_PERIOD, build_and_run, check_elements, dump, fail, read_chains, read_netlist, ref

PERIODS = {"core_clk": 8.333, "car_clk": 10.0}  # ns, at-speed periods
TREE_CLOCK = {"core": "core_clk", "result": "core_clk", "carrier": "car_clk"}  # pad clock of each tree in capture
PULSES = 2  # launch and capture


def bench_text(chains, longest, free, window):
    flops = [name for chain in chains for kind, name, _ in chain["elements"] if kind == "flop"]
    count = len(flops)
    recorders = "\n".join(
        f"  always @(posedge {ref(name, 'CLK')}) if (window) begin\n"
        f"    edges[{index}] = edges[{index}] + 1;\n"
        f"    if (edges[{index}] == 1) first[{index}] = $realtime; else last[{index}] = $realtime;\n"
        f"    captured[{index}] = {ref(name, 'D')};\n"
        f"  end"
        for index, name in enumerate(flops))
    loaded = "\n".join(f'    $fwrite(f, "loaded {k} ");\n' +
                       dump("    ", "", [ref(name, "Q") for kind, name, _ in chain["elements"] if kind == "flop"])
                       for k, chain in enumerate(chains))
    if free:
        clocks = """  // FREE-RUNNING CLOCKS
  // The on-chip pulse controller must pass exactly two pulses of each after scan_en falls.
  always begin #4.166 core_clk = 1; #4.167 core_clk = 0; end
  always begin #5 car_clk = 1; #5 car_clk = 0; end"""
        capture = f"""    window = 1;
    #1 scan_en = 0;
    #{window * PERIODS['core_clk']:.3f} scan_en = 1;
    #1 window = 0;"""
    else:
        clocks = ""
        capture = """    window = 1;
    #10 scan_en = 0;
    #20;
    fork
      begin core_clk = 1; #4.166 core_clk = 0; #4.167 core_clk = 1; #4.166 core_clk = 0; end
      begin car_clk = 1; #5 car_clk = 0; #5 car_clk = 1; #5 car_clk = 0; end
    join
    #20 scan_en = 1;
    #10 window = 0;"""
    return f"""`timescale 1ns/1ps
module scan_capture_tb;
  reg core_clk = 0, car_clk = 0, tck = 0, rst_n = 0, trst_n = 0, test_mode = 1, scan_en = 1;
  reg [3:0] scan_in = 0;
  reg [3:0] load [0:{longest - 1}];
  reg window = 0;
  wire [15:0] res_data;
  integer f, i, cycle;
  integer edges [0:{count - 1}];
  realtime first [0:{count - 1}];
  realtime last [0:{count - 1}];
  reg captured [0:{count - 1}];

  pma_chip dut (.core_clk(core_clk), .car_clk(car_clk), .tck(tck), .rst_n(rst_n), .trst_n(trst_n),
    .test_mode(test_mode), .scan_en(scan_en), .car_re({{8'h00, scan_in}}), .car_im(12'h000), .car_chan(2'b00),
    .car_sym(1'b0), .car_valid(1'b0), .spi_csn(1'b1), .spi_mosi(1'b0), .spi_sck(1'b0), .tms(1'b1), .tdi(1'b0),
    .res_data(res_data));

{clocks}

  // PAD CLOCK EDGES
  always @(posedge core_clk) if (window) $fwrite(f, "pad core_clk %0.3f\\n", $realtime);
  always @(posedge car_clk) if (window) $fwrite(f, "pad car_clk %0.3f\\n", $realtime);

  // CLOCK EDGES AT EVERY SCAN FLOP
{recorders}

  initial begin
    f = $fopen("trace.txt", "w");
    $readmemb("load.mem", load);
    for (i = 0; i < {count}; i = i + 1) begin
      edges[i] = 0;
      first[i] = 0;
      last[i] = 0;
    end
    #100 rst_n = 1;
    #100;

    // LOAD
    for (cycle = 0; cycle < {longest}; cycle = cycle + 1) begin
      #{TCK_PERIOD / 4};
      scan_in = load[cycle];
      #{TCK_PERIOD / 4} tck = 1;
      #{TCK_PERIOD / 2} tck = 0;
    end
{loaded}

    // CAPTURE
{capture}
    for (i = 0; i < {count}; i = i + 1)
      $fwrite(f, "edges %0d %0d %0.3f %0.3f %b\\n", i, edges[i], first[i], last[i], captured[i]);

    // UNLOAD
    scan_in = 0;
    for (cycle = 0; cycle < {longest}; cycle = cycle + 1) begin
      #{TCK_PERIOD / 4};
      $fwrite(f, "out %0d %b\\n", cycle, res_data[3:0]);
      #{TCK_PERIOD / 4} tck = 1;
      #{TCK_PERIOD / 2} tck = 0;
    end
    $fwrite(f, "end\\n");
    $fclose(f);
    $finish;
  end
endmodule
"""


def check(chains, trace, load, longest):
    pads, loaded, records, outputs, ended = {"core_clk": [], "car_clk": []}, {}, {}, {}, False
    for line in trace:
        fields = line.split()
        if fields[0] == "pad":
            pads[fields[1]].append(float(fields[2]))
        elif fields[0] == "loaded":
            loaded[int(fields[1])] = fields[2]
        elif fields[0] == "edges":
            records[int(fields[1])] = (int(fields[2]), float(fields[3]), float(fields[4]), fields[5])
        elif fields[0] == "out":
            outputs[int(fields[1])] = fields[2]
        elif fields[0] == "end":
            ended = True
        else:
            fail(f"unparsed trace line: {line!r}")
    if not ended or len(outputs) != longest:
        fail("the simulation stopped before the end of the unload")

    problems, index, trees = [], 0, {}
    for k, chain in enumerate(chains):
        flops = [(name, tree) for kind, name, tree in chain["elements"] if kind == "flop"]
        length = len(flops)
        for position, (name, tree) in enumerate(flops):
            edges, first, last, captured = records[index]
            index += 1
            before = loaded[k][position]
            unloaded = outputs[length - 1 - position][3 - k]
            if before != str(load[k][longest - 1 - position]):
                problems.append(f"chain {k}: {name} did not load (entry {position})")
            expected = captured if edges else before
            summary = trees.setdefault(tree, {"flops": 0, "edges": {}, "times": {}, "wrong": []})
            summary["flops"] += 1
            summary["edges"][edges] = summary["edges"].get(edges, 0) + 1
            summary["times"][(first, last)] = summary["times"].get((first, last), 0) + 1
            if unloaded != expected:
                summary["wrong"].append(name)

    # Every flop must take exactly the launch and the capture edge of its own pad clock, one at-speed period
    # apart, and unload what its D input held at the capture edge.
    for tree in ("carrier", "core", "result"):
        summary = trees.get(tree)
        if summary is None:
            fail(f"no flop of the {tree} tree in the chain view")
        clock = TREE_CLOCK[tree]
        times = max(summary["times"], key=summary["times"].get)
        edges = ", ".join(f"{number} edges: {flops}" for number, flops in sorted(summary["edges"].items()))
        print(f"{tree} tree ({clock}): {summary['flops']} flops, {edges}, capture edges at "
              f"{times[0]:.3f} and {times[1]:.3f} ns for {summary['times'][times]} flops, "
              f"{summary['flops'] - len(summary['wrong'])} unloaded values match D at the capture edge")
        if set(summary["edges"]) != {PULSES}:
            problems.append(f"{tree} tree: flops see {edges}, expected {PULSES} each")
        if len(summary["times"]) != 1:
            problems.append(f"{tree} tree: flops see {len(summary['times'])} different pairs of edge times")
        elif abs(times[1] - times[0] - PERIODS[clock]) > 0.002 or not all(
                any(abs(time - pad) < 0.002 for pad in pads[clock]) for time in times):
            problems.append(f"{tree} tree: edges at {times[0]:.3f} and {times[1]:.3f} ns are not two "
                            f"{clock} pulses {PERIODS[clock]} ns apart (pad edges {pads[clock][:6]})")
        if summary["wrong"]:
            problems.append(f"{tree} tree: {len(summary['wrong'])} unloaded values differ from D at the capture "
                            f"edge, first {', '.join(summary['wrong'][:3])}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Launch-on-capture simulation of the pma_chip netlist in Verilator.")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain view written by the stitch")
    parser.add_argument("--clock", choices=["pulsed", "free"], default="free",
                        help="free: the pad clocks run and the capture gates pick two pulses, as in the test; "
                        "pulsed: two pad pulses only, which the gates' synchronizers take, so no pulse passes")
    parser.add_argument("--window", type=int, default=16, help="core cycles with scan_en low for --clock free")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default="build/checks/scan_capture")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    for path in (arguments.netlist, arguments.chains):
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)

    chains = read_chains(arguments.chains)
    cells, _ = read_netlist(arguments.netlist)
    check_elements(chains, cells)
    longest = max(chain["flops"] for chain in chains)
    generator = random.Random(arguments.seed)
    load = [[generator.randint(0, 1) for _ in range(longest)] for _ in range(4)]
    with open(os.path.join(arguments.work, "load.mem"), "w") as memory:
        memory.write("".join("".join(str(load[k][cycle]) for k in (3, 2, 1, 0)) + "\n" for cycle in range(longest)))
    bench = os.path.join(arguments.work, "scan_capture_tb.v")
    with open(bench, "w") as text:
        text.write(bench_text(chains, longest, arguments.clock == "free", arguments.window))
    print(f"{sum(c['flops'] for c in chains)} flops in {len(chains)} chains, {arguments.clock} clocks, "
          f"load and unload of {longest} cycles")

    trace = build_and_run(arguments.netlist, bench, "scan_capture_tb", arguments.work, arguments.timeout, cells,
                          arguments.seed)
    problems = check(chains, trace, load, longest)
    if problems:
        print("\n".join(problems[:40]))
        fail(f"capture: {len(problems)} problems")
    print(f"PASS: every flop took exactly {PULSES} at-speed edges of its own clock and unloaded its captured "
          "value, the result tree with the core tree")


if __name__ == "__main__":
    main()
