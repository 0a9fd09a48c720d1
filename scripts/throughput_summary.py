#!/usr/bin/env python3
import re
import sys

# TAGGED LINES
STARTUP_PARTS = ["settle", "limit", "clear", "tracker", "bank", "offered", "master"]
GAP_PARTS = ["bank", "offered", "master", "end", "writes"]
CAUSES = ["reset", "sweep", "number", "credits", "bypass", "other"]
OLDEST = ["verdict", "to_drain", "draining", "responses", "to_clear", "clears", "open"]
OPS = ["drain", "sweep", "clear"]
BANKS = 4

KEYS = {
    "run": ["seed", "cycles"],
    "requests": ["offered", "accepted", "stalled", "first", "last"],
    "stalls": CAUSES,
    "stall_detail": ["number_none", "number_close", "bypass_full", "bypass_reserve"],
    "oldest": OLDEST,
    "interval": ["id", "number", "verdict", "start", "sent", "first", "last", "lines", "wait", "startup", "span"]
                + ["older_" + part for part in STARTUP_PARTS] + ["startup_" + part for part in STARTUP_PARTS]
                + ["gap_" + part for part in GAP_PARTS],
    "drain": ["intervals", "lines", "cycles", "wait", "spacing_cycles", "spacing_gaps"],
    "drain_older": STARTUP_PARTS,
    "drain_startup": STARTUP_PARTS,
    "drain_gaps": GAP_PARTS,
    "walk": ["bank", "window"] + OPS,
    "command_wait": ["bank", "op", "count", "total", "max"],
}
SINGLE = ["run", "requests", "stalls", "stall_detail", "oldest", "drain", "drain_older", "drain_startup",
          "drain_gaps"]
CHECKS = ["drain_sum", "requests", "cycles"]
WORDS = {"op": OPS}


class LogError(Exception):
    pass


def parse_fields(kind, tokens, line):
    fields = {}
    for token in tokens:
        match = re.fullmatch(r"([a-z_]+)=(-?\d+|[a-z_]+)", token)
        if not match:
            raise LogError(f"unparsed tagged line: {line}")
        key, value = match.groups()
        if key in fields:
            raise LogError(f"repeated key {key}: {line}")
        if key in WORDS:
            if value not in WORDS[key]:
                raise LogError(f"unparsed tagged line: {line}")
            fields[key] = value
        elif re.fullmatch(r"-?\d+", value):
            fields[key] = int(value)
        else:
            raise LogError(f"unparsed tagged line: {line}")
    if kind in KEYS and sorted(fields) != sorted(KEYS[kind]):
        missing = " ".join(key for key in KEYS[kind] if key not in fields)
        unknown = " ".join(key for key in fields if key not in KEYS[kind])
        raise LogError(f"tagged line lacks [{missing}], has unknown [{unknown}]: {line}")
    return fields


def read_log(path):
    tagged = {kind: [] for kind in KEYS}
    checks = {}
    figures = {}
    passed = False
    with open(path, errors="replace") as log:
        for raw in log:
            line = raw.rstrip("\n")
            if line.startswith("FIGURE "):
                words = line.split()
                if len(words) != 3 or words[1] in figures:
                    raise LogError(f"unparsed FIGURE line: {line}")
                figures[words[1]] = words[2]
            elif line == "BENCH PASS":
                passed = True
            elif line.startswith("BENCH FAIL"):
                raise LogError(f"the run failed: {line}")
            elif line.startswith("THROUGHPUT"):
                words = line.split()
                if len(words) < 2:
                    raise LogError(f"unparsed tagged line: {line}")
                kind = words[1]
                if kind == "check":
                    if len(words) < 4 or words[-1] not in ("PASS", "FAIL"):
                        raise LogError(f"unparsed tagged line: {line}")
                    parse_fields(None, words[3:-1], line)
                    if words[-1] == "FAIL":
                        raise LogError(f"failed check: {line}")
                    checks[words[2]] = checks.get(words[2], 0) + 1
                elif kind in KEYS:
                    tagged[kind].append(parse_fields(kind, words[2:], line))
                else:
                    raise LogError(f"unparsed tagged line: {line}")

    # completeness
    for name in ("request_rate_pct", "drain_cycles_per_line"):
        if name not in figures:
            raise LogError(f"no FIGURE {name} line")
    if not passed:
        raise LogError("no BENCH PASS line")
    for kind in SINGLE:
        if len(tagged[kind]) != 1:
            raise LogError(f"{len(tagged[kind])} THROUGHPUT {kind} lines, expected one")
    for name in CHECKS:
        if checks.get(name) != 1:
            raise LogError(f"no THROUGHPUT check {name} line")
    if sorted(walk["bank"] for walk in tagged["walk"]) != list(range(BANKS)):
        raise LogError("THROUGHPUT walk lines do not cover every bank once")
    waits = sorted((wait["bank"], wait["op"]) for wait in tagged["command_wait"])
    if waits != sorted((bank, op) for bank in range(BANKS) for op in OPS):
        raise LogError("THROUGHPUT command_wait lines do not cover every bank and command once")
    single = {kind: tagged[kind][0] for kind in SINGLE}
    if len(tagged["interval"]) != single["drain"]["intervals"] or not tagged["interval"]:
        raise LogError(f"{len(tagged['interval'])} THROUGHPUT interval lines for {single['drain']['intervals']} intervals")
    return figures, single, tagged


