#!/usr/bin/env python3
import pathlib
import shutil
import sys

# The fault takes a pair with both tiles fenced as split, so its lanes cross to the partner tile.
FILE = "rtl/wmr_dispatcher.sv"
FENCE_XOR = "(fence[2*pair] ^ fence[2*pair+1])"
FENCE_OR = "(fence[2*pair] | fence[2*pair+1])"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: break_fence.py FENCE_SRC OUT")
    source = pathlib.Path(sys.argv[1])
    out = pathlib.Path(sys.argv[2])
    shutil.copytree(source / "rtl", out / "rtl")

    # The edit must land exactly once, or the copy is not the one that the check expects.
    path = out / FILE
    text = path.read_text()
    found = text.count(FENCE_XOR)
    if found != 1:
        sys.exit(f"{FILE}: the split term occurs {found} times, expected once")
    path.write_text(text.replace(FENCE_XOR, FENCE_OR))
    print(f"{FILE}: split term changed from XOR to OR in {out}")


if __name__ == "__main__":
    main()
