# Table of the store mix runs in a build folder, one log per mix and seed:
# python3 check.py BUILD_DIR --mixes "40 60 80 100" --seeds "1 2 3 4". Exits 1 on any miss.

import argparse
import os
import re
import sys

RATE_GOAL = 99.9
DRAIN_GOAL = 2.0
FIGURES = re.compile(r"^store mix (\d+)%: request rate ([\d.]+)%, drain ([\d.]+) cycles/line, load latency (.*)$")
COUNTS = re.compile(r"^store mix \d+%: .* parked at most (\d+)$")
JUDGED = re.compile(r"store mix \d+%: (request rate|drain|load latency|no load|STATUS shows)")


# Figures of one run and what it misses. A run without its figure line, its count line or BENCH PASS misses.
def judge(path, mix):
    if not os.path.exists(path):
        return None, ["no log"]
    with open(path, errors="replace") as log:
        lines = log.read().splitlines()
    figures = None
    parked = None
    misses = []
    for line in lines:
        match = FIGURES.match(line)
        if match:
            figures = (float(match.group(2)), float(match.group(3)), match.group(4))
            if int(match.group(1)) != mix:
                misses.append(f"figures of mix {match.group(1)}%")
        match = COUNTS.match(line)
        if match:
            parked = int(match.group(1))
    if figures is None:
        errors = [line.strip()[:120] for line in lines if "%Error" in line or line.startswith("ERROR:")]
        return None, ["no figure line"] + errors[:1]
    rate, drain, latency = figures
    if rate < RATE_GOAL:
        misses.append(f"rate below {RATE_GOAL}%")
    if drain > DRAIN_GOAL:
        misses.append(f"drain above {DRAIN_GOAL}")
    if latency == "none (no loads)":
        if mix < 100:
            misses.append("no loads")
    elif latency != "8..8":
        misses.append(f"latency {latency}")
    if parked is None:
        misses.append("no count line")
    elif parked > 0:
        misses.append(f"{parked} parked")
    for line in lines:
        if ("%Error" in line or line.startswith("ERROR:")) and not JUDGED.search(line) and "$stop" not in line:
            misses.append(line.strip()[:120])
            break
    if not any(line.startswith("BENCH PASS") for line in lines):
        misses.append("no BENCH PASS")
    return figures, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--mixes", required=True)
    parser.add_argument("--seeds", required=True)
    arguments = parser.parse_args()
    mixes = [int(mix) for mix in arguments.mixes.split()]
    seeds = [int(seed) for seed in arguments.seeds.split()]

    failed = 0
    print(f"{'mix':>4}  {'seed':>4}  {'rate %':>7}  {'drain':>5}  {'latency':<15}  result")
    ranges = {}
    for mix in mixes:
        for seed in seeds:
            figures, misses = judge(os.path.join(arguments.build, f"mix{mix}_seed{seed}.log"), mix)
            if figures is None:
                print(f"{mix:>3}%  {seed:>4}  {'-':>7}  {'-':>5}  {'-':<15}  FAIL: {', '.join(misses)}")
            else:
                rate, drain, latency = figures
                ranges.setdefault(mix, []).append((rate, drain))
                result = "FAIL: " + ", ".join(misses) if misses else "pass"
                print(f"{mix:>3}%  {seed:>4}  {rate:>7.2f}  {drain:>5.2f}  {latency:<15}  {result}")
            if misses:
                failed += 1
    for mix, values in ranges.items():
        rates = [rate for rate, _ in values]
        drains = [drain for _, drain in values]
        print(f"store mix {mix}%: request rate {min(rates):.2f} to {max(rates):.2f}%, "
              f"drain {min(drains):.2f} to {max(drains):.2f} cycles/line over {len(values)} seeds")
    if failed:
        print(f"store mix check: FAIL, {failed} of {len(mixes) * len(seeds)} runs miss")
        return 1
    print(f"store mix check: PASS, {len(mixes) * len(seeds)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
