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
WALK_USERS = ["drain", "bus", "stores", "clear", "sweep", "held", "idle"]
INTERVAL_USERS = WALK_USERS + ["other"]
PACE_PARTS = ["read", "flight", "bus", "stores", "load", "set", "other"]
PORT_USERS = ["load", "store", "walk", "free"]
PORTS = ["index", "line"]
PORT_KEYS = [f"{port}_{user}" for port in PORTS for user in PORT_USERS]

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
    "bank_interval": ["id", "bank", "lines", "begin", "first", "last"] + ["walk_" + user for user in INTERVAL_USERS]
                     + ["lead_" + user for user in INTERVAL_USERS] + ["lead_wait_stores", "lead_wait_walk"]
                     + ["pace_" + part for part in PACE_PARTS]
                     + PORT_KEYS + ["credits"],
    "bank_window": ["bank", "window"] + ["walk_" + user for user in WALK_USERS] + PORT_KEYS + ["credits"],
}
SINGLE = ["run", "requests", "stalls", "stall_detail", "oldest", "drain", "drain_older", "drain_startup",
          "drain_gaps"]
CHECKS = ["drain_sum", "requests", "cycles", "supply_lines", "supply_probe"]
WORDS = {"op": OPS}
# A bank without a line of the interval has no walk start or line cycles.
MAY_BE_NONE = {"bank_interval": ["begin", "first", "last"]}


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
        if value == "none" and key in MAY_BE_NONE.get(kind, []):
            fields[key] = None
        elif key in WORDS:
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
    if sorted(window["bank"] for window in tagged["bank_window"]) != list(range(BANKS)):
        raise LogError("THROUGHPUT bank_window lines do not cover every bank once")
    single = {kind: tagged[kind][0] for kind in SINGLE}
    if len(tagged["interval"]) != single["drain"]["intervals"] or not tagged["interval"]:
        raise LogError(f"{len(tagged['interval'])} THROUGHPUT interval lines for {single['drain']['intervals']} intervals")
    pairs = sorted((row["id"], row["bank"]) for row in tagged["bank_interval"])
    if pairs != sorted((interval["id"], bank) for interval in tagged["interval"] for bank in range(BANKS)):
        raise LogError("THROUGHPUT bank_interval lines do not cover every interval and bank once")
    return figures, single, tagged


# LINE SUPPLY OF ONE RUN
# Every count of a bank must add up to the cycles that it covers, and the banks' lines to at most the writes.
def check_supply(single, tagged):
    banks = {}
    for row in tagged["bank_interval"]:
        banks.setdefault(row["id"], {})[row["bank"]] = row
    supply = []
    for interval in tagged["interval"]:
        cycles = interval["last"] - interval["start"] + 1
        rows = [banks[interval["id"]][bank] for bank in range(BANKS)]
        for row in rows:
            where = f"interval {interval['id']} bank {row['bank']}"
            if sum(row["walk_" + user] for user in INTERVAL_USERS) != cycles:
                raise LogError(f"{where}: walk cycles do not add up to the {cycles} cycles of the drain")
            for port in PORTS:
                if sum(row[f"{port}_{user}"] for user in PORT_USERS) != cycles:
                    raise LogError(f"{where}: {port} port cycles do not add up to the {cycles} cycles of the drain")
            if (row["lines"] == 0) != (row["first"] is None) or (row["first"] is None) != (row["last"] is None):
                raise LogError(f"{where}: {row['lines']} lines with first line {row['first']}")
            if row["lines"] > 0 and (row["begin"] is None or row["last"] < row["first"]):
                raise LogError(f"{where}: lines from {row['first']} to {row['last']}, walk start {row['begin']}")
            lead = max(0, row["first"]) if row["lines"] else 0
            if sum(row["lead_" + user] for user in INTERVAL_USERS) != lead:
                raise LogError(f"{where}: lead cycles do not add up to the {lead} before the first line")
            if row["lead_wait_stores"] + row["lead_wait_walk"] > lead:
                raise LogError(f"{where}: more lead cycles with a DRAIN waiting than lead cycles")
            pace = row["last"] - row["first"] if row["lines"] else 0
            if sum(row["pace_" + part] for part in PACE_PARTS) != pace:
                raise LogError(f"{where}: pace cycles do not add up to the {pace} from the first line to the last")
            if row["credits"] > cycles:
                raise LogError(f"{where}: more credit stalls than cycles")
        if sum(row["lines"] for row in rows) > interval["lines"]:
            raise LogError(f"interval {interval['id']}: more bank lines than writes")
        supply.append((interval, rows))

    requests = single["requests"]
    window = requests["last"] - requests["first"] + 1
    credits = single["stalls"]["credits"]
    windows = sorted(tagged["bank_window"], key=lambda row: row["bank"])
    for row in windows:
        where = f"bank {row['bank']} request window"
        if row["window"] != window:
            raise LogError(f"{where}: {row['window']} cycles against {window} from the first request to the last")
        if sum(row["walk_" + user] for user in WALK_USERS) != window:
            raise LogError(f"{where}: walk cycles do not add up")
        for port in PORTS:
            if sum(row[f"{port}_{user}"] for user in PORT_USERS) != window:
                raise LogError(f"{where}: {port} port cycles do not add up")
        if row["credits"] > credits:
            raise LogError(f"{where}: {row['credits']} credit stalls against {credits} in all")
    if sum(row["credits"] for row in windows) < credits:
        raise LogError(f"credit stalls of the banks add up to less than the {credits} counted")
    return {"intervals": supply, "windows": windows}


