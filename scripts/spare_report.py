#!/usr/bin/env python3
"""Spare cells of each level's final layout."""

import argparse
import os
import re
import sys

SLICE_COPIES = 4
SPARE_NAME = re.compile(r"^spare_([a-z0-9]+)_(\d+)$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# Each kind and the family of master that it must have
KINDS = {
    "nand2": r"^NAND2x",
    "nor2": r"^NOR2x",
    "inv": r"^INVx",
    "buf": r"^BUFx",
    "aoi22": r"^AOI22x",
    "oai22": r"^OAI22x",
    "flop": r"^DFFHQNx",
    "tielo": r"^TIELOx",
    "tiehi": r"^TIEHIx",
}
# Output pin of each kind
OUTPUT_PIN = {kind: "Y" for kind in KINDS}
OUTPUT_PIN.update(flop="QN", tielo="L", tiehi="H")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    """Name, master and lower-left corner in um of every placed component."""
    units = None
    components = []
    statement = ""
    inside = False
    ended = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(statement.strip())
            statement = ""
            if not match:
                raise ValueError(f"{path}: unplaced or unread component near {line.strip()[:60]}")
            name, master, x, y, _ = match.groups()
            components.append((name.replace("\\", ""), master, int(x), int(y)))
    if units is None or not ended:
        raise ValueError(f"{path}: no UNITS line or no complete COMPONENTS section")
    return [(name, master, x / units, y / units) for name, master, x, y in components]


def read_nets(path):
    """Connections of every net, as (component, pin) pairs, from the NETS section; a port is ("PIN", name)."""
    nets = {}
    inside = False
    ended = False
    net = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                ended = True
                break
            words = line.split()
            if words[:1] == ["-"]:
                net = words[1].replace("\\", "")
                nets.setdefault(net, [])
                words = words[2:]
            elif net is None:
                continue

            # Read the connections up to the first property or the end of the net
            connections = words
            for mark in ("+", ";"):
                if mark in connections:
                    connections = connections[:connections.index(mark)]
            for index in range(0, len(connections) - 3, 4):
                if connections[index] != "(" or connections[index + 3] != ")":
                    break
                nets[net].append((connections[index + 1].replace("\\", ""), connections[index + 2]))
            if len(connections) < len(words):
                net = None
    if not ended:
        raise ValueError(f"{path}: no complete NETS section")
    return nets


def spare_pins_of(nets):
    """Net on each connected pin of every spare."""
    pins = {}
    for net, connections in nets.items():
        for component, pin in connections:
            if component.startswith("spare_"):
                pins.setdefault(component, {})[pin] = net
    return pins


# Clock cells that a clock passes: buffers and inverters from A to Y, gates from CLK to GCLK
CLOCK_PASS = ((re.compile(r"^(BUF|INV)"), "A", "Y"), (re.compile(r"^ICG"), "CLK", "GCLK"))


def clock_gates(net, nets, masters, pins_of, clock_port):
    """Gates between a clock net and the clock port, or None when the way up ends elsewhere or inverts."""
    gates = []
    inverters = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        connections = nets.get(net, [])
        if ("PIN", clock_port) in connections:
            return gates if inverters % 2 == 0 else None
        driver = None
        for component, pin in connections:
            master = masters.get(component, "")
            for family, input_pin, output_pin in CLOCK_PASS:
                if family.match(master) and pin == output_pin:
                    driver = (component, master, input_pin)
        if driver is None:
            return None
        component, master, input_pin = driver
        if master.startswith("ICG"):
            gates.append(component)
        elif master.startswith("INV"):
            inverters += 1
        net = pins_of.get((component, input_pin))
        if net is None:
            return None
    return None


def nearest_distances(logic, places, reach):
    """Distance from each logic cell to the nearest of the places."""
    # Distance is Manhattan between cell centres, as a wire would run. Places are bucketed by the reach, so
    # that each cell looks at the places in its own and the neighbouring buckets first.
    buckets = {}
    for place in places:
        buckets.setdefault((int(place[0] // reach), int(place[1] // reach)), []).append(place)
    distances = []
    for _, x, y in logic:
        column, row = int(x // reach), int(y // reach)
        near = [place for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                for place in buckets.get((column + dx, row + dy), [])]
        best = min((abs(x - px) + abs(y - py) for px, py in near), default=None)
        if best is None or best > reach:
            best = min(abs(x - px) + abs(y - py) for px, py in places)
        distances.append(best)
    return distances


def measure(level, path, sizes, reach, share_range, clock_port):
    print(f"spare report: {level}: reading {path}")
    components = read_components(path)
    nets = read_nets(path)
    spare_pins = spare_pins_of(nets)
    masters = {name: master for name, master, _, _ in components}
    logic = []
    spares = {kind: [] for kind in KINDS}
    used = {kind: [] for kind in KINDS}
    cell_area = 0.0
    spare_area = 0.0
    faults = []

    # Sort the cells into logic, spares and used spares
    for name, master, x, y in components:
        if not STANDARD_CELL.search(master) or PHYSICAL_CELL.match(master):
            continue
        if master not in sizes:
            faults.append(f"no LEF size for {master}")
            continue
        width, height = sizes[master]
        centre = (x + width / 2, y + height / 2)
        spare = SPARE_NAME.match(name)
        if spare:
            kind = spare.group(1)
            if kind not in KINDS or not re.match(KINDS[kind], master):
                faults.append(f"spare {name} is a {master}, not of a known kind")
                continue
            spares[kind].append(centre)
            spare_area += width * height
            if kind != "tielo" and OUTPUT_PIN[kind] in spare_pins.get(name, {}):
                used[kind].append((name, *centre))
        elif name.startswith("spare_"):
            faults.append(f"{name} has the spare prefix but no kind and number")
        else:
            logic.append((name, *centre))
            cell_area += width * height
    if not logic:
        faults.append("no logic cell")

    # Measure each kind from every spare and from the free ones
    farthest = {}
    beyond = {}
    for kind, places in spares.items():
        if not places or not logic:
            farthest[kind] = None
            continue
        distances = nearest_distances(logic, places, reach)
        worst = max(range(len(logic)), key=distances.__getitem__)
        farthest[kind] = (distances[worst], logic[worst])
        if used[kind]:
            taken = {(x, y) for _, x, y in used[kind]}
            free = [place for place in places if place not in taken]
            distances = nearest_distances(logic, free, reach) if free else [float("inf")] * len(logic)
            worst = max(range(len(logic)), key=distances.__getitem__)
        far = sum(1 for distance in distances if distance > reach)
        beyond[kind] = (far, distances[worst], logic[worst])

    # Judge each kind on every spare
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    print(f"spare report: {level}: {len(logic)} logic cells, {cell_area:.1f} um2")
    print(f"spare report: {level}: {'kind':6} {'count':>6} {'used':>5} {'farthest um':>12} {'from the cell at':>18} "
          f"{'free um':>8}  limit {reach:.1f} um")
    for kind in KINDS:
        count = len(spares[kind])
        if farthest[kind] is None:
            verdict = "FAIL"
            faults.append(f"no {kind} spare")
            figure = where = free_figure = "-"
        else:
            worst, (_, x, y) = farthest[kind]
            verdict = "pass" if worst <= reach else "FAIL"
            if verdict == "FAIL":
                faults.append(f"a logic cell lies {worst:.1f} um from the nearest {kind} spare")
            figure = f"{worst:.1f}"
            where = f"({x:.1f}, {y:.1f})"
            free_figure = f"{beyond[kind][1]:.1f}"
        print(f"spare report: {level}: {kind:6} {count:6d} {len(used[kind]):5d} {figure:>12} {where:>18} "
              f"{free_figure:>8}  {verdict}")
    low, high = share_range
    share_verdict = "pass" if low <= share <= high else "FAIL"
    if share_verdict == "FAIL":
        faults.append(f"spares take {share:.2f}% of cell area, planned {low:.1f} to {high:.1f}%")
    print(f"spare report: {level}: spare area {spare_area:.1f} um2, {share:.2f}% of cell area "
          f"(planned {low:.1f} to {high:.1f}%)  {share_verdict}")
    # Trace each spare flop's clock up to the port
    # A spare flop that a metal-only change may use on any path needs a clock that no gate stops.
    flops = sorted(name for name, master, _, _ in components
                   if SPARE_NAME.match(name) and SPARE_NAME.match(name).group(1) == "flop")
    pins_of = {(component, pin): net for net, connections in nets.items() for component, pin in connections}
    gated = []
    for name in flops:
        net = spare_pins.get(name, {}).get("CLK")
        gates = None if net is None else clock_gates(net, nets, masters, pins_of, clock_port)
        if gates is None:
            faults.append(f"spare flop {name} has no clock of its own polarity from {clock_port} ({net or 'no net'})")
        elif gates:
            gated.append(f"{name} behind {gates[0]}")
    free = len(flops) - len(gated)
    clock_verdict = "pass" if flops and not gated else "FAIL"
    print(f"spare report: {level}: spare flops on a clock that no gate stops from its port {clock_port}: "
          f"{free} of {len(flops)}  {clock_verdict}")
    if gated:
        faults.append(f"{len(gated)} spare flops clock only behind a gate, such as {gated[0]}")
    for fault in faults:
        print(f"spare report: {level}: {fault}")

    # Name the kinds whose free spares leave logic cells out of reach
    # These do not fail the check. The placement promises reach to every spare, and each spare that an ECO
    # takes leaves its neighbourhood to the next free one, which is recorded as a weakness of the release.
    stranded = []
    for kind, (far, worst, (name, x, y)) in beyond.items():
        if not far:
            continue
        stranded.append(kind)
        taken = ", ".join(f"{spare} at ({px:.1f}, {py:.1f})" for spare, px, py in used[kind]) or "none"
        nearest = "no free one is left" if worst == float("inf") else f"farthest {name} at ({x:.1f}, {y:.1f}), {worst:.1f} um"
        print(f"spare-report: beyond reach of a free {kind}: {level}: {far} logic cells over {reach:.1f} um, "
              f"{nearest}; used {kind} spares: {taken}")
    counts = {kind: len(places) for kind, places in spares.items()}
    used_counts = {kind: len(cells) for kind, cells in used.items()}
    return faults, counts, used_counts, stranded, spare_area, cell_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="final DEF of rcn_slice")
    parser.add_argument("--node", required=True, help="final DEF of rcn_node")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, required=True, help="farthest a logic cell may lie from a spare of each kind, um")
    parser.add_argument("--share", type=float, nargs=2, required=True, metavar=("LOW", "HIGH"),
                        help="planned spare share of cell area, percent")
    parser.add_argument("--clock-port", default="clk",
                        help="clock port of each level; a slice's own is its clk pin, behind its root gate at the node")
    arguments = parser.parse_args()

    sizes = cell_sizes(arguments.lef)
    failed = False
    results = {}
    stranded = []
    for level, path in (("rcn_slice", arguments.slice), ("rcn_node", arguments.node)):
        if not os.path.exists(path):
            print(f"spare report: {level} has no final layout ({path})  FAIL")
            failed = True
            continue
        try:
            faults, counts, used, kinds, spare_area, cell_area = measure(
                level, path, sizes, arguments.reach, arguments.share, arguments.clock_port)
        except (OSError, ValueError) as error:
            print(f"spare report: {level}: {error}  FAIL")
            failed = True
            continue
        failed |= bool(faults)
        stranded += [f"{level} {kind}" for kind in kinds]
        results[level] = (counts, used, spare_area, cell_area)

    # Add the four slices to the top's own spares
    if len(results) == 2:
        slice_counts, slice_used, slice_spare, slice_cells = results["rcn_slice"]
        top_counts, top_used, top_spare, top_cells = results["rcn_node"]
        total = {kind: SLICE_COPIES * slice_counts[kind] + top_counts[kind] for kind in KINDS}
        taken = {kind: SLICE_COPIES * slice_used[kind] + top_used[kind] for kind in KINDS}
        share = 100.0 * (SLICE_COPIES * slice_spare + top_spare) / (SLICE_COPIES * slice_cells + top_cells)
        print("spare report: whole node: " + ", ".join(f"{count} {kind}" for kind, count in total.items())
              + f", {share:.2f}% of cell area")
        print("spare report: whole node: used " + (", ".join(f"{count} {kind}" for kind, count in taken.items() if count)
                                                   or "none"))

    # Sum up
    unread = [level for level in ("rcn_slice", "rcn_node") if level not in results]
    notes = []
    if stranded:
        kinds = "kind" if len(stranded) == 1 else "kinds"
        notes.append(f"{len(stranded)} {kinds} with logic cells beyond reach of a free spare ({', '.join(stranded)})")
    if unread:
        notes.append(f"reach of the free spares not measured on {' and '.join(unread)}")
    summary = ", ".join(notes) or "every logic cell within reach of a free spare of each kind"
    print(f"spare report: {'FAIL' if failed else 'PASS'}, {summary}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
