#!/usr/bin/env python3
"""Scan shift simulation of a level's final netlist."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(__file__))
from netlist import log_figures, read_netlist  # noqa: E402

PATTERN_BITS = 64
OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L"}
BLOCK = "rcn_slice"


def loads_of(module, block_ports):
    """Map each net to the input pins that it drives."""
    loads = {}
    for instance in module.instances:
        for pin, nets in instance.pins.items():
            if instance.master == BLOCK:
                if block_ports[pin][0] != "input":
                    continue
            elif pin in OUTPUT_PINS:
                continue
            width = len(nets)
            for position, net in enumerate(nets):
                loads.setdefault(net, []).append((instance, pin, width - 1 - position))
    return loads


def next_stops(net, loads, out_ports):
    """Follow a net through buffers and inverters to the next scan stops."""
    stops = []
    frontier = [(net, 0)]
    while frontier:
        net, inversions = frontier.pop()
        if net in out_ports:
            stops.append(("port", out_ports[net], inversions, None))
        for instance, pin, bit in loads.get(net, []):
            master = instance.master
            if master == BLOCK and pin == "scan_in":
                stops.append(("block", bit, inversions, instance))
            elif re.match(r"SDFH", master) and pin == "SI":
                stops.append(("flop", None, inversions + 1, instance))
            elif re.match(r"(BUF|HB)", master) and pin == "A":
                frontier.append((instance.pins["Y"][0], inversions))
            elif re.match(r"(INV|CKINV)", master) and pin == "A":
                frontier.append((instance.pins["Y"][0], inversions + 1))
    return stops


def trace_chains(module, chain_count, block_chains=None, block_ports=None):
    """Walk every chain from scan_in to scan_out.

    Returns, for each chain, its flops, the flops of this level alone, its inversions, the blocks it
    passes and a fault or None.
    """
    loads = loads_of(module, block_ports or {})
    out_ports = {f"scan_out[{chain}]": chain for chain in range(chain_count)}
    result = {}
    for chain in range(chain_count):
        net = f"scan_in[{chain}]"
        flops = 0
        own_flops = 0
        inversions = 0
        blocks = []
        fault = None
        seen = set()
        while True:
            stops = next_stops(net, loads, out_ports)
            if len(stops) != 1:
                fault = f"{len(stops)} scan stops after {flops} flops (net {net})"
                break
            kind, bit, step_inversions, instance = stops[0]
            inversions += step_inversions
            if kind == "port":
                if bit != chain:
                    fault = f"ends on scan_out[{bit}]"
                break
            if instance.name in seen and kind == "flop":
                fault = f"loops at {instance.name}"
                break
            seen.add(instance.name)
            if kind == "flop":
                flops += 1
                own_flops += 1
                net = instance.pins["QN"][0]
            else:
                block_flops, _, block_inversions, _, block_fault = block_chains[bit]
                if block_fault:
                    fault = f"{instance.name} chain {bit}: {block_fault}"
                    break
                flops += block_flops
                inversions += block_inversions
                blocks.append((instance.name, bit))
                nets = instance.pins["scan_out"]
                net = nets[len(nets) - 1 - bit]
        result[chain] = (flops, own_flops, inversions % 2, blocks, fault)
    return result


def tie_list(module, driven):
    ties = []
    for port, (direction, width) in module.ports.items():
        if direction == "input" and port not in driven:
            ties.append(f"    .{port}({width}'b0),")
    return ties


def testbench(level, module, lengths, inverted, patterns):
    chains = len(lengths)
    cycles = max(lengths) + PATTERN_BITS + 16
    lines = [
        "`timescale 1ns/1ps",
        "",
        f"// Scan shift of {level}",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {chains};",
        f"  localparam int PATTERN = {PATTERN_BITS};",
        f"  localparam int CYCLES = {cycles};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(value) for value in lengths) + "};",
        "  localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(value) for value in inverted) + "};",
        "  localparam logic [PATTERN-1:0] BITS [CHAINS] = '{"
        + ", ".join(f"64'h{value:016x}" for value in patterns) + "};",
        "",
        "  logic clk = 1'b0;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire [CHAINS-1:0] scan_out;",
        "  logic seen [CHAINS][CYCLES+1];",
        "  int failures = 0;",
        "",
        f"  {level} dut (",
        "    .clk(clk),",
        "    .scan_en(1'b1),",
        "    .scan_in(scan_in),",
        "    .scan_out(scan_out),",
    ]
    lines += tie_list(module, {"clk", "scan_en", "scan_in"})
    lines[-1] = lines[-1].rstrip(",")
    lines += [
        "  );",
        "",
        "  always #5 clk = ~clk;",
        "",
        "  // Shift the patterns in and record every output",
        "  initial begin",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      scan_in[chain] = BITS[chain][0];",
        "    end",
        "    for (int cycle = 1; cycle <= CYCLES; cycle++) begin",
        "      @(negedge clk);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        seen[chain][cycle] = scan_out[chain];",
        "        scan_in[chain] = cycle < PATTERN ? BITS[chain][cycle] : 1'b0;",
        "      end",
        "      if (cycle % 1000 == 0) begin",
        "        $display(\"scan shift: %0d cycles\", cycle);",
        "      end",
        "    end",
        "    judge();",
        "    $finish;",
        "  end",
        "",
        "  // Find where each pattern came out",
        "  task automatic judge();",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      int found = -1;",
        "      bit found_inverted = 1'b0;",
        "      for (int delay = 1; delay + PATTERN - 1 <= CYCLES && found < 0; delay++) begin",
        "        bit same = 1'b1;",
        "        bit opposite = 1'b1;",
        "        for (int index = 0; index < PATTERN; index++) begin",
        "          same &= seen[chain][delay + index] === BITS[chain][index];",
        "          opposite &= seen[chain][delay + index] === !BITS[chain][index];",
        "        end",
        "        if (same || opposite) begin",
        "          found = delay;",
        "          found_inverted = opposite;",
        "        end",
        "      end",
        "      if (found == LENGTH[chain] && found_inverted == INVERTED[chain]) begin",
        "        $display(\"scan chain %0d: out after %0d cycles, %s, as expected\", chain, found,",
        "                 found_inverted ? \"inverted\" : \"true\");",
        "      end else begin",
        "        failures++;",
        "        if (found < 0) begin",
        "          $display(\"scan chain %0d: pattern never came out, expected after %0d cycles\", chain, LENGTH[chain]);",
        "        end else begin",
        "          $display(\"scan chain %0d: out after %0d cycles, %s, expected %0d, %s\", chain, found,",
        "                   found_inverted ? \"inverted\" : \"true\", LENGTH[chain],",
        "                   INVERTED[chain] ? \"inverted\" : \"true\");",
        "        end",
        "      end",
        "    end",
        "    if (failures) begin",
        "      $error(\"scan shift: %0d of %0d chains failed\", failures, CHAINS);",
        "    end else begin",
        "      $display(\"SCAN PASS\");",
        "    end",
        "  endtask",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["rcn_slice", "rcn_node"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch-logs", nargs="+", required=True)
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-stitch-logs", nargs="*", default=[])
    parser.add_argument("--files", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    simulator = shlex.split(os.environ.get("SIMULATOR", ""))
    if not simulator:
        sys.exit("scan shift: FAIL, no simulator given in SIMULATOR")
    for path in [arguments.netlist, arguments.slice_netlist] + arguments.stitch_logs + arguments.slice_stitch_logs:
        if path and not os.path.exists(path):
            sys.exit(f"scan shift: {arguments.level} FAIL, {path} does not exist")
    os.makedirs(arguments.out, exist_ok=True)
    faults = []

    # Read the chain lengths that the stitch reported
    # The top's logs give the top flops of each chain, after the slice where the chain passes one.
    def stitched(logs):
        found = log_figures(logs, r"^scan chain (\d+): (\d+) flops")
        return {int(chain): int(count) for chain, count in found.items()}

    # Trace the slice's chains
    print(f"scan shift: reading {arguments.slice_netlist or arguments.netlist}")
    slice_module = read_netlist(arguments.slice_netlist or arguments.netlist)[BLOCK]
    slice_chains = trace_chains(slice_module, 4)
    slice_logged = stitched(arguments.slice_stitch_logs if arguments.slice_netlist else arguments.stitch_logs)

    if arguments.level == BLOCK:
        module = slice_module
        chains = slice_chains
        expected = {chain: slice_logged.get(chain) for chain in range(4)}
    else:
        # Chain 4*s + i passes chain i of u_slice<s> before its top flops, and chains 16 to 19 hold top flops alone
        print(f"scan shift: reading {arguments.netlist}")
        module = read_netlist(arguments.netlist)[arguments.level]
        chains = trace_chains(module, 20, slice_chains, slice_module.ports)
        top_logged = stitched(arguments.stitch_logs)
        expected = {}
        for chain in range(20):
            _, _, _, blocks, fault = chains[chain]
            wanted = [(f"u_slice{chain // 4}", chain % 4)] if chain < 16 else []
            if not fault and blocks != wanted:
                faults.append(f"chain {chain} passes {blocks or 'no slice'}, expected {wanted or 'top flops alone'}")
            parts = [top_logged.get(chain)] + [slice_logged.get(bit) for _, bit in wanted]
            expected[chain] = None if None in parts else sum(parts)

    # Count the spare flops, which must stay off the chains
    spares = [instance for instance in module.instances if instance.name.startswith("spare_flop_")]
    scan_spares = [instance.name for instance in spares if instance.master.startswith("SDFH")]
    print(f"scan shift: {len(spares)} spare flops in {arguments.level}, {len(scan_spares)} of them with scan")
    if scan_spares:
        faults.append(f"spare flops with scan, e.g. {scan_spares[0]}")

    # Compare the netlist with the stitch
    lengths = []
    inverted = []
    for chain in range(len(chains)):
        flops, own_flops, inversions, blocks, fault = chains[chain]
        length = expected[chain]
        if length is None:
            faults.append(f"chain {chain} has no length in the stitch logs")
            length = flops
        if fault:
            faults.append(f"chain {chain}: {fault}")
            inversions = length % 2
        elif flops != length:
            faults.append(f"chain {chain} holds {flops} flops in the netlist, {length} in the stitch logs")
        parts = ""
        if blocks:
            parts = " (" + ", ".join(f"{slice_chains[bit][0]} in {name} chain {bit}" for name, bit in blocks) \
                + f", then {own_flops} top flops)"
        print(f"scan shift: chain {chain}: {length} flops{parts}, {'inverted' if inversions else 'true'} at scan_out"
              + (f" (netlist: {fault})" if fault else ""))
        lengths.append(length)
        inverted.append(inversions)
    longest = max(range(len(lengths)), key=lambda chain: lengths[chain])
    print(f"scan shift: longest chain {longest} with {lengths[longest]} flops, "
          f"mean {sum(lengths) / len(lengths):.0f}, shortest {min(lengths)}")

    # Write the testbench
    draw = random.Random(len(lengths))
    patterns = [draw.getrandbits(PATTERN_BITS) for _ in lengths]
    bench = os.path.join(arguments.out, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(arguments.level, module, lengths, inverted, patterns))
    file_list = os.path.join(arguments.out, "files.f")
    netlists = [arguments.netlist] + ([arguments.slice_netlist] if arguments.slice_netlist else [])
    with open(file_list, "w") as handle:
        handle.write("\n".join(arguments.files + netlists + [bench]) + "\n")

    # Shift
    log_path = os.path.join(arguments.out, "simulation.log")
    print(f"scan shift: simulating {max(lengths) + PATTERN_BITS + 16} shift cycles, log in {log_path}")
    with open(log_path, "w") as log:
        status = subprocess.run(simulator + ["-f", file_list, "--top", "scan_shift_tb"],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        text = log.read()
    for line in re.findall(r"^scan chain .*$", text, re.M):
        print(f"scan shift: {line}")
    passed = status == 0 and re.search(r"^SCAN PASS", text, re.M)
    if not passed:
        faults.append(f"simulation did not pass (exit {status})")

    figure = f"{len(lengths)} chains, {sum(lengths)} flops, longest {lengths[longest]}"
    if faults:
        for fault in faults:
            print(f"scan shift: {fault}")
        print(f"scan shift: {arguments.level} FAIL ({figure})")
        sys.exit(1)
    print(f"scan shift: {arguments.level} PASS ({figure})")


if __name__ == "__main__":
    main()
