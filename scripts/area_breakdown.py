#!/usr/bin/env python3
# ============================================================================
# area_breakdown.py : cells, area and power by unit and register
# ============================================================================

import argparse
import collections
import glob
import gzip
import os
import re
import sys

# ----------------------------------------------------------------------------
# Units and kinds
# ----------------------------------------------------------------------------
UNITS = [
    (r"u_capture\.",             "tap capture"),
    (r"u_buffer\.",              "capture buffer"),
    (r"u_array\.g_lane\[(\d)\]", "correlation lane"),
    (r"u_array\.",               "correlation array control"),
    (r"u_engine\.",              "power-iteration engine"),
    (r"u_results\.",             "result file"),
    (r"u_estimator\.",           "estimator"),
    (r"u_ring\.|u_core_config\.", "ring and configuration"),
    (r"u_divider\.|u_rst_\w+\.", "clocks and resets"),
    (r"spare_",                  "spare cells"),
]

# Registers of the engine and the estimator by what their input logic does.
# A register that is not listed falls under control.
KINDS = {
    "power-iteration engine": [
        (r"result_lag_|product_sum|vector$",                        "storage"),
        (r"selected_data|captured_data|result_data",               "selection"),
        (r"real_real|imag_imag|real_imag|imag_real|_product$|sum_real|sum_imag|accumulate_|"
         r"entry_|diagonal_max|magnitude_or|norm_shift|block_shift", "arithmetic"),
    ],
    "estimator": [
        (r"^ring$",                                                "storage"),
        (r"operand_x|operand_y",                                   "selection"),
        (r"u_cordic|u_divider|magnitude_|reference_|peak_offset|half_span|^span$|offset_size|"
         r"gain_estimate|phase_estimate|delay_estimate|_step$|^shift$|wt_gain|wt_angle|wt_delay",
         "arithmetic"),
    ],
}

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(([^;]*)\);", re.MULTILINE)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def unit_of(name):
    for pattern, unit in UNITS:
        match = re.match(pattern, name)
        if match:
            return f"{unit} {match.group(1)}" if match.groups() else unit
    return None


def register_of(name):
    """Register name of a flip-flop instance, without unit prefix or bit."""
    name = name.lstrip("\\")
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return name


def local_name(register, unit):
    for pattern, unit_name in UNITS:
        if unit_name == unit or (unit and unit.startswith(unit_name)):
            return re.sub("^(" + pattern + ")", "", register)
    return register


def kind_of(unit, register):
    local = local_name(register, unit)
    for pattern, kind in KINDS.get(unit, []):
        if re.search(pattern, local):
            return kind
    return "control"


def scan_area(master, areas):
    """Area that the scan swap adds to a flip-flop (DFFHQNxN to SDFHxN)."""
    match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    if not match:
        return 0.0
    scan_master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
    if scan_master not in areas:
        raise SystemExit(f"no Liberty area for {scan_master}")
    return areas[scan_master] - areas[master]


def kind_label(unit, register):
    if register == "(shared by kinds)":
        return "shared"
    if register.startswith("(shared, "):
        return register[len("(shared, "):-1]
    return kind_of(unit, register)


# ----------------------------------------------------------------------------
# Liberty: areas and output pins
# ----------------------------------------------------------------------------
def read_liberty(paths):
    areas = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
                    continue
                if pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return areas, outputs


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path, outputs):
    text = open(path).read()
    body = text[text.index("module rcal"):]
    cells = []
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        if master not in outputs and not master.startswith("fake"):
            continue
        connections = {}
        for pin_match in PIN.finditer(pins):
            net = (pin_match.group(2) or "").strip()
            if net:
                connections[pin_match.group(1)] = net
        cells.append((master, name.strip(), connections))
    return cells


