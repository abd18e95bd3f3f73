#!/usr/bin/env python3
"""Standard-cell power of the idle run against the sustained workload."""

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(__file__))
from activity import read_vcd, write_activity  # noqa: E402

SLICES = [f"u_slice{index}" for index in range(4)]
RUNS = ("workload", "idle")
PERIOD_NS = 1.0
HERE = os.path.dirname(os.path.abspath(__file__))


def simulate(command, files, top_modules, plusargs, log_path):
    arguments = command + ["-f", files]
    for top in top_modules:
        arguments += ["--top", top]
    with open(log_path, "w") as log:
        status = subprocess.run(arguments + plusargs, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        return status, log.read()


def standard_cell_mw(report_path):
    """Sum the sequential, combinational and clock rows of a power report, leaving out macros and pads."""
    with open(report_path) as report:
        text = report.read()
    total = 0.0
    for group in ("Sequential", "Combinational", "Clock"):
        match = re.search(rf"^{group}\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
        if not match:
            raise ValueError(f"{report_path} has no {group} row")
        total += float(match.group(1)) * 1e3
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--slice", nargs=2, required=True, metavar=("NETLIST", "SPEF"))
    parser.add_argument("--node", nargs=2, required=True, metavar=("NETLIST", "SPEF"))
    parser.add_argument("--node-rtl", nargs="+", required=True, help="the top's RTL without the slice")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="technology, cells and macros")
    parser.add_argument("--node-lefs", nargs="+", required=True, help="the slice's abstract, for the top")
    parser.add_argument("--typical-libs", nargs="+", required=True)
    parser.add_argument("--slice-macro-libs", nargs="+", required=True)
    parser.add_argument("--node-macro-libs", nargs="+", required=True)
    parser.add_argument("--slice-sdc", required=True)
    parser.add_argument("--node-sdc", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--keep-vcd", action="store_true")
    arguments = parser.parse_args()

    simulator = shlex.split(os.environ.get("SIMULATOR", ""))
    if not simulator:
        sys.exit("idle power: FAIL, no simulator given in SIMULATOR")
    os.makedirs(arguments.out, exist_ok=True)
    faults = []

    # See which final netlists exist
    have_slice = all(os.path.exists(path) for path in arguments.slice)
    have_node = all(os.path.exists(path) for path in arguments.node)
    if not have_slice:
        print(f"idle power: FAIL, the slice has no final netlist and parasitics ({' '.join(arguments.slice)})")
        sys.exit(1)
    if not have_node:
        print(f"idle power: the top has no final netlist and parasitics ({' '.join(arguments.node)}), "
              "so the bench runs with the top's RTL and the top is not measured")
    top_design = [arguments.node[0]] if have_node else arguments.node_rtl
    files = os.path.join(arguments.out, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join(arguments.models + top_design + [arguments.slice[0]] + arguments.bench) + "\n")
    dump_files = os.path.join(arguments.out, "files_dump.f")
    with open(dump_files, "w") as handle:
        handle.write(f"-f {files}\n{os.path.join(HERE, 'activity_dump.sv')}\n")

    # Run each bench run, then again with the activity of its window dumped
    scopes = {f"rcn_tb.dut.{instance}": instance for instance in SLICES}
    if have_node:
        scopes["rcn_tb.dut"] = "top"
    activities = {}
    for run in RUNS:
        plusargs = [f"+test={run}", f"+period_ns={PERIOD_NS:g}"]
        print(f"idle power: simulating the {run} run")
        status, text = simulate(simulator, files, ["rcn_tb"], plusargs,
                                os.path.join(arguments.out, f"{run}.log"))
        window = dict(re.findall(rf"^FIGURE {run}_(from|to)_ns (\d+)", text, re.M))
        if status or not re.search(r"^BENCH PASS", text, re.M) or len(window) != 2:
            faults.append(f"the {run} run did not pass on the netlist (exit {status})")
            continue
        start, end = float(window["from"]), float(window["to"])
        print(f"idle power: {run} window {start:.0f} to {end:.0f} ns")

        vcd = os.path.join(arguments.out, f"{run}.vcd")
        if os.path.exists(vcd):
            os.remove(vcd)
        dump_args = [f"+dump_file={vcd}", f"+dump_from_ns={start:g}", f"+dump_to_ns={end:g}"]
        if have_node:
            dump_args.append("+dump_top")
        status, _ = simulate(simulator, dump_files, ["rcn_tb", "activity_dump"], plusargs + dump_args,
                             os.path.join(arguments.out, f"{run}_dump.log"))
        if status or not os.path.exists(vcd):
            faults.append(f"the {run} run wrote no activity (exit {status})")
            continue

        print(f"idle power: reading the activity of {vcd}")
        for scope, nets in read_vcd(vcd, set(scopes), start, end).items():
            path = os.path.join(arguments.out, f"{run}_{scopes[scope]}.act")
            write_activity(path, nets, (end - start) / PERIOD_NS)
            activities[(run, scopes[scope])] = path
            print(f"idle power: {run} {scopes[scope]}: {len(nets)} nets, "
                  f"{sum(1 for net in nets if net[1])} toggled")
        if not arguments.keep_vcd:
            os.remove(vcd)

    # Analyze power of each level at the typical corner
    levels = [("rcn_slice", arguments.slice, arguments.slice_sdc, arguments.lefs, arguments.slice_macro_libs, SLICES)]
    if have_node:
        levels.append(("rcn_node", arguments.node, arguments.node_sdc, arguments.lefs + arguments.node_lefs,
                       arguments.node_macro_libs, ["top"]))
    power = {}
    for level, (netlist, spef), sdc, lefs, macro_libs, instances in levels:
        entries = [f"{run} {instance} {activities[(run, instance)]}"
                   for run in RUNS for instance in instances if (run, instance) in activities]
        if not entries:
            continue
        report_dir = os.path.join(arguments.out, level)
        os.makedirs(report_dir, exist_ok=True)
        environment = dict(os.environ, POWER_LEVEL=level, POWER_REPORT_DIR=report_dir,
                           POWER_NETLIST=netlist, POWER_SPEF=spef, POWER_SDC=sdc,
                           POWER_LEFS=" ".join(lefs), TYPICAL_LIBS=" ".join(arguments.typical_libs),
                           MACRO_LIBS=" ".join(macro_libs), POWER_ACTIVITIES=" ".join(entries))
        log_path = os.path.join(arguments.out, f"{level}_power.log")
        print(f"idle power: analyzing {level} at TT, log in {log_path}")
        with open(log_path, "w") as log:
            status = subprocess.run(["openroad", "-no_splash", "-threads", str(arguments.threads), "-exit",
                                     os.path.join(HERE, "power.tcl")],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
        if status:
            faults.append(f"power analysis of {level} failed (exit {status})")
            continue
        for run in RUNS:
            for instance in instances:
                report = os.path.join(report_dir, f"{run}_{instance}.rpt")
                if os.path.exists(report):
                    power[(run, instance)] = standard_cell_mw(report)

    # Compare idle with workload
    rows = []
    for label, instances in [("rcn_slice " + instance, [instance]) for instance in SLICES] + \
            [("four slices", SLICES), ("rcn_node top", ["top"]), ("whole node", SLICES + ["top"])]:
        keys = [(run, instance) for run in RUNS for instance in instances]
        if all(key in power for key in keys):
            idle = sum(power[("idle", instance)] for instance in instances)
            workload = sum(power[("workload", instance)] for instance in instances)
            rows.append((label, idle, workload))
        else:
            rows.append((label, None, None))

    failed = bool(faults)
    print(f"idle power: {'level':16} {'idle mW':>9} {'workload mW':>12} {'ratio':>7}  limit {arguments.limit_pct:.0f}%")
    for label, idle, workload in rows:
        if idle is None:
            failed = True
            print(f"idle power: {label:16} not measured  FAIL")
            continue
        ratio = 100.0 * idle / workload
        verdict = "pass" if ratio <= arguments.limit_pct else "FAIL"
        failed |= verdict == "FAIL"
        print(f"idle power: {label:16} {idle:9.3f} {workload:12.3f} {ratio:6.1f}%  {verdict}")
    for fault in faults:
        print(f"idle power: {fault}")
    print(f"idle power: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
