import argparse
import fnmatch
import re
import sys

SLVT_LIMIT_PCT = 32.0
UTILIZATION_PCT = (53.0, 59.0)
CHANNEL_LIMIT_UM = 10.0
# The requirements' estimates: 50,000 cells a tile, 30,000 in the top and about 330,000 placed
# cells in the engine. Each count must lie within CELL_BAND of its estimate.
CELL_BAND = 0.20
CELL_ESTIMATES = {"tile": 50000, "top": 30000, "all": 330000}
TILE_MASTER = "wmr_tile"
TILE_COUNT = 6
CONTEXTS = 40
BANKS = 8
TOP_CLOCK_GATES = 0            # the top's units instantiate no wmr_clock_gate
RESET_SYNCHRONIZERS = ("u_core_reset_sync", "u_ring_reset_sync", "u_core_reset_ring_sync")

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

CLOCK_GATE = re.compile(r"ICG")
SCAN_FLOP = re.compile(r"SDF")
PLAIN_FLOP = re.compile(r"DFF|ASYNC|DHL|DLL")
GATED_CONTEXT = re.compile(r"(^|\.)g_context\[(\d+)\]\.")
GATED_BANK = re.compile(r"(^|\.)g_bank\[(\d+)\]\.")
RESET_SYNC_FLOP = re.compile(rf"({'|'.join(RESET_SYNCHRONIZERS)})\.(first|second)(\$|$)")

# Rows without a colon are the project's own, the rest the sign-off command's. Each own key
# starts with the check that judges it: tile_ and engine_ are judged here, flat_ by flat
# timing, scan_shift_ and four_state_ by those simulations.
OWN_KEY = re.compile(r"[a-z0-9*]+(_[a-z0-9*]+)*")
OWN_PREFIXES = ("tile_", "engine_", "flat_", "scan_shift_", "four_state_")
LAYOUT_PREFIXES = ("tile_", "engine_")

# Fill and decap cells are CORE SPACER in the kit, taps CORE WELLTAP.
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP"}
SIDEWAYS = {"E", "W", "FE", "FW"}


class Unreadable(Exception):
    pass


# LEF
def read_lef(path, masters, sites):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    kind = name = None
    definitions = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "PROPERTYDEFINITIONS" or definitions:
            definitions = words != ["END", "PROPERTYDEFINITIONS"]
            continue
        if kind is None:
            if words[0] in ("MACRO", "SITE"):
                if len(words) < 2:
                    raise Unreadable(f"{path}:{number}: {words[0]} without a name")
                kind, name = words[0], words[1]
                entry = {"class": None, "size": None}
                (masters if kind == "MACRO" else sites)[name] = entry
            continue
        if words == ["END", name]:
            if entry["size"] is None or (kind == "MACRO" and entry["class"] is None):
                raise Unreadable(f"{path}:{number}: {name} has no SIZE or CLASS")
            kind = name = None
            continue
        if words[0] == "CLASS" and entry["class"] is None:
            entry["class"] = " ".join(word for word in words[1:] if word != ";")
        elif words[0] == "SIZE" and entry["size"] is None:
            if len(words) < 4 or words[2] != "BY":
                raise Unreadable(f"{path}:{number}: unreadable SIZE: {line.strip()}")
            entry["size"] = (float(words[1]), float(words[3]))
    if kind is not None:
        raise Unreadable(f"{path}: {kind} {name} has no END")


