#!/usr/bin/env python3
"""Power of one level by unit, cell role and threshold voltage."""

import argparse
import csv
import json
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(__file__))
from netlist import PHYSICAL_CELL, STANDARD_CELL, read_netlist  # noqa: E402

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["internal", "switching", "leakage", "total"]

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
DELAY_CELL = re.compile(r"^HB")
TIE = re.compile(r"^TIE(HI|LO)")
HOLD_NAME = re.compile(r"^(eco_)?hold(_port)?\d+$")
SPARE_NAME = re.compile(r"^spare_")
CLONE_NAME = re.compile(r"^clone_\d+_(.+)$")
CONSTANT = re.compile(r"^\d*'[bhd]")

# Units of registers and macros, by the start of their instance names
# The adder lanes (rcn_slice_lane) hold no register. Their result feeds the sum register and, through the
# same-slot forwarding, the operand register of the next flit. Both registers and the addend register count
# with the lanes, because with the operand register in the pipeline every adder cell would be split in half
# with it. The forwarding mux and the denormal flush ahead of the operand register count with the lanes too.
SLICE_REGISTERS = [
    ("adder lanes", ["u_accumulate.operand[", "u_accumulate.operand_addend[", "u_accumulate.sum["]),
    ("memory wrappers", ["u_accumulate.u_store."]),
    ("accumulate pipeline", ["u_accumulate."]),
    ("bitmap", ["u_bitmap."]),
    ("input", ["u_input."]),
    ("output", ["u_output.", "busy$"]),
]
NODE_REGISTERS = [
    ("die ingress", ["g_die_ingress["]),
    ("die egress", ["g_die_egress["]),
    ("upstream ingress and egress", ["u_up_ingress.", "u_up_egress."]),
    ("crossbar", ["u_crossbar."]),
    ("allocator", ["u_allocator."]),
    ("configuration", ["u_config."]),
    ("egress merge", ["u_merge."]),
    ("multicast", ["u_multicast."]),
    ("descriptor table", ["u_desc_table."]),
    ("reset", ["u_reset."]),
    ("clock distribution", ["u_gate_"]),
]

# Units of output ports
SLICE_PORTS = [
    ("output", r"^(red_|busy$)"),
    ("input", r"^xin_credit$"),
    ("bitmap", r"^(ack_|err_)"),
    ("scan ports", r"^scan_out"),
]
NODE_PORTS = [
    ("die ingress", r"^d\d_in_credit$"),
    ("die egress", r"^d\d_out_"),
    ("upstream ingress and egress", r"^up_"),
    ("scan ports", r"^scan_out"),
]

# Units of the slices' input pins at the top
NODE_BLOCK_PINS = [
    ("crossbar", r"^xin_"),
    ("egress merge", r"^red_credit$"),
    ("reset", r"^rst_n$"),
    ("clock distribution", r"^clk$"),
    ("scan ports", r"^scan_"),
]

LEVELS = {
    "rcn_slice": {
        "registers": SLICE_REGISTERS,
        "ports": SLICE_PORTS,
        "block_pins": [],
        "macro_unit": "memory wrappers",
        "order": ["bitmap", "input", "adder lanes", "accumulate pipeline", "memory wrappers", "output",
                  "clock distribution", "spares", "scan ports", "fill and taps"],
    },
    "rcn_node": {
        "registers": NODE_REGISTERS,
        "ports": NODE_PORTS,
        "block_pins": NODE_BLOCK_PINS,
        "macro_unit": "macros",
        "order": ["die ingress", "die egress", "upstream ingress and egress", "crossbar", "allocator",
                  "configuration", "egress merge", "multicast", "descriptor table", "reset",
                  "clock distribution", "spares", "scan ports", "macros", "fill and taps"],
    },
}

ROLES = ["clock tree buffers", "clock gates", "flops", "hold cells", "repeaters and buffers", "logic",
         "tie and spare cells", "macros", "fill and taps"]
THRESHOLDS = ["R", "L", "SL", "macros", "fill and taps"]


class BreakdownError(Exception):
    pass


