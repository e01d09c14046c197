import sys

# A LEF abstract from standard input with every shape of pin out_valid moved 0.5 um north along its edge.
PIN = "out_valid"
SHIFT_UM = 0.5

inside = False
for line in sys.stdin:
    fields = line.split()
    if fields[:2] == ["PIN", PIN]:
        inside = True
    elif fields[:2] == ["END", PIN]:
        inside = False
    elif inside and fields[:1] == ["RECT"]:
        x1, y1, x2, y2 = (float(value) for value in fields[1:5])
        line = f"        RECT  {x1:g} {y1 + SHIFT_UM:g} {x2:g} {y2 + SHIFT_UM:g} ;\n"
    sys.stdout.write(line)
