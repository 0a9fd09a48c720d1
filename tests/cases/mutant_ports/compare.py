# Usage: compare.py REFERENCE.vcd OTHER.vcd. Exits 0 when the port dumps differ, 1 when they are equal and
# 2 when one cannot be read.

import sys

SCOPE = "u_port_dump"
UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


class DumpError(Exception):
    pass


# A dump is sampled at each rising edge of clk, with the values that the edge samples. Cycles are counted as
# the testbench counts them, from the first edge after rst_n rises.
def read_dump(path):
    names = {}
    scope = []
    edges = []
    values = {}
    timescale = []
    with open(path) as dump:
        lines = iter(dump)

        # HEADER
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale" or (timescale and timescale[-1] != "$end"):
                timescale += words
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and scope and scope[-1] == SCOPE:
                names.setdefault(words[3], []).append(words[4])
            elif words[0] == "$enddefinitions":
                break
        scale = "".join(word for word in timescale if not word.startswith("$"))
        number = scale.rstrip("munpfs")
        unit = scale[len(number):]
        if not number.isdigit() or unit not in UNITS:
            raise DumpError(f"{path}: no timescale")
        step = int(number) * UNITS[unit]
        if not names:
            raise DumpError(f"{path}: no scope {SCOPE}")
        code = {name: key for key, signals in names.items() for name in signals}
        for port in ("clk", "rst_n"):
            if port not in code:
                raise DumpError(f"{path}: no port {port}")

        # CHANGES
        time = 0
        block = {}
        cycle = 0

        def close_block():
            nonlocal cycle
            clock = code["clk"]
            if block.get(clock) == "1" and values.get(clock) == "0":
                cycle = cycle + 1 if values.get(code["rst_n"]) == "1" else 0
                edges.append((time * step, cycle, dict(values)))
            values.update(block)
            block.clear()

        for line in lines:
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                close_block()
                time = int(line[1:])
            elif line[0] in "bBrR":
                words = line[1:].split()
                if len(words) != 2:
                    raise DumpError(f"{path}: unread line {line!r}")
                if words[1] in names:
                    block[words[1]] = words[0]
            elif line[0] in "01xXzZ":
                if line[1:] in names:
                    block[line[1:]] = line[0]
            else:
                raise DumpError(f"{path}: unread line {line!r}")
        close_block()
    if not edges:
        raise DumpError(f"{path}: no rising edge of clk")
    return names, edges


def show(value):
    if value is None:
        return "none"
    if len(value) <= 1 or any(bit not in "01" for bit in value):
        return value
    return hex(int(value, 2))


def main():
    if len(sys.argv) != 3:
        print("usage: compare.py REFERENCE.vcd OTHER.vcd")
        return 2
    try:
        names, reference = read_dump(sys.argv[1])
        other_names, other = read_dump(sys.argv[2])
    except (OSError, DumpError) as error:
        print(f"ERROR: {error}")
        return 2
    ports = sorted({name for signals in names.values() for name in signals} - {"clk"})
    other_ports = sorted({name for signals in other_names.values() for name in signals} - {"clk"})
    if ports != other_ports:
        print("ERROR: the dumps hold different ports")
        return 2
    code = {name: key for key, signals in names.items() for name in signals}
    other_code = {name: key for key, signals in other_names.items() for name in signals}

    for index in range(min(len(reference), len(other))):
        time, cycle, values = reference[index]
        _, _, other_values = other[index]
        changed = [(port, values.get(code[port]), other_values.get(other_code[port])) for port in ports
                   if values.get(code[port]) != other_values.get(other_code[port])]
        if changed:
            print(f"first difference at cycle {cycle} ({time:.3f} ns)")
            for port, first, second in changed:
                print(f"  {port}: {show(first)} in the reference, {show(second)} in the other")
            return 0

    if len(reference) != len(other):
        time, cycle, _ = (reference if len(reference) < len(other) else other)[-1]
        shorter = "reference" if len(reference) < len(other) else "other"
        print(f"first difference after cycle {cycle} ({time:.3f} ns): the {shorter} run ends there")
        return 0
    print(f"no difference in {len(reference)} edges")
    return 1


if __name__ == "__main__":
    sys.exit(main())
