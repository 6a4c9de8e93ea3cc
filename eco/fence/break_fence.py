#!/usr/bin/env python3
import pathlib
import shutil
import sys

# The fault takes a pair with both tiles fenced out of the choice by free counts, so its lanes
# stay on their addressed tiles.
FILE = "rtl/wmr_top_registers.sv"
PAIR_TERM = "access_wdata[2*pair] == access_wdata[2*pair+1]"
BROKEN_TERM = "!(access_wdata[2*pair] | access_wdata[2*pair+1])"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: break_fence.py FENCE_SRC OUT")
    source = pathlib.Path(sys.argv[1])
    out = pathlib.Path(sys.argv[2])
    shutil.copytree(source / "rtl", out / "rtl")

    # The edit must land exactly once, or the copy is not the one that the check expects.
    path = out / FILE
    text = path.read_text()
    found = text.count(PAIR_TERM)
    if found != 1:
        sys.exit(f"{FILE}: the pair term occurs {found} times, expected once")
    path.write_text(text.replace(PAIR_TERM, BROKEN_TERM))
    print(f"{FILE}: pair term changed from equality to NOR in {out}")


if __name__ == "__main__":
    main()