# FIGURES OF ONE RUN
def summarize(path):
    figures, single, tagged = read_log(path)
    supply = check_supply(single, tagged)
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
    return single["run"]["seed"], row, supply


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


# LINE SUPPLY FIGURES
# The column of all seeds pools their intervals and windows, so it is no mean of the seed columns. An interval
# lies mostly in one bank when its busiest bank holds over half of its bank lines, so that this bank needs more
# cycles at one line every two cycles than the write port needs for the whole interval.
def busiest(rows):
    return max(rows, key=lambda row: (row["lines"], -row["bank"]))


def mean(values):
    return sum(values) / len(values) if values else 0.0


def supply_figures(supplies):
    intervals = [entry for supply in supplies for entry in supply["intervals"]]
    windows = [row for supply in supplies for row in supply["windows"]]
    figures = {"intervals": len(intervals)}
    figures["bank lines"] = sum(row["lines"] for _, rows in intervals for row in rows)
    heavy_lines = sum(busiest(rows)["lines"] for _, rows in intervals)
    figures["busiest share"] = 100.0 * heavy_lines / figures["bank lines"] if figures["bank lines"] else 0.0

    classes = {"one": [], "spread": []}
    for interval, rows in intervals:
        lines = sum(row["lines"] for row in rows)
        if lines:
            classes["one" if 2 * busiest(rows)["lines"] > lines else "spread"].append((interval, rows))
    for name, members in classes.items():
        writes = sum(interval["lines"] for interval, _ in members)
        cycles = sum(interval["last"] - interval["start"] + 1 for interval, _ in members)
        heavy = [busiest(rows) for _, rows in members]
        figures[name + " intervals"] = len(members)
        figures[name + " lines"] = writes / len(members) if members else 0.0
        figures[name + " drain"] = cycles / writes if writes else 0.0
        figures[name + " cycles"] = cycles / len(members) if members else 0.0
        figures[name + " busiest lines"] = mean([row["lines"] for row in heavy])
        for key in ("begin", "first", "last"):
            figures[f"{name} busiest {key}"] = mean([row[key] for row in heavy])
        figures[name + " any last"] = mean([max(row["last"] for row in rows if row["lines"]) for _, rows in members])
        figures[name + " write last"] = mean([interval["last"] - interval["start"] for interval, _ in members])
        for key in ("lead_wait_stores", "lead_wait_walk"):
            figures[f"{name} busiest {key}"] = mean([row[key] for row in heavy])
        gaps = sum(row["lines"] - 1 for row in heavy)
        figures[name + " busiest spacing"] = sum(row["last"] - row["first"] for row in heavy) / gaps if gaps else 0.0
        for part in PACE_PARTS:
            figures[f"{name} busiest pace {part}"] = sum(row["pace_" + part] for row in heavy) / gaps if gaps else 0.0
        for user in INTERVAL_USERS:
            figures[f"{name} busiest lead {user}"] = mean([row["lead_" + user] for row in heavy])
            figures[f"{name} busiest walk {user}"] = mean([row["walk_" + user] for row in heavy])

    # every bank over the drain figure's cycles
    bank_cycles = BANKS * sum(interval["last"] - interval["start"] + 1 for interval, _ in intervals)
    for key in ["walk_" + user for user in INTERVAL_USERS] + PORT_KEYS:
        total = sum(row[key] for _, rows in intervals for row in rows)
        figures["drain " + key] = 100.0 * total / bank_cycles if bank_cycles else 0.0
    for bank in range(BANKS):
        figures[f"drain credits {bank}"] = sum(rows[bank]["credits"] for _, rows in intervals)

    # every bank from the first request offered to the last
    window_cycles = sum(row["window"] for row in windows)
    for key in ["walk_" + user for user in WALK_USERS] + PORT_KEYS:
        figures["window " + key] = 100.0 * sum(row[key] for row in windows) / window_cycles
    for bank in range(BANKS):
        figures[f"window credits {bank}"] = sum(row["credits"] for row in windows if row["bank"] == bank)
    return figures


