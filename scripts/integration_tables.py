#!/usr/bin/env python3
# ============================================================================
# integration_tables.py : figure tables of the integration notes
# ============================================================================

import argparse
import csv
import json
import re
import sys
import textwrap

CORNERS = {"SS": "SS", "FF": "FF", "slow": "SS", "fast": "FF"}
CORE_DOMAINS = ["clk_ref", "clk_half", "clk_quarter"]
CLOCK_ROWS = [("func", "clk_ref"), ("func", "clk_half"), ("func", "clk_quarter"),
              ("func", "clk_ring"), ("shift", "clk_scan")]
INSERTION_TARGETS = {"clk_ref": "350", "clk_half": "420", "clk_quarter": "420"}
SKEW_TARGETS = {"clk_ref": "80", "clk_half": "80", "clk_quarter": "80", "clk_ring": "80"}
BAND_TARGET = "60"

# Port groups as the notes name them: label, clock pin, edge
PORT_ROWS = {
    "tap_iq":        ("tap_iq", "clk_ref", "clk_half"),
    "tap_valid":     ("tap_valid", "clk_ref", "clk_half"),
    "tap_grp":       ("tap_grp", "clk_ref", "clk_half"),
    "tap_phase":     ("tap_phase", "clk_ref", "clk_ref"),
    "weight":        ("wt_valid, wt_chain, wt_gain, wt_angle, wt_delay", "clk_ref", "clk_quarter"),
    "wt_phase":      ("wt_phase", "clk_ref", "clk_ref"),
    "slot_strobe":   ("slot_strobe", "clk_ref", "clk_ref"),
    "ring_in":       ("ring_in_valid, ring_in_data", "clk_ring", "clk_ring"),
    "ring_out":      ("ring_out_valid, ring_out_data", "clk_ring", "clk_ring"),
    "scan_in":       ("scan_in", "clk_ref", "clk_scan"),
    "scan_en":       ("scan_en", "clk_ref", "clk_scan"),
    "scan_out":      ("scan_out", "clk_ref", None),
    "scan_ring_in":  ("scan_ring_in", "clk_ring", "clk_ring"),
    "scan_ring_out": ("scan_ring_out", "clk_ring", "clk_ring"),
}


class FigureError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_csv(path, columns):
    try:
        with open(path, newline="") as stream:
            lines = [line for line in stream if not line.startswith("#")]
    except OSError as error:
        raise FigureError(f"{path}: {error.strerror}")
    rows = list(csv.DictReader(lines))
    if not rows:
        raise FigureError(f"{path}: no rows")
    missing = [name for name in columns if name not in rows[0]]
    if missing:
        raise FigureError(f"{path}: no column {', '.join(missing)}")
    for number, row in enumerate(rows, start=2):
        if None in row or any(row[name] is None for name in columns):
            raise FigureError(f"{path}: row {number} does not match the header")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise FigureError(f"{where}: '{text}' is not a number")


def read_clocks(path):
    columns = ["mode", "corner", "domain", "sinks", "smallest_ps", "mean_ps", "largest_ps", "skew_ps"]
    figures = {}
    for row in read_csv(path, columns):
        if row["corner"] not in CORNERS:
            raise FigureError(f"{path}: unknown corner {row['corner']}")
        key = (row["mode"], CORNERS[row["corner"]], row["domain"])
        where = f"{path}: {' '.join(key)}"
        figures[key] = {name: number(row[name], where) for name in columns[3:]}
    for mode, domain in CLOCK_ROWS:
        for corner in ("SS", "FF"):
            if (mode, corner, domain) not in figures:
                raise FigureError(f"{path}: no row for {mode} {corner} {domain}")
    return figures


