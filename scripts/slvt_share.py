#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of the standard cells
# ============================================================================

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

CELL = re.compile(r"^\s*(\S+_ASAP7_75t_(L|R|SL))\s+(\\\S+|\S+)\s*\(", re.MULTILINE)
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")

# Fill, decap and taps are physical only and are not counted
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def masters_from_netlist(path):
    with open(path) as netlist:
        return [match.group(1) for match in CELL.finditer(netlist.read())]


def masters_from_database(path):
    script = (
        f"read_db {{{os.path.abspath(path)}}}\n"
        "foreach inst [[ord::get_db_block] getInsts] {\n"
        "  puts \"MASTER [[$inst getMaster] getName]\"\n"
        "}\n"
    )
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        script_path = handle.name
    try:
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script_path],
            capture_output=True, text=True, check=True)
    finally:
        os.unlink(script_path)
    return [line.split()[1] for line in result.stdout.splitlines() if line.startswith("MASTER ")]


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("design", nargs="?", default="build/flow/final.v",
                        help="final netlist (.v) or database (.odb)")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    if not os.path.exists(arguments.design):
        print(f"slvt_share: {arguments.design} does not exist")
        return 1
    if arguments.design.endswith(".odb"):
        masters = masters_from_database(arguments.design)
    else:
        masters = masters_from_netlist(arguments.design)

    counts = collections.Counter()
    for master in masters:
        flavour = FLAVOUR.search(master)
        if flavour is None or PHYSICAL.match(master):
            continue
        counts[flavour.group(1)] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"slvt_share: no standard cells found in {arguments.design}")
        return 1

    share = 100.0 * counts["SL"] / total
    print(f"{'flavour':<8} {'cells':>8} {'share':>8}")
    for flavour, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"{name:<8} {counts[flavour]:>8} {100.0 * counts[flavour] / total:>7.1f}%")
    print(f"{'total':<8} {total:>8}")

    passed = share <= arguments.limit
    print(f"SLVT share {share:.1f}% against a limit of {arguments.limit:.1f}%: {'pass' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