def bank_figures(supplies, bank):
    intervals = [entry for supply in supplies for entry in supply["intervals"]]
    windows = [row for supply in supplies for row in supply["windows"] if row["bank"] == bank]
    rows = [rows[bank] for _, rows in intervals]
    figures = {"lines": sum(row["lines"] for row in rows)}
    figures["busiest"] = sum(1 for _, all_rows in intervals
                             if all(row["lines"] < all_rows[bank]["lines"] for row in all_rows if row["bank"] != bank))
    cycles = sum(interval["last"] - interval["start"] + 1 for interval, _ in intervals)
    for key in ["walk_" + user for user in INTERVAL_USERS] + PORT_KEYS:
        figures["drain " + key] = 100.0 * sum(row[key] for row in rows) / cycles if cycles else 0.0
    figures["drain credits"] = sum(row["credits"] for row in rows)
    window_cycles = sum(row["window"] for row in windows)
    for key in ["walk_" + user for user in WALK_USERS] + PORT_KEYS:
        figures["window " + key] = 100.0 * sum(row[key] for row in windows) / window_cycles
    figures["window credits"] = sum(row["credits"] for row in windows)
    return figures


WALK_LABELS = {
    "drain": "own drain",
    "bus": "own drain, line not yet taken",
    "other": "another interval's drain",
    "stores": "ports left to the stores",
    "clear": "clears",
    "sweep": "sweeps",
    "held": "idle, DRAIN waits for its stores",
    "idle": "idle",
}
WINDOW_WALK_LABELS = dict(WALK_LABELS, drain="drains", bus="drain, line not yet taken")
PACE_LABELS = {
    "read": "line read",
    "flight": "line on its way to the output register",
    "bus": "line not yet taken",
    "stores": "ports left to the stores",
    "load": "port in a load's slot",
    "set": "next set's index read and data",
    "other": "walk not on this drain",
}
PORT_LABELS = {"load": "load slots", "store": "stores", "walk": "walk", "free": "free"}
CLASS_LABELS = {"one": "mostly in one bank", "spread": "spread over the banks"}

SUPPLY_ROWS = [
    ("intervals drained", "intervals", "{:d}"),
    ("bank lines", "bank lines", "{:d}"),
    ("lines in each interval's busiest bank (%)", "busiest share", "{:.1f}"),
]
for name in ("one", "spread"):
    SUPPLY_ROWS += [
        (f"intervals {CLASS_LABELS[name]}", name + " intervals", "{:d}"),
        ("  lines per interval", name + " lines", "{:.1f}"),
        ("  drain cycles per interval", name + " cycles", "{:.1f}"),
        ("  drain figure (cycles per line)", name + " drain", "{:.2f}"),
        ("  busiest bank, lines", name + " busiest lines", "{:.1f}"),
        ("  busiest bank, walk start after release", name + " busiest begin", "{:.1f}"),
        ("  busiest bank, first line after release", name + " busiest first", "{:.1f}"),
        ("  busiest bank, last line after release", name + " busiest last", "{:.1f}"),
        ("  last line of any bank after release", name + " any last", "{:.1f}"),
        ("  last write after release", name + " write last", "{:.1f}"),
        ("  busiest bank, cycles per line after the first", name + " busiest spacing", "{:.2f}"),
    ] + [(f"    {PACE_LABELS[part]}", f"{name} busiest pace {part}", "{:.2f}") for part in PACE_PARTS] + [
        ("  busiest bank's walk before its first line (cycles per interval):", None, None),
    ] + [(f"    {WALK_LABELS[user]}", f"{name} busiest lead {user}", "{:.1f}") for user in INTERVAL_USERS] + [
        ("    of these, DRAIN waits for its stores", f"{name} busiest lead_wait_stores", "{:.1f}"),
        ("    of these, DRAIN may start, walk on other work", f"{name} busiest lead_wait_walk", "{:.1f}"),
        ("  busiest bank's walk in the drain cycles (cycles per interval):", None, None),
    ] + [(f"    {WALK_LABELS[user]}", f"{name} busiest walk {user}", "{:.1f}") for user in INTERVAL_USERS]
SUPPLY_ROWS += [("every bank in the drain cycles (%):", None, None)]
SUPPLY_ROWS += [(f"  walk: {WALK_LABELS[user]}", "drain walk_" + user, "{:.1f}") for user in INTERVAL_USERS]
SUPPLY_ROWS += [(f"  {port} port: {PORT_LABELS[user]}", f"drain {port}_{user}", "{:.1f}")
                for port in PORTS for user in PORT_USERS]
SUPPLY_ROWS += [(f"credit stalls in the drain cycles, bank {bank}", f"drain credits {bank}", "{:d}")
                for bank in range(BANKS)]
