#!/usr/bin/env python3
"""Change report of a metal-only patch."""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_vias(lef_paths, def_path):
    """Map each via to its cut layer, from the LEFs and the DEF's own vias."""
    cuts = {}
    for path in lef_paths:
        via = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    via = words[1]
                elif via and len(words) >= 2 and words[0] == "LAYER" and re.match(r"^V\d", words[1]):
                    cuts[via] = words[1]
                elif via and words[:1] == ["END"] and words[1:2] == [via]:
                    via = None
    with open(def_path) as handle:
        in_vias = False
        via = None
        for line in handle:
            words = line.split()
            if words[:1] == ["VIAS"]:
                in_vias = True
            elif words[:2] == ["END", "VIAS"]:
                break
            elif in_vias and words[:1] == ["-"]:
                via = words[1]
            if in_vias and via:
                layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", line)
                if layers:
                    cuts[via] = layers.group(2)
                cut = re.search(r"\+\s*RECT\s+(V\d)\b", line)
                if cut:
                    cuts[via] = cut.group(1)
    return cuts


def read_nets(path):
    """Each net's pins and routed shapes, from the NETS section of a DEF."""
    nets = {}
    special = []
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] in (["NETS"], ["SPECIALNETS"]):
                section = words[0]
                continue
            if words[:2] in (["END", "NETS"], ["END", "SPECIALNETS"]):
                section = None
                continue
            if section is None:
                continue
            if section == "SPECIALNETS":
                special.append(line)
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                head = re.match(r"\s*-\s+(\S+)", text)
                if not head:
                    raise ValueError(f"{path}: unreadable net statement: {text[:80]}")
                nets[head.group(1)] = parse_net(text)
    if not nets:
        raise ValueError(f"{path}: no NETS section")
    return nets, "".join(special)


def parse_net(text):
    pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]))
    shapes = []
    routing = re.split(r"\+\s*(?:ROUTED|FIXED|COVER)|\bNEW\b", text)
    for element in routing[1:]:
        element = element.split("+ USE")[0].split(";")[0].strip()
        if not element:
            continue
        words = element.split()
        layer = words[0]
        points = []
        x = y = None
        for match in POINT.finditer(element):
            x = match.group(1) if match.group(1) != "*" else x
            y = match.group(2) if match.group(2) != "*" else y
            points.append((int(x), int(y)))
        tail = POINT.sub(" ", element[len(layer):]).split()
        via = None
        rect = None
        if tail and tail[0] == "RECT":
            rect = element.split("RECT", 1)[1].strip()
        elif tail and not tail[0].startswith(("MASK", "TAPER", "STYLE")):
            via = tail[-1]
        shapes.append((layer, tuple(points), via, rect))
    return pins, frozenset(shapes)


def wire_length(shapes):
    length = 0
    for layer, points, via, rect in shapes:
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            length += abs(x1 - x0) + abs(y1 - y0)
    return length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()

    cuts = read_vias(args.lef, args.patched)
    base, base_special = read_nets(args.base)
    patched, patched_special = read_nets(args.patched)
    print(f"patch report: {len(base)} nets in the base, {len(patched)} in the patched top")

    # Sort the nets by what changed
    added = sorted(set(patched) - set(base))
    removed = sorted(set(base) - set(patched))
    repinned = sorted(name for name in set(base) & set(patched) if base[name][0] != patched[name][0])
    rerouted = sorted(name for name in set(base) & set(patched)
                      if base[name][0] == patched[name][0] and base[name][1] != patched[name][1])
    print(f"patch report: {len(added)} nets added: {' '.join(added)}")
    print(f"patch report: {len(removed)} nets removed: {' '.join(removed)}")
    print(f"patch report: {len(repinned)} nets whose pins changed: {' '.join(repinned)}")
    print(f"patch report: {len(rerouted)} nets routed again with the same pins: {' '.join(rerouted)}")

    # Count the changed shapes on each layer
    layers = {}
    for name in set(base) | set(patched):
        old = base.get(name, (None, frozenset()))[1]
        new = patched.get(name, (None, frozenset()))[1]
        for layer, points, via, rect in old ^ new:
            layers[layer] = layers.get(layer, 0) + 1
            if via:
                if via not in cuts:
                    raise ValueError(f"via {via} has no cut layer in the LEFs or the DEF")
                layers[cuts[via]] = layers.get(cuts[via], 0) + 1
    order = sorted(layers, key=lambda name: (int(re.sub(r"\D", "", name) or 0), name.startswith("V")))
    print("patch report: shapes added or removed by layer: "
          + ", ".join(f"{layer} {layers[layer]}" for layer in order))
    print(f"patch report: special nets (supplies) {'unchanged' if base_special == patched_special else 'CHANGED'}")

    # Find the longest new wires
    # The change's own nets come apart from the neighbours that the router laid again.
    for title, names in (("changed net", added + repinned), ("neighbour routed again", rerouted)):
        lengths = sorted(((wire_length(patched[name][1]) / args.dbu, name) for name in names), reverse=True)
        for length, name in lengths[:3]:
            print(f"patch report: longest {title}: {name}, {length:.1f} um of wire")
    if base_special != patched_special:
        sys.exit(1)


if __name__ == "__main__":
    main()
