#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = re.compile(r"^ (\S+) (\\\S+ |\S+) \(")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
THRESHOLD = re.compile(r"_ASAP7_75t_(?:L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH")
OTHER_FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
PASS_CELL = re.compile(r"^(BUF|INV|HB)")


def read_modules(lines):
    """Split a netlist into modules, each a list of items: a plain line or an instance block."""
    modules = {}
    items = None
    block = None
    for line in lines:
        if line.startswith("module "):
            name = line.split()[1].split("(")[0]
            items = []
            modules[name] = items
        if items is None:
            continue
        if block is not None:
            block["lines"].append(line)
            if line.rstrip().endswith(");"):
                items.append(block)
                block = None
            continue
        match = HEADER.match(line)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "module"):
            block = {"cell": match.group(1), "name": match.group(2).strip(), "lines": [line]}
            if line.rstrip().endswith(");"):
                items.append(block)
                block = None
            continue
        items.append(line)
    if block is not None:
        sys.exit(f"unfinished instance {block['name']}")
    return modules


def pins(block):
    return dict(PIN.findall("".join(block["lines"])))


def set_pin(block, pin, net):
    text = "".join(block["lines"])
    text, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text)
    if count != 1:
        sys.exit(f"{block['name']} has no single pin {pin}")
    block["lines"] = text.splitlines(keepends=True)


def instances(items):
    return [item for item in items if isinstance(item, dict)]


# MUTATIONS
def break_scan(items):
    """Tie the scan input of the middle scan flop in file order low."""
    flops = [block for block in instances(items) if SCAN_FLOP.match(block["cell"])]
    if not flops:
        sys.exit("no scan flop to break")
    victim = flops[len(flops) // 2]
    set_pin(victim, "SI", "1'b0")
    print(f"scan input of {victim['name']} tied low")


def unreset(items, port):
    """Feed the flop behind an output port with its own output, so it keeps its start state."""
    drivers = {}
    for block in instances(items):
        for pin, net in pins(block).items():
            if pin in ("Y", "QN", "Q"):
                drivers[net.strip()] = block
    net = port
    for _ in range(16):
        block = drivers.get(net)
        if block is None:
            sys.exit(f"no driver found for {net} behind {port}")
        if SCAN_FLOP.match(block["cell"]):
            output = pins(block)["QN"].strip()
            set_pin(block, "D", output)
            print(f"flop {block['name']} behind {port} is now fed from its own output")
            return
        if not PASS_CELL.match(block["cell"]):
            sys.exit(f"{block['cell']} {block['name']} behind {port} is no buffer or inverter")
        net = pins(block)["A"].strip()
    sys.exit(f"no flop within 16 cells of {port}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--break-scan", action="store_true")
    parser.add_argument("--unreset", metavar="PORT")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=COUNT_FILE",
                        help="a hardened block and the file with its own scan flop count")
    args = parser.parse_args()

    with open(args.netlist) as source:
        modules = read_modules(source)
    if args.top not in modules:
        sys.exit(f"module {args.top} not in {args.netlist}")
    items = modules[args.top]

    if args.break_scan:
        break_scan(items)
    if args.unreset:
        unreset(items, args.unreset)

    blocks = {}
    for entry in args.block:
        module, count_file = entry.split("=", 1)
        with open(count_file) as count:
            blocks[module] = int(count.read())

    # PHYSICAL CELLS AND THRESHOLDS
    # Cells without pins (fill, taps, decap) have no model for every threshold and are dropped.
    # The models exist for RVT only, and the other thresholds share their function.
    dropped = 0
    renamed = 0
    scan_flops = 0
    other_flops = 0
    with open(args.output, "w") as output:
        for module_items in modules.values():
            for item in module_items:
                if isinstance(item, str):
                    output.write(item)
                    continue
                if item["lines"][0].rstrip().endswith("();"):
                    dropped += 1
                    continue
                cell = item["cell"]
                if THRESHOLD.search(cell):
                    cell = THRESHOLD.sub("_ASAP7_75t_R", cell)
                    item["lines"][0] = item["lines"][0].replace(item["cell"], cell, 1)
                    renamed += 1
                if SCAN_FLOP.match(cell):
                    scan_flops += 1
                elif OTHER_FLOP.match(cell):
                    other_flops += 1
                scan_flops += blocks.get(cell, 0)
                output.writelines(item["lines"])

    print(f"{args.top}: {dropped} cells without pins dropped, {renamed} cells renamed to RVT, "
          f"{scan_flops} scan flops in all, {other_flops} other flops and latches in the module itself")
    with open(args.output + ".scan_flops", "w") as count:
        count.write(f"{scan_flops}\n")


if __name__ == "__main__":
    main()