def read_table(path):
    """Read the instance table. Every line must hold a name, a cell and four finite figures."""
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise BreakdownError(f"{path} line 1: header is {header}, expected {COLUMNS}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise BreakdownError(f"{path} line {number}: {len(fields)} fields, expected {len(COLUMNS)}: "
                                     f"{line.strip()[:80]!r}")
            name, cell = fields[0], fields[1]
            if not name or not cell:
                raise BreakdownError(f"{path} line {number}: empty instance or cell name")
            try:
                figures = [float(field) for field in fields[2:]]
            except ValueError:
                raise BreakdownError(f"{path} line {number}: not a number in {fields[2:]}") from None
            if not all(math.isfinite(figure) for figure in figures):
                raise BreakdownError(f"{path} line {number}: figure not finite in {fields[2:]}")
            internal, switching, leakage, total = figures
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
                raise BreakdownError(f"{path} line {number}: total {total} is not the sum of its parts")
            if name in rows:
                raise BreakdownError(f"{path} line {number}: {name} appears twice")
            rows[name] = (cell, figures)
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


def read_pin_directions(paths):
    """Pin directions of every LEF macro, by bus name, with each bus's width."""
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    base = re.sub(r"\[\d+\]$", "", pin)
                    direction, width = directions[macro].get(base, (words[1], 0))
                    directions[macro][base] = (direction, width + 1)
                elif macro and len(words) == 2 and words[0] == "END" and words[1] == pin:
                    pin = None
                elif macro and len(words) == 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return directions


def unit_by_name(name, registers):
    for unit, prefixes in registers:
        if any(name.startswith(prefix) for prefix in prefixes):
            return unit
    # A clock gate copied by the tree builder keeps its original's name with '.' and brackets as '_'
    clone = CLONE_NAME.match(name)
    if clone:
        for unit, prefixes in registers:
            if any(clone.group(1).startswith(re.sub(r"[.\[\]]", "_", prefix)) for prefix in prefixes):
                return unit
    return None


def unit_by_pattern(name, patterns):
    for unit, pattern in patterns:
        if re.search(pattern, name):
            return unit
    return None


class Design:
    def __init__(self, module, directions):
        self.module = module
        self.instances = {instance.name.lstrip("\\"): instance for instance in module.instances}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.output_ports = defaultdict(list)

        # Join the nets of assign statements
        alias = {}
        for left, right in module.assigns:
            alias[left] = right

        def net_of(bit):
            seen = set()
            while bit in alias and bit not in seen:
                seen.add(bit)
                bit = alias[bit]
            return bit

        # Take each pin's direction from the LEF views
        for name, instance in self.instances.items():
            pins = directions.get(instance.master)
            if pins is None:
                raise BreakdownError(f"{name}: no LEF view of {instance.master}")
            for pin, nets in instance.pins.items():
                if pin not in pins:
                    raise BreakdownError(f"{name}: {instance.master} has no pin {pin}")
                direction, width = pins[pin]
                if len(nets) not in (1, width):
                    raise BreakdownError(f"{name}: pin {pin} of {width} bits joins {len(nets)} nets")
                for bit, net in enumerate(nets):
                    if CONSTANT.match(net):
                        continue
                    net = net_of(net)
                    if direction == "OUTPUT":
                        self.drivers[net] = (name, pin)
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append((name, pin))

        # Output ports end a walk
        for port, (direction, width) in module.ports.items():
            if direction != "output":
                continue
            bits = [port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)]
            for bit in bits:
                self.output_ports[net_of(bit)].append(port)
        self.clock_net = net_of("clk")

    def used_spares(self):
        """Spare cells that drive a port, another cell or a spare in use. Free spares tie each other's inputs."""
        spares = {name for name in self.instances if SPARE_NAME.match(name)}
        used = set()
        changed = True
        while changed:
            changed = False
            for name in spares - used:
                for net in self.outputs[name]:
                    if self.output_ports.get(net) or any(load not in spares or load in used
                                                         for load, _ in self.loads.get(net, [])):
                        used.add(name)
                        changed = True
                        break
        return used

    def clock_cells(self):
        """Buffers and inverters on the clock, and the nets that they and the clock gates drive."""
        cells = set()
        nets = {self.clock_net}
        queue = [self.clock_net]
        while queue:
            net = queue.pop()
            for name, pin in self.loads.get(net, []):
                master = self.instances[name].master
                if not STANDARD_CELL.search(master):
                    continue
                if BUFFER.match(master):
                    cells.add(name)
                elif not (CLOCK_GATE.match(master) and pin == "CLK"):
                    continue
                for output in self.outputs[name]:
                    if output not in nets:
                        nets.add(output)
                        queue.append(output)
        return cells


