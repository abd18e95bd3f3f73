#!/usr/bin/env python3
# Slice port budgets from flat timing

import argparse
import math
import re
import sys

ROW = re.compile(r"^\s+(u_slice\d+)\s+(\w+)\s+(in|out)\s+(arrival|required)\s+(\d+)\s+(-?[0-9.]+|-)\s+(-?[0-9.]+|-)$")
MEMBER = re.compile(r"^\s+(\w+): (.+)$")


def fail(message):
    print(f"handoff budgets: FAIL: {message}")
    sys.exit(1)


def read_report(path, mode):
    with open(path) as report:
        lines = report.read().splitlines()
    if f"flat ports: mode {mode}" not in lines:
        fail(f"{path} is not a flat port report of mode {mode}")
    if f"flat ports {mode}: done" not in lines:
        fail(f"{path} has no end line, so the run did not finish")

    # Read the group members
    members = {}
    if "slice port group members" not in lines:
        fail(f"{path} has no slice port group members")
    for line in lines[lines.index("slice port group members") + 1:]:
        if not line.strip():
            break
        match = MEMBER.match(line)
        if not match:
            fail(f"unparsed member line: {line!r}")
        members[match.group(1)] = match.group(2).split()

    # Read the group rows
    title = "slice port groups after the mean flop arrival (ps)"
    if title not in lines:
        fail(f"{path} has no table '{title}'")
    rows = []
    for line in lines[lines.index(title) + 2:]:
        if not line.strip():
            break
        match = ROW.match(line)
        if not match:
            fail(f"unparsed table line: {line!r}")
        slice_name, group, side, _, pins, slow, fast = match.groups()
        rows.append((slice_name, group, side, int(pins), slow, fast))
    slices = sorted({row[0] for row in rows})
    for group in members:
        found = [row for row in rows if row[1] == group]
        if sorted(row[0] for row in found) != slices:
            fail(f"port group {group} is not reported for every slice")
    if not slices or {row[1] for row in rows} != set(members):
        fail("the table and the member list name different groups")
    return members, rows, slices


def read_sdc(path):
    with open(path) as sdc:
        lines = sdc.read().splitlines()
    if "# Port budgets" not in lines:
        fail(f"{path} has no '# Port budgets' section")
    kept = lines[:lines.index("# Port budgets")]
    text = "\n".join(kept)
    period = re.search(r"create_clock .*-period (\d+(?:\.\d+)?)", text)
    setup = re.search(r"set_clock_uncertainty -setup (\d+(?:\.\d+)?)", text)
    hold = re.search(r"set_clock_uncertainty -hold (\d+(?:\.\d+)?)", text)
    if not (period and setup and hold):
        fail(f"{path} gives no period or no setup and hold uncertainty ahead of its budgets")
    return kept, float(period.group(1)), float(setup.group(1)), float(hold.group(1))


def values(rows, group, column):
    found = [float(row[column]) for row in rows if row[1] == group and row[column] != "-"]
    if not found:
        fail(f"port group {group} has no timed pin in any slice")
    return found


def main():
    parser = argparse.ArgumentParser(description="Write a slice SDC with the port delays that flat timing gave")
    parser.add_argument("--report", required=True, help="flat port report of the node")
    parser.add_argument("--sdc", required=True, help="the slice's SDC of the same mode")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    members, rows, slices = read_report(args.report, args.mode)
    kept, period, setup, hold = read_sdc(args.sdc)
    print(f"handoff budgets: mode {args.mode}, {len(members)} port groups over {len(slices)} slices, "
          f"period {period:g} ps, uncertainty {setup:g} ps setup and {hold:g} ps hold")

    # Take the worst slice of each group
    budgets = []
    for group, patterns in members.items():
        side = next(row[2] for row in rows if row[1] == group)
        if side == "in":
            late = math.ceil(max(values(rows, group, 4)))
            early = math.floor(min(values(rows, group, 5)))
        else:
            late = math.ceil(period - setup - min(values(rows, group, 4)))
            early = math.floor(hold - max(values(rows, group, 5)))
        budgets.append((group, side, patterns, late, early))
        print(f"  {group:<11} {side:<4} -max {late:6d} ps  -min {early:5d} ps")

    # Write the SDC
    output = [f"# rcn_slice port budgets from flat timing, mode {args.mode}",
              f"# Written by scripts/handoff_budgets.py from {args.report} and {args.sdc}. Do not edit.",
              *kept[1:],
              "# Port budgets",
              f"# Each delay is the worst of {len(slices)} slices in flat timing of the node, counted from the slice's",
              "# mean flop arrival: the latest and earliest arrival at an input, and at an output the time that the",
              "# top's registers leave, less the clock uncertainty.",
              "set outside [at_mean_arrival core_clk]"]
    for group, side, patterns, late, early in budgets:
        command = "set_input_delay" if side == "in" else "set_output_delay"
        ports = " ".join(patterns)
        output += ["", f"# {group}",
                   f"{command} {{*}}$outside -max {late} [get_ports {{{ports}}}]",
                   f"{command} {{*}}$outside -min {early} [get_ports {{{ports}}}]"]
    with open(args.output, "w") as sdc:
        sdc.write("\n".join(output) + "\n")
    print(f"handoff budgets: wrote {args.output}")


if __name__ == "__main__":
    main()
