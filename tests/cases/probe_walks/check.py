# Usage: check.py DIR --kinds "drain sweep clear" --banks "0 1 2 3". DIR holds KIND_bankB.log for each walk kind
# and bank. Exits 0 when every run passed, every load took exactly 8 cycles, and each run gave loads that met its
# own walk in its own bank beside their SRAM slots.

import argparse
import re
import sys

LATENCY = 8
ROW = re.compile(r"^probe walk=(\w+) bank=(\d) loads=(\d+) beside=(\d+) earliest=n\+(\d+) latency_min=(-?\d+) "
                 r"latency_max=(-?\d+)$")
TOTAL = re.compile(r"^probe all loads=(\d+) unanswered=(\d+) errors=(\d+) latency_min=(-?\d+) latency_max=(-?\d+)$")


def judge(path, kind, bank):
    with open(path) as log:
        lines = log.read().splitlines()
    problems = []
    verdicts = [line for line in lines if re.match(r"^BENCH (PASS|FAIL)", line)]
    if verdicts != ["BENCH PASS"]:
        problems.append("no BENCH PASS" if not verdicts else verdicts[-1])
    problems += [line for line in lines if line.startswith("probe error") or line.startswith("ERROR")]

    # EVERY LOAD
    totals = [TOTAL.match(line) for line in lines if line.startswith("probe all")]
    if len(totals) != 1 or totals[0] is None:
        problems.append("no total line of the monitor")
        return problems, None
    loads, unanswered, errors, low, high = (int(value) for value in totals[0].groups())
    if loads == 0:
        problems.append("no load answered")
    if unanswered or errors:
        problems.append(f"{unanswered} loads unanswered, {errors} answers with no load")
    if loads and (low != LATENCY or high != LATENCY):
        problems.append(f"loads took {low} to {high} cycles")

    # LOADS THAT MET THE WALK
    rows = {}
    for line in lines:
        if line.startswith("probe walk="):
            match = ROW.match(line)
            if match is None:
                problems.append(f"unread line {line!r}")
                continue
            rows[(match.group(1), int(match.group(2)))] = [int(value) for value in match.groups()[2:]]
    own = rows.get((kind, bank))
    if own is None or own[1] == 0:
        problems.append(f"no load met the {kind} walk of bank {bank} while it reached an SRAM")
    elif own[3] != LATENCY or own[4] != LATENCY:
        problems.append(f"loads during the {kind} walk of bank {bank} took {own[3]} to {own[4]} cycles")
    return problems, own


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--kinds", required=True)
    parser.add_argument("--banks", required=True)
    arguments = parser.parse_args()
    kinds = arguments.kinds.split()
    banks = [int(bank) for bank in arguments.banks.split()]
    if not kinds or not banks:
        print("FAIL: no walk kind or no bank")
        return 1

    failed = False
    print(f"{'walk':6} {'bank':>4} {'loads':>6} {'beside':>7} {'earliest':>9} {'latency':>8}")
    for kind in kinds:
        for bank in banks:
            path = f"{arguments.directory}/{kind}_bank{bank}.log"
            try:
                problems, own = judge(path, kind, bank)
            except OSError as error:
                problems, own = [str(error)], None
            if own is None:
                print(f"{kind:6} {bank:>4} {'-':>6} {'-':>7} {'-':>9} {'-':>8}")
            else:
                latency = f"{own[3]}" if own[3] == own[4] else f"{own[3]}-{own[4]}"
                print(f"{kind:6} {bank:>4} {own[0]:>6} {own[1]:>7} {'n+' + str(own[2]):>9} {latency:>8}")
            for problem in problems:
                print(f"FAIL: {kind} walk, bank {bank}: {problem}")
                failed = True

    if failed:
        print("probe latency check: FAIL")
        return 1
    print(f"probe latency check: PASS, every load {LATENCY} cycles, {len(kinds)} walk kinds in {len(banks)} banks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
