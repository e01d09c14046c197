# Writes a copy of a level's DEF without the MUX2 spares of one region and with one spare input
# left open, which the spare report must refuse.
import re
import sys

source, target, region = sys.argv[1:4]
text = open(source).read()
removed = re.compile(rf"spare_{region}_\d+_mux2")

head, rest = text.split("\nCOMPONENTS ", 1)
count, rest = rest.split(" ;\n", 1)
components, tail = rest.split("END COMPONENTS", 1)
lines = components.splitlines(keepends=True)
kept = [line for line in lines if not (line.lstrip().startswith("- ") and removed.fullmatch(line.split()[1]))]
if len(kept) == len(lines):
    sys.exit(f"spare_fault: {source} has no MUX2 spares in region {region}")
count = int(count) - (len(lines) - len(kept))

head_nets, nets = tail.split("\nNETS ", 1)
nets, after = nets.split("END NETS", 1)
nets = re.sub(rf"\(\s*{removed.pattern}\s+\w+\s*\)\s?", "", nets)
nets, opened = re.subn(r"\(\s*spare_write_0_nand2\s+B\s*\)\s?", "", nets)
if opened != 1:
    sys.exit(f"spare_fault: {source} has no input B on spare_write_0_nand2")

with open(target, "w") as output:
    output.write(f"{head}\nCOMPONENTS {count} ;\n{''.join(kept)}END COMPONENTS{head_nets}\nNETS {nets}END NETS{after}")
print(f"{len(lines) - len(kept)} MUX2 spares of region {region} removed, spare_write_0_nand2/B opened")
