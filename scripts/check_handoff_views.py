import re
import sys

TIME_TOLERANCE_NS = 0.010
TIME_TOLERANCE_SHARE = 0.05
POSITION_TOLERANCE_UM = 0.01

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


class ParseError(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(r'[ \t\r\n]+|\\[ \t]*\r?\n|/\*.*?\*/|"[^"]*"|[(){}:;,]|[^ \t\r\n(){}:;,"\\]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def liberty_tokens(path):
    text = open(path).read()
    tokens = []
    position = 0
    line = 1
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group()
        if not (token.isspace() or token.startswith("/*") or token.startswith("\\")):
            tokens.append((token, line))
        line += token.count("\n")
    if position != len(text):
        raise ParseError(f"{path} line {line}: unparsed text")
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(path) + [("", 0)]
    index = 0

    def expect(token):
        nonlocal index
        if tokens[index][0] != token:
            raise ParseError(f"{path} line {tokens[index][1]}: '{token}' expected, not '{tokens[index][0]}'")
        index += 1

    def body(group):
        nonlocal index
        while tokens[index][0] not in ("}", ""):
            name = tokens[index][0]
            index += 1
            if tokens[index][0] == ":":
                group.attributes[name] = tokens[index + 1][0].strip('"')
                index += 2
                expect(";")
                continue
            expect("(")
            args = []
            while tokens[index][0] != ")":
                if tokens[index][0] in ("", "{", "}", ";", ":"):
                    expect(")")
                args.append(tokens[index][0].strip('"'))
                index += 1
                if tokens[index][0] == ",":
                    index += 1
            index += 1
            if tokens[index][0] == "{":
                index += 1
                child = Group(name, args)
                body(child)
                expect("}")
                group.groups.append(child)
            else:
                expect(";")
                group.attributes[name] = args

    root = Group("", [])
    body(root)
    expect("")
    if [group.kind for group in root.groups] != ["library"]:
        raise ParseError(f"{path}: one library group expected")
    return root.groups[0]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        if group.args == ["scalar"]:
            self.variables = []
        elif template and "variable_3" not in template.attributes:
            self.variables = [template.attributes[f"variable_{n}"] for n in (1, 2) if f"variable_{n}" in template.attributes]
        else:
            raise ParseError(f"table {group.kind} of template {' '.join(group.args)} is not read here")
        self.axes = []
        for n in range(1, len(self.variables) + 1):
            index = group.attributes.get(f"index_{n}") or template.attributes.get(f"index_{n}")
            if not index:
                raise ParseError(f"table {group.kind} of template {group.args[0]} has no index_{n}")
            self.axes.append([float(value) for value in index[0].split(",")])
        self.values = [[float(value) for value in row.split(",")] for row in group.attributes["values"]]
        rows, columns = ([[0.0], [0.0]] + self.axes)[-2:]
        if len(self.values) != len(rows) or any(len(row) != len(columns) for row in self.values):
            raise ParseError(f"table {group.kind} does not fit its indexes")

    def lookup(self, point):
        # Linear between the index points and beyond the ends, as the timer does.
        def place(axis, value):
            if len(axis) == 1:
                return 0, 0.0
            lower = max(0, min(len(axis) - 2, sum(1 for entry in axis if entry <= value) - 1))
            return lower, (value - axis[lower]) / (axis[lower + 1] - axis[lower])

        rows, columns = ([[0.0], [0.0]] + self.axes)[-2:]
        row_point, column_point = ([0.0, 0.0] + [point[variable] for variable in self.variables])[-2:]
        row, row_share = place(rows, row_point)
        column, column_share = place(columns, column_point)

        def value(r, c):
            return self.values[min(r, len(rows) - 1)][min(c, len(columns) - 1)]

        near = value(row, column) + column_share * (value(row, column + 1) - value(row, column))
        far = value(row + 1, column) + column_share * (value(row + 1, column + 1) - value(row + 1, column))
        return near + row_share * (far - near)


CHECK_TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}
DELAY_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
CLOCK_PIN_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


def liberty_arcs(path):
    library = parse_liberty(path)
    templates = {group.args[0]: group for group in library.groups if group.kind == "lu_table_template"}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ParseError(f"{path}: {len(cells)} cells, not one")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            if any(child.kind == "timing" for child in group.groups):
                raise ParseError(f"{path}: bus {group.args[0]} has timing groups of its own")
            pins += [child for child in group.groups if child.kind == "pin"]
    arcs = {}
    capacitances = {}
    clock_pin_groups = 0
    for pin in pins:
        name = pin.args[0]
        capacitance = pin.attributes.get("capacitance", "0")
        capacitances[name] = {edge: float(pin.attributes.get(f"{edge}_capacitance", capacitance)) for edge in ("rise", "fall")}
        for timing in (group for group in pin.groups if group.kind == "timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            if timing_type in CLOCK_PIN_TYPES:
                clock_pin_groups += 1
                continue
            if timing_type in ("setup_rising", "hold_rising"):
                kind, tables = timing_type, CHECK_TABLES
            elif timing_type == "rising_edge":
                # The model keeps early times in the groups with an sdf_cond.
                kind, tables = timing_type + ("_min" if "sdf_cond" in timing.attributes else "_max"), DELAY_TABLES
            else:
                fail(f"{name} has a {timing_type} arc, which this check does not compare")
                continue
            for table in (group for group in timing.groups if group.kind in tables):
                key = (name, timing.attributes.get("related_pin"), kind, tables[table.kind])
                if key in arcs:
                    fail(f"{' '.join(map(str, key))} stands twice in {path}")
                arcs[key] = Table(table, templates)
    return arcs, capacitances, clock_pin_groups


# STATIC TIMING RECORDS
def timing_records(path, label):
    arcs, slews, loads = {}, {}, {}
    ended = False
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        try:
            if fields[0] == "arc" and len(fields) == 6:
                arcs[tuple(fields[1:5])] = float(fields[5])
            elif fields[0] == "slew" and len(fields) == 5:
                slews[tuple(fields[1:4])] = float(fields[4])
            elif fields[0] == "load" and len(fields) == 3:
                loads[fields[1]] = float(fields[2])
            elif fields[0] == "fail":
                fail(f"{label}: {line.strip()[5:]}")
            elif fields == ["end"]:
                ended = True
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise ParseError(f"{path} line {number}: unparsed line: {line.strip()}")
    if not ended:
        raise ParseError(f"{path} ends early")
    return arcs, slews, loads


def operating_point(table, pin, related, kind, edge, slews, loads, capacitances):
    side = "max" if kind in ("setup_rising", "rising_edge_max") else "min"
    point = {}
    for variable in table.variables:
        if variable in ("related_pin_transition", "input_net_transition"):
            point[variable] = slews[(related, "rise", side)]
        elif variable == "constrained_pin_transition":
            point[variable] = slews[(pin, edge, side)]
        elif variable == "total_output_net_capacitance":
            # The pin's own capacitance holds the block's net to the driver, and the parent's timer adds it.
            point[variable] = capacitances[pin][edge] + loads[pin]
        else:
            raise ParseError(f"table variable {variable} is not read here")
    return point


def check_timing(block, corner, liberty, records):
    arcs, capacitances, clock_pin_groups = liberty_arcs(liberty)
    timed, slews, loads = timing_records(records, f"{block} {corner}")
    worst = (0.0, 0.0, "none")
    largest = (0.0, 0.0, "none")
    compared = 0
    for key in sorted(set(arcs) | set(timed)):
        pin, related, kind, edge = key
        label = f"{block} {corner} {pin} {kind} {edge} from {related}"
        if key not in timed:
            fail(f"{label}: in the view, but no such path in the layout")
            continue
        if key not in arcs:
            fail(f"{label}: a path of the layout ({timed[key]:.3f} ns) that the view lacks")
            continue
        try:
            view = arcs[key].lookup(operating_point(arcs[key], pin, related, kind, edge, slews, loads, capacitances))
        except KeyError as missing:
            fail(f"{label}: no slew or load for {missing} in the timing records")
            continue
        layout = timed[key]
        difference = view - layout
        share = 100.0 * difference / abs(layout) if layout else 0.0
        compared += 1
        if abs(difference) * 1e3 >= worst[0]:
            worst = (abs(difference) * 1e3, abs(share), f"{pin} {kind} {edge}")
        if abs(share) >= largest[1]:
            largest = (abs(difference) * 1e3, abs(share), f"{pin} {kind} {edge}")
        if abs(difference) > max(TIME_TOLERANCE_NS, TIME_TOLERANCE_SHARE * abs(layout)):
            fail(f"{label}: view {view:.3f} ns, layout {layout:.3f} ns, difference {difference * 1e3:+.1f} ps ({share:+.1f}%)")
    print(f"handoff timing {block} {corner}: {compared} of {len(arcs)} view arcs compared, {len(timed)} layout arcs, "
          f"{clock_pin_groups} clock pin groups left out; worst {worst[0]:.1f} ps ({worst[1]:.1f}%) at {worst[2]}, "
          f"largest share {largest[1]:.1f}% ({largest[0]:.1f} ps) at {largest[2]}")


# ABSTRACT
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (-y, -x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x),
}


def parse_lef(path):
    macro = {"pins": {}, "obstructions": {}}
    pin = None
    section = None
    layer = None
    for number, line in enumerate(open(path), 1):
        fields = line.replace(";", " ; ").split()
        if not fields or fields[0] == "#":
            continue
        head = fields[0]
        if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS", "DIRECTION", "USE", "SHAPE") \
                or head.startswith("ANTENNA") or fields in (["END", "UNITS"], ["END", "LIBRARY"]):
            continue
        if head == "MACRO" and "name" not in macro:
            macro["name"] = fields[1]
        elif head == "SIZE" and fields[2] == "BY":
            macro["size"] = (float(fields[1]), float(fields[3]))
        elif head == "ORIGIN":
            macro["origin"] = (float(fields[1]), float(fields[2]))
        elif head == "PIN":
            pin_name = fields[1]
            pin = macro["pins"].setdefault(pin_name, [])
            section = "pin"
        elif head == "PORT" and section == "pin":
            layer = None
        elif head == "OBS":
            section = "obstructions"
            layer = None
        elif head == "LAYER" and fields[2:] == [";"]:
            layer = fields[1]
        elif head == "RECT" and layer and fields[5:] == [";"]:
            rectangle = tuple(float(value) for value in fields[1:5])
            if section == "pin":
                pin.append((layer, rectangle))
            elif section == "obstructions":
                macro["obstructions"].setdefault(layer, []).append(rectangle)
            else:
                raise ParseError(f"{path} line {number}: shape outside a pin or obstruction")
        elif fields == ["END"]:
            layer = None
            section = "pin" if section == "pin" else None
        elif head == "END" and len(fields) == 2 and (section == "pin" and fields[1] == pin_name or fields[1] == macro.get("name")):
            section = None
        else:
            raise ParseError(f"{path} line {number}: unparsed line: {line.strip()}")
    if "size" not in macro:
        raise ParseError(f"{path}: no SIZE")
    origin = macro.get("origin", (0.0, 0.0))
    move = lambda r: (r[0] + origin[0], r[1] + origin[1], r[2] + origin[0], r[3] + origin[1])
    macro["pins"] = {name: [(layer, move(r)) for layer, r in shapes] for name, shapes in macro["pins"].items()}
    macro["obstructions"] = {layer: [move(r) for r in shapes] for layer, shapes in macro["obstructions"].items()}
    return macro


def def_statements(path, section):
    inside = False
    statement = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not inside:
            inside = bool(fields) and fields[0] == section
            continue
        if fields[:2] == ["END", section]:
            return
        for field in fields:
            statement.append(field)
            if field == ";":
                yield number, statement
                statement = []


def parse_def(path):
    design = {"pins": {}, "wiring": {}}
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["UNITS"]:
            scale = float(fields[3])
        elif fields[:1] == ["DIEAREA"]:
            points = [float(value) / scale for value in fields[1:] if value not in ("(", ")", ";")]
            if len(points) != 4:
                raise ParseError(f"{path}: the die area is not a rectangle")
            design["die"] = points
        elif fields[:1] == ["PINS"]:
            break
    origin_x, origin_y = design["die"][:2]

    for number, statement in def_statements(path, "PINS"):
        name = statement[1]
        shapes, placed = [], []
        position = 2
        while statement[position] != ";":
            word = statement[position]
            if word == "+" or word == "PORT" and statement[position - 1] == "+":
                position += 1
            elif word in ("NET", "DIRECTION", "USE"):
                position += 2
            elif word == "SPECIAL":
                position += 1
            elif word == "LAYER" and statement[position + 2] == "(" and statement[position + 5:position + 7] == [")", "("]:
                values = [float(value) / scale for value in statement[position + 3:position + 5] + statement[position + 7:position + 9]]
                shapes.append((statement[position + 1], values))
                position += 10
            elif word in ("PLACED", "FIXED", "COVER") and statement[position + 1] == "(":
                x, y = (float(value) / scale for value in statement[position + 2:position + 4])
                orientation = ORIENTATIONS[statement[position + 5]]
                for layer, (x1, y1, x2, y2) in shapes:
                    (ax, ay), (bx, by) = orientation(x1, y1), orientation(x2, y2)
                    placed.append((layer, (x + min(ax, bx) - origin_x, y + min(ay, by) - origin_y,
                                           x + max(ax, bx) - origin_x, y + max(ay, by) - origin_y)))
                shapes = []
                position += 6
            else:
                raise ParseError(f"{path} line {number}: unparsed pin statement at '{word}': {' '.join(statement)}")
        if shapes:
            raise ParseError(f"{path} line {number}: pin {name} has shapes but no placement")
        design["pins"][name] = placed

    for section in ("NETS", "SPECIALNETS"):
        for number, statement in def_statements(path, section):
            layer = None
            last = [None, None]
            for position, word in enumerate(statement):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "RECT", "POLYGON") and statement[position + 1] != "(" \
                        or word == "SHIELD":
                    layer = statement[position + 1 + (word == "SHIELD")]
                    last = [None, None]
                elif word == "(" and layer and statement[position - 1] != "RECT":
                    point = statement[position + 1:position + 3]
                    last = [float(value) / scale if value != "*" else last[n] for n, value in enumerate(point)]
                    box = design["wiring"].setdefault(layer, [float("inf"), float("inf"), float("-inf"), float("-inf")])
                    x, y = last[0] - origin_x, last[1] - origin_y
                    design["wiring"][layer] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
    return design