# DEF
# Only the header, the rows and the components are read, which come before the nets.
def read_def(path, masters, sites):
    layout = {"path": path, "dbu": None, "die": None, "rows": [], "components": []}
    declared = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    with handle:
        in_components = False
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not in_components:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    layout["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = read_die(path, number, words, layout["dbu"])
                elif words[0] == "ROW":
                    layout["rows"].append(read_row(path, number, words, sites))
                elif words[0] == "COMPONENTS":
                    if len(words) != 3 or words[2] != ";":
                        raise Unreadable(f"{path}:{number}: unreadable line: {line.strip()}")
                    declared = int(words[1])
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise Unreadable(f"{path}:{number}: unfinished component {' '.join(statement)}")
                break
            statement.extend(words)
            if statement[-1] == ";":
                layout["components"].append(read_component(path, number, statement, masters))
                statement = []
        else:
            raise Unreadable(f"{path}: no END COMPONENTS" if in_components else f"{path}: no COMPONENTS")
    if layout["dbu"] is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    if not layout["rows"]:
        raise Unreadable(f"{path}: no ROW")
    if declared != len(layout["components"]):
        raise Unreadable(f"{path}: {declared} components declared, {len(layout['components'])} read")
    return layout


def read_die(path, number, words, dbu):
    # DIEAREA ( x y ) ( x y ) ; only a rectangle
    if dbu is None or len(words) != 10 or words[1] != "(" or words[5] != "(" or words[9] != ";":
        raise Unreadable(f"{path}:{number}: unreadable DIEAREA: {' '.join(words)}")
    return ((int(words[6]) - int(words[2])) / dbu, (int(words[7]) - int(words[3])) / dbu)


def read_row(path, number, words, sites):
    # ROW name site x y orient DO nx BY ny STEP sx sy ;
    if len(words) < 14 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
        raise Unreadable(f"{path}:{number}: unreadable ROW: {' '.join(words)}")
    if words[2] not in sites:
        raise Unreadable(f"{path}:{number}: site {words[2]} is in no LEF")
    return {"site": words[2], "x": int(words[3]), "y": int(words[4]), "columns": int(words[7]),
            "lines": int(words[9]), "step": (int(words[11]), int(words[12]))}


def read_component(path, number, words, masters):
    if words[0] != "-" or len(words) < 4:
        raise Unreadable(f"{path}:{number}: unreadable component: {' '.join(words)}")
    name, master = words[1], words[2]
    if master not in masters:
        raise Unreadable(f"{path}:{number}: master {master} of {name} is in no LEF")
    status = location = orient = None
    for index, word in enumerate(words):
        if word == "+" and index + 1 < len(words) and words[index + 1] in ("PLACED", "FIXED", "COVER", "UNPLACED"):
            status = words[index + 1]
            if status != "UNPLACED":
                placement = words[index + 2:index + 7]
                if len(placement) < 5 or placement[0] != "(" or placement[3] != ")":
                    raise Unreadable(f"{path}:{number}: unreadable placement of {name}")
                location = (int(placement[1]), int(placement[2]))
                orient = placement[4]
    if status in (None, "UNPLACED"):
        raise Unreadable(f"{path}:{number}: {name} is not placed")
    return {"name": name, "master": master, "location": location, "orient": orient}


def box_of(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in SIDEWAYS:
        width, height = height, width
    x, y = component["location"]
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def core_area(layout, sites):
    dbu = layout["dbu"]
    boxes = []
    for row in layout["rows"]:
        width, height = sites[row["site"]]["size"]
        step_x, step_y = row["step"]
        x = row["x"] / dbu
        y = row["y"] / dbu
        boxes.append((x, y, x + (row["columns"] - 1) * step_x / dbu + width,
                      y + (row["lines"] - 1) * step_y / dbu + height))
    left = min(box[0] for box in boxes)
    bottom = min(box[1] for box in boxes)
    right = max(box[2] for box in boxes)
    top = max(box[3] for box in boxes)
    return (right - left) * (top - bottom)


# CELL SUMS
def tally(layout, masters):
    sums = {"cells": 0, "area": 0.0, "slvt_cells": 0, "slvt_area": 0.0, "used_area": 0.0,
            "physical": 0, "by_vt": {}, "tiles": []}
    for component in layout["components"]:
        master = masters[component["master"]]
        width, height = master["size"]
        area = width * height
        kind = master["class"]
        if kind in PHYSICAL_CLASSES:
            sums["physical"] += 1
            if kind == "CORE WELLTAP":
                sums["used_area"] += area
            continue
        sums["used_area"] += area
        if kind.startswith("CORE"):
            match = VT_SUFFIX.search(component["master"])
            if not match:
                raise Unreadable(f"{layout['path']}: no threshold flavour in the name {component['master']}")
            flavour = VT_NAMES[match.group(1)]
            sums["cells"] += 1
            sums["area"] += area
            sums["by_vt"][flavour] = sums["by_vt"].get(flavour, 0) + 1
            if flavour == "SLVT":
                sums["slvt_cells"] += 1
                sums["slvt_area"] += area
        elif kind == "BLOCK":
            if component["master"] == TILE_MASTER:
                sums["tiles"].append(component)
        else:
            raise Unreadable(f"{layout['path']}: {component['name']} is of class {kind}")
    return sums


# PENDING ROWS
def read_pending(path):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split(None, 1)
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if ":" in key:
            name = key.split(":", 1)[0]
            if name == "own" or name.startswith(OWN_PREFIXES):
                raise Unreadable(f"{path}:{number}: {key} looks like an own row, and own keys have no colon")
            continue
        if not OWN_KEY.fullmatch(key) or not key.startswith(OWN_PREFIXES):
            raise Unreadable(f"{path}:{number}: unreadable own key {key}, expected one of "
                             f"{', '.join(prefix + '...' for prefix in OWN_PREFIXES)} in lower case")
        if not key.startswith(LAYOUT_PREFIXES):
            continue
        reason = words[1].strip() if len(words) > 1 else ""
        if not reason:
            raise Unreadable(f"{path}:{number}: {key} gives no reason")
        rows.append({"key": key, "reason": reason, "used": False})
    return rows


def judge(items, rows):
    passed = failed = opened = 0
    for key, ok, text in items:
        if ok:
            print(f"pass  {key}  {text}")
            passed += 1
            continue
        covering = [row for row in rows if fnmatch.fnmatchcase(key, row["key"])]
        for row in covering:
            row["used"] = True
        if covering:
            print(f"OPEN  {key}  {text} [open: {covering[0]['reason']}]")
            opened += 1
        else:
            print(f"FAIL  {key}  {text}")
            failed += 1
    for row in rows:
        if not row["used"]:
            print(f"FAIL  pending/{row['key']}  nothing fails under this row: remove the row")
            failed += 1
    return passed, failed, opened


# CLOCK GATES AND FLOPS
# DEF escapes the brackets of bus and generate names, which are printed and matched without.
def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def sequentials(layout):
    found = {"gates": [], "scan": [], "plain": []}
    for component in layout["components"]:
        master = component["master"]
        if CLOCK_GATE.match(master):
            found["gates"].append(plain_name(component["name"]))
        elif SCAN_FLOP.match(master):
            found["scan"].append(plain_name(component["name"]))
        elif PLAIN_FLOP.match(master):
            found["plain"].append((plain_name(component["name"]), master))
    return found


def share(part, whole):
    return 100.0 * part / whole if whole else 100.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--engine-def", required=True)
    parser.add_argument("--lefs", required=True, nargs="+")
    parser.add_argument("--pending", required=True)
    options = parser.parse_args()

    masters = {}
    sites = {}
    for path in options.lefs:
        read_lef(path, masters, sites)
    rows = read_pending(options.pending)
    tile = read_def(options.tile_def, masters, sites)
    engine = read_def(options.engine_def, masters, sites)
    tile_sums = tally(tile, masters)
    top_sums = tally(engine, masters)
    print(f"tile    {options.tile_def}")
    print(f"engine  {options.engine_def}")

    # Every copy in the engine must be the tile that is measured here.
    if TILE_MASTER not in masters:
        raise Unreadable(f"no LEF of {TILE_MASTER}")
    if tile["die"] != masters[TILE_MASTER]["size"]:
        raise Unreadable(f"the tile's DEF is {tile['die']} um and its abstract {masters[TILE_MASTER]['size']} um")

    items = []
    copies = len(top_sums["tiles"])
    whole = {key: top_sums[key] + copies * tile_sums[key] for key in ("cells", "area", "slvt_cells", "slvt_area")}

    # SLVT SHARE
    levels = (("tile", "tile", tile_sums), ("engine_top", "top", top_sums),
              ("engine", f"top and {copies} tiles", whole))
    for level, scope, sums in levels:
        by_count = share(sums["slvt_cells"], sums["cells"])
        by_area = share(sums["slvt_area"], sums["area"])
        items.append((f"{level}_slvt_cells", by_count <= SLVT_LIMIT_PCT,
                      f"{scope}: {by_count:.1f}% SLVT by count ({sums['slvt_cells']:,} of {sums['cells']:,}), at most {SLVT_LIMIT_PCT:.0f}%"))
        items.append((f"{level}_slvt_area", by_area <= SLVT_LIMIT_PCT,
                      f"{scope}: {by_area:.1f}% SLVT by area ({sums['slvt_area']:,.1f} of {sums['area']:,.1f} um2), at most {SLVT_LIMIT_PCT:.0f}%"))
    for scope, sums in (("tile", tile_sums), ("top", top_sums)):
        flavours = ", ".join(f"{name} {sums['by_vt'].get(name, 0):,}" for name in ("RVT", "LVT", "SLVT"))
        print(f"info  {scope} cells by threshold: {flavours}")

    # TILE UTILIZATION
    area = core_area(tile, sites)
    utilization = 100.0 * tile_sums["used_area"] / area
    low, high = UTILIZATION_PCT
    items.append(("tile_utilization", low <= utilization <= high,
                  f"tile: {utilization:.1f}% of the {area:,.1f} um2 core (cells, taps and macros, no fill), within {low:.0f} to {high:.0f}%"))

    # CHANNELS BETWEEN TILES
    # Tiles whose heights overlap form a row, and neighbours in a row are judged. The spine
    # between the rows holds the top's own logic.
    boxes = sorted((box_of(component, masters, engine["dbu"]), component["name"]) for component in top_sums["tiles"])
    tile_rows = []
    for box, name in boxes:
        for tile_row in tile_rows:
            first = tile_row[0][0]
            if box[1] < first[3] and box[3] > first[1]:
                tile_row.append((box, name))
                break
        else:
            tile_rows.append([(box, name)])
    gaps = []
    for tile_row in tile_rows:
        tile_row.sort()
        for (west, west_name), (east, east_name) in zip(tile_row, tile_row[1:]):
            gaps.append((east[0] - west[2], west_name, east_name))
    shape = [len(tile_row) for tile_row in tile_rows]
    ok = shape == [3, 3] and all(0.0 <= gap <= CHANNEL_LIMIT_UM for gap, _, _ in gaps)
    listing = ", ".join(f"{west} to {east} {gap:.2f} um" for gap, west, east in gaps)
    items.append(("engine_channels", ok,
                  f"rows of {shape} tiles; {listing or 'no neighbours'}; at most {CHANNEL_LIMIT_UM:.0f} um, no overlap"))
    if len(tile_rows) == 2:
        lower, upper = sorted(tile_rows, key=lambda tile_row: tile_row[0][0][1])
        spine = min(box[1] for box, _ in upper) - max(box[3] for box, _ in lower)
        print(f"info  spine between the tile rows {spine:.2f} um high")

    # PLACED CELLS
    counts = (("tile_cells", "tile", tile_sums["cells"]),
              ("engine_top_cells", "top", top_sums["cells"]),
              ("engine_cells", "all", whole["cells"]))
    for key, scope, count in counts:
        estimate = CELL_ESTIMATES[scope]
        ok = abs(count - estimate) <= CELL_BAND * estimate
        label = scope
        if scope == "all":
            label = f"top and {copies} tiles"
            ok = ok and copies == TILE_COUNT
        items.append((key, ok,
                      f"{label}: {count:,} standard cells against {estimate:,} +- {CELL_BAND * 100:.0f}%"))
    print(f"info  fill, tap and decap cells left out of every count and share: tile {tile_sums['physical']:,}, top {top_sums['physical']:,}")

    # CLOCK GATES
    # The tile needs a gate in every context and every bank, and the top holds exactly the
    # gates of its RTL.
    tile_found = sequentials(tile)
    top_found = sequentials(engine)
    contexts = {int(match.group(2)) for match in map(GATED_CONTEXT.search, tile_found["gates"]) if match}
    banks = {int(match.group(2)) for match in map(GATED_BANK.search, tile_found["gates"]) if match}
    missing = [f"context {index}" for index in range(CONTEXTS) if index not in contexts]
    missing += [f"bank {index}" for index in range(BANKS) if index not in banks]
    gates = len(tile_found["gates"])
    text = (f"tile: {gates} clock gates, in {len(contexts)} of {CONTEXTS} contexts and {len(banks)} of {BANKS} banks, "
            f"at least {CONTEXTS + BANKS}")
    if missing:
        text += f"; none in {', '.join(missing[:8])}{' and more' if len(missing) > 8 else ''}"
    items.append(("tile_clock_gates", not missing and gates >= CONTEXTS + BANKS, text))
    gates = len(top_found["gates"])
    items.append(("engine_top_clock_gates", gates == TOP_CLOCK_GATES,
                  f"top: {gates} clock gates, the RTL has {TOP_CLOCK_GATES}"))

    # SCAN SHARE
    # Every flop and latch is a scan flop but for the reset synchronizers of the top, whose
    # asynchronous clear no scan flop of the kit has.
    for level, scope, found, allowed in (("tile", "tile", tile_found, False), ("engine_top", "top", top_found, True)):
        scan = len(found["scan"])
        flops = scan + len(found["plain"])
        strays = []
        for name, master in found["plain"]:
            synchronizer = allowed and RESET_SYNC_FLOP.match(name)
            if not synchronizer:
                strays.append(f"{name} ({master})")
            print(f"info  {scope} non-scan flop {name} {master}{', reset synchronizer' if synchronizer else ''}")
        text = f"{scope}: {share(scan, flops):.2f}% scan flops ({scan:,} of {flops:,})"
        if strays:
            text += f"; not a reset synchronizer: {', '.join(strays)}"
        elif found["plain"]:
            text += f"; the other {len(found['plain'])} are reset synchronizer flops"
        items.append((f"{level}_scan_share", flops > 0 and not strays, text))

    passed, failed, opened = judge(items, rows)
    verdict = "FAIL" if failed else ("OPEN" if opened else "PASS")
    print(f"{opened} open")
    print(f"{passed} passed, {failed} failed")
    print(f"own layout checks: {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, ValueError, IndexError, KeyError) as error:
        print(f"ERROR  the layout checks cannot run: {error}")
        print("own layout checks: ERROR")
        sys.exit(2)
