#!/usr/bin/env python3
# Node timing view against flat timing

import argparse
import sys


def fail(message):
    print(f"handoff compare: FAIL: {message}")
    sys.exit(1)


def read_table(path, column):
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or not lines[0].startswith("# port\tdirection\tgroup\t"):
        fail(f"{path} has no header")
    header = lines[0][2:].split("\t")
    if column not in header:
        fail(f"{path} has no column {column}")
    index = header.index(column)
    times = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"unparsed line in {path}: {line!r}")
        port, direction, group = fields[:3]
        value = fields[index]
        if direction not in ("input", "output") or (value != "-" and not is_number(value)):
            fail(f"unparsed line in {path}: {line!r}")
        times[port] = (direction, group, None if value == "-" else float(value))
    if not times:
        fail(f"{path} lists no port")
    return times


def is_number(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


# Turn a time difference into a slack difference
# Inputs carry required times and outputs arrivals. A positive difference means that the view promises more
# slack than flat timing gives.
def slack_difference(direction, check, model, flat):
    if direction == "input":
        return model - flat if check == "setup" else flat - model
    return flat - model if check == "setup" else model - flat


def main():
    parser = argparse.ArgumentParser(description="Compare the node's timing view with flat timing at its ports")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--flat", required=True, help="port times of flat timing")
    parser.add_argument("--slow", required=True, help="port times of the slow view")
    parser.add_argument("--fast", required=True, help="port times of the fast view")
    args = parser.parse_args()

    checks = {"setup": ("slow_late", args.slow), "hold": ("fast_early", args.fast)}
    results = {}
    untimed = set()
    for check, (column, path) in checks.items():
        flat = read_table(args.flat, column)
        model = read_table(path, column)
        if set(flat) != set(model):
            fail(f"{args.flat} and {path} list different ports")
        for port, (direction, group, flat_time) in sorted(flat.items()):
            model_direction, model_group, model_time = model[port]
            if (model_direction, model_group) != (direction, group):
                fail(f"{port} differs in direction or group between {args.flat} and {path}")
            if flat_time is None:
                untimed.add(port)
                continue
            if model_time is None:
                fail(f"{port} is timed flat at {column} but not in the view")
            difference = slack_difference(direction, check, model_time, flat_time)
            results.setdefault(group, {}).setdefault(check, []).append((difference, port))

    # Report the worst differences of each group
    print(f"handoff compare: mode {args.mode}, view slack less flat slack at the ports (ps)")
    print(f"  {'group':<10} {'ports':>5}  {'setup at SS: most over':<36} {'most under':<34} "
          f"{'hold at FF: most over':<36} {'most under'}")
    for group in sorted(results):
        cells = []
        for check in checks:
            entries = sorted(results[group].get(check, []))
            if not entries:
                cells += ["-", "-"]
                continue
            cells.append(f"{entries[-1][0]:+7.1f} {entries[-1][1]}")
            cells.append(f"{entries[0][0]:+7.1f} {entries[0][1]}")
        count = max(len(entries) for entries in results[group].values())
        print(f"  {group:<10} {count:>5}  {cells[0]:<36} {cells[1]:<34} {cells[2]:<36} {cells[3]}")
    if untimed:
        print(f"  not timed flat: {' '.join(sorted(untimed))}")
    print(f"handoff compare {args.mode}: done")


if __name__ == "__main__":
    main()
