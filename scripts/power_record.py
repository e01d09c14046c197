import csv
import hashlib
import json
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path
from types import SimpleNamespace

SPECIFIED_BUSY = 192 / 200 * 2048 / 2400
BUSY_PINS = {"bin_slice": "ctl_valid", "hawkfish": "hist_in_valid"}
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = (
    "power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
    "workload_ns", "registers",
)
CLASSES = {
    "clock tree not behind a gate": "free tree",
    "clock tree behind gates": "gated tree",
    "clock gates": "gates",
    "registers behind a gate": "gated regs",
    "registers on the free clock": "free regs",
    "combinational (incl. repair buffers)": "logic",
    "delay cells": "delay",
    "spare cells": "spares",
    "SRAMs": "SRAMs",
    "partitions": "partitions",
    "other": "other",
    "fillers": "fillers",
}
CONSTANT_CLASSES = ("clock tree not behind a gate", "clock gates")


def fail(message):
    sys.exit(f"power_record: {message}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def table(title, header, rows, text=None):
    print(title)
    print("-" * len(title))
    print()
    if text:
        print(text)
        print()
    cells = [[str(value) for value in row] for row in [header, *rows]]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    numeric = [all(re.fullmatch(r"[-+0-9.]+", row[column]) for row in cells[1:]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        padded = [value.rjust(width) if right else value.ljust(width)
                  for value, width, right in zip(row, widths, numeric)]
        return "  ".join(padded).rstrip()

    print("\n".join([rule, line(cells[0]), rule, *map(line, cells[1:]), rule]))
    print()


# INPUTS

def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"missing {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    missing = [name for name in FIGURES if name not in report.get("figures", {})]
    if missing or "top" not in report:
        fail(f"{path} has no {', '.join(missing) or 'top'}")
    return report


# The DEF in the folder of the level's cell, as the ECO'd top lists the frozen top's too, else the one in
# the folder of the configuration's name, which a level of another speed grade has alone.
def find_def(root, report):
    names = [f"build/{report['top']}/final.def", f"build/{report.get('name', report['top'])}/final.def"]
    name = next((name for name in names if name in report.get("inputs", {})), names[0])
    if name not in report.get("inputs", {}):
        fail(f"report.json lists no input {name}")
    path = root / name
    if not path.is_file():
        fail(f"missing {path}")
    if hashlib.sha256(path.read_bytes()).hexdigest() != report["inputs"][name]:
        fail(f"{path} differs from the DEF that sign-off read")
    return path


def read_instances(path):
    if not path.is_file():
        fail(f"missing {path}")
    instances = {}
    with open(path, newline="") as source:
        rows = csv.reader(source, delimiter="\t")
        header = next(rows, [])
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path}: no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, row in enumerate(rows, 2):
            if len(row) != len(header):
                fail(f"{path}:{number}: {len(row)} fields where the header has {len(header)}")
            name, cell, *powers = (row[column] for column in index)
            try:
                instances[name] = (cell, *map(float, powers))
            except ValueError:
                fail(f"{path}:{number}: cannot read the powers {powers}")
    if not instances:
        fail(f"{path} holds no instances")
    return instances


def read_groups(path):
    if not path.is_file():
        fail(f"missing {path}")
    groups = {"clock": set(), "sequential": set()}
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "GROUP" and words[1] in groups:
            groups[words[1]].add(words[2])
        elif len(words) == 4 and words[0] == "CLOCK":
            continue
        elif words == ["SCRIPT", "FINISHED"]:
            finished = True
        else:
            fail(f"{path}:{number}: cannot read {line!r}")
    if not finished:
        fail(f"{path} does not end with SCRIPT FINISHED")
    return groups


def read_activity(path):
    if not path.is_file():
        fail(f"missing {path}")
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    activity = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            # The file ends with the loop that applies the values, which holds no figures.
            if line.startswith("foreach {objects setter}"):
                break
            match = pattern.fullmatch(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: cannot read {line.strip()!r}")
            try:
                activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: cannot read the figures in {line.strip()!r}")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_def(path):
    cells = {}
    nets = {}
    section = None
    pins = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = pins = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-" and len(words) >= 3:
                    cells[unescape(words[1])] = words[2]
                elif words[0] != "+":
                    fail(f"{path}:{number}: cannot read the component {line.strip()!r}")
            elif section == "NETS":
                if words[0] == "-":
                    pins = nets.setdefault(unescape(words[1]), [])
                    words = words[2:]
                elif words[0] != "(":
                    pins = None
                if pins is None:
                    continue
                index = 0
                while index < len(words) and words[index] not in ("+", ";"):
                    if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                        fail(f"{path}:{number}: cannot read the connections {line.strip()!r}")
                    pins.append((unescape(words[index + 1]), words[index + 2]))
                    index += 4
                if index < len(words):
                    pins = None
    if not cells or not nets:
        fail(f"{path} has no COMPONENTS or no NETS")
    return cells, nets


def pin_activity(activity, pin):
    if pin not in activity:
        fail(f"activity.tcl has no entry for {pin}")
    return activity[pin]


# CLOCK NETWORK

def clock_parents(cells, nets, tree, gates, registers):
    net_of = {}
    driver = {}
    ports = set()
    for net, pins in nets.items():
        for instance, pin in pins:
            net_of[instance, pin] = net
            if instance == "PIN":
                ports.add(net)
            elif (instance in tree and pin in ("X", "Y")) or (instance in gates and pin == "GCLK"):
                driver[net] = instance

    def source(instance, pin):
        net = net_of.get((instance, pin))
        if net is None:
            fail(f"{instance} ({cells[instance]}) has no net on pin {pin} in the DEF")
        if net in driver:
            return driver[net]
        if net in ports:
            port[instance] = net
            return None
        fail(f"clock net {net} of {instance} is driven by neither a clock tree cell, a clock gate nor a port")

    parent = {}
    port = {}
    for instance in tree:
        parent[instance] = source(instance, "A")
    for instance in gates:
        parent[instance] = source(instance, "CLK")
    for instance in registers:
        pin = next((pin for pin in ("CLK", "GATE", "GATE_N") if (instance, pin) in net_of), None)
        if pin is None:
            fail(f"register {instance} ({cells[instance]}) has no clock pin in the DEF")
        parent[instance] = source(instance, pin)
    return parent, port


def chain(parent, instance):
    above = []
    instance = parent[instance]
    while instance is not None:
        above.append(instance)
        instance = parent[instance]
    return above


# CLASSES

def is_spare(name):
    return re.fullmatch(r"spare_[a-z]+_\d+_\w+", name) is not None


def classify(name, cell, design):
    if is_spare(name):
        return "spare cells"
    if name in design.gates:
        return "clock gates"
    if name in design.tree:
        return "clock tree behind gates" if design.nearest_gate[name] else "clock tree not behind a gate"
    if name in design.registers:
        return "registers behind a gate" if design.nearest_gate[name] else "registers on the free clock"
    if cell.startswith("RM_IHPSG13_"):
        return "SRAMs"
    if not cell.startswith("sg13g2_"):
        return "partitions"
    if cell.startswith(("sg13g2_fill", "sg13g2_decap")):
        return "fillers"
    if cell.startswith("sg13g2_dlygate"):
        return "delay cells"
    if cell.startswith(("sg13g2_tie", "sg13g2_antenna")):
        return "other"
    return "combinational (incl. repair buffers)"


def analyse(folder):
    report = read_report(folder)
    figures = report["figures"]
    def_path = find_def(folder.absolute().parents[2], report)
    instances = read_instances(folder / "power/instances.tsv")
    groups = read_groups(folder / "power/clocks.log")
    activity = read_activity(folder / "activity/activity.tcl")
    cells, nets = read_def(def_path)
    if set(cells) != set(instances):
        extra = sorted(set(cells) ^ set(instances))
        fail(f"the DEF and instances.tsv differ in {len(extra)} instances, such as {extra[0]}")
    for group, names in groups.items():
        unknown = names - set(instances)
        if unknown:
            fail(f"clocks.log names {group} instances that are not in instances.tsv, such as {min(unknown)}")

    gates = {name for name, row in instances.items() if row[0].startswith("sg13g2_slgcp")}
    tree = groups["clock"] - gates
    # Spare flip-flops hang on the tree with open outputs, and the sign-off counts no register there.
    registers = {name for name in groups["sequential"] if instances[name][0].startswith("sg13g2_") and not is_spare(name)}
    if len(registers) != figures["registers"]:
        fail(f"{len(registers)} registers in clocks.log, where report.json says {figures['registers']}")
    odd = {instances[name][0] for name in tree if not re.match(r"sg13g2_(buf|inv)_", instances[name][0])}
    if odd:
        fail(f"clock tree cells that are not buffers or inverters: {', '.join(sorted(odd))}")
    parent, port = clock_parents(cells, nets, tree, gates, registers)
    nearest_gate = {name: next((above for above in chain(parent, name) if above in gates), None) for name in parent}
    clock = {name: port[([name] + chain(parent, name))[-1]] for name in parent}
    design = SimpleNamespace(
        folder=folder, report=report, figures=figures, def_path=def_path, instances=instances, activity=activity,
        gates=gates, tree=tree, registers=registers, parent=parent, nearest_gate=nearest_gate, clock=clock,
    )
    design.classes = {name: classify(name, row[0], design) for name, row in instances.items()}
    design.power = {name: row[4] for name, row in instances.items()}

    # A partition has no power of its own in instances.tsv. Its run's figure is part of
    # macro_power_mw, with the SRAMs', so the partitions share the remainder equally.
    design.partitions = sorted(name for name, group in design.classes.items() if group == "partitions")
    design.sram_watts = sum(design.power[name] for name, group in design.classes.items() if group == "SRAMs")
    design.partition_watts = figures["macro_power_mw"] / 1e3 - design.sram_watts
    if not design.partitions and abs(design.partition_watts) > 1e-3 * figures["macro_power_mw"] / 1e3 + 1e-9:
        fail(f"macro_power_mw {figures['macro_power_mw']:.4f} is not the SRAMs' {design.sram_watts * 1e3:.4f} mW")
    for name in design.partitions:
        design.power[name] = design.partition_watts / len(design.partitions)
    return design


def constant_power(design):
    constant = defaultdict(float)
    for name, group in design.classes.items():
        if group in CONSTANT_CLASSES:
            constant[group] += design.power[name]
    free = [name for name in design.registers if not design.nearest_gate[name]]
    reference = {}
    for name in free:
        if pin_activity(design.activity, f"{name}.D")[0] == 0:
            kind, internal = (design.instances[name][0], design.clock[name]), design.instances[name][1]
            low, number = reference.get(kind, (internal, 0))
            reference[kind] = (min(low, internal), number + 1)
    unreferenced = Counter()
    for name in free:
        kind = (design.instances[name][0], design.clock[name])
        if kind in reference:
            constant["registers on the free clock"] += min(reference[kind][0], design.power[name])
        else:
            unreferenced[kind] += 1
    return constant, reference, unreferenced


# TABLES

def print_header(design):
    folder, figures = design.folder, design.figures
    title = f"Power record of {design.report['top']}"
    print(".. Written by scripts/power_record.py from the sign-off's power run.")
    print()
    print(title)
    print("=" * len(title))
    print()
    print(f":report: {folder / 'report.json'} "
          f"(power_mw {figures['power_mw']:.3f}, workload_ns {figures['workload_ns']:.2f})")
    print(f":power: {folder / 'power/instances.tsv'}, {folder / 'power/clocks.log'}")
    print(f":activity: {folder / 'activity/activity.tcl'}")
    print(f":layout: {os.path.relpath(design.def_path)} (as listed in report.json)")
    print(f":sign-off groups: clock {figures['clock_power_mw']:.3f} mW, "
          f"sequential {figures['sequential_power_mw']:.3f} mW, "
          f"combinational {figures['combinational_power_mw']:.3f} mW, macro {figures['macro_power_mw']:.3f} mW")
    print()


def print_classes(design, count, by_class):
    figures = design.figures
    total = sum(by_class.values())
    rows = [[group, count[group], milliwatts(by_class[group])] for group in CLASSES if count[group]]
    rows.append(["total", sum(count.values()), milliwatts(total)])
    table("Power by class", ["class", "cells", "mW"], rows)
    others = Counter(design.instances[name][0] for name, group in design.classes.items() if group == "other")
    if others:
        print("Other holds " + ", ".join(f"``{cell}`` ({number})" for cell, number in sorted(others.items())) + ".")
    if design.partitions:
        share = design.partition_watts / len(design.partitions)
        print(f"Partitions take macro_power_mw {figures['macro_power_mw']:.3f} mW less the SRAMs' "
              f"{milliwatts(design.sram_watts)} mW, {milliwatts(share)} mW for each of {len(design.partitions)}.")
    deviation = total * 1e3 / figures["power_mw"] - 1
    print(f"The total is {deviation * 100:+.3f} % from report.json power_mw ({figures['power_mw']:.3f} mW).")
    print()
    if abs(deviation) > 0.005:
        fail(f"the classes add up to {milliwatts(total)} mW, more than 0.5 % from power_mw {figures['power_mw']:.3f}")


def print_units(design, count, by_class):
    own = f"{design.report['top']} (own logic)"
    units = {}
    for name in design.instances:
        parts = re.split(r"\.(?![^\[]*\])", name)
        depth = next((depth for depth, part in enumerate(parts[:-1]) if part.startswith("u_")), None)
        units[name] = own if depth is None else ".".join(parts[: depth + 1])
    for name in design.partitions:
        units[name] = name
    drives = defaultdict(set)
    for name in design.registers:
        for above in chain(design.parent, name):
            drives[above].add(units[name])
    for name in design.tree:
        units[name] = next(iter(drives[name])) if len(drives[name]) == 1 else "clock tree"

    shown = [group for group in CLASSES if count[group] and group != "fillers"]
    by_unit = defaultdict(lambda: defaultdict(float))
    for name, group in design.classes.items():
        by_unit[units[name]][group] += design.power[name]
    rows = []
    for unit in sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values())):
        rows.append([unit, *(milliwatts(by_unit[unit][group]) for group in shown),
                     milliwatts(sum(by_unit[unit].values()))])
    rows.append(["total", *(milliwatts(by_class[group]) for group in shown), milliwatts(sum(by_class.values()))])
    table("Power by unit (mW)", ["unit", *(CLASSES[group] for group in shown), "total"], rows)
    print("A unit is the hierarchy down to its first module instance (a name that begins ``u_``). "
          "Clock tree cells count under the unit whose registers they drive, or under ``clock tree`` "
          "where they drive those of more than one unit or none.")
    print()


def print_registers(design):
    groups = defaultdict(lambda: [0, 0.0, set()])
    for name in design.registers:
        path, _, leaf = re.sub(r"\$.*", "", name).rpartition(".")
        path = re.sub(r"\[\d+\]", "[*]", path)
        entry = groups[(path + "." if path else "") + re.sub(r"\[\d+\]", "", leaf)]
        entry[0] += 1
        entry[1] += design.power[name]
        gate = design.nearest_gate[name]
        entry[2].add(re.sub(r"\[\d+\]", "[*]", gate) if gate else "free")
    rows = [
        [group, number, milliwatts(watts), ", ".join(sorted(gates))]
        for group, (number, watts, gates) in sorted(groups.items(), key=lambda item: -item[1][1])
        if watts > 0.02e-3
    ]
    table("Register groups above 0.02 mW", ["register", "count", "mW", "clock gate"], rows)

    gated = [name for name in design.registers if design.nearest_gate[name]]
    register_watts = sum(design.power[name] for name in design.registers)
    gated_watts = sum(design.power[name] for name in gated)
    rows = [
        ["registers", len(design.registers), len(gated), f"{len(gated) / len(design.registers) * 100:.1f}"],
        ["register power (mW)", milliwatts(register_watts), milliwatts(gated_watts),
         f"{gated_watts / register_watts * 100:.1f}"],
    ]
    table("Registers behind a gate", ["measure", "all", "behind a gate", "%"], rows)


def print_gates(design):
    subtree = defaultdict(float)
    behind = defaultdict(list)
    for name in design.tree | design.registers:
        gate = design.nearest_gate[name]
        if gate and name in design.tree:
            subtree[gate] += design.power[name]
        elif gate:
            behind[gate].append(name)

    # Gates whose names differ only in their indices share a row.
    groups = defaultdict(list)
    for gate in design.gates:
        groups[re.sub(r"\[\d+\]", "[*]", gate)].append(gate)
    rows = []
    for pattern in sorted(groups):
        members = groups[pattern]
        duties = [pin_activity(design.activity, f"{gate}.GATE")[1] for gate in members]
        passed = [pin_activity(design.activity, f"{gate}.GCLK")[0] / pin_activity(design.activity, f"{gate}.CLK")[0]
                  for gate in members]
        registers = sum(len(behind[gate]) for gate in members)
        register_watts = sum(design.power[name] for gate in members for name in behind[gate])
        duty = f"{min(duties):.4f}" if max(duties) - min(duties) < 5e-5 else f"{min(duties):.4f} to {max(duties):.4f}"
        rows.append([pattern, len(members), registers, duty, f"{max(passed):.4f}",
                     milliwatts(sum(design.power[gate] for gate in members)),
                     milliwatts(sum(subtree[gate] for gate in members)), milliwatts(register_watts)])
    if not rows:
        return
    header = ["gate", "gates", "registers", "enable duty", "GCLK/CLK", "gates mW", "subtree mW", "registers mW"]
    table("Clock gates", header, rows)
    print("GCLK/CLK is the highest transition rate at a gated clock over that at the gate's clock input.")
    print()


def print_estimate(design, count, by_class):
    busy_pin = BUSY_PINS[design.report["top"]]
    busy = pin_activity(design.activity, busy_pin)[1]
    if busy <= 0:
        fail(f"{busy_pin} is never high in the workload")
    ratio = SPECIFIED_BUSY / busy
    constant, reference, unreferenced = constant_power(design)
    notes = [
        f"This is an estimate, not a sign-off figure. At the specification's operating point the processing is busy "
        f"for {SPECIFIED_BUSY:.4f} of the cycles (192 of 200 line periods, each with 2,048 of 2,400 cycles busy), "
        f"and in the workload for {busy:.4f}, the duty of ``{busy_pin}``. Power that is clocked every cycle whatever "
        f"the data is held constant. That is the clock tree not behind a gate, the clock gate cells, and the "
        f"clock-only power of each register on the free clock, taken as the lowest internal power among free "
        f"registers of the same cell and clock whose D pin never toggles in the workload. All other power is scaled by "
        f"{ratio:.4f}, the ratio of the two busy fractions."
    ]
    for (cell, clock), (low, number) in sorted(reference.items()):
        notes.append(f"The clock-only power of ``{cell}`` on ``{clock}`` is {low * 1e6:.3f} uW, "
                     f"the lowest of {number} such registers.")
    for (cell, clock), number in sorted(unreferenced.items()):
        notes.append(f"No free ``{cell}`` register on ``{clock}`` has a D pin that never toggles, "
                     f"so those {number} registers are scaled whole.")
    if design.partitions:
        # The constant share of a partition comes from its own record, so that folder must be there.
        # The partition's sign-off folder is POWER_SLICE_DIR (default: its cell's name), and must be
        # the one whose views the top's sign-off read.
        cell = design.instances[design.partitions[0]][0]
        partition_dir = os.environ.get("POWER_SLICE_DIR", cell)
        if f"build/{partition_dir}/views/{cell}.lef" not in design.report.get("inputs", {}):
            fail(f"the top's report.json lists no build/{partition_dir}/views/{cell}.lef")
        partition = analyse(design.folder.parent / partition_dir)
        partition_constant = sum(constant_power(partition)[0].values())
        expected = partition.figures["power_mw"] * len(design.partitions)
        if abs(expected / (design.partition_watts * 1e3) - 1) > 0.005:
            fail(f"{len(design.partitions)} times the power_mw of {cell} is not the partitions' part of macro_power_mw")
        constant["partitions"] = partition_constant * len(design.partitions)
        notes.append(f"Each partition holds {milliwatts(partition_constant)} mW constant, "
                     f"by the same split of its own record in {design.folder.parent / partition_dir}.")

    rows = []
    estimate_total = 0.0
    for group in CLASSES:
        if count[group] and group != "fillers":
            estimate = constant[group] + (by_class[group] - constant[group]) * ratio
            estimate_total += estimate
            rows.append([group, milliwatts(by_class[group]), milliwatts(constant[group]), milliwatts(estimate)])
    rows.append(["total", milliwatts(sum(by_class.values())), milliwatts(sum(constant.values())),
                 milliwatts(estimate_total)])
    header = ["class", "workload mW", "constant mW", "estimate mW"]
    table("Estimate at the operating point", header, rows, " ".join(notes))


def main():
    if len(sys.argv) != 2:
        fail("usage: power_record.py build/signoff/BLOCK")
    design = analyse(Path(sys.argv[1]))
    if design.report["top"] not in BUSY_PINS:
        fail(f"no busy signal is named for {design.report['top']}")
    count = Counter(design.classes.values())
    by_class = defaultdict(float)
    for name, group in design.classes.items():
        by_class[group] += design.power[name]

    print_header(design)
    print_classes(design, count, by_class)
    print_units(design, count, by_class)
    print_registers(design)
    print_gates(design)
    print_estimate(design, count, by_class)


if __name__ == "__main__":
    main()
