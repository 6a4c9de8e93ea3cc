#!/usr/bin/env python3
import argparse
import collections
import re
import sys


def read_def(path):
    text = open(path).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        sys.exit(f"{path}: no COMPONENTS or NETS section")
    masters = dict(re.findall(r"-\s+(\S+)\s+(\S+)", components.group(1)))
    driven = {}
    loads = {}
    for net in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", nets.group(1), re.S | re.M):
        name, body = net.group(1), net.group(2).split("+ ROUTED")[0].split("+ USE")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        loads[name] = pins
        for instance, pin in pins:
            if pin == "Y" and re.match(r"(BUF|HB)", masters.get(instance, "")):
                driven[instance] = name
    return masters, driven, loads


def endpoints(buffer, driven, loads, prefix):
    found = []
    for instance, pin in loads.get(driven.get(buffer), []):
        if instance == buffer:
            continue
        if instance.startswith(prefix):
            found += endpoints(instance, driven, loads, prefix)
        else:
            found.append((instance, pin))
    return found


def unit(instance):
    if instance == "PIN":
        return "port"
    parts = re.sub(r"\\?\[\d+\\?\]", "[]", instance).split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--prefix", default="hold")
    parser.add_argument("--skip", help="file of buffer names to leave out, one a line")
    arguments = parser.parse_args()

    masters, driven, loads = read_def(arguments.def_file)
    skip = set(open(arguments.skip).read().split()) if arguments.skip else set()
    buffers = [name for name in masters if name.startswith(arguments.prefix) and name not in skip]
    if not buffers:
        sys.exit(f"{arguments.def_file}: no instance starts with {arguments.prefix}")
    counts = collections.Counter()
    for buffer in buffers:
        for instance, pin in endpoints(buffer, driven, loads, arguments.prefix):
            counts[(unit(instance), pin)] += 1
    print(f"{len(buffers)} buffers named {arguments.prefix}*")
    for (name, pin), count in counts.most_common():
        print(f"{count:6d}  {name}  {pin}")


if __name__ == "__main__":
    main()
