# Usage: check.py DIR --seeds "1 2" --starts "x 0 random:1" [--min-cycles N]. DIR holds NAME.log and NAME.trace
# for each bench seed and start state, NAME being seedSEED.START with the colon left out. Exits 0 when every run
# passed and every trace equals the first of its seed from the end of reset on, 1 otherwise.

import argparse
import re
import sys


class TraceError(Exception):
    pass


# A trace opens with the names of the ports, holds one row per rising edge of clk with the cycle count first,
# and closes with the cycle count at the end of the run. Rows before the first cycle 1 are the reset.
def read_trace(path):
    names = None
    rows = []
    end = None
    with open(path) as trace:
        for number, line in enumerate(trace, 1):
            words = line.split()
            if not words:
                continue
            if end is not None:
                raise TraceError(f"{path}:{number}: a row after the end")
            if words[0] == "ports":
                if names is not None:
                    raise TraceError(f"{path}:{number}: a second header")
                names = words[1:]
            elif words[0] == "end":
                if len(words) != 2 or not words[1].isdigit():
                    raise TraceError(f"{path}:{number}: unread line {line.strip()!r}")
                end = int(words[1])
            elif words[0].isdigit():
                if names is None:
                    raise TraceError(f"{path}:{number}: a row before the header")
                if len(words) != len(names) + 1:
                    raise TraceError(f"{path}:{number}: {len(words) - 1} values for {len(names)} ports")
                rows.append((int(words[0]), words[1:]))
            else:
                raise TraceError(f"{path}:{number}: unread line {line.strip()!r}")
    if names is None:
        raise TraceError(f"{path}: no header")
    if end is None:
        raise TraceError(f"{path}: no end line, so the run did not finish")

    # RELEASE
    start = next((index for index, (cycle, _) in enumerate(rows) if cycle == 1), None)
    if start is None:
        raise TraceError(f"{path}: rst_n never rises")
    released = rows[start:]
    if released[-1][0] != end:
        raise TraceError(f"{path}: the last row is cycle {released[-1][0]}, the end line says {end}")
    return names, released


# The log must end in the testbench's pass with the cycle count of the trace, and name the power-up value of
# every reset synchronizer.
def read_log(path):
    with open(path) as log:
        text = log.read()
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    if verdicts != ["PASS"]:
        raise TraceError(f"{path}: no BENCH PASS" if not verdicts else f"{path}: BENCH {verdicts[-1]}")
    summary = re.findall(r"^workload: .* (\d+) cycles$", text, re.M)
    if len(summary) != 1:
        raise TraceError(f"{path}: no workload summary")
    stages = re.findall(r"^power-up (\S+) ([01xz]+)$", text, re.M)
    if not stages:
        raise TraceError(f"{path}: no power-up value of a reset synchronizer")
    return int(summary[0]), tuple(sorted(stages))


def compare(names, reference, other):
    first = None
    differing = 0
    ports = set()
    for (cycle, values), (_, other_values) in zip(reference, other):
        changed = [(name, value, other_value) for name, value, other_value in zip(names, values, other_values)
                   if value != other_value]
        if changed:
            differing += 1
            ports.update(name for name, _, _ in changed)
            if first is None:
                first = (cycle, changed)
    lines = []
    if first is not None:
        cycle, changed = first
        lines.append(f"first difference at cycle {cycle}")
        lines += [f"  {name}: {value} in the reference, {other_value} here" for name, value, other_value in changed]
        lines.append(f"  {differing} of {min(len(reference), len(other))} common cycles differ, on "
                     f"{', '.join(sorted(ports))}")
    if len(reference) != len(other):
        lines.append(f"  the reference ends after {len(reference)} cycles, this run after {len(other)}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seeds", required=True)
    parser.add_argument("--starts", required=True)
    parser.add_argument("--min-cycles", type=int, default=1)
    arguments = parser.parse_args()
    seeds = arguments.seeds.split()
    starts = arguments.starts.split()
    if not seeds or len(starts) < 2:
        print("FAIL: at least one bench seed and two start states are needed")
        return 1

    failed = False
    for seed in seeds:
        reference = None
        states = {}
        for start in starts:
            name = f"seed{seed}.{start.replace(':', '')}"
            path = f"{arguments.directory}/{name}"
            try:
                cycles, stages = read_log(path + ".log")
                names, rows = read_trace(path + ".trace")
                if rows[-1][0] != cycles:
                    raise TraceError(f"{path}.trace ends at cycle {rows[-1][0]}, the log counts {cycles}")
                if cycles < arguments.min_cycles:
                    raise TraceError(f"{path}: {cycles} cycles after reset, fewer than {arguments.min_cycles}")
            except (OSError, TraceError) as error:
                print(f"FAIL: {error}")
                failed = True
                continue
            if stages in states.values() and start.startswith("random"):
                print(f"FAIL: {name} starts like {[key for key, value in states.items() if value == stages][0]}")
                failed = True
            states[name] = stages

            # COMPARISON
            if reference is None:
                reference = (name, names, rows)
                print(f"{name}: {cycles} cycles, reference of seed {seed}")
                continue
            if names != reference[1]:
                print(f"FAIL: {name} traces other ports than {reference[0]}")
                failed = True
                continue
            lines = compare(names, reference[2], rows)
            if lines:
                print(f"FAIL: {name}: {cycles} cycles, differs from {reference[0]}")
                print("\n".join(lines))
                failed = True
            else:
                print(f"{name}: {cycles} cycles, equal to {reference[0]} at every port in every cycle")

    if failed:
        print("power-up check: FAIL")
        return 1
    print(f"power-up check: PASS, {len(starts)} start states on each of {len(seeds)} bench seeds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
