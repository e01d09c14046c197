import hashlib
import json
import os
import re
import sys
from collections import Counter
from pathlib import Path

FIGURES = ("placed_cells", "synth_cells", "logic_cells", "registers")
REPAIR_PREFIXES = (
    "rebuffer", "split", "buffer", "input", "output", "max_cap", "max_length", "fanout", "load_slew", "wire",
)
ADDED_CLASSES = (
    "spare cells",
    "clock tree buffers and inverters",
    "clock gates",
    "scan (lockup latches, stitching)",
    "repair buffers",
    "logic remapped in the layout flow",
    "hold and delay cells",
    "tie cells",
    "antenna cells",
    "other",
)
INSTANCE = re.compile(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*(?:\.\w+\s*\([^()]*\)\s*,?\s*)*\)")
DECLARATIONS = ("module", "input", "output", "inout", "wire", "assign")


def fail(message):
    sys.exit(f"cell_accounting: {message}")


def table(title, header, rows):
    print(title)
    print("-" * len(title))
    print()
    cells = [[str(value) for value in row] for row in [header, *rows]]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    numeric = [all(row[column].isdigit() for row in cells[1:]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        padded = [value.rjust(width) if right else value.ljust(width)
                  for value, width, right in zip(row, widths, numeric)]
        return "  ".join(padded).rstrip()

    print("\n".join([rule, line(cells[0]), rule, *map(line, cells[1:]), rule]))
    print()


# INPUTS

def listed_input(root, report, name):
    if name not in report.get("inputs", {}):
        fail(f"report.json lists no input {name}")
    path = root / name
    if not path.is_file():
        fail(f"missing {path}")
    if hashlib.sha256(path.read_bytes()).hexdigest() != report["inputs"][name]:
        fail(f"{path} differs from the one that sign-off read")
    return path


def read_components(path):
    cells = {}
    section = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                section = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif section and words[:1] == ["-"] and len(words) >= 3:
                cells[re.sub(r"\\(.)", r"\1", words[1])] = words[2]
            elif section and words[:1] != ["+"]:
                fail(f"{path}:{number}: cannot read the component {line.strip()!r}")
    if not cells:
        fail(f"{path} has no COMPONENTS")
    return cells


def read_netlist(path):
    # Comments keep their line breaks, so that line numbers hold.
    text = re.sub(r"/\*.*?\*/|//[^\n]*", lambda comment: "\n" * comment[0].count("\n"), path.read_text(), flags=re.S)
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        fail(f"{path} does not hold exactly one module")
    cells = {}
    line = 1
    for statement in text.split(";"):
        leading = statement[: len(statement) - len(statement.lstrip())]
        start = line + leading.count("\n")
        line += statement.count("\n")
        statement = statement.strip()
        if not statement or statement == "endmodule" or statement.split()[0] in DECLARATIONS:
            continue
        match = INSTANCE.fullmatch(statement)
        if not match:
            fail(f"{path}:{start}: cannot read the statement {' '.join(statement.split())[:100]!r}")
        cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        fail(f"{path} holds no cells")
    return cells


# CLASSES

def is_macro(cell):
    return not cell.startswith("sg13g2_")


def is_filler(cell):
    return cell.startswith(("sg13g2_fill", "sg13g2_decap"))


def is_spare(name):
    return re.fullmatch(r"spare_[a-z]+_\d+_\w+", name) is not None


def added_class(name, cell):
    leaf = name.rsplit(".", 1)[-1]
    if is_spare(name):
        return "spare cells"
    if cell.startswith("sg13g2_tie"):
        return "tie cells"
    if cell.startswith("sg13g2_antenna"):
        return "antenna cells"
    if cell.startswith("sg13g2_dlygate") or leaf.startswith("hold"):
        return "hold and delay cells"
    if cell.startswith("sg13g2_slgcp"):
        return "clock gates"
    # The flow names the buffers that delay a clock at its port after the clock (clk_axi_delay_0).
    if leaf.startswith(("clkbuf_", "clkload")) or re.fullmatch(r"clk\w*_delay_\d+", name):
        return "clock tree buffers and inverters"
    if re.match(r"sg13g2_dl(hq|hr|hrq|lr)", cell) or re.search(r"scan|lockup|__plain", name):
        return "scan (lockup latches, stitching)"
    if leaf.startswith(REPAIR_PREFIXES):
        return "repair buffers"
    if leaf.startswith("remap"):
        return "logic remapped in the layout flow"
    return "other"


def removed_class(cell):
    if cell.startswith(("sg13g2_buf", "sg13g2_inv")):
        return "buffers and inverters"
    if cell.startswith("sg13g2_tie"):
        return "tie cells"
    if re.match(r"sg13g2_s?df", cell):
        return "flip-flops"
    return "logic"


def main():
    if len(sys.argv) != 2:
        fail("usage: cell_accounting.py build/signoff/BLOCK")
    folder = Path(sys.argv[1])
    root = folder.absolute().parents[2]
    report_path = folder / "report.json"
    if not report_path.is_file():
        fail(f"missing {report_path}")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{report_path}: {error}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing or "top" not in report:
        fail(f"{report_path} has no {', '.join(missing) or 'top'}")
    top = report["top"]
    # The configuration's name gives the build folders, so that an ECO'd top finds its own.
    name = report.get("name", top)
    def_path = listed_input(root, report, f"build/{name}/final.def")
    netlist_path = listed_input(root, report, f"build/synth-{name}/netlist.v")
    layout = read_components(def_path)
    synthesis = read_netlist(netlist_path)

    # COUNTS
    placed = {name: cell for name, cell in layout.items() if not is_filler(cell) and not is_macro(cell)}
    synthesized = {name: cell for name, cell in synthesis.items() if not is_macro(cell)}
    if len(placed) != figures["placed_cells"]:
        fail(f"{len(placed)} DEF cells are neither fillers nor macros, where placed_cells is {figures['placed_cells']}")
    if len(synthesized) != figures["synth_cells"]:
        fail(f"{len(synthesized)} netlist cells are not macros, where synth_cells is {figures['synth_cells']}")
    logic = sum(not cell.startswith(("sg13g2_buf", "sg13g2_tie")) for cell in synthesized.values())
    registers = sum(bool(re.match(r"sg13g2_s?df", cell)) for cell in synthesized.values())
    if logic != figures["logic_cells"] or registers != figures["registers"]:
        fail(f"{logic} logic cells and {registers} flip-flops in the netlist, "
             f"where report.json has {figures['logic_cells']} and {figures['registers']}")

    title = f"Cell accounting of {top}"
    print(".. Written by scripts/cell_accounting.py from the sign-off's report and layout.")
    print()
    print(title)
    print("=" * len(title))
    print()
    print(f":report: {report_path}")
    print(f":layout: {os.path.relpath(def_path)} (as listed in report.json)")
    print(f":synthesis: {os.path.relpath(netlist_path)} (as listed in report.json)")
    print()
    fillers = sum(map(is_filler, layout.values()))
    macros = sum(map(is_macro, layout.values()))
    rows = [
        ["placed_cells", figures["placed_cells"], len(placed),
         f"DEF components ({len(layout)}) less fillers ({fillers}) and macros ({macros})"],
        ["synth_cells", figures["synth_cells"], len(synthesized),
         f"netlist cells ({len(synthesis)}) less macros ({len(synthesis) - len(synthesized)})"],
        ["logic_cells", figures["logic_cells"], logic, "synth_cells less buffers and tie cells"],
        ["registers", figures["registers"], registers, "flip-flops in the netlist"],
    ]
    table("Counts", ["figure", "report.json", "counted", "counted as"], rows)
    diodes = sum(cell.startswith("sg13g2_antenna") for cell in placed.values())
    ties = sum(cell.startswith("sg13g2_tie") for cell in placed.values())
    taps = sum("tap" in cell.lower() or name.lower().startswith("tap") for name, cell in layout.items())
    print(f"placed_cells leaves out fillers and macros (SRAMs and partitions) and counts the {diodes} antenna diodes "
          f"and {ties} tie cells. The layout holds {taps} tap cells.")
    print()

    # MATCHING
    added = {name: cell for name, cell in placed.items() if name not in synthesized}
    removed = {name: cell for name, cell in synthesized.items() if name not in placed}
    kept = [name for name in placed if name in synthesized]
    scan = sum(synthesized[name] != placed[name] and placed[name].startswith("sg13g2_sdf") for name in kept)
    resized = sum(synthesized[name] != placed[name] for name in kept) - scan
    print(
        "Cells are matched by instance name, with the DEF's escapes taken out. "
        f"{len(kept)} synthesis cells keep their names in the layout, {scan} of them flip-flops replaced in place by "
        f"their scan twins and {resized} others resized. These count as neither added nor removed."
    )
    print()

    counts = Counter(added_class(name, cell) for name, cell in added.items())
    rows = [[group, counts[group]] for group in ADDED_CLASSES]
    rows.append(["added in all", len(added)])
    table("Cells added after synthesis", ["class", "cells"], rows)
    prefixes = Counter(re.sub(r"\d+(_\d+)?$", "", name.rsplit(".", 1)[-1]) for name, cell in added.items()
                       if added_class(name, cell) == "other")
    if prefixes:
        print("Other holds " + ", ".join(f"``{prefix}`` ({number})" for prefix, number in prefixes.most_common()) + ".")
        print()

    counts = Counter(map(removed_class, removed.values()))
    rows = [[group, number] for group, number in sorted(counts.items(), key=lambda item: -item[1])]
    rows.append(["removed in all", len(removed)])
    table("Synthesis cells not in the layout", ["class", "cells"], rows)

    # BALANCE
    difference = figures["placed_cells"] - figures["synth_cells"]
    if difference != len(added) - len(removed):
        fail(f"placed - synth = {difference}, but added - removed = {len(added)} - {len(removed)}")
    print(f"placed_cells - synth_cells = {figures['placed_cells']} - {figures['synth_cells']} = {difference}, "
          f"and added - removed = {len(added)} - {len(removed)} = {len(added) - len(removed)}.")


if __name__ == "__main__":
    main()
