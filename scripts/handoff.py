import argparse
import datetime
import hashlib
import os
import subprocess
import sys
import textwrap

MODES = ("func", "shift", "capture")


class Failed(Exception):
    pass


# README
# Each folder's list of files, in the order of the README's table, with their sources in the
# flow. A file that is missing or empty stops the README.
CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))

FOLDERS = {
    "base": {
        "title": "wmr_engine hand-off, base revision",
        "files": [("wmr_engine.gds", "GDS of the engine, with the tile's GDS merged into its six copies",
                   "build/wmr_engine/final.gds")]
        + [("wmr_engine.lef", "Abstract of the engine", "build/wmr_engine/views/wmr_engine.lef")]
        + [(f"wmr_engine_{corner}.lib", f"Timing model at the {kit} corner, with the tile's {corner} view inside",
            f"build/wmr_engine/views/wmr_engine_{corner}.lib") for corner, kit in CORNERS]
        + [("wmr_engine.v", "Netlist of the routed engine, fill and tap cells included",
            "build/wmr_engine/final.v"),
           ("wmr_engine.spef", "Parasitics of the routed engine, for every corner",
            "build/wmr_engine/final.spef"),
           ("wmr_engine_pins.csv", "Pin order, from the routed engine's DEF", "build/wmr_engine/final.def")]
        + [(f"wmr_engine_{mode}_{corner}.sdc", f"Plain constraints, {mode} mode, {kit} corner", "constraints/wmr_engine.sdc")
           for mode in MODES for corner, kit in CORNERS],
    },
    "mirroring": {
        "title": "wmr_engine hand-off, mirroring revision",
        "files": [("wmr_engine.gds", "GDS of the ECO engine, with the tile's GDS merged into its six copies",
                   "build/eco/layout/final.gds")]
        + [("wmr_engine.lef", "Abstract of the ECO engine", "build/eco/layout/views/wmr_engine.lef")]
        + [(f"wmr_engine_{corner}.lib", f"Timing model at the {kit} corner, with the tile's {corner} view inside",
            f"build/eco/layout/views/wmr_engine_{corner}.lib") for corner, kit in CORNERS]
        + [("wmr_engine.v", "Netlist of the ECO engine, fill and tap cells included", "build/eco/layout/final.v"),
           ("wmr_engine.spef", "Parasitics of the ECO engine, for every corner", "build/eco/layout/final.spef"),
           ("wmr_engine_pins.csv", "Pin order, from the ECO engine's DEF", "build/eco/layout/final.def")]
        + [(f"wmr_engine_{mode}_{corner}.sdc", f"Plain constraints, {mode} mode, {kit} corner", "constraints/wmr_engine.sdc")
           for mode in MODES for corner, kit in CORNERS]
        + [("eco", "The change's RTL, model and test patches, its tests and make rules, and the ECO "
                   "stage's layout scripts", "``eco/``, ``flow/eco_*.tcl``")],
    },
    "fence": {
        "title": "wmr_engine hand-off, fence revision",
        "files": [("wmr_engine.gds", "GDS of the fence engine, with the tile's GDS merged into its six copies",
                   "build/fence/layout/final.gds")]
        + [("wmr_engine.lef", "Abstract of the fence engine", "build/fence/layout/views/wmr_engine.lef")]
        + [(f"wmr_engine_{corner}.lib", f"Timing model at the {kit} corner, with the tile's {corner} view inside",
            f"build/fence/layout/views/wmr_engine_{corner}.lib") for corner, kit in CORNERS]
        + [("wmr_engine.v", "Netlist of the fence engine, fill and tap cells included", "build/fence/layout/final.v"),
           ("wmr_engine.spef", "Parasitics of the fence engine, for every corner", "build/fence/layout/final.spef"),
           ("wmr_engine_pins.csv", "Pin order, from the fence engine's DEF", "build/fence/layout/final.def")]
        + [(f"wmr_engine_{mode}_{corner}.sdc", f"Plain constraints, {mode} mode, {kit} corner", "constraints/wmr_engine.sdc")
           for mode in MODES for corner, kit in CORNERS]
        + [("eco", "The fence change's RTL, model and test patches, its tests and make rules, and the "
                   "fence stage's layout scripts", "``eco/fence.mk``, ``eco/fence/``, ``flow/fence_*.tcl``")],
    },
    "tile": {
        "title": "wmr_tile hand-off",
        "files": [("wmr_tile.gds", "GDS of the tile", "build/wmr_tile/final.gds"),
                  ("wmr_tile.lef", "Abstract of the tile, with M6 open in the three reserved bands",
                   "build/wmr_tile/views/wmr_tile.lef")]
        + [(f"wmr_tile_{corner}.lib", f"Timing model at the {kit} corner",
            f"build/wmr_tile/views/wmr_tile_{corner}.lib") for corner, kit in CORNERS]
        + [("wmr_tile.v", "Netlist of the routed tile, fill and tap cells included", "build/wmr_tile/final.v"),
           ("wmr_tile.spef", "Parasitics of the routed tile, for every corner", "build/wmr_tile/final.spef"),
           ("wmr_tile_pins.csv", "Pin order, from the routed tile's DEF", "build/wmr_tile/final.def")]
        + [(f"wmr_tile_{mode}_{corner}.sdc", f"Plain constraints, {mode} mode, {kit} corner", "constraints/wmr_tile.sdc")
           for mode in MODES for corner, kit in CORNERS],
    },
}

