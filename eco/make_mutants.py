#!/usr/bin/env python3
import argparse
import json
import pathlib
import shutil
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]

# Each mutant is the revision's RTL with one text edit, limited to the instance and bit that
# the sign-off mutant check drew.
MUTANTS = {
    "10": ("rtl/wmr_dispatcher.sv",
           "taken_at_least[tile][level] = taken_at_least[tile][level] | kept_at_least[tile][level + amount];",
           "taken_at_least[tile][level] = taken_at_least[tile][level] |\n"
           "              (tile == 2 && amount == 0 && level == 4 ? 1'b1 : kept_at_least[tile][level + amount]);"),
    "96": ("rtl/wmr_dispatcher.sv",
           "(addressed[2*pair][lane] & odd_ahead[pair]);",
           "((pair == 0 && lane == 1 ? 1'b0 : addressed[2*pair][lane]) & odd_ahead[pair]);"),
}


def apply_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        sys.exit(f"make_mutants.py: {where}: expected one match of {old!r}, found {count}")
    return text.replace(old, new)


# Survivor 106 is taken as the base revision's 105 only while every tile source of the revision
# is the base file, byte for byte.
def check_tile_sources(source):
    files = json.loads((ROOT / "designs/wmr_tile.json").read_text())["files"]
    changed = [name for name in files if (ROOT / name).read_bytes() != (source / name).read_bytes()]
    if changed:
        sys.exit(f"make_mutants.py: the revision changes tile sources {changed}, so mutant 106 is not mutant 105")
    print(f"mutant 106: the revision's {len(files)} tile sources equal the base's, wmr_context.sv among them")


def main():
    parser = argparse.ArgumentParser(description="mutated copies of the mirroring revision's RTL")
    parser.add_argument("source", type=pathlib.Path, help="the patched copy of the revision")
    parser.add_argument("out", type=pathlib.Path, help="folder for the copies, one subfolder a mutant")
    args = parser.parse_args()

    check_tile_sources(args.source)
    for number, (unit, old, new) in MUTANTS.items():
        folder = args.out / number
        if folder.exists():
            shutil.rmtree(folder)
        shutil.copytree(args.source / "rtl", folder / "rtl")
        path = folder / unit
        path.write_text(apply_once(path.read_text(), old, new, unit))
        print(f"mutant {number}: {path}")


if __name__ == "__main__":
    main()
