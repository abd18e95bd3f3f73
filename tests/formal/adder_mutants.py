#!/usr/bin/env python3
"""FP32 adder mutants for the formal proofs."""

import argparse
import sys

NAN_TEST = "  assign nan_a = max_exp_a && (a[22:0] != 23'd0);\n"
LEADING_ZEROS = "  function automatic logic [4:0] leading_zeros(input logic [24:0] value);\n"
PAIR_TEST = "        zero[group] = zero[2*group+1] && zero[2*group];\n"

# Each mutant is a list of edits, old text and new text
MUTANTS = {
    # a[10] dropped from the NaN test of operand a
    "add_m29": [
        (NAN_TEST, "  assign nan_a = max_exp_a && ((a[22:0] & ~23'h400) != 23'd0);\n"),
    ],
    # the level-1 zero flag of group 4 held low, in the counter of near_ab1 alone
    "add_m30": [
        (LEADING_ZEROS,
         "  function automatic logic [4:0] leading_zeros(input logic [24:0] value, input logic mutate);\n"),
        (PAIR_TEST, PAIR_TEST + "        if (mutate && level == 1 && group == 4) zero[group] = 1'b0;\n"),
        ("  assign zeros_ab0 = leading_zeros(near_ab0[24:0]);\n",
         "  assign zeros_ab0 = leading_zeros(near_ab0[24:0], 1'b0);\n"),
        ("  assign zeros_ba0 = leading_zeros(near_ba0);\n", "  assign zeros_ba0 = leading_zeros(near_ba0, 1'b0);\n"),
        ("  assign zeros_ab1 = leading_zeros(near_ab1);\n", "  assign zeros_ab1 = leading_zeros(near_ab1, 1'b1);\n"),
        ("  assign zeros_ba1 = leading_zeros(near_ba1);\n", "  assign zeros_ba1 = leading_zeros(near_ba1, 1'b0);\n"),
    ],
}


def replace_once(text, old, new, where):
    found = text.count(old)
    if found != 1:
        sys.exit(f"adder mutants: ERROR {where}: expected one match of {old.strip()!r}, found {found}")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--adder", required=True, help="adder RTL (rcn_fp32_add.sv)")
    parser.add_argument("--out", required=True, help="SystemVerilog file to write")
    args = parser.parse_args()

    with open(args.adder) as source:
        clean = replace_once(source.read(), "module rcn_fp32_add (", "module add_clean (", "add_clean")

    modules = [clean]
    for name, edits in MUTANTS.items():
        text = replace_once(clean, "module add_clean (", f"module {name} (", name)
        for old, new in edits:
            text = replace_once(text, old, new, name)
        modules.append(text)
        print(f"adder mutants: {name}, {len(edits)} edit(s) applied")

    with open(args.out, "w") as out:
        out.write(f"// Generated from {args.adder} by tests/formal/adder_mutants.py\n\n")
        out.write("\n".join(modules))
    print(f"adder mutants: wrote {args.out}")


if __name__ == "__main__":
    main()
