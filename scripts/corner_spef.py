import sys

# The flow's extraction rules are nominal only. Max RC (slow corner) and min RC (fast corner) take
# their capacitance times 1.12 and 0.88, as the sign-off does; resistance stays nominal.
CAPACITANCE_FACTORS = {"slow": 1.12, "typ": 1.0, "fast": 0.88}


def main():
    source, corner, target = sys.argv[1:4]
    factor = CAPACITANCE_FACTORS[corner]
    section = None
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            fields = line.split()
            if fields and fields[0].startswith("*"):
                section = fields[0]
                if section == "*D_NET":
                    fields[2] = f"{float(fields[2]) * factor:.6g}"
                    line = " ".join(fields) + "\n"
            elif section == "*CAP" and len(fields) in (3, 4):
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            out.write(line)


if __name__ == "__main__":
    main()
