#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain tracing and shift result report
# ============================================================================

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
DIRECTIONS = ("input", "output", "inout")
NET_TYPES = ("wire", "reg", "logic", "signed", "tri")
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
BUFFER_CELLS = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER_CELLS = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
SPARE_CELL = re.compile(r"^spare_")


def tokens(text):
    for token in TOKEN.findall(text):
        if not token.startswith("//") and not token.startswith("/*"):
            yield token


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def model_pins(paths):
    """Pin directions of every module in the model files."""
    modules = {}
    for path in paths:
        with open(path) as stream:
            words = list(tokens(stream.read()))
        index = 0
        module = None
        direction = None
        while index < len(words):
            word = words[index]
            if word == "module":
                module = words[index + 1]
                modules[module] = {}
                direction = None
                index += 2
                continue
            if word == "endmodule":
                module = None
            elif module is None:
                pass
            elif word in DIRECTIONS:
                direction = word
            elif word in (";", ")"):
                direction = None
            elif word == "[":
                while words[index] != "]":
                    index += 1
            elif word in NET_TYPES or word == ",":
                pass
            elif direction and re.match(r"[A-Za-z_\\]", word):
                modules[module][word.lstrip("\\")] = direction
            index += 1
    return modules


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        with open(path) as stream:
            words = list(tokens(stream.read()))
        self.ports = {}
        self.instances = {}
        self.cell_of = {}
        index = words.index("module")
        index = words.index(";", index) + 1
        while words[index] != "endmodule":
            word = words[index]
            if word in DIRECTIONS or word in NET_TYPES:
                index = self.declaration(words, index)
            elif word == "assign":
                raise ValueError("assign statements are not handled: %s" % " ".join(words[index:index + 6]))
            else:
                index = self.instance(words, index)

    def declaration(self, words, index):
        direction = words[index]
        index += 1
        width = None
        if words[index] == "[":
            high = int(words[index + 1])
            low = int(words[index + 3])
            width = (high, low)
            index += 5
        while words[index] != ";":
            name = words[index].lstrip("\\")
            if name != "," and direction in DIRECTIONS:
                if width:
                    step = 1 if width[0] >= width[1] else -1
                    for bit in range(width[1], width[0] + step, step):
                        self.ports["%s[%d]" % (name, bit)] = direction
                else:
                    self.ports[name] = direction
            index += 1
        return index + 1

    @staticmethod
    def net_name(words, index):
        name = words[index]
        if name.startswith("\\"):
            return name[1:], index + 1
        if words[index + 1] == "[" and words[index + 3] == "]":
            return "%s[%s]" % (name, words[index + 2]), index + 4
        return name, index + 1

    def instance(self, words, index):
        cell = words[index]
        name = words[index + 1].lstrip("\\")
        index += 2
        if words[index] != "(":
            raise ValueError("unexpected text after instance %s of %s" % (name, cell))
        index += 1
        pins = {}
        while words[index] != ")":
            if words[index] == ".":
                pin = words[index + 1]
                index += 3
                if words[index] == ")":
                    net = None
                elif words[index] == "{" or "'" in words[index]:
                    net = None
                    depth = 0
                    while True:
                        depth += words[index] == "{"
                        depth -= words[index] == "}"
                        index += 1
                        if depth == 0:
                            break
                else:
                    net, index = self.net_name(words, index)
                if net is not None:
                    pins[pin] = net
                while words[index] != ")":
                    index += 1
                index += 1
            else:
                index += 1
        self.instances[name] = pins
        self.cell_of[name] = cell
        return words.index(";", index) + 1

    def connect(self, models):
        """Driver and loads of every net, from the model pin directions."""
        self.driver = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for name, pins in self.instances.items():
            directions = models[self.cell_of[name]]
            for pin, net in pins.items():
                if directions.get(pin) == "output":
                    if net in self.driver:
                        raise ValueError("net %s has two drivers" % net)
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
def trace_back(netlist, net):
    """Source of a chain link through buffers and inverters, and inversions."""
    inversions = 0
    for _ in range(64):
        if net is None or net not in netlist.driver:
            return ("open", None), inversions
        source, pin = netlist.driver[net]
        if source == "port":
            return ("port", pin), inversions
        cell = netlist.cell_of[source]
        if SCAN_FLOP.match(cell) and pin == "QN":
            return ("flop", source), inversions
        if INVERTER_CELLS.match(cell):
            inversions += 1
        elif not BUFFER_CELLS.match(cell):
            return ("logic", source), inversions
        net = netlist.instances[source].get("A")
    return ("open", None), inversions


def clock_source(netlist, net):
    """Clock port of a flop, through buffers, inverters and clock gates."""
    for _ in range(256):
        if net is None or net not in netlist.driver:
            return None
        source, pin = netlist.driver[net]
        if source == "port":
            return pin
        cell = netlist.cell_of[source]
        if CLOCK_GATE.match(cell):
            net = netlist.instances[source].get("CLK")
        elif BUFFER_CELLS.match(cell) or INVERTER_CELLS.match(cell):
            net = netlist.instances[source].get("A")
        else:
            return None
    return None