def read_ports(paths):
    columns = ["mode", "corner", "group", "direction", "clock", "budget_max_ps", "budget_min_ps",
               "setup_slack_ps", "hold_slack_ps", "input_setup_ps", "input_hold_ps",
               "output_max_ps", "output_min_ps", "result"]
    figures = {}
    for path in paths:
        for row in read_csv(path, columns):
            if row["corner"] not in CORNERS:
                raise FigureError(f"{path}: unknown corner {row['corner']}")
            if row["group"] not in PORT_ROWS:
                raise FigureError(f"{path}: unknown port group {row['group']}")
            where = f"{path}: {row['mode']} {row['corner']} {row['group']}"
            if row["result"] != "pass":
                raise FigureError(f"{where}: the group did not pass ({row['result']})")
            if row["direction"] == "input":
                names = ["input_setup_ps", "input_hold_ps"]
            elif row["direction"] == "output":
                names = ["output_max_ps", "output_min_ps"]
            else:
                raise FigureError(f"{where}: unknown direction {row['direction']}")
            entry = {name: number(row[name], where) for name in names + ["setup_slack_ps", "hold_slack_ps"]}
            entry.update(direction=row["direction"], clock=row["clock"])
            figures[(row["mode"], CORNERS[row["corner"]], row["group"])] = entry
    if not figures:
        raise FigureError("no port timing rows")
    return figures


