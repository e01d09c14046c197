import argparse
import math
import re
import sys
from collections import Counter, defaultdict

import numpy

KINDS = {
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "inv": "sg13g2_inv_2",
    "buf": "sg13g2_buf_2",
    "mux2": "sg13g2_mux2_1",
    "a21o": "sg13g2_a21o_1",
    "flop": "sg13g2_sdfrbp_1",
}
TIES = {"tielo": ("sg13g2_tielo", "L_LO"), "tiehi": ("sg13g2_tiehi", "L_HI")}
TIE_FANOUT = 8
SPARE = re.compile(r"spare_([a-z]+)_(\d+)_(\w+)")
PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# INPUTS

def read_lef(paths):
    sizes = {}
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["PIN"]:
                    pin = words[1]
                elif macro and pin and words[:1] == ["DIRECTION"]:
                    pins[macro][pin] = words[1]
                elif macro and words[:1] == ["END"] and words[1:2] == [pin]:
                    pin = None
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes, pins


def read_def(path):
    cells = {}
    nets = {}
    units = 1000
    section = None
    net = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", line)
                location = (int(placed[1]) / units, int(placed[2]) / units) if placed else None
                cells[unescape(words[1])] = (words[2], location)
            elif section == "NETS":
                if words[0] == "-":
                    net = unescape(words[1])
                    nets[net] = []
                    text = line.split("-", 1)[1].split(None, 1)[1] if len(words) > 2 else ""
                elif net is not None:
                    text = line
                else:
                    continue
                connections = text.split("+", 1)[0].split(";", 1)[0]
                nets[net].extend((unescape(inst), pin) for inst, pin in PAIR.findall(connections))
                if "+" in text or ";" in text:
                    net = None
    if not cells:
        sys.exit(f"spare_report: {path} has no COMPONENTS")
    return cells, nets


# CLASSES

def is_logic(name, master):
    if not master.startswith("sg13g2_") or SPARE.fullmatch(name):
        return False
    if master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_tie", "sg13g2_antenna", "sg13g2_buf", "sg13g2_dlygate")):
        return False
    leaf = name.rsplit(".", 1)[-1]
    return not (leaf.startswith(("clkbuf_", "clkload")) or re.fullmatch(r"clk\w*_delay_\d+", name))


