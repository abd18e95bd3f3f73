#!/usr/bin/env python3
"""Write simulation models of the standard cells from Liberty."""

import argparse
import gzip
import re
import sys

BRACES = re.compile(r"[{}]")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, kind):
    """Yield (name, body) of every top-level group of one kind inside text."""
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        for brace in BRACES.finditer(text, match.end()):
            depth += 1 if brace.group() == "{" else -1
            if not depth:
                break
        yield match.group(1), text[match.end():brace.start()]
        position = brace.end()


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def verilog_expression(function):
    """Turn a Liberty boolean function into a Verilog expression."""
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "1'b1", expression)
    expression = re.sub(r"\b0\b", "1'b0", expression)
    return expression


def cell_model(name, body):
    pins = {}
    for pin, pin_body in groups(body, "pin"):
        pins[pin] = (attribute(pin_body, "direction"), attribute(pin_body, "function"),
                     attribute(pin_body, "state_function"))
    ports = [pin for pin, (direction, _, _) in pins.items() if direction in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {pins[pin][0]} {pin};")

    # Clock gates follow the latch of the project's ICG model
    if attribute(body, "clock_gating_integrated_cell"):
        lines += ["  reg enable_latch;",
                  "  always @(CLK or ENA or SE)",
                  "    if (!CLK) enable_latch = ENA | SE;",
                  "  assign GCLK = CLK & enable_latch;"]
        return lines + ["endmodule"]

    # Flip-flops
    for states, ff_body in groups(body, "ff"):
        state, inverse = [word.strip() for word in states.split(",")]
        clock = attribute(ff_body, "clocked_on")
        next_state = verilog_expression(attribute(ff_body, "next_state"))
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines += [f"  reg {state};",
                  f"  wire {inverse} = ~{state};",
                  f"  always @({edge} {clock.lstrip('!')}) {state} <= {next_state};"]

    for pin in ports:
        direction, function, _ = pins[pin]
        if direction == "output":
            if function is None:
                raise ValueError(f"{name}/{pin} has no function")
            lines.append(f"  assign {pin} = {verilog_expression(function)};")
    return lines + ["endmodule"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True)
    parser.add_argument("--skip", default="", help="regular expression of cells to leave out")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    skip = re.compile(arguments.skip) if arguments.skip else None
    written = 0
    with open(arguments.output, "w") as output:
        output.write("`timescale 1ns/1ps\n")
        for path in arguments.liberty:
            text = read_text(path)
            for name, body in groups(text, "cell"):
                if skip and skip.search(name):
                    continue
                if re.search(r"\b(latch|statetable)\s*\(", body) and not attribute(body, "clock_gating_integrated_cell"):
                    continue
                try:
                    output.write("\n".join(cell_model(name, body)) + "\n")
                    written += 1
                except ValueError as error:
                    print(f"liberty cells: {error}, left out", file=sys.stderr)
    print(f"liberty cells: {written} models in {arguments.output}")


if __name__ == "__main__":
    main()