SUPPLY_ROWS += [("every bank from the first request to the last (%):", None, None)]
SUPPLY_ROWS += [(f"  walk: {WINDOW_WALK_LABELS[user]}", "window walk_" + user, "{:.1f}") for user in WALK_USERS]
SUPPLY_ROWS += [(f"  {port} port: {PORT_LABELS[user]}", f"window {port}_{user}", "{:.1f}")
                for port in PORTS for user in PORT_USERS]
SUPPLY_ROWS += [(f"credit stalls, bank {bank}", f"window credits {bank}", "{:d}") for bank in range(BANKS)]

BANK_ROWS = [
    ("bank lines", "lines", "{:d}"),
    ("intervals in which this bank alone is busiest", "busiest", "{:d}"),
    ("in the drain cycles (%):", None, None),
] + [(f"  walk: {WALK_LABELS[user]}", "drain walk_" + user, "{:.1f}") for user in INTERVAL_USERS] + [
    (f"  {port} port: {PORT_LABELS[user]}", f"drain {port}_{user}", "{:.1f}") for port in PORTS for user in PORT_USERS
] + [
    ("  credit stalls", "drain credits", "{:d}"),
    ("from the first request to the last (%):", None, None),
] + [(f"  walk: {WINDOW_WALK_LABELS[user]}", "window walk_" + user, "{:.1f}") for user in WALK_USERS] + [
    (f"  {port} port: {PORT_LABELS[user]}", f"window {port}_{user}", "{:.1f}") for port in PORTS for user in PORT_USERS
] + [("  credit stalls", "window credits", "{:d}")]


def print_table(rows, names, columns):
    width = max(len(label) for label, _, _ in rows)
    print(f"{'':{width}}" + "".join(f"{name:>9}" for name in names))
    for label, key, form in rows:
        if key is None:
            print(label)
            continue
        print(f"{label:{width}}" + "".join(f"{cell(form, column[key]):>9}" for column in columns))


def cell(form, value):
    if form == "{:d}" and isinstance(value, float):
        return f"{value:.1f}"
    return form.format(value)


RATE_TARGET = 99.9                      # request rate, % of cycles offered
DRAIN_TARGET = 2.0                      # drain, cycles per line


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
    seeds = sorted(seed for seed, _, _ in runs)
    if len(set(seeds)) != len(seeds):
        errors.append(f"seeds repeat among the logs: {seeds}")
    if errors:
        for error in errors:
            print(f"throughput summary: FAIL {error}", file=sys.stderr)
        return 1

    runs.sort(key=lambda run: run[0])
    width = max(len(label) for label, _, _, _ in ROWS)
    header = f"{'':{width}}" + "".join(f"{'seed ' + str(seed):>9}" for seed in seeds) + f"{'mean':>9}{'worst':>9}"
    print(header)
    for label, key, form, bad in ROWS:
        if key is None:
            print(label)
            continue
        values = [row[key] for _, row, _ in runs]
        mean = sum(values) / len(values)
        worst = "-" if bad is None else cell(form, min(values) if bad == "low" else max(values))
        text = f"{label:{width}}" + "".join(f"{cell(form, value):>9}" for value in values)
        print(text + f"{cell(form, mean):>9}{worst:>9}")
    print()
    print("Worst is the lowest request rate and the highest of every other row. The figure per line rows add up")
    print("to the drain figure. Stalls and walks count the cycles from the first request offered to the last.")

    # line supply
    supplies = [supply for _, _, supply in runs]
    print()
    print_table(SUPPLY_ROWS, [f"seed {seed}" for seed in seeds] + ["all"],
                [supply_figures([supply]) for supply in supplies] + [supply_figures(supplies)])
    print()
    print_table(BANK_ROWS, [f"bank {bank}" for bank in range(BANKS)],
                [bank_figures(supplies, bank) for bank in range(BANKS)])
    print()
    print("Line supply: cycles after release count from the drain start of the drain figure. The drain cycles are")
    print("those of the drain figure, in every bank. The busiest bank holds most of the interval's bank lines (the")
    print("lowest such bank on a tie). Its pace rows add up to its cycles per line after the first, and its walk")
    print("rows to the drain cycles per interval. The bank table pools every seed.")

    # targets of the plan's Verification section, on each seed
    misses = []
    for seed, row, _ in runs:
        if row["rate"] < RATE_TARGET:
            misses.append(f"seed {seed}: request rate {row['rate']:.1f}% below {RATE_TARGET}%")
        if row["drain"] > DRAIN_TARGET:
            misses.append(f"seed {seed}: drain {row['drain']:.2f} cycles per line above {DRAIN_TARGET}")
    if misses:
        for miss in misses:
            print(f"throughput summary: FAIL {miss}")
        return 1
    print(f"throughput summary: {len(runs)} runs PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