def trace(args):
    models = model_pins(args.models)
    netlist = Netlist(args.netlist)

    # Cells without a model
    physical = []
    for cell in sorted(set(netlist.cell_of.values())):
        if cell in models:
            continue
        if PHYSICAL_CELLS.match(cell):
            physical.append(cell)
            models[cell] = {}
        else:
            sys.exit("no simulation model for cell %s" % cell)
    with open(args.physical, "w") as stream:
        for cell in physical:
            stream.write("module %s;\nendmodule\n" % cell)

    netlist.connect(models)

    # Spare flops have their clock tied low and belong to no chain
    flops = sorted(name for name, cell in netlist.cell_of.items()
                   if SCAN_FLOP.match(cell) and not SPARE_CELL.match(name))
    domain = {}
    for flop in flops:
        domain[flop] = clock_source(netlist, netlist.instances[flop].get("CLK"))

    # Links from each flop's SI back to its source
    source_of = {}
    successors = {}
    for flop in flops:
        source, inversions = trace_back(netlist, netlist.instances[flop].get("SI"))
        source_of[flop] = (source, inversions)
        successors.setdefault(source, []).append(flop)

    # Chains as stitched: the core flops split evenly by count, the ring
    # flops in one chain
    core_count = sum(1 for name in netlist.ports if name.startswith("scan_in["))
    chains = []
    core_flops = [flop for flop in flops if domain[flop] == "clk_ref"]
    for k in range(core_count):
        stitched = (k + 1) * len(core_flops) // core_count - k * len(core_flops) // core_count
        chains.append(("core %d" % k, "scan_in[%d]" % k, "scan_out[%d]" % k, "clk_ref", stitched))
    ring_flops = [flop for flop in flops if domain[flop] == "clk_ring"]
    chains.append(("ring", "scan_ring_in", "scan_ring_out", "clk_ring", len(ring_flops)))

    problems = []
    unclocked = [flop for flop in flops if domain[flop] not in ("clk_ref", "clk_ring")]
    if unclocked:
        problems.append("%d scan flops on no known clock, first %s" % (len(unclocked), unclocked[0]))

    on_chain = set()
    rows = []
    for label, in_port, out_port, clock, stitched in chains:
        node = ("port", in_port)
        length = 0
        inversions = 0
        note = ""
        while True:
            following = successors.get(node, [])
            if len(following) != 1:
                if len(following) > 1:
                    note = "fork after %s" % node[1]
                break
            flop = following[0]
            if flop in on_chain:
                note = "loop at %s" % flop
                break
            on_chain.add(flop)
            if domain[flop] != clock:
                note = note or "%s on %s" % (flop, domain[flop])
            length += 1
            inversions += source_of[flop][1] + 1
            node = ("flop", flop)
        end, end_inversions = trace_back(netlist, out_port if out_port in netlist.ports else None)
        if not note and end != node:
            note = "%s does not reach %s" % (node[1], out_port)
        traced = length
        parity = (inversions + end_inversions) % 2
        if note:
            parity = -1
        rows.append((label, in_port, out_port, stitched, traced, parity, note))

    # Flops whose SI comes from no flop first, since they start the break
    off_chain = [flop for flop in flops if flop not in on_chain]
    off_chain.sort(key=lambda flop: source_of[flop][0][0] == "flop")
    if off_chain:
        detail = []
        for flop in off_chain[:3]:
            kind, source = source_of[flop][0]
            if kind == "open":
                detail.append("%s (SI unconnected)" % flop)
            else:
                detail.append("%s (SI from %s %s)" % (flop, kind, source))
        problems.append("%d scan flops on no chain: %s" % (len(off_chain), ", ".join(detail)))

    with open(args.chains, "w") as stream:
        stream.write("# label|in|out|stitched|traced|parity|note\n")
        for row in rows:
            stream.write("|".join(str(field) for field in row) + "\n")
        for problem in problems:
            stream.write("problem|%s\n" % problem)
    longest = max(max(row[3], row[4]) for row in rows)
    print(longest)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def report(args):
    rows = []
    problems = []
    with open(args.chains) as stream:
        for line in stream:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("|")
            if fields[0] == "problem":
                problems.append(fields[1])
            else:
                rows.append(fields)

    measured = {}
    with open(args.shift) as stream:
        for line in stream:
            match = re.match(r"SHIFT chain (\d+) (delay (\d+) polarity (\d)|no match)", line)
            if match:
                chain = int(match.group(1))
                if match.group(3):
                    measured[chain] = (int(match.group(3)), int(match.group(4)))
                else:
                    measured[chain] = None

    failed = bool(problems) or len(measured) != len(rows)
    print("%-7s %-30s %8s %8s %8s  %-9s %s" % ("chain", "ports", "stitched", "traced", "shifted", "polarity", "result"))
    for index, (label, in_port, out_port, stitched, traced, parity, note) in enumerate(rows):
        stitched = int(stitched)
        traced = int(traced)
        parity = int(parity)
        shift = measured.get(index)
        shifted = str(shift[0]) if shift else "none"
        polarity = ("inverted" if shift[1] else "true") if shift else "-"
        good = (shift is not None and not note and stitched == traced == shift[0] and parity == shift[1])
        failed |= not good
        result = "PASS" if good else "FAIL"
        if note:
            result += " (%s)" % note
        elif shift and parity != shift[1]:
            result += " (polarity, expected %s)" % ("inverted" if parity else "true")
        print("%-7s %-30s %8d %8d %8s  %-9s %s" % (label, in_port + " -> " + out_port, stitched, traced, shifted,
                                                   polarity, result))
    for problem in problems:
        print("problem: %s" % problem)
    print("SCAN FAIL" if failed else "SCAN PASS")
    return 2 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace_command = commands.add_parser("trace")
    trace_command.add_argument("--netlist", required=True)
    trace_command.add_argument("--models", nargs="+", required=True)
    trace_command.add_argument("--physical", required=True)
    trace_command.add_argument("--chains", required=True)
    report_command = commands.add_parser("report")
    report_command.add_argument("--chains", required=True)
    report_command.add_argument("--shift", required=True)
    args = parser.parse_args()
    if args.command == "trace":
        trace(args)
        return 0
    return report(args)


if __name__ == "__main__":
    sys.exit(main())
