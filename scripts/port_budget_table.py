#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")

# PORT GROUPS
# Name, direction (in, out, or through from one set of ports to another), port name pattern, and how the
# budget was derived in each mode.
QUARTER = "a quarter of the 40 ns shift period"
GROUPS = {
    "bank": [
        ("req_*, cmd_*", "in", r"(req|cmd)_",
         {"func": "far path: 1.0 top margin, 1.8 feedthrough, 0.2 channel", "shift": QUARTER}),
        ("rsp_*, vis_*, crd_return, init_done", "out", r"(rsp_|vis_|crd_return|init_done)",
         {"func": "far path: 0.2 channel, 1.8 feedthrough, 1.5 top margin", "shift": QUARTER}),
        ("drn_*, done_*", "out", r"(drn|done)_",
         {"func": "as the responses, which share the bus", "shift": QUARTER}),
        ("ft_req_i to ft_req_o", "through", (r"ft_req_i", r"ft_req_o"),
         {"func": "feedthrough share of the 2.0 ns far path", "shift": "as in func"}),
        ("ft_rsp_i to ft_rsp_o", "through", (r"ft_rsp_i", r"ft_rsp_o"),
         {"func": "feedthrough share of the 2.0 ns far path", "shift": "as in func"}),
        ("scan_in", "in", r"scan_in", {"func": "as req_*", "shift": QUARTER}),
        ("scan_out", "out", r"scan_out", {"func": "as rsp_*", "shift": QUARTER}),
        ("rst_n", "in", r"rst_n$", {"func": "one core period to the synchronizer", "shift": QUARTER}),
    ],
    "top": [
        ("core_req_* inputs", "in", r"core_req_",
         {"func": "specification, core port", "shift": "functional budget kept"}),
        ("chk_*", "in", r"chk_",
         {"func": "specification, checker verdict", "shift": "functional budget kept"}),
        ("core_req_ready, core_rsp_*, core_close_req", "out", r"core_",
         {"func": "specification, core port", "shift": "functional budget kept"}),
        ("m_axi_* inputs", "in", r"m_axi_",
         {"func": "specification, AXI4", "shift": "functional budget kept"}),
        ("m_axi_* outputs", "out", r"m_axi_",
         {"func": "specification, AXI4", "shift": "functional budget kept"}),
        ("ahb_* inputs", "in", r"ahb_",
         {"func": "specification, AHB-Lite", "shift": "functional budget kept"}),
        ("ahb_* outputs", "out", r"ahb_",
         {"func": "specification, AHB-Lite", "shift": "functional budget kept"}),
        ("scan_in", "in", r"scan_in", {"func": "the core port's, so that no end is unconstrained", "shift": QUARTER}),
        ("scan_out", "out", r"scan_out", {"func": "the core port's, so that no end is unconstrained", "shift": QUARTER}),
        ("rst_n, hresetn", "in", r"(rst_n|hresetn)$",
         {"func": "one core period to the synchronizers",
          "shift": "rst_n within the 7.5 ns bound of its crossing into the AHB-Lite front end, hresetn a quarter of the period"}),
    ],
}

# Held by case analysis in every mode, so no budget applies.
STATIC = r"(scan_en|test_mode)$"


class ReportError(Exception):
    pass


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def read_report(path):
    if not path.is_file():
        raise ReportError(f"report {path} is missing")
    report = {"clocks": {}, "uncertainty": {}, "ports": {}, "delays": [], "max_delays": [], "slacks": []}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "clock":
            report["clocks"][fields[1]] = float(fields[2])
        elif kind == "port":
            report["ports"][fields[1]] = fields[2]
        elif kind == "slack":
            side, check, _, slack, end, start = fields[1:7]
            report["slacks"].append((side, check, float(slack), end, start))
        elif kind == "sdc" and fields[1] == "set_clock_uncertainty" and fields[2] == "-setup":
            report["uncertainty"][fields[4]] = float(fields[3])
        elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay") and "-max" in fields:
            clock = fields[fields.index("-clock") + 1].removeprefix("clocks:")
            report["delays"].append((clock, float(fields[2]), fields[-1].removeprefix("ports:")))
        elif kind == "sdc" and fields[1] == "set_max_delay":
            objects = " ".join(fields[2:-1])
            ports = re.findall(r"ports:([^\s{}]+)", objects)
            report["max_delays"].append((float(fields[-1]), ports))
    if not report["ports"] or not report["slacks"] or not report["clocks"]:
        raise ReportError(f"report {path} holds no ports, clocks or slacks")
    return report