# FIGURES OF ONE RUN
def summarize(path):
    figures, single, tagged = read_log(path)
    requests = single["requests"]
    drain = single["drain"]
    older = single["drain_older"]
    startup = single["drain_startup"]
    gaps = single["drain_gaps"]

    # The parts must give back the figures that the bench printed.
    parts = sum(older.values()) + sum(startup.values()) + sum(gaps.values())
    if parts != drain["cycles"] or gaps["writes"] != drain["lines"]:
        raise LogError(f"drain parts add up to {parts} cycles and {gaps['writes']} writes, "
                       f"the drain counts {drain['cycles']} cycles and {drain['lines']} lines")
    for interval in tagged["interval"]:
        own = sum(interval["older_" + part] + interval["startup_" + part] for part in STARTUP_PARTS)
        own += sum(interval["gap_" + part] for part in GAP_PARTS)
        if own != interval["last"] - interval["start"] + 1:
            raise LogError(f"interval {interval['id']}: parts add up to {own} cycles")
    rate = f"{100.0 * requests['accepted'] / requests['offered']:.1f}"
    if rate != figures["request_rate_pct"]:
        raise LogError(f"counted rate {rate} against FIGURE request_rate_pct {figures['request_rate_pct']}")
    per_line = f"{drain['cycles'] / drain['lines']:.2f}"
    if per_line != figures["drain_cycles_per_line"]:
        raise LogError(f"counted {per_line} cycles per line against FIGURE drain_cycles_per_line "
                       f"{figures['drain_cycles_per_line']}")
    stalls = single["stalls"]
    if sum(stalls.values()) != requests["stalled"]:
        raise LogError("stall causes do not add up to the stalled cycles")

    row = {
        "rate": float(figures["request_rate_pct"]),
        "drain": float(figures["drain_cycles_per_line"]),
        "offered": requests["offered"],
        "stalled": requests["stalled"],
    }
    for cause in CAUSES:
        row["stall " + cause] = stalls[cause]
    detail = single["stall_detail"]
    row["number: none open"] = detail["number_none"]
    row["number: close rule"] = detail["number_close"]
    row["bypass: full"] = detail["bypass_full"]
    row["bypass: reserve"] = detail["bypass_reserve"]
    for state in OLDEST:
        row["oldest " + state] = single["oldest"][state]
    intervals = drain["intervals"]
    lines = drain["lines"]
    row["intervals"] = intervals
    row["lines"] = lines
    row["lines per interval"] = lines / intervals
    row["wait behind older"] = drain["wait"] / intervals
    row["start-up"] = (sum(older.values()) + sum(startup.values())) / intervals
    row["behind older"] = sum(older.values()) / intervals
    row["own drain"] = sum(startup.values()) / intervals
    for part in STARTUP_PARTS:
        row["older " + part] = older[part] / intervals
        row["own " + part] = startup[part] / intervals
    row["spacing"] = drain["spacing_cycles"] / drain["spacing_gaps"] if drain["spacing_gaps"] else 0.0
    row["per line: behind older"] = sum(older.values()) / lines
    row["per line: own start-up"] = sum(startup.values()) / lines
    for part in GAP_PARTS:
        row["per line: " + part] = gaps[part] / lines
    for op in ("drain", "clear", "sweep"):
        row[f"walk {op} %"] = sum(100.0 * walk[op] / walk["window"] for walk in tagged["walk"]) / BANKS
    row["walk busiest %"] = max(100.0 * sum(walk[op] for op in OPS) / walk["window"] for walk in tagged["walk"])
    for op in ("drain", "clear", "sweep"):
        waits = [wait for wait in tagged["command_wait"] if wait["op"] == op]
        count = sum(wait["count"] for wait in waits)
        row[f"{op} wait mean"] = sum(wait["total"] for wait in waits) / count if count else 0.0
        row[f"{op} wait max"] = max(wait["max"] for wait in waits)
    return single["run"]["seed"], row


# TABLE
OLDEST_LABELS = {
    "verdict": "waits for its verdict",
    "to_drain": "verified, DRAIN not sent",
    "draining": "draining",
    "responses": "waits for write responses",
    "to_clear": "written, CLEAR not sent",
    "clears": "waits for its clears",
    "open": "open",
}
STATE_LABELS = {
    "settle": "stores not yet in their banks",
    "limit": "two drains with writes left",
    "clear": "command slot to a clear",
    "tracker": "verdict and DRAIN in the tracker",
    "bank": "DRAIN sent, no line at the top",
    "offered": "line on a drain bus, not taken",
    "master": "line waiting in the write master",
}
GAP_LABELS = {
    "bank": "gap, no line at the top",
    "offered": "gap, line not taken",
    "master": "gap, line in the write master",
    "end": "gap, parked stores",
    "writes": "writes",
}