NOTES = {
    "base": ["""\
The tiles are frozen, so the tile's own files in ``../tile`` serve this revision, the mirroring
revision and the fence revision alike. The SRAM macros have no GDS in the kit, and their cells
in the GDS are empty.""", "corners", """\
The timing models leave out the paths from the reset pins through the ready gates, because the
timer writes no model arc for a path bound that names an end point. Those bounds hold only as
the constraints give them.""", "pins"],
    "mirroring": ["""\
This revision is the base engine with the shard mirroring change made as an ECO on its routed
database. The outline, pins, supply pins, reserved M6 bands, clock tree and tiles are the base's,
so the base's integration holds unchanged. The new logic is the MIRROR register in the top's
register block, the write path of the top ring node and the pair choice in the dispatcher's credit
check. With MIRROR clear, the revision behaves as the base cycle for cycle. The tiles are frozen,
so the tile's own files in ``../tile`` serve this revision too.""", "corners", "pins", """\
The folder ``eco`` holds what makes the revision from the base checkout: the patches that make
applies to a copy of the project, the mirroring tests, and the ECO stage's make rules and layout
scripts."""],
    "fence": ["""\
This revision is the mirroring revision with the tile fence made in metal alone on spare cells
of the base. The FENCE register (target 0, address 0x11) holds one bit per tile, and a pair
whose MIRROR bit is set and exactly one of whose tiles is fenced sends every query for the pair
to the unfenced tile. Every cell of the mirroring revision keeps its master, place and
orientation, and only signal wires changed, so the outline, pins, supply pins, reserved M6
bands, clock tree and tiles are the mirroring revision's and its integration holds unchanged.
While no pair is split, the revision routes as the mirroring revision. The tiles are frozen, so
the tile's own files in ``../tile`` serve this revision too.""", "corners", "pins", """\
The folder ``eco`` holds what makes this revision from the mirroring revision's copy and its
routed database: the fence patches, which make applies after the mirroring patches, the fence
tests, and the fence stage's make rules and layout scripts. The mirroring change itself is in
``../mirroring/eco``."""],
    "tile": ["""\
The tile is placed six times in the engine and is the same in every revision. The SRAM macros
have no GDS in the kit, and their cells in the GDS are empty.""", "corners", "pins"],
}

PIN_NOTE = """\
The pin table has one row for each signal pin, numbered along its edge from west to east (south
and north edges) or from south to north (east and west edges). Each shape of a supply pin has a
row too, ordered by layer and then from south to north, with the edges that it touches or
``none``. Positions are the centres of the shapes in um from the block's lower left corner,
and width and height are their sizes."""

CORNER_NOTE = """\
The kit has one set of extraction rules, so there is one RC corner, and one SPEF serves every
corner. The SRAM macros have typical timing only, which every corner reads with a 10% derate,
so every figure of a path through them is an estimate."""


def corner_table(design):
    rows = [("Corner", "Timing model", "Parasitics")]
    rows += [(kit, f"{design}_{corner}.lib", f"{design}.spef") for corner, kit in CORNERS]
    return table(rows)


