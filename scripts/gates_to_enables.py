#!/usr/bin/env python3
import json
import sys

GATE_CELL = "sg13g2_slgcp_1"
WITH_ENABLE = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$sdff": "$sdffe", "$dffsr": "$dffsre"}


def net_bit(module, name):
    if name not in module["netnames"] or len(module["netnames"][name]["bits"]) != 1:
        sys.exit(f"no one-bit net {name}")
    return module["netnames"][name]["bits"][0]


def add_enable(cell, enable, cells, new_bit):
    if cell["type"] in WITH_ENABLE:
        cell["type"] = WITH_ENABLE[cell["type"]]
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["EN"] = [enable]
        return None
    if cell["type"] in WITH_ENABLE.values():
        if int(cell["parameters"]["EN_POLARITY"], 2) != 1:
            return "an enable of low polarity"
        both = new_bit()
        cells[f"$both_enables${both}"] = {
            "hide_name": 1,
            "type": "$and",
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": cell["connections"]["EN"], "B": [enable], "Y": [both]},
        }
        cell["connections"]["EN"] = [both]
        return None
    return f"{cell['type']} has no enabled form here"


def main(source, target, divided):
    design = json.load(open(source))
    tops = [name for name, module in design["modules"].items()
            if module.get("attributes", {}).get("top") not in (None, 0, "0", "00000000000000000000000000000000")]
    if len(tops) != 1:
        sys.exit(f"expected one top module, found {tops}")
    module = design["modules"][tops[0]]
    cells = module["cells"]

    last_bit = [1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))]

    def new_bit():
        last_bit[0] += 1
        return last_bit[0]

    gates = {name: cell for name, cell in cells.items() if cell["type"] == GATE_CELL}
    by_gated_clock = {}
    for name, cell in gates.items():
        by_gated_clock[cell["connections"]["GCLK"][0]] = name

    # The latch of a gate is open while the clock is low, so each rising edge passes GATE | SCE as
    # it was just before the edge. A register with that enable on the free clock does the same, and
    # the formal engines, which give every register one clock, then see the gating.
    moved = 0
    enables = {}
    for name, gate in gates.items():
        enable = new_bit()
        cells[f"$gate_enable${name}"] = {
            "hide_name": 1,
            "type": "$or",
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": gate["connections"]["GATE"], "B": gate["connections"]["SCE"], "Y": [enable]},
        }
        module["netnames"][f"{name}.enable_sampled"] = {"hide_name": 0, "bits": [enable], "attributes": {}}
        enables[name] = enable

    for name, cell in list(cells.items()):
        clock = cell.get("connections", {}).get("CLK")
        if not clock or clock[0] not in by_gated_clock:
            continue
        gate_name = by_gated_clock[clock[0]]
        problem = add_enable(cell, enables[gate_name], cells, new_bit)
        if problem:
            sys.exit(f"{name} behind gate {gate_name}: {problem}")
        cell["connections"]["CLK"] = gates[gate_name]["connections"]["CLK"]
        moved += 1

    for name in gates:
        del cells[name]
    for name, cell in cells.items():
        for port, bits in cell.get("connections", {}).items():
            if any(bit in by_gated_clock for bit in bits):
                sys.exit(f"{name}: port {port} still reads a gated clock")

    # A divided clock becomes the fast clock with an enable in the cycles that end on its edges.
    divided_moved = 0
    for clock_name, fast_name, enable_name in divided:
        clock = net_bit(module, clock_name)
        fast = net_bit(module, fast_name)
        enable = net_bit(module, enable_name)
        for name, cell in list(cells.items()):
            if cell.get("connections", {}).get("CLK") != [clock]:
                continue
            problem = add_enable(cell, enable, cells, new_bit)
            if problem:
                sys.exit(f"{name} on {clock_name}: {problem}")
            cell["connections"]["CLK"] = [fast]
            divided_moved += 1
        for name, cell in cells.items():
            for port, bits in cell.get("connections", {}).items():
                if clock in bits:
                    sys.exit(f"{name}: port {port} still reads {clock_name}")

    clocks = {tuple(cell["connections"]["CLK"]) for cell in cells.values() if "CLK" in cell.get("connections", {})}
    if len(clocks) > 1:
        sys.exit(f"registers remain on {len(clocks)} clocks")

    json.dump(design, open(target, "w"))
    print(f"{len(gates)} clock gates, {moved} registers given their enables, {divided_moved} moved to the fast clock")


if __name__ == "__main__":
    arguments = sys.argv[1:]
    divided = []
    while arguments and arguments[0] == "--divided":
        divided.append(tuple(arguments[1].split(",")))
        arguments = arguments[2:]
    if len(arguments) != 2 or any(len(entry) != 3 for entry in divided):
        sys.exit("usage: gates_to_enables.py [--divided CLOCK,FAST_CLOCK,ENABLE]... SOURCE.json TARGET.json")
    main(arguments[0], arguments[1], divided)
