"""Toggle rate and duty of every net of some scopes of a VCD."""

import re

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def read_header(handle, scopes):
    """Map each VCD code to the bit names that it carries in the wanted scopes."""
    lines = []
    for line in handle:
        lines.append(line)
        if b"$enddefinitions" in line:
            break
    header = b"".join(lines)
    wanted = {}
    ticks_per_ns = None
    stack = []
    for keyword, body in re.findall(rb"\$(\w+)\s+(.*?)\s*\$end", header, re.S):
        keyword = keyword.decode()
        body = body.decode()
        if keyword == "timescale":
            number, unit = re.match(r"(\d+)\s*(\w+)", body).groups()
            ticks_per_ns = 1.0 / (int(number) * UNITS[unit])
        elif keyword == "scope":
            stack.append(body.split()[1])
        elif keyword == "upscope":
            stack.pop()
        elif keyword == "var":
            fields = body.split()
            scope = ".".join(stack)
            if scope not in scopes:
                continue
            width, code, name = int(fields[1]), fields[2].encode(), fields[3]
            if width == 1:
                names = [name]
            else:
                msb, lsb = (int(bound) for bound in re.match(r"\[(\d+):(\d+)\]", fields[4]).groups())
                step = -1 if msb >= lsb else 1
                names = [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            wanted.setdefault(code, []).extend((scope, name) for name in names)
    return wanted, ticks_per_ns


def read_vcd(path, scopes, start_ns, end_ns):
    """Count the toggles and the time at 1 of every bit in the window.

    Each bit keeps [value, time of last change, time at 1, toggles]. Only changes between 0 and 1 count
    as toggles, so the first value after X does not.
    """
    with open(path, "rb", buffering=1 << 20) as handle:
        wanted, ticks_per_ns = read_header(handle, scopes)
        start = round(start_ns * ticks_per_ns)
        end = round(end_ns * ticks_per_ns)
        states = {code: [[120, start, 0, 0] for _ in bits] for code, bits in wanted.items()}
        scalars = {code: bits[0] for code, bits in states.items() if len(wanted[code]) == 1}
        one = ord("1")
        known = (ord("0"), one)
        time = start
        for line in handle:
            first = line[0]
            if first == 35:
                time = min(int(line[1:]), end)
                continue
            if first == 98:
                bits, code = line[1:].split()
                bit_states = states.get(code)
                if bit_states is None:
                    continue
                width = len(bit_states)
                fill = b"0" if bits[:1] == b"1" else bits[:1]
                values = bits.rjust(width, fill)[-width:]
                pairs = zip(bit_states, values)
            else:
                state = scalars.get(line[1:-1])
                if state is None:
                    continue
                pairs = ((state, first | 32),)
            for state, value in pairs:
                old = state[0]
                if value == old:
                    continue
                if old == one:
                    state[2] += time - state[1]
                if value in known and old in known:
                    state[3] += 1
                state[0] = value
                state[1] = time

    # Close the window
    results = {scope: [] for scope in scopes}
    for code, bits in wanted.items():
        for (scope, name), state in zip(bits, states[code]):
            if state[0] == one:
                state[2] += end - state[1]
            results[scope].append((name, state[3], state[2] / (end - start)))
    return results


def write_activity(path, nets, cycles):
    """Write each net bit's toggles per clock cycle and its time at 1."""
    with open(path, "w") as output:
        for name, toggles, duty in nets:
            output.write(f"{{{name}}} {toggles / cycles:.6g} {duty:.6g}\n")
