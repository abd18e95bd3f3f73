"""Structural Verilog netlists of the layout flow."""

import re
from dataclasses import dataclass, field

STATEMENT_END = re.compile(r";|\bendmodule\b")
PORT = re.compile(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


@dataclass
class Instance:
    master: str
    name: str
    pins: dict


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)


def bits(expression):
    """Split a connection into its bit nets, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",") if part.strip()]
    return [expression] if expression else []


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    modules = {}
    module = None
    position = 0
    for match in STATEMENT_END.finditer(text):
        statement = text[position:match.start()].strip()
        position = match.end()
        if match.group() == "endmodule":
            if statement:
                raise ValueError(f"{path}: text before endmodule: {statement[:60]}")
            module = None
            continue
        if not statement:
            continue
        if statement.startswith("module "):
            name = statement.split()[1].split("(")[0]
            module = modules[name] = Module(name)
            continue
        if statement.startswith("wire ") or statement.startswith("supply"):
            continue
        port = PORT.match(statement)
        if port:
            direction, msb, lsb, names = port.groups()
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            for name in names.split(","):
                module.ports[name.strip()] = (direction, width)
            continue
        if statement.startswith("assign "):
            left, right = statement[len("assign "):].split("=", 1)
            module.assigns.append((left.strip(), right.strip()))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise ValueError(f"{path}: cannot read: {statement[:60]}")
        master, name, connections = instance.groups()
        pins = {pin: bits(net) for pin, net in PIN.findall(connections)}
        module.instances.append(Instance(master, name.rstrip(), pins))
    return modules


def standard_cells(module):
    """Instances of logic cells, without taps, fillers, decaps, macros or blocks."""
    return [instance for instance in module.instances
            if STANDARD_CELL.search(instance.master) and not PHYSICAL_CELL.match(instance.master)]


def log_figures(paths, pattern):
    """Collect key and value of every match of a pattern, later lines and logs winning."""
    found = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.search(pattern, line)
                if match:
                    found[match.group(1)] = match.group(2)
    return found