def table(header, rows):
    cells = [[str(value) for value in row] for row in [header, *rows]]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    for row in cells:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF of a placed or routed level")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for sizes and pin directions")
    parser.add_argument("--bound", type=float, required=True, help="worst distance in um from a logic cell")
    arguments = parser.parse_args()

    sizes, directions = read_lef(arguments.lef)
    cells, nets = read_def(arguments.layout)
    faults = []

    def fault(text):
        faults.append(text)
        print(f"FAIL {text}")

    # CONNECTIONS
    pins_of = defaultdict(dict)
    for net, pairs in nets.items():
        for inst, pin in pairs:
            pins_of[inst][pin] = net
    driver = {}
    for net, pairs in nets.items():
        for inst, pin in pairs:
            master = cells.get(inst, (None,))[0]
            if master and directions.get(master, {}).get(pin) == "OUTPUT":
                driver[net] = (inst, master, pin)

    # SPARES
    spares = {}
    for name, (master, location) in cells.items():
        match = SPARE.fullmatch(name)
        if match:
            spares[name] = (match[1], int(match[2]), match[3], master, location)
    placed = sum(master.startswith("sg13g2_") and not master.startswith(("sg13g2_fill", "sg13g2_decap"))
                 for master, _ in cells.values())
    print(f"spare cells in {arguments.layout}")
    print()
    if not spares:
        fault("no spare cells")
        sys.exit(1)

    used = set()
    for name, (region, index, kind, master, location) in sorted(spares.items()):
        if name in nets:
            fault(f"net {name} takes the name of a spare cell, which clashes in the Verilog netlist")
        if kind in TIES:
            tie_master, port = TIES[kind]
            if master != tie_master:
                fault(f"{name} is {master}, not {tie_master}")
                continue
            loads = [pair for pair in nets.get(pins_of[name].get(port), []) if pair[0] != name]
            if len(loads) > TIE_FANOUT:
                fault(f"{name} drives {len(loads)} pins, over {TIE_FANOUT}")
            continue
        if kind not in KINDS:
            fault(f"{name} is of no known kind")
            continue
        if master != KINDS[kind]:
            fault(f"{name} is {master}, not {KINDS[kind]}")
        if location is None:
            fault(f"{name} is not placed")
        # A spare that an ECO took into use drives a net; its inputs are logic, not ties.
        for pin, direction in directions.get(master, {}).items():
            net = pins_of[name].get(pin)
            if direction == "OUTPUT" and net is not None and len(nets[net]) > 1:
                used.add(name)
        for pin, direction in sorted(directions.get(master, {}).items()):
            net = pins_of[name].get(pin)
            if direction != "INPUT" or name in used:
                continue
            if net is None:
                fault(f"{name}/{pin} is floating")
            elif kind == "flop" and pin == "CLK":
                if net not in driver and not any(inst == "PIN" for inst, _ in nets[net]):
                    fault(f"{name}/CLK is on {net}, which nothing drives")
            elif net not in driver or not driver[net][1].startswith("sg13g2_tie"):
                fault(f"{name}/{pin} is on {net}, which no tie cell drives")

    # COUNTS
    regions = sorted({region for region, *_ in spares.values()})
    counts = Counter((region, kind) for region, index, kind, *_ in spares.values())
    clusters = Counter(region for region, index, kind, *_ in spares.values() if kind == "nand2")
    kinds = list(KINDS) + list(TIES)
    rows = [[region, clusters[region]] + [counts[region, kind] for kind in kinds] for region in regions]
    rows.append(["all", sum(clusters.values())] + [sum(counts[region, kind] for region in regions) for kind in kinds])
    table(["region", "clusters"] + kinds, rows)
    for region in regions:
        for kind in KINDS:
            if counts[region, kind] == 0:
                fault(f"region {region} holds no {kind}")
    print(f"{len(spares)} spare cells, {100.0 * len(spares) / (placed - len(spares)):.2f}% of the "
          f"{placed - len(spares)} other placed cells; {len(used)} spares are in use.")
    print()

    # DISTANCES
    def centre(name):
        master, (x, y) = cells[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return x + width / 2, y + height / 2

    logic = [name for name, (master, location) in cells.items() if location and is_logic(name, master)]
    points = numpy.array([centre(name) for name in logic])
    rows = []
    for kind in KINDS:
        free = [name for name, spare in spares.items() if spare[2] == kind and spare[4] and name not in used]
        if not free:
            fault(f"no free {kind} is left")
            continue
        targets = numpy.array([centre(name) for name in free])
        nearest = numpy.full(len(points), math.inf)
        for target in targets:
            nearest = numpy.minimum(nearest, numpy.hypot(points[:, 0] - target[0], points[:, 1] - target[1]))
        farthest = int(nearest.argmax())
        worst = float(nearest[farthest])
        beyond = int((nearest > arguments.bound).sum())
        rows.append([kind, KINDS[kind], len(free), f"{worst:.1f}", beyond, logic[farthest]])
        if worst > arguments.bound:
            fault(f"{beyond} logic cells lie over {arguments.bound:g} um from a free {kind}, "
                  f"{logic[farthest]} at {worst:.1f} um")
    print(f"Distance from each of {len(logic)} logic cells to the nearest free spare of a kind, centre to centre:")
    print()
    table(["kind", "master", "free", "worst (um)", f"over {arguments.bound:g} um", "farthest logic cell"], rows)

    if faults:
        print(f"SPARE REPORT FAIL: {len(faults)} faults")
        sys.exit(1)
    print("SPARE REPORT PASS")


if __name__ == "__main__":
    main()
