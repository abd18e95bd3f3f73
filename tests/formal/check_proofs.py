#!/usr/bin/env python3
"""Outcome check of the Yosys proofs."""

import argparse
import re
import sys

MARK = re.compile(r"^PROOF (\w+) (\w+) expect (proven|model)$")
SCRIPT_MARK = re.compile(r"^log (PROOF \w+ \w+ expect (?:proven|model))$")
RESULTS = {
    "SAT proof finished - no model found: SUCCESS!": "proven",
    "SAT proof finished - model found: FAIL!": "model",
    "Induction step proven: SUCCESS!": "proven",
    "SAT temporal induction proof finished - model found for base case: FAIL!": "model",
}
OTHER_RESULT = re.compile(r"SAT (proof|solving) finished|SAT temporal induction|Reached maximum number of time steps"
                          r"|Interrupted SAT solver|TIMEOUT")
INPUT_ROW = re.compile(r"^\s+\\(\w+)\s+\S+\s+([0-9a-fx]+)\s+[01x]+$")


def expected_marks(script):
    with open(script) as lines:
        return [match.group(1) for match in map(SCRIPT_MARK.match, (line.strip() for line in lines)) if match]


def read_log(path):
    proofs = []
    with open(path) as lines:
        for line in lines:
            line = line.rstrip("\n")
            mark = MARK.match(line)
            if mark:
                proofs.append({"mark": line, "name": f"{mark.group(1)} {mark.group(2)}",
                               "expect": mark.group(3), "results": [], "inputs": []})
                continue
            if line.strip() in RESULTS or OTHER_RESULT.search(line):
                if not proofs:
                    sys.exit(f"proof check: ERROR result before any proof mark: {line.strip()}")
                proofs[-1]["results"].append(RESULTS.get(line.strip(), f"unparsed ({line.strip()})"))
                continue
            row = INPUT_ROW.match(line)
            if row and proofs:
                proofs[-1]["inputs"].append(f"{row.group(1)}={row.group(2)}")
    return proofs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--script", required=True, help="Yosys script with the proof marks")
    parser.add_argument("--log", required=True, help="Yosys log of the script")
    args = parser.parse_args()

    marks = expected_marks(args.script)
    if not marks:
        sys.exit(f"proof check: ERROR no proof marks in {args.script}")
    proofs = read_log(args.log)

    failed = 0
    logged = [proof["mark"] for proof in proofs]
    if logged != marks:
        print(f"proof check: FAIL the log holds {len(logged)} proofs, the script {len(marks)}")
        for mark in marks:
            if mark not in logged:
                print(f"proof check:   missing: {mark}")
        failed = 1

    for proof in proofs:
        results = proof["results"]
        result = results[0] if len(results) == 1 else f"{len(results)} results"
        verdict = "PASS" if result == proof["expect"] else "FAIL"
        if verdict == "FAIL":
            failed = 1
        inputs = f"  {' '.join(proof['inputs'])}" if result == "model" else ""
        print(f"proof check: {proof['name']:<22} expect {proof['expect']:<6} got {result:<6} {verdict}{inputs}")

    print(f"proof check: {'FAIL' if failed else 'PASS'}")
    return failed


if __name__ == "__main__":
    sys.exit(main())
