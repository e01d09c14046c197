import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path


def markers(report):
    root = ElementTree.parse(report).getroot()
    counts = {}
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        counts[category] = counts.get(category, 0) + 1
    return counts


def main():
    run_dir = Path(sys.argv[1])
    reports = sorted(run_dir.glob("*.lyrdb"))
    decks = {report.stem.rsplit("_", 1)[-1] for report in reports}
    if "maximal" not in decks:
        print(f"FAIL no report of the extra rules in {run_dir}")
        sys.exit(1)
    total = 0
    for report in reports:
        counts = markers(report)
        total += sum(counts.values())
        print(f"drc {report.name}: {sum(counts.values())} markers")
        for category, count in sorted(counts.items()):
            print(f"  {category}: {count}")
    print(f"drc: {len(reports)} reports, {total} markers")
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