def read_drop(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise FigureError(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise FigureError(f"{path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise FigureError(f"{path}: no ir check")
    if check.get("status") != "pass":
        raise FigureError(f"{path}: the ir check did not pass ({check.get('status')})")
    figures = report.get("figures", {})
    if "ir_drop_pct" not in figures or "ir_drop_mv" not in figures:
        raise FigureError(f"{path}: no ir_drop_pct and ir_drop_mv figures")
    supply_mv = figures["ir_drop_mv"] * 100.0 / figures["ir_drop_pct"]

    rails = []
    limit = None
    pattern = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+)")
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = pattern.match(item["text"])
        if not match:
            raise FigureError(f"{path}: unparsed ir item {item['name']}: {item['text']}")
        percent, limit_text, millivolts, instance = match.groups()
        limit = float(limit_text)
        rails.append((item["name"].split("/", 1)[1], float(percent), float(millivolts), instance))
    if not rails:
        # Only the worst rail is reported
        rails.append(("worst rail", figures["ir_drop_pct"], figures["ir_drop_mv"], None))
        limit = 3.0
    return rails, limit, supply_mv, report.get("verdict", "")


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.wrap(" ".join(text.split()), width=78) + [""]


def ps(value):
    return f"{value:.1f}"


def clock_section(figures, run):
    rows = []
    for mode, domain in CLOCK_ROWS:
        for corner in ("SS", "FF"):
            entry = figures[(mode, corner, domain)]
            insertion = INSERTION_TARGETS.get(domain, "--")
            skew = SKEW_TARGETS.get(domain, "--")
            rows.append([domain, mode, corner, f"{entry['sinks']:.0f}", ps(entry["smallest_ps"]),
                         ps(entry["mean_ps"]), ps(entry["largest_ps"]), insertion,
                         ps(entry["skew_ps"]), skew])
    lines = paragraph(f"""The insertion delay and sink skew of each domain in run {run} are
        given in the following table, in ps, beside their targets.""")
    lines += table(["Domain", "Mode", "Corner", "Sinks", "Smallest", "Mean", "Largest", "Target",
                    "Skew", "Target"], rows)

    spread_rows = []
    for corner in ("SS", "FF"):
        means = [figures[("func", corner, domain)]["mean_ps"] for domain in CORE_DOMAINS]
        largest = [figures[("func", corner, domain)]["largest_ps"] for domain in CORE_DOMAINS]
        spread_rows.append([corner, ps(max(means) - min(means)), BAND_TARGET,
                            ps(max(largest) - min(largest)), BAND_TARGET])
    lines += [""] + paragraph(f"""The spread between clk_ref, clk_half and clk_quarter in run {run}
        is given in the following table, in ps, as the spread of their mean insertions and of
        their largest insertions.""")
    lines += table(["Corner", "Spread of means", "Target", "Spread of largest", "Target"], spread_rows)
    return lines


def port_section(figures, run):
    groups = {"input": [], "output": []}
    for (mode, corner, group), entry in sorted(figures.items(), key=port_order):
        label, pin, edge = PORT_ROWS[group]
        edge = edge or entry["clock"]
        label = label if mode == "func" else f"{label} (shift)"
        if entry["direction"] == "input":
            values = [entry["input_setup_ps"], entry["input_hold_ps"]]
        else:
            values = [entry["output_max_ps"], entry["output_min_ps"]]
        groups[entry["direction"]].append([label, pin, edge, corner, *map(ps, values),
                                           ps(entry["setup_slack_ps"]), ps(entry["hold_slack_ps"])])
    lines = paragraph(f"""The inputs' setup and hold times at the pins in run {run} are given
        in the following table, in ps. The setup time counts back from the capturing edge, the
        hold time forward from the launching edge, both at the clock pin named and without the
        block's clock uncertainty. The slacks are those against the budgets of the Interface,
        section 2.""")
    lines += table(["Ports", "Clock pin", "Edge", "Corner", "Setup", "Hold", "Setup slack", "Hold slack"],
                   groups["input"])
    lines += [""] + paragraph(f"""The outputs' largest and smallest clock-to-output delays in
        run {run} are given in the following table, in ps, from the launching edge at the clock
        pin named, with 10 fF on every output.""")
    lines += table(["Ports", "Clock pin", "Edge", "Corner", "Largest", "Smallest", "Setup slack",
                    "Hold slack"], groups["output"])
    return lines


def port_order(item):
    (mode, corner, group), _ = item
    return (mode != "func", list(PORT_ROWS).index(group), corner != "SS")


def drop_section(drop, run):
    rails, limit, supply_mv, verdict = drop
    rows = []
    for rail, percent, millivolts, instance in rails:
        left_percent = limit - percent
        rows.append([rail, f"{percent:.2f}% ({millivolts:.2f} mV)",
                     f"{left_percent:.2f}% ({left_percent * supply_mv / 100.0:.2f} mV)"])
    text = f"""The block's own static drop in run {run}, from its M9 pins to its cells at
        {supply_mv / 1000.0:.2f} V, and what the limit of {limit:g}% leaves to the top's grid are
        given in the following table."""
    if rails[0][0] == "worst rail":
        text += " The sign-off report of this run gives the worst rail only."
    lines = paragraph(text)
    lines += table(["Rail", "Block's own drop", "Left to the top's grid"], rows)
    return lines


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------
def replace(text, name, lines, run):
    begin = f".. begin generated {name}"
    end = f".. end generated {name}"
    pattern = re.compile(rf"^{re.escape(begin)}\n.*?^{re.escape(end)}$", re.S | re.M)
    if len(pattern.findall(text)) != 1:
        raise FigureError(f"the document has no single pair of markers '{begin}' and '{end}'")
    body = [begin, f".. Generated by scripts/integration_tables.py from run {run}; edit the generator, not these lines.", ""]
    body += lines + ["", end]
    return pattern.sub(lambda match: "\n".join(body), text)


def main():
    parser = argparse.ArgumentParser(description="Rewrite the figure tables of the integration notes.")
    parser.add_argument("--run", required=True, help="run that made the figures, e.g. route-7")
    parser.add_argument("--clocks", required=True, help="CSV of scripts/clock_report.tcl -csv")
    parser.add_argument("--ports", required=True, nargs="+", help="CSVs of scripts/port_timing.tcl -csv")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    parser.add_argument("document")
    arguments = parser.parse_args()

    try:
        clocks = read_clocks(arguments.clocks)
        ports = read_ports(arguments.ports)
        drop = read_drop(arguments.signoff)
        with open(arguments.document) as stream:
            text = stream.read()
        text = replace(text, "clocks", clock_section(clocks, arguments.run), arguments.run)
        text = replace(text, "ports", port_section(ports, arguments.run), arguments.run)
        text = replace(text, "drop", drop_section(drop, arguments.run), arguments.run)
    except (FigureError, OSError) as error:
        print(f"integration_tables: {error}", file=sys.stderr)
        return 1
    with open(arguments.document, "w") as stream:
        stream.write(text)
    print(f"integration_tables: {arguments.document} rewritten from run {arguments.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