def classify(design, rows, level):
    rules = LEVELS[level]
    clock_cells = design.clock_cells()
    used_spares = design.used_spares()
    print(f"power breakdown: {len(clock_cells)} buffers and inverters on the clock, "
          f"{len(used_spares)} spare cells in use ({', '.join(sorted(used_spares)) or 'none'})")

    # Give registers, macros, clock cells and free spares their units
    fixed = {}
    role = {}
    for name, instance in design.instances.items():
        master = instance.master
        if not STANDARD_CELL.search(master):
            role[name] = "macros"
            fixed[name] = rules["macro_unit"]
            continue
        if SPARE_NAME.match(name) and name not in used_spares:
            role[name] = "tie and spare cells"
            fixed[name] = "spares"
            continue
        if name in clock_cells:
            role[name] = "clock tree buffers"
            fixed[name] = "clock distribution"
            continue
        if SEQUENTIAL.match(master):
            role[name] = "clock gates" if CLOCK_GATE.match(master) else "flops"
            if name in used_spares:
                continue
            unit = unit_by_name(name, rules["registers"])
            if unit is None:
                raise BreakdownError(f"{name} ({master}): register of no known unit")
            fixed[name] = unit
            continue
        if TIE.match(master):
            role[name] = "tie and spare cells"
        elif DELAY_CELL.match(master) or (BUFFER.match(master) and HOLD_NAME.match(name)):
            role[name] = "hold cells"
        elif BUFFER.match(master):
            role[name] = "repeaters and buffers"
        else:
            role[name] = "logic"

    # Units of the pins that end a walk
    def endpoint_unit(name, pin):
        instance = design.instances[name]
        if STANDARD_CELL.search(instance.master):
            return fixed[name]
        unit = unit_by_name(name, rules["registers"]) or unit_by_pattern(pin, rules["block_pins"])
        if unit is None:
            raise BreakdownError(f"{name} ({instance.master}): input pin {pin} of no known unit")
        return unit

    # Walk each cell's fan-out to registers, macro pins and ports
    units = {}
    for start in design.instances:
        if start in fixed or start in units:
            continue
        stack = [(start, False)]
        on_path = set()
        while stack:
            name, expanded = stack.pop()
            if name in units:
                continue
            if not expanded:
                successors = [load for net in design.outputs[name] for load, _ in design.loads.get(net, [])
                              if load not in fixed]
                if name in on_path:
                    raise BreakdownError(f"{name}: combinational loop")
                on_path.add(name)
                stack.append((name, True))
                stack.extend((load, False) for load in successors if load not in units)
                continue
            on_path.discard(name)
            found = set()
            for net in design.outputs[name]:
                for load, pin in design.loads.get(net, []):
                    found.update([endpoint_unit(load, pin)] if load in fixed else units[load])
                for port in design.output_ports.get(net, []):
                    unit = unit_by_pattern(port, rules["ports"])
                    if unit is None:
                        raise BreakdownError(f"output port {port} of no known unit")
                    found.add(unit)
            units[name] = frozenset(found)

    # Hold that every instance of the table is in the netlist, physical cells aside, and the other way round
    missing = [name for name, (cell, _) in rows.items()
               if name not in design.instances and not PHYSICAL_CELL.match(cell)]
    if missing:
        raise BreakdownError(f"{len(missing)} instances of the table are not in the netlist, e.g. {missing[0]}")
    absent = [name for name in design.instances if name not in rows]
    if absent:
        raise BreakdownError(f"{len(absent)} instances of the netlist are not in the table, e.g. {absent[0]}")
    wrong = [name for name, (cell, _) in rows.items()
             if name in design.instances and design.instances[name].master != cell]
    if wrong:
        name = wrong[0]
        raise BreakdownError(f"{len(wrong)} instances have another cell in the table, e.g. {name}: "
                             f"{rows[name][0]} against {design.instances[name].master}")
    dangling = [name for name, found in units.items() if not found]
    if dangling:
        raise BreakdownError(f"{len(dangling)} cells drive no register, macro pin or port, e.g. {dangling[0]} "
                             f"({design.instances[dangling[0]].master})")
    return fixed, units, role


