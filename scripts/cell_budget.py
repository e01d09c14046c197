import argparse
import json
import sys
from pathlib import Path

from cell_accounting import added_class, is_filler, is_macro, is_spare, listed_input, read_components


def fail(message):
    sys.exit(f"cell_budget: {message}")


def read_level(folder):
    folder = Path(folder)
    report_path = folder / "report.json"
    if not report_path.is_file():
        fail(f"missing {report_path}")
    report = json.loads(report_path.read_text())
    top = report.get("top")
    placed_figure = report.get("figures", {}).get("placed_cells")
    if top is None or placed_figure is None:
        fail(f"{report_path} has no top or no placed_cells")
    # The DEF in the folder of the cell's name where the report lists it, else the one in the folder of the
    # configuration's name, as for a level of another speed grade.
    names = [f"build/{top}/final.def", f"build/{report.get('name', top)}/final.def"]
    name = next((name for name in names if name in report.get("inputs", {})), names[0])
    layout = read_components(listed_input(folder.absolute().parents[2], report, name))
    placed = {name: cell for name, cell in layout.items() if not is_filler(cell) and not is_macro(cell)}
    if len(placed) != placed_figure:
        fail(f"{len(placed)} DEF cells are neither fillers nor macros, where placed_cells is {placed_figure}")
    spares = sum(map(is_spare, placed))
    delay = sum(added_class(name, cell) == "hold and delay cells" for name, cell in placed.items())
    return top, layout, len(placed) - spares, delay, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("partition", help="sign-off folder of the partition")
    parser.add_argument("top", help="sign-off folder of the top")
    parser.add_argument("--placed-max", type=int, required=True)
    parser.add_argument("--delay-max", type=int, required=True)
    arguments = parser.parse_args()

    partition, _, partition_placed, partition_delay, partition_spares = read_level(arguments.partition)
    top, top_layout, top_placed, top_delay, top_spares = read_level(arguments.top)
    copies = sum(cell == partition for cell in top_layout.values())
    if copies == 0:
        fail(f"the top {top} holds no {partition}")

    placed = top_placed + copies * partition_placed
    delay = top_delay + copies * partition_delay
    spares = top_spares + copies * partition_spares
    print(f"{partition}: {partition_placed} placed cells, {partition_delay} delay cells, {copies} copies")
    print(f"{top}: {top_placed} placed cells, {top_delay} delay cells")
    print(f"whole design: {placed} placed cells (at most {arguments.placed_max}), "
          f"{delay} delay cells (at most {arguments.delay_max})")
    print(f"spare cells, outside the placed cells: {partition_spares} in {partition}, {top_spares} in {top}, "
          f"{spares} in the whole design")
    faults = []
    if placed > arguments.placed_max:
        faults.append(f"{placed - arguments.placed_max} placed cells over")
    if delay > arguments.delay_max:
        faults.append(f"{delay - arguments.delay_max} delay cells over")
    if faults:
        fail(", ".join(faults))
    print("CELL BUDGET PASS")


if __name__ == "__main__":
    main()
