import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path


def markers(report):
    root = ElementTree.parse(report).getroot()
    counts = {}
    cells = {}
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        counts[category] = counts.get(category, 0) + 1
        cells.setdefault(category, set()).add(item.findtext("cell", ""))
    return counts, cells


def main():
    run_dir = Path(sys.argv[1])
    reports = sorted(run_dir.glob("*_full.lyrdb"))
    run_log = run_dir / "run.log"
    if len(reports) != 1 or not run_log.exists():
        print(f"FAIL {run_dir} holds {len(reports)} merged reports and {'a' if run_log.exists() else 'no'} run log")
        sys.exit(1)

    # EXTRA RULES
    found = re.search(r"Number of DRC errors for maximum rule set: (\d+)", run_log.read_text())
    if not found:
        print(f"FAIL {run_log.name} does not say how many markers the extra rules found")
        sys.exit(1)
    print(f"drc extra rules: {found.group(1)} markers")

    # ALL RULES
    counts, cells = markers(reports[0])
    for category, count in sorted(counts.items()):
        print(f"drc {category}: {count} markers in {', '.join(sorted(cells[category]))}")
    total = sum(counts.values())
    print(f"drc: {total} markers in {reports[0].name}")
    sys.exit(1 if total or int(found.group(1)) else 0)


if __name__ == "__main__":
    main()