def threshold(cell):
    if PHYSICAL_CELL.match(cell):
        return "fill and taps"
    match = STANDARD_CELL.search(cell)
    return match.group(1) if match else "macros"


def empty():
    return {"cells": 0.0, "shared": 0.0, **{part: 0.0 for part in PARTS}}


def add(group, figures, share=1.0, shared=False):
    group["cells"] += share
    for part, figure in zip(PARTS, figures):
        group[part] += figure * share
    if shared:
        group["shared"] += figures[3] * share


def breakdown(rows, design, level):
    fixed, units, role = classify(design, rows, level)
    by_unit = defaultdict(empty)
    by_role = defaultdict(empty)
    by_threshold = defaultdict(empty)
    totals = empty()
    split = empty()
    for name, (cell, figures) in rows.items():
        add(totals, figures)
        add(by_threshold[threshold(cell)], figures)
        if name not in design.instances:
            add(by_unit["fill and taps"], figures)
            add(by_role["fill and taps"], figures)
            continue
        add(by_role[role[name]], figures)
        if name in fixed:
            add(by_unit[fixed[name]], figures)
            continue
        found = sorted(units[name])
        if len(found) > 1:
            add(split, figures)
        for unit in found:
            add(by_unit[unit], figures, 1.0 / len(found), len(found) > 1)
    return by_unit, by_role, by_threshold, totals, split


def ordered(groups, order):
    unknown = [name for name in groups if name not in order]
    if unknown:
        raise BreakdownError(f"groups outside the known list: {unknown}")
    return [(name, groups[name]) for name in order if name in groups]


def check_sums(tables, totals):
    for title, table in tables:
        for part in PARTS:
            summed = sum(group[part] for _, group in table)
            if not math.isclose(summed, totals[part], rel_tol=1e-9, abs_tol=1e-12):
                raise BreakdownError(f"{title}: {part} sums to {summed} W against {totals[part]} W in the table")


def text_table(title, rows, totals, with_shared):
    head = [title, "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %"]
    if with_shared:
        head.append("split mW")
    lines = []
    for name, group in rows + [("total", totals)]:
        line = [name, f"{group['cells']:.0f}"] + [f"{group[part] * 1e3:.3f}" for part in PARTS]
        line.append(f"{100.0 * group['total'] / totals['total']:.1f}" if totals["total"] else "-")
        if with_shared:
            line.append(f"{group['shared'] * 1e3:.3f}" if name != "total" else "")
        lines.append(line)
    return head, lines


