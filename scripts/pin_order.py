import argparse
import csv
import sys

COLUMNS = ("order", "pin", "direction", "use", "edge", "layer", "x_um", "y_um", "width_um", "height_um")
EDGE_ORDER = ("south", "east", "north", "west", "none")

# Pin shapes are given about the pin's placement point and turned with it.
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


# DEF
# The whole file is read, so that a DEF cut short anywhere fails, not only one cut in its pins.
def read_def(path, design):
    header = {"design": None, "dbu": None, "die": None}
    pins = []
    declared = None
    statement = []
    section = None
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if ended:
                raise Unreadable(f"{path}:{number}: text after END DESIGN")
            if section == "PINS":
                if words[:2] == ["END", "PINS"]:
                    if statement:
                        raise Unreadable(f"{path}:{number}: unfinished pin {' '.join(statement[:2])}")
                    section = "after PINS"
                    continue
                statement.extend(words)
                if statement[-1] == ";":
                    pins.append(read_pin(path, number, statement))
                    statement = []
                continue
            if words[0] == "DESIGN" and len(words) == 3:
                header["design"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                header["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                header["die"] = read_die(path, number, words)
            elif words[0] == "PINS" and section is None:
                if len(words) != 3 or words[2] != ";":
                    raise Unreadable(f"{path}:{number}: unreadable line: {line.strip()}")
                declared = int(words[1])
                section = "PINS"
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
    if section == "PINS":
        raise Unreadable(f"{path}: no END PINS")
    if section is None:
        raise Unreadable(f"{path}: no PINS section")
    if not ended:
        raise Unreadable(f"{path}: no END DESIGN, the file is cut short")
    if header["dbu"] is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    if header["die"] is None:
        raise Unreadable(f"{path}: no DIEAREA")
    if design and header["design"] != design:
        raise Unreadable(f"{path}: design {header['design']}, expected {design}")
    if declared != len(pins):
        raise Unreadable(f"{path}: {declared} pins declared, {len(pins)} read")
    return header, pins


def read_die(path, number, words):
    # DIEAREA ( x y ) ( x y ) ; only a rectangle
    if len(words) != 10 or words[1] != "(" or words[5] != "(" or words[9] != ";":
        raise Unreadable(f"{path}:{number}: unreadable DIEAREA: {' '.join(words)}")
    return tuple(int(words[index]) for index in (2, 3, 6, 7))


def read_pin(path, number, words):
    if words[0] != "-" or len(words) < 3:
        raise Unreadable(f"{path}:{number}: unreadable pin: {' '.join(words[:6])}")
    pin = {"name": words[1], "direction": None, "use": "signal", "shapes": []}
    pending = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1].lower()
            index += 2
        elif word == "USE":
            pin["use"] = words[index + 1].lower()
            index += 2
        elif word == "LAYER":
            layer = words[index + 1]
            start = index + 2
            while start < len(words) and words[start] != "(":
                start += 1
            box = words[start:start + 8]
            if len(box) < 8 or box[0] != "(" or box[3] != ")" or box[4] != "(" or box[7] != ")":
                raise Unreadable(f"{path}:{number}: unreadable LAYER of pin {pin['name']}")
            pending.append((layer, int(box[1]), int(box[2]), int(box[5]), int(box[6])))
            index = start + 8
        elif word in ("POLYGON", "VIA"):
            raise Unreadable(f"{path}:{number}: pin {pin['name']} has a {word}, which is not read")
        elif word in ("PLACED", "FIXED", "COVER"):
            place = words[index + 1:index + 5]
            if len(place) < 4 or place[0] != "(" or place[3] != ")":
                raise Unreadable(f"{path}:{number}: unreadable placement of pin {pin['name']}")
            orient = words[index + 5] if index + 5 < len(words) else None
            if orient not in TURNS:
                raise Unreadable(f"{path}:{number}: pin {pin['name']} has orientation {orient}")
            if not pending:
                raise Unreadable(f"{path}:{number}: pin {pin['name']} is placed without a shape")
            for layer, x1, y1, x2, y2 in pending:
                pin["shapes"].append((layer, *place_box(x1, y1, x2, y2, int(place[1]), int(place[2]), orient)))
            pending = []
            index += 6
        else:
            index += 1
    if pending:
        raise Unreadable(f"{path}:{number}: pin {pin['name']} has a shape that is not placed")
    if not pin["shapes"]:
        raise Unreadable(f"{path}:{number}: pin {pin['name']} has no placed shape")
    if pin["direction"] is None:
        raise Unreadable(f"{path}:{number}: pin {pin['name']} has no DIRECTION")
    return pin


def place_box(x1, y1, x2, y2, x, y, orient):
    corners = [TURNS[orient](px, py) for px, py in ((x1, y1), (x2, y2))]
    xs = sorted(px + x for px, _ in corners)
    ys = sorted(py + y for _, py in corners)
    return xs[0], ys[0], xs[1], ys[1]


# TABLE
def edge_of(shape, die):
    _, x1, y1, x2, y2 = shape
    left, bottom, right, top = die
    touched = [edge for edge, at in (("south", y1 <= bottom), ("east", x2 >= right), ("north", y2 >= top),
                                     ("west", x1 <= left)) if at]
    return "+".join(touched) if touched else "none"


def first_edge(row):
    return row["edge"].split("+")[0]


def along(row):
    if first_edge(row) in ("south", "north"):
        return (row["x"], row["y"])
    return (row["y"], row["x"])


def table(header, pins):
    dbu = header["dbu"]
    rows = []
    for pin in pins:
        for shape in pin["shapes"]:
            layer, x1, y1, x2, y2 = shape
            rows.append({"pin": pin["name"], "direction": pin["direction"], "use": pin["use"],
                         "edge": edge_of(shape, header["die"]), "layer": layer,
                         "x": (x1 + x2) / 2 / dbu, "y": (y1 + y2) / 2 / dbu,
                         "width": (x2 - x1) / dbu, "height": (y2 - y1) / dbu})
    signals = [row for row in rows if row["use"] not in ("power", "ground")]
    supplies = [row for row in rows if row["use"] in ("power", "ground")]
    signals.sort(key=lambda row: (EDGE_ORDER.index(first_edge(row)), along(row)))
    supplies.sort(key=lambda row: (row["pin"], row["layer"], row["edge"], row["y"], row["x"]))
    ordered = []
    for edge in EDGE_ORDER:
        for order, row in enumerate((row for row in signals if first_edge(row) == edge), 1):
            ordered.append((order, row))
    for name in sorted({row["pin"] for row in supplies}):
        for order, row in enumerate((row for row in supplies if row["pin"] == name), 1):
            ordered.append((order, row))
    return ordered


def main():
    parser = argparse.ArgumentParser(description="Pin order of a routed block, from its DEF")
    parser.add_argument("def_file")
    parser.add_argument("--design", help="the DEF's DESIGN must have this name")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    header, pins = read_def(arguments.def_file, arguments.design)
    rows = table(header, pins)
    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        for order, row in rows:
            writer.writerow((order, row["pin"], row["direction"], row["use"], row["edge"], row["layer"],
                             f"{row['x']:.3f}", f"{row['y']:.3f}", f"{row['width']:.3f}", f"{row['height']:.3f}"))

    edges = {}
    for _, row in rows:
        if row["use"] not in ("power", "ground"):
            edges[first_edge(row)] = edges.get(first_edge(row), 0) + 1
    summary = ", ".join(f"{edges[edge]} {edge}" for edge in EDGE_ORDER if edge in edges)
    supplies = sum(1 for _, row in rows if row["use"] in ("power", "ground"))
    print(f"pin order of {header['design']}: {len(pins)} pins, signal pins {summary}, {supplies} supply shapes")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, ValueError, IndexError) as error:
        print(f"pin order: {error}", file=sys.stderr)
        sys.exit(1)