# Each row gives how it is written and whether a low value is the worse one.
ROWS = [
    ("request rate (%)", "rate", "{:.1f}", "low"),
    ("drain figure (cycles per line)", "drain", "{:.2f}", "high"),
    ("requests offered", "offered", "{:d}", None),
    ("stalled cycles", "stalled", "{:d}", "high"),
] + [(f"  stalls: {cause}", "stall " + cause, "{:d}", "high") for cause in CAUSES] + [
    ("    number: none open", "number: none open", "{:d}", "high"),
    ("    number: close rule", "number: close rule", "{:d}", "high"),
    ("    bypass: no entry", "bypass: full", "{:d}", "high"),
    ("    bypass: close reserve", "bypass: reserve", "{:d}", "high"),
    ("  in number stalls, the oldest interval:", None, None, None),
] + [(f"    {OLDEST_LABELS[state]}", "oldest " + state, "{:d}", "high") for state in OLDEST] + [
    ("intervals drained", "intervals", "{:d}", None),
    ("lines written", "lines", "{:d}", None),
    ("lines per interval", "lines per interval", "{:.1f}", None),
    ("mean wait behind older (cycles)", "wait behind older", "{:.2f}", "high"),
    ("mean start-up (cycles)", "start-up", "{:.2f}", "high"),
    ("  behind the older interval", "behind older", "{:.2f}", "high"),
] + [(f"    {STATE_LABELS[part]}", "older " + part, "{:.2f}", "high") for part in STARTUP_PARTS] + [
    ("  own drain", "own drain", "{:.2f}", "high"),
] + [(f"    {STATE_LABELS[part]}", "own " + part, "{:.2f}", "high") for part in STARTUP_PARTS] + [
    ("mean spacing (cycles per write)", "spacing", "{:.2f}", "high"),
    ("figure per line: start-up behind older", "per line: behind older", "{:.3f}", "high"),
    ("figure per line: own start-up", "per line: own start-up", "{:.3f}", "high"),
] + [(f"figure per line: {GAP_LABELS[part]}", "per line: " + part, "{:.3f}", "high") for part in GAP_PARTS] + [
    ("walk busy on drains (%, mean of banks)", "walk drain %", "{:.1f}", "high"),
    ("walk busy on clears (%, mean of banks)", "walk clear %", "{:.1f}", "high"),
    ("walk busy on sweeps (%, mean of banks)", "walk sweep %", "{:.1f}", "high"),
    ("walk busy, busiest bank (%)", "walk busiest %", "{:.1f}", "high"),
    ("drain wait in bank, mean (cycles)", "drain wait mean", "{:.2f}", "high"),
    ("drain wait in bank, max (cycles)", "drain wait max", "{:d}", "high"),
    ("clear wait in bank, mean (cycles)", "clear wait mean", "{:.2f}", "high"),
    ("clear wait in bank, max (cycles)", "clear wait max", "{:d}", "high"),
    ("sweep wait in bank, mean (cycles)", "sweep wait mean", "{:.2f}", "high"),
    ("sweep wait in bank, max (cycles)", "sweep wait max", "{:d}", "high"),
]


def cell(form, value):
    if form == "{:d}" and isinstance(value, float):
        return f"{value:.1f}"
    return form.format(value)


def main(paths):
    if not paths:
        print("usage: throughput_summary.py LOG...", file=sys.stderr)
        return 2
    runs = []
    errors = []
    for path in paths:
        try:
            runs.append(summarize(path))
        except (LogError, OSError) as error:
            errors.append(f"{path}: {error}")
    seeds = [seed for seed, _ in runs]
    if len(set(seeds)) != len(seeds):
        errors.append(f"seeds repeat among the logs: {seeds}")
    if errors:
        for error in errors:
            print(f"throughput summary: FAIL {error}", file=sys.stderr)
        return 1

    runs.sort()
    width = max(len(label) for label, _, _, _ in ROWS)
    header = f"{'':{width}}" + "".join(f"{'seed ' + str(seed):>9}" for seed in seeds) + f"{'mean':>9}{'worst':>9}"
    print(header)
    for label, key, form, bad in ROWS:
        if key is None:
            print(label)
            continue
        values = [row[key] for _, row in runs]
        mean = sum(values) / len(values)
        worst = "-" if bad is None else cell(form, min(values) if bad == "low" else max(values))
        text = f"{label:{width}}" + "".join(f"{cell(form, value):>9}" for value in values)
        print(text + f"{cell(form, mean):>9}{worst:>9}")
    print()
    print("Worst is the lowest request rate and the highest of every other row. The figure per line rows add up")
    print("to the drain figure. Stalls and walks count the cycles from the first request offered to the last.")
    print(f"throughput summary: {len(runs)} runs PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
