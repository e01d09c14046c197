import sys

# A LEF abstract from standard input with every shape of the pin named on the command line moved
# 0.5 um north.
SHIFT_UM = 0.5

pin = sys.argv[1]
inside = False
moved = 0
for line in sys.stdin:
    fields = line.split()
    if fields[:2] == ["PIN", pin]:
        inside = True
    elif fields[:2] == ["END", pin]:
        inside = False
    elif inside and fields[:1] == ["RECT"]:
        x1, y1, x2, y2 = (float(value) for value in fields[1:5])
        line = f"        RECT  {x1:g} {y1 + SHIFT_UM:g} {x2:g} {y2 + SHIFT_UM:g} ;\n"
        moved += 1
    sys.stdout.write(line)
if not moved:
    sys.exit(f"lef_pin_moved: pin {pin} has no shape")
