#!/usr/bin/env python3
import argparse
import pathlib
import shutil
import sys

# Each mutant is the fence revision's RTL with one text edit, limited to the pair, lane or bit
# that the sign-off mutant check drew on the fence revision (its netlist mutants 6, 12 and 96).
# Survivor 106 is the base's 105, which the base's proofs settle.
MUTANTS = {
    # free[2] < free[3], pair 1's comparison for the odd tile, stuck at 0
    "6": ("rtl/wmr_dispatcher.sv",
          "odd_ahead[pair] = (compared[pair] & (free[2*pair] < free[2*pair+1]))",
          "odd_ahead[pair] = (compared[pair] & (pair == 1 ? 1'b0 : free[2*pair] < free[2*pair+1]))"),
    # FENCE bit 4 never leaves its reset value of 0
    "12": ("rtl/wmr_top_registers.sv",
           "      fence <= access_wdata;",
           "      fence <= {access_wdata[5], 1'b0, access_wdata[3:0]};"),
    # lane 1's even-tile address in pair 0 stuck at 0 where the odd tile is ahead
    "96": ("rtl/wmr_dispatcher.sv",
           "(addressed[2*pair][lane] & odd_ahead[pair]);",
           "((pair == 0 && lane == 1 ? 1'b0 : addressed[2*pair][lane]) & odd_ahead[pair]);"),
}


def apply_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        sys.exit(f"make_mutants.py: {where}: expected one match of {old!r}, found {count}")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description="mutated copies of the fence revision's RTL")
    parser.add_argument("source", type=pathlib.Path, help="the patched copy of the fence revision")
    parser.add_argument("out", type=pathlib.Path, help="folder for the copies, one subfolder a mutant")
    args = parser.parse_args()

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
