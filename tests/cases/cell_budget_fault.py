# Copies a level's sign-off report and DEF into a scratch tree with 200 delay cells added, which the
# cell budget must refuse.
import hashlib
import json
import sys
from pathlib import Path

source = Path(sys.argv[1])
scratch = Path(sys.argv[2])
report = json.loads((source / "report.json").read_text())
top = report["top"]
name = f"build/{top}/final.def"

lines = (source.absolute().parents[2] / name).read_text().splitlines(keepends=True)
start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS"))
count = int(lines[start].split()[1])
extra = [f"    - hold_fault_{index} sg13g2_dlygate4sd3_1 + PLACED ( 0 0 ) N ;\n" for index in range(200)]
lines[start] = f"COMPONENTS {count + len(extra)} ;\n"
lines[start + 1:start + 1] = extra
text = "".join(lines)

folder = scratch / "build" / "signoff" / top
folder.mkdir(parents=True, exist_ok=True)
layout = scratch / name
layout.parent.mkdir(parents=True, exist_ok=True)
layout.write_text(text)
report["inputs"][name] = hashlib.sha256(text.encode()).hexdigest()
report["figures"]["placed_cells"] += len(extra)
(folder / "report.json").write_text(json.dumps(report))
print(folder)
