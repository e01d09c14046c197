import re
import sys

# A Liberty timing view from standard input with the late clock-to-output delays of pin out_valid
# (the rising_edge group without an sdf_cond) scaled by 1.3.
PIN = "out_valid"
FACTOR = 1.3

lines = sys.stdin.readlines()
start = next(n for n, line in enumerate(lines) if line.strip() == f'pin("{PIN}") {{')
depth = 0
group = []
for n in range(start, len(lines)):
    depth += lines[n].count("{") - lines[n].count("}")
    if depth == 2 and lines[n].strip() == "timing() {":
        group = [n]
    elif group and depth == 1:
        text = "".join(lines[group[0]:n + 1])
        if "timing_type : rising_edge;" in text and "sdf_cond" not in text:
            table = None
            for k in range(group[0], n + 1):
                table = re.match(r"\s*(\w+)\(", lines[k]).group(1) if "{" in lines[k] else table
                if table in ("cell_rise", "cell_fall") and '"' in lines[k]:
                    lines[k] = re.sub(r'"[^"]*"', lambda quoted: '"' + ",".join(
                        f"{float(value) * FACTOR:.5f}" for value in quoted.group().strip('"').split(",")) + '"', lines[k])
        group = []
    if depth == 0:
        break
sys.stdout.write("".join(lines))