def side(rectangle, width, height):
    x1, y1, x2, y2 = rectangle
    touches = [edge for edge, at in (("west", x1 <= POSITION_TOLERANCE_UM), ("east", x2 >= width - POSITION_TOLERANCE_UM),
                                     ("south", y1 <= POSITION_TOLERANCE_UM), ("north", y2 >= height - POSITION_TOLERANCE_UM)) if at]
    return f"at the {'/'.join(touches)} edge" if touches else "inside the outline"


def check_abstract(block, lef_path, def_path):
    macro = parse_lef(lef_path)
    design = parse_def(def_path)
    width = design["die"][2] - design["die"][0]
    height = design["die"][3] - design["die"][1]
    if macro["name"] != block:
        fail(f"{block} abstract: the LEF holds macro {macro['name']}")
    if abs(macro["size"][0] - width) > POSITION_TOLERANCE_UM or abs(macro["size"][1] - height) > POSITION_TOLERANCE_UM:
        fail(f"{block} abstract: LEF size {macro['size'][0]} by {macro['size'][1]} um, die {width} by {height} um")

    shapes = 0
    worst = 0.0
    for name in sorted(set(macro["pins"]) | set(design["pins"])):
        if name not in macro["pins"]:
            fail(f"{block} abstract: pin {name} of the layout is missing in the LEF")
            continue
        if name not in design["pins"]:
            fail(f"{block} abstract: pin {name} of the LEF is not in the layout")
            continue
        abstract = list(macro["pins"][name])
        for layer, rectangle in design["pins"][name]:
            offsets = [(max(abs(a - b) for a, b in zip(rectangle, other)), index)
                       for index, (other_layer, other) in enumerate(abstract) if other_layer == layer]
            if not offsets:
                fail(f"{block} abstract: pin {name} has a shape on {layer} {side(rectangle, width, height)} "
                     f"in the layout, and none on that layer in the LEF")
                continue
            offset, index = min(offsets)
            worst = max(worst, offset)
            other = abstract.pop(index)[1]
            if offset > POSITION_TOLERANCE_UM:
                fail(f"{block} abstract: pin {name} on {layer} {side(rectangle, width, height)}: LEF shape "
                     f"{' '.join(f'{v:g}' for v in other)} {side(other, width, height)}, layout "
                     f"{' '.join(f'{v:g}' for v in rectangle)}, {offset:.3f} um apart")
            shapes += 1
        for layer, rectangle in abstract:
            fail(f"{block} abstract: pin {name} has a LEF shape on {layer} at {' '.join(f'{v:g}' for v in rectangle)} "
                 f"that the layout lacks")

    for layer, (x1, y1, x2, y2) in sorted(design["wiring"].items()):
        cover = macro["obstructions"].get(layer)
        if not cover:
            fail(f"{block} abstract: the layout routes on {layer}, which no LEF obstruction covers")
            continue
        left, bottom = min(r[0] for r in cover), min(r[1] for r in cover)
        right, top = max(r[2] for r in cover), max(r[3] for r in cover)
        if x1 < left or y1 < bottom or x2 > right or y2 > top:
            fail(f"{block} abstract: wires on {layer} reach {x1:g} {y1:g} {x2:g} {y2:g}, beyond the LEF obstruction "
                 f"{left:g} {bottom:g} {right:g} {top:g}")
    print(f"handoff abstract {block}: size {width:g} by {height:g} um, {len(design['pins'])} pins with {shapes} shapes, "
          f"worst offset {worst:.3f} um, obstructions on {' '.join(sorted(macro['obstructions']))}, "
          f"wires on {' '.join(sorted(design['wiring']))}")


def main():
    command, block = sys.argv[1:3]
    label = " ".join([command.upper(), block] + sys.argv[3:4] * (command == "timing"))
    try:
        if command == "timing" and len(sys.argv) == 6:
            check_timing(block, *sys.argv[3:6])
        elif command == "abstract" and len(sys.argv) == 5:
            check_abstract(block, *sys.argv[3:5])
        else:
            raise ParseError(f"unknown command {' '.join(sys.argv[1:])}")
    except (ParseError, OSError, KeyError, ValueError, IndexError) as error:
        fail(f"{label}: {type(error).__name__}: {error}")
    print(f"HANDOFF {label} {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
