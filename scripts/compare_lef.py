import sys
from collections import Counter

# Antenna figures follow the routing inside the macro and are left out.
HEADER = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS")
MACRO_KEYS = ("CLASS", "FOREIGN", "SYMMETRY", "SITE")
PIN_KEYS = ("DIRECTION", "USE", "SHAPE")


class ParseError(Exception):
    pass


def read_lef(path):
    macro = {"pins": {}, "obstructions": set(), "units": 1000}
    pin = None
    section = None
    layer = None
    for number, line in enumerate(open(path), 1):
        fields = line.replace(";", " ; ").split()
        if not fields or fields[0].startswith("#"):
            continue
        head = fields[0]
        if head in HEADER or head.startswith("ANTENNA") or fields in (["END", "UNITS"], ["END", "LIBRARY"]):
            continue
        if head in MACRO_KEYS and section is None:
            macro[head.lower()] = " ".join(fields[1:-1])
        elif head == "DATABASE" and fields[1] == "MICRONS":
            macro["units"] = int(fields[2])
        elif head == "MACRO" and "name" not in macro:
            macro["name"] = fields[1]
        elif head == "SIZE" and fields[2] == "BY":
            macro["size"] = (float(fields[1]), float(fields[3]))
        elif head == "ORIGIN":
            macro["origin"] = (float(fields[1]), float(fields[2]))
        elif head == "PIN" and section is None:
            pin = macro["pins"].setdefault(fields[1], {"name": fields[1], "shapes": Counter()})
            section = "pin"
        elif head in PIN_KEYS and section == "pin":
            pin[head.lower()] = " ".join(fields[1:-1])
        elif head == "PORT" and section == "pin":
            layer = None
        elif head == "OBS" and section is None:
            section = "obstructions"
            layer = None
        elif head == "LAYER" and fields[2:] == [";"] and section:
            layer = fields[1]
            if section == "obstructions":
                macro["obstructions"].add(layer)
        elif head == "RECT" and layer and fields[5:] == [";"] and section == "pin":
            grid = macro["units"]
            rectangle = tuple(round(float(value) * grid) for value in fields[1:5])
            pin["shapes"][(layer, rectangle)] += 1
        elif head == "RECT" and layer and fields[5:] == [";"] and section == "obstructions":
            continue
        elif fields == ["END"]:
            layer = None
            section = None if section == "obstructions" else section
        elif head == "END" and section == "pin" and fields[1:] == [pin["name"]]:
            section = None
        elif head == "END" and fields[1:] == [macro.get("name")]:
            section = None
        else:
            raise ParseError(f"{path} line {number}: unparsed line: {line.strip()}")
    if "name" not in macro or "size" not in macro:
        raise ParseError(f"{path}: no MACRO or no SIZE")
    return macro


def rectangle_text(layer, rectangle, grid):
    return f"{layer} " + " ".join(f"{value / grid:g}" for value in rectangle)


def compare(reference, other):
    faults = []
    for key in ("name", "class", "foreign", "symmetry", "site", "units", "size", "origin"):
        if reference.get(key) != other.get(key):
            faults.append(f"outline: {key} {reference.get(key)} against {other.get(key)}")
    for name in sorted(set(reference["pins"]) - set(other["pins"])):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(other["pins"]) - set(reference["pins"])):
        faults.append(f"pin {name} is not in the reference")
    grid = reference["units"]
    for name in sorted(set(reference["pins"]) & set(other["pins"])):
        first, second = reference["pins"][name], other["pins"][name]
        for key in ("direction", "use", "shape"):
            if first.get(key) != second.get(key):
                faults.append(f"pin {name}: {key} {first.get(key)} against {second.get(key)}")
        for shape in sorted((first["shapes"] - second["shapes"]).elements()):
            faults.append(f"pin {name}: shape {rectangle_text(*shape, grid)} is missing")
        for shape in sorted((second["shapes"] - first["shapes"]).elements()):
            faults.append(f"pin {name}: shape {rectangle_text(*shape, grid)} is not in the reference")
    if reference["obstructions"] != other["obstructions"]:
        faults.append(f"obstructions on {' '.join(sorted(reference['obstructions']))} "
                      f"against {' '.join(sorted(other['obstructions']))}")
    return faults


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_lef.py REFERENCE.lef OTHER.lef")
    try:
        reference, other = (read_lef(path) for path in sys.argv[1:3])
    except (ParseError, OSError, ValueError, IndexError) as error:
        print(f"FAIL {type(error).__name__}: {error}")
        print("LEF COMPARE FAIL")
        sys.exit(1)
    faults = compare(reference, other)
    shapes = sum(sum(pin["shapes"].values()) for pin in reference["pins"].values())
    width, height = reference["size"]
    print(f"lef compare {reference['name']}: {sys.argv[2]} against {sys.argv[1]}, size {width:g} by {height:g} um, "
          f"{len(reference['pins'])} pins with {shapes} shapes, obstructions on {' '.join(sorted(reference['obstructions']))}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"LEF COMPARE {'FAIL' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