SDC_NOTE = """\
Each SDC here holds the constraints of one mode at one corner as plain commands: clocks,
uncertainty, derates, the mode's case analysis, port delays, and the reset and crossing bounds as
numbers, each exception with its comment. They were written by ``scripts/plain_sdc.py`` from a
timing session of the routed layout at that corner alone, which read the project's constraints
as sign-off reads them. The port delays count from the clock pin of one named register, the one
whose latency was nearest the mean of its clock in that session, so the budgets follow the built
tree in any timer that propagates the clocks. The files of one mode differ between corners only
in that register and in the reset bounds, which count its arrival. Read the file of the mode and
corner being timed, after the netlist, its parasitics and the timing models of that corner.
"""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True, check=True)
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise Failed(f"no commit to name: {error}")
    text = head.stdout.strip()
    if changes.stdout.strip():
        text += ", with changes to tracked files that are not committed"
    return text


def database(path, run):
    try:
        stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    except OSError as error:
        raise Failed(f"{path}: {error}")
    name = f"run {run}" if run else "a run not named on the command line"
    return f"{name}, ``{path}`` of {stamp:%Y-%m-%d %H:%M} UTC (SHA-256 {sha256(path)[:16]})"


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return "\n".join(lines)


def write_readme(kind, folder, sources):
    layout = FOLDERS[kind]
    rows = [("File", "Content", "Made from", "Size (bytes)", "SHA-256 (first 16)")]
    for name, content, source in layout["files"]:
        path = os.path.join(folder, name)
        if os.path.isdir(path):
            files = [os.path.join(root, leaf) for root, _, leaves in os.walk(path) for leaf in leaves]
            if not files or any(os.path.getsize(file) == 0 for file in files):
                raise Failed(f"{path} is empty or holds an empty file")
            rows.append((f"{name}/", content, source, f"{len(files)} files", "-"))
            continue
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise Failed(f"{path} is missing or empty")
        rows.append((name, content, f"``{source}``", f"{os.path.getsize(path):,}", sha256(path)[:16]))
    expected = {name for name, _, _ in layout["files"]} | {"README.rst"}
    extra = sorted(set(os.listdir(folder)) - expected)
    if extra:
        raise Failed(f"{folder} holds files that no list names: {', '.join(extra)}")

    text = [layout["title"], "=" * len(layout["title"]), ""]
    text.append("The files below were copied by ``make handoff`` from the flow's results.")
    text.append("")
    for label, value in sources:
        text.append(f"- {label}: {value}")
    text.append(f"- Commit of the checkout: {commit()}")
    text += ["", textwrap.fill("The flow's content stamps rebuild a database whenever one of its inputs "
                               "changes, so the databases match this checkout's sources and settings.", 96), ""]
    text += [table(rows), ""]
    design = layout["files"][0][0].split(".")[0]
    for note in NOTES[kind]:
        if note == "corners":
            text += [CORNER_NOTE, "", corner_table(design), ""]
        elif note == "pins":
            text += [PIN_NOTE, ""]
        else:
            text += [note, ""]
    text.append(SDC_NOTE)
    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="Hand-off files: the folders' README")
    commands = parser.add_subparsers(dest="command", required=True)
    readme = commands.add_parser("readme")
    readme.add_argument("kind", choices=sorted(FOLDERS))
    readme.add_argument("folder")
    readme.add_argument("--tile-database", required=True)
    readme.add_argument("--tile-run", default="")
    readme.add_argument("--engine-database")
    readme.add_argument("--engine-run", default="")
    readme.add_argument("--base-database")
    readme.add_argument("--base-run", default="")
    readme.add_argument("--mirroring-database")
    readme.add_argument("--mirroring-run", default="")
    arguments = parser.parse_args()

    sources = []
    if arguments.kind in ("base", "mirroring", "fence"):
        if not arguments.engine_database:
            raise Failed(f"the {arguments.kind} revision needs --engine-database")
        sources.append(("Engine", database(arguments.engine_database, arguments.engine_run)))
    if arguments.kind == "fence":
        if not arguments.mirroring_database:
            raise Failed("the fence revision needs --mirroring-database")
        sources.append(("Mirroring engine under the fence change",
                        database(arguments.mirroring_database, arguments.mirroring_run)))
    if arguments.kind in ("mirroring", "fence"):
        if not arguments.base_database:
            raise Failed(f"the {arguments.kind} revision needs --base-database")
        sources.append(("Base engine under the ECO", database(arguments.base_database, arguments.base_run)))
    sources.append(("Tile", database(arguments.tile_database, arguments.tile_run)))
    write_readme(arguments.kind, arguments.folder, sources)
    print(f"{arguments.folder}/README.rst written")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failed as error:
        print(f"hand-off: {error}", file=sys.stderr)
        sys.exit(1)