def attribute(cells, outputs):
    """Map each combinational cell to the registers its outputs reach."""
    driver = {}
    for index, (master, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in outputs.get(master, ()) or (master.startswith("fake") and pin.endswith("_out")):
                driver[net] = index
    owners = collections.defaultdict(set)
    for index, (master, name, pins) in enumerate(cells):
        if not (SEQUENTIAL.match(master) or master.startswith("fake")):
            continue
        if master.startswith("fake"):
            owner = name.lstrip("\\")
        else:
            owner = register_of(name)
        stack = [net for pin, net in pins.items() if pin not in outputs.get(master, ())
                 and not (master.startswith("fake") and pin.endswith("_out"))]
        seen = set()
        while stack:
            net = stack.pop()
            source = driver.get(net)
            if source is None or source in seen:
                continue
            seen.add(source)
            source_master, source_name, source_pins = cells[source]
            if SEQUENTIAL.match(source_master) or source_master.startswith("fake"):
                continue
            owners[source].add(owner)
            stack.extend(net for pin, net in source_pins.items()
                         if pin not in outputs.get(source_master, ()))
    return owners


# ----------------------------------------------------------------------------
# Power per instance, from a report_power -instances listing
# ----------------------------------------------------------------------------
def read_power(path):
    power = {}
    if not path:
        return power
    for line in open(path):
        fields = line.split()
        if len(fields) >= 5 and re.match(r"^[0-9.eE+-]+$", fields[-2]):
            try:
                power[re.sub(r"\\(.)", r"\1", fields[-1])] = float(fields[-2])
            except ValueError:
                raise SystemExit(f"power: cannot read line {line.strip()!r}")
    if not power:
        raise SystemExit(f"power: no instance in {path}")
    return power


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--power", help="instance power listing, one 'NAME ... WATTS NAME' line each")
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()

    libs = [path for pattern in args.libs for path in sorted(glob.glob(pattern))]
    if not libs:
        raise SystemExit("no Liberty file")
    areas, outputs = read_liberty(libs)
    cells = read_netlist(args.netlist, outputs)
    if not cells:
        raise SystemExit(f"no cell in {args.netlist}")
    owners = attribute(cells, outputs)
    power = read_power(args.power)

    unit_rows = collections.defaultdict(lambda: collections.Counter())
    register_rows = collections.defaultdict(lambda: collections.Counter())
    for index, (master, name, pins) in enumerate(cells):
        if PHYSICAL.match(master):
            continue
        area = areas.get(master, 0.0)
        watts = power.get(name.lstrip("\\"), 0.0)
        if SEQUENTIAL.match(master) or master.startswith("fake"):
            register = name.lstrip("\\") if master.startswith("fake") else register_of(name)
            unit = unit_of(register)
            kind = "macro" if master.startswith("fake") else "flop"
            shared = False
        elif name.lstrip("\\").startswith("spare_"):
            register = None
            unit = "spare cells"
            kind = "logic"
            shared = False
        else:
            registers = owners.get(index, set())
            units = {unit_of(register) for register in registers}
            if len(registers) == 1:
                register = next(iter(registers))
                unit = unit_of(register)
                shared = False
            elif len(units) == 1 and registers:
                register = None
                unit = next(iter(units))
                shared = True
            else:
                register = None
                unit = "shared between units" if registers else "drives no register"
                shared = True
            kind = "logic"
        row = unit_rows[unit or "top level"]
        row["cells"] += 1
        row["area"] += area
        row["power"] += watts
        row[f"{kind}_cells"] += 1
        if shared:
            row["shared_cells"] += 1
        if register is not None and unit in KINDS:
            register_row = register_rows[(unit, register)]
            register_row[f"{kind}_cells"] += 1
            register_row[f"{kind}_area"] += area
            register_row[f"{kind}_power"] += watts
            register_row["area"] += area
            register_row["power"] += watts
            if kind == "flop":
                register_row["scan_area"] += scan_area(master, areas)
        elif shared and unit in KINDS:
            kinds = {kind_of(unit, register) for register in registers}
            label = f"(shared, {kinds.pop()})" if len(kinds) == 1 else "(shared by kinds)"
            register_row = register_rows[(unit, label)]
            register_row["logic_cells"] += 1
            register_row["logic_area"] += area
            register_row["logic_power"] += watts
            register_row["area"] += area
            register_row["power"] += watts

    total = collections.Counter()
    for row in unit_rows.values():
        total.update(row)
    print(f"{'unit':34} {'cells':>8} {'flops':>7} {'logic':>8} {'shared':>7} {'area um2':>10} {'power mW':>9}")
    for unit, row in sorted(unit_rows.items(), key=lambda item: -item[1]["cells"]):
        print(f"{unit:34} {row['cells']:8d} {row['flop_cells']:7d} {row['logic_cells']:8d} "
              f"{row['shared_cells']:7d} {row['area']:10.1f} {1e3 * row['power']:9.3f}")
    print(f"{'total':34} {total['cells']:8d} {total['flop_cells']:7d} {total['logic_cells']:8d} "
          f"{total['shared_cells']:7d} {total['area']:10.1f} {1e3 * total['power']:9.3f}")

    for unit in KINDS:
        print(f"\n{unit}: by kind")
        kinds = collections.defaultdict(collections.Counter)
        for (row_unit, register), row in register_rows.items():
            if row_unit == unit:
                kinds[kind_label(unit, register)].update(row)
        flops = collections.Counter()
        for row in kinds.values():
            flops.update({"cells": row["flop_cells"], "area": row["flop_area"], "scan": row["scan_area"],
                          "power": row["flop_power"]})
        print(f"  {'kind':22} {'cells':>7} {'area um2':>10} {'power mW':>9}")
        print(f"  {'flip-flops':22} {flops['cells']:7d} {flops['area']:10.1f} {1e3 * flops['power']:9.3f}")
        print(f"  {'scan multiplexers':22} {0:7d} {flops['scan']:10.1f}   (inside the scan flip-flops)")
        for kind, label in (("storage", "load multiplexers"), ("selection", "result selection"),
                            ("arithmetic", "arithmetic"), ("control", "control"), ("shared", "shared by kinds")):
            row = kinds.get(kind, collections.Counter())
            print(f"  {label:22} {row['logic_cells']:7d} {row['logic_area']:10.1f} {1e3 * row['logic_power']:9.3f}")
        print(f"  {'power (all kinds)':22} {'':7} {'':10} {1e3 * sum(row['power'] for row in kinds.values()):9.3f}")
        print(f"\n{unit}: largest registers")
        print(f"  {'register':36} {'kind':11} {'flops':>7} {'logic':>8} {'area um2':>10} {'power mW':>9}")
        rows = [(register, row) for (row_unit, register), row in register_rows.items() if row_unit == unit]
        for register, row in sorted(rows, key=lambda item: -item[1]["area"])[:args.top]:
            local = local_name(register, unit) if not register.startswith("(") else register
            kind = kind_label(unit, register)
            print(f"  {local:36} {kind:11} {row['flop_cells']:7d} {row['logic_cells']:8d} "
                  f"{row['area']:10.1f} {1e3 * row['power']:9.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
