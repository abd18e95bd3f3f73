#!/usr/bin/env python3
"""Four-state reset check of the RTL and of the final netlists."""

import argparse
import os
import re
import shlex
import subprocess
import sys

BENCH = "tests/reset_xcheck_tb.sv"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--node-rtl", nargs="+", required=True, help="the top's RTL without the slice")
    parser.add_argument("--slice-rtl", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="macro and clock gate models")
    parser.add_argument("--cells", required=True, help="cell models")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--node-netlist", required=True)
    arguments = parser.parse_args()

    simulator = shlex.split(os.environ.get("SIMULATOR", ""))
    random_start = shlex.split(os.environ.get("RANDOM_START", ""))
    if not simulator or not random_start:
        sys.exit("reset xcheck: FAIL, SIMULATOR and RANDOM_START must name the simulator and its random start")
    os.makedirs(arguments.out, exist_ok=True)

    # List the designs to check
    netlist_cells = [arguments.cells] + arguments.models
    designs = [("rtl", arguments.node_rtl + arguments.slice_rtl + arguments.models),
               ("slice netlist", arguments.node_rtl + netlist_cells + [arguments.slice_netlist])]
    if os.path.exists(arguments.node_netlist):
        designs.append(("both netlists", netlist_cells + [arguments.node_netlist, arguments.slice_netlist]))
    else:
        print(f"reset xcheck: not run on the top's netlist, which does not exist yet ({arguments.node_netlist})")

    failed = False
    for design, files in designs:
        missing = [path for path in files if not os.path.exists(path)]
        for start, options in (("from X", []), ("from a random start", random_start)):
            label = f"{design}, {start}"
            if missing:
                print(f"reset xcheck: {label}: FAIL, missing {' '.join(missing)}")
                failed = True
                continue
            name = re.sub(r"\W+", "_", label)
            file_list = os.path.join(arguments.out, f"{name}.f")
            with open(file_list, "w") as handle:
                handle.write("\n".join(files + [BENCH]) + "\n")
            log_path = os.path.join(arguments.out, f"{name}.log")
            with open(log_path, "w") as log:
                status = subprocess.run(simulator + options + ["-f", file_list, "--top", "reset_xcheck_tb"],
                                        stdout=log, stderr=subprocess.STDOUT).returncode
            with open(log_path) as log:
                text = log.read()
            summary = re.search(r"^reset xcheck: no unknown control output in (\d+) cycles.*$", text, re.M)
            if status == 0 and summary and re.search(r"^RESET XCHECK PASS", text, re.M):
                print(f"reset xcheck: {label}: pass, no unknown control output in {summary.group(1)} cycles")
            else:
                failed = True
                print(f"reset xcheck: {label}: FAIL (exit {status}), see {log_path}")
                for line in re.findall(r"^(?:\[\d+\] A\+.*|.*reset xcheck: (?:\d+ |port ).*)$", text, re.M)[:8]:
                    print(f"reset xcheck:   {line.strip()}")
    print(f"reset xcheck: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