def format_rst(head, lines):
    widths = [max(len(row[column]) for row in [head] + lines) for column in range(len(head))]
    rule = "  ".join("=" * width for width in widths)

    def row(cells):
        return "  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                         for column, (cell, width) in enumerate(zip(cells, widths))).rstrip()
    return "\n".join([rule, row(head), rule] + [row(line) for line in lines] + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="power/instances.tsv of a sign-off run, or its like")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and block views, for pin directions")
    parser.add_argument("--label", default="", help="corner or run named in the output")
    parser.add_argument("--report", help="report.json of the same sign-off run, to compare the standard-cell power")
    parser.add_argument("--out", help="file for the tables, .rst or .csv")
    arguments = parser.parse_args()

    try:
        print(f"power breakdown: reading {arguments.table}")
        rows = read_table(arguments.table)
        print(f"power breakdown: reading {arguments.netlist}")
        modules = read_netlist(arguments.netlist)
        if len(modules) != 1:
            raise BreakdownError(f"{arguments.netlist}: {len(modules)} modules, expected one flat module")
        module = next(iter(modules.values()))
        if module.name not in LEVELS:
            raise BreakdownError(f"{module.name}: no unit rules for this level")
        level = module.name
        design = Design(module, read_pin_directions(arguments.lef))
        by_unit, by_role, by_threshold, totals, split = breakdown(rows, design, level)

        # Order the tables and hold them to the table's own sum
        order = LEVELS[level]["order"]
        tables = [("unit", ordered(by_unit, order)), ("cell role", ordered(by_role, ROLES)),
                  ("threshold", ordered(by_threshold, THRESHOLDS))]
        check_sums(tables, totals)

        macros = by_role.get("macros", empty())
        standard = {part: totals[part] - macros[part] for part in PARTS}
        reference = None
        if arguments.report:
            with open(arguments.report) as handle:
                figures = json.load(handle)["figures"]
            missing = [key for key in ("power_mw", "macro_power_mw") if key not in figures]
            if missing:
                raise BreakdownError(f"{arguments.report}: no figure {', '.join(missing)}")
            reference = figures["power_mw"] - figures["macro_power_mw"]
    except (BreakdownError, ValueError, OSError) as error:
        print(f"power breakdown: ERROR: {error}")
        sys.exit(1)

    # Print the tables
    label = f"{level}{' at ' + arguments.label if arguments.label else ''}"
    blocks = []
    for title, table in tables:
        head, lines = text_table(title, table, totals, title == "unit")
        blocks.append((title, head, lines))
        print(f"\npower breakdown: {label}, by {title}")
        print(format_rst(head, lines))
    print()

    # Sum up the level
    notes = [f"{len(rows)} instances, total {totals['total'] * 1e3:.3f} mW.",
             f"{split['cells']:.0f} cells drive registers, macro pins or ports of more than one unit "
             f"({split['total'] * 1e3:.3f} mW). Their power is split evenly among those units (column split mW)."]
    macro_cells = defaultdict(lambda: [0, 0.0])
    for name, (cell, figures) in rows.items():
        if threshold(cell) == "macros":
            macro_cells[cell][0] += 1
            macro_cells[cell][1] += figures[3]
    notes += [f"Macros: {count} {cell}, {total * 1e3:.3f} mW." for cell, (count, total) in sorted(macro_cells.items())]
    notes.append(f"Standard cells (total less macros): internal {standard['internal'] * 1e3:.3f}, "
                 f"switching {standard['switching'] * 1e3:.3f}, leakage {standard['leakage'] * 1e3:.3f}, "
                 f"total {standard['total'] * 1e3:.3f} mW.")
    failed = False
    if reference is not None:
        difference = standard["total"] * 1e3 - reference
        failed = abs(difference) > 0.01
        notes.append(f"Sign-off's power_mw - macro_power_mw is {reference:.3f} mW, difference {difference:+.4f} mW"
                     f"{' FAIL' if failed else ''}.")
    for note in notes:
        print(f"power breakdown: {label}: {note}")

    # Write the tables
    if arguments.out:
        with open(arguments.out, "w", newline="") as handle:
            if arguments.out.endswith(".csv"):
                writer = csv.writer(handle)
                writer.writerow(["level", "table", "group", "cells", "internal_mw", "switching_mw", "leakage_mw",
                                 "total_mw", "share_pct", "split_mw"])
                for title, head, lines in blocks:
                    for line in lines:
                        writer.writerow([label, title] + line + [""] * (8 - len(line)))
                writer.writerow([label, "standard cells", "total less macros", ""]
                                + [f"{standard[part] * 1e3:.3f}" for part in PARTS] + ["", ""])
            else:
                for title, head, lines in blocks:
                    handle.write(f"Power of {label} by {title}.\n\n{format_rst(head, lines)}\n\n")
                handle.write("".join(f"{note}\n" for note in notes))
        print(f"power breakdown: tables in {arguments.out}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