def group_ports(report, direction, pattern):
    if direction == "through":
        return tuple(group_ports(report, side, part) for side, part in zip(("in", "out"), pattern))
    wanted = "input" if direction == "in" else "output"
    return {port for port, way in report["ports"].items() if way == wanted and re.match(pattern, port)}


def number(value):
    text = f"{value:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def budget(report, direction, ports):
    """Outside budget and what the level keeps, as text."""
    if direction == "through":
        limits = sorted({limit for limit, targets in report["max_delays"] if set(targets) & ports[0]})
        return "none", ", ".join(f"{number(limit)} pin to pin" for limit in limits) or "none"
    delays = {(clock, value) for clock, value, port in report["delays"] if port in ports}
    bounds = {limit for limit, targets in report["max_delays"] if set(targets) & ports}
    outside = []
    inside = []
    for clock, value in sorted(delays):
        period = report["clocks"][clock]
        kept = period - report["uncertainty"].get(clock, 0.0) - value
        outside.append(f"{number(value)} ({clock}, {number(period)})")
        inside.append(number(kept))
    inside += [f"{number(limit)} bound" for limit in sorted(bounds)]
    return ", ".join(outside) or "none", ", ".join(inside) or "none"


def worst(reports, direction, ports, side):
    """Worst slack over the corners, with the corner's short name.

    The reports keep the worst path of each endpoint, so a port's path counts only where it is the worst at its
    endpoint. For a port registered next to its pin the two are the same."""
    found = None
    for corner, report in reports.items():
        for row_side, check, slack, end, start in report["slacks"]:
            if row_side != side:
                continue
            if direction == "through":
                hit = start in ports[0] and end in ports[1]
            elif direction == "in":
                hit = start in ports
            else:
                hit = end in ports and check.startswith("output")
            if hit and (found is None or slack < found[0]):
                found = (slack, corner.split("_")[0])
    return found


def table(signoff, level, run):
    rows = []
    every_port = set()
    grouped = set()
    for mode in MODES:
        reports = {corner: read_report(signoff / "timing" / mode / corner / "sta.tsv") for corner in CORNERS}
        main = reports[CORNERS[0]]
        every_port |= {port for port in main["ports"] if not re.match(STATIC, port)} - set(main["clocks"])
        for name, direction, pattern, derivation in GROUPS[level]:
            ports = group_ports(main, direction, pattern)
            members = set().union(*ports) if direction == "through" else ports
            if not members or (direction == "through" and not all(ports)):
                raise ReportError(f"port group {name} has no port in the {mode} report")
            grouped |= members
            setup = worst(reports, direction, ports, "max")
            hold = worst(reports, direction, ports, "min")
            if mode == "func" and setup is None:
                raise ReportError(f"port group {name} has no timed path in the func report")
            outside, inside = budget(main, direction, ports)
            cells = [f"{value[0]:.3f} ({value[1]})" if value else "no path" for value in (setup, hold)]
            rows.append([name, mode, outside, inside, *cells, derivation[mode]])
    ungrouped = sorted({bus_name(port) for port in every_port - grouped})
    if ungrouped:
        raise ReportError(f"ports in no group: {', '.join(ungrouped)}")

    heads = ["Ports", "Mode", "Outside (ns, clock, period)", "Left inside (ns)", "Setup slack (ns)",
             "Hold slack (ns)", "Budget from"]
    lines = [f".. list-table:: Port budgets of stq_{level} and the slack of sign-off run {run}",
             "   :header-rows: 1", ""]
    for row in [heads] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Port budget tables of one level from its sign-off timing reports.")
    parser.add_argument("signoff", type=pathlib.Path, help="the level's sign-off folder")
    parser.add_argument("level", choices=sorted(GROUPS))
    parser.add_argument("--run", default="(unnamed)", help="run name for the caption")
    arguments = parser.parse_args()
    try:
        print(table(arguments.signoff, arguments.level, arguments.run))
    except ReportError as error:
        print(f"port budgets: FAIL ({error})", file=sys.stderr)
        return 1
    print("port budgets: PASS", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
