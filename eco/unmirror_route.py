#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "CON", "SN"}
REGISTER_PINS = {"QN", "Q"}


def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name.replace("\\", ""))


def read_cells(text):
    cells = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);", text, re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        cells.append((master, name, pins, match.span()))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--register", required=True)
    parser.add_argument("--enable", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = read_cells(text)
    driver = {}
    target = enable = None
    for cell in cells:
        master, name, pins, _ = cell
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin in REGISTER_PINS:
                driver[net] = cell
        if register_name(name) == args.register:
            target = cell
        if register_name(name) == args.enable:
            enable = cell
    if target is None or enable is None:
        sys.exit(f"unmirror_route.py: no register {args.register if target is None else args.enable} in {args.netlist}")
    # The enable flop stores its complement, so QN is 1 while the pair is off.
    if "QN" not in enable[2]:
        sys.exit(f"unmirror_route.py: {args.enable} has no QN")
    enable_net = enable[2]["QN"]

    # GATES BETWEEN THE ENABLE AND THE REGISTER
    reaches = {}

    def reached(net):
        if net == enable_net:
            return True
        if net not in reaches:
            reaches[net] = False
            cell = driver.get(net)
            if cell and not set(cell[2]) & set(REGISTER_PINS):
                reaches[net] = any([reached(source) for pin, source in cell[2].items() if pin not in OUTPUT_PINS])
        return reaches[net]

    route_net = target[2]["D"]
    if not reached(route_net):
        sys.exit(f"unmirror_route.py: {args.enable} does not reach {args.register}")
    gates = [cell for cell in cells if any(reaches.get(net) for pin, net in cell[2].items() if pin in OUTPUT_PINS)]

    # COPIES WITH THE ENABLE HELD OFF
    twin = {net: f"unmirrored_net_{index}" for index, net in enumerate(sorted(net for net, flag in reaches.items() if flag))}
    twin[enable_net] = "unmirrored_enable_n"
    lines = [f"  wire {net};" for net in sorted(twin.values())]
    lines.append("  TIEHIx1_ASAP7_75t_R unmirrored_tie (\n    .H(unmirrored_enable_n)\n  );")
    for index, (master, name, pins, _) in enumerate(gates):
        connections = ",\n".join(f"    .{pin}({twin.get(net, net)})" for pin, net in pins.items())
        lines.append(f"  {master} unmirrored_gate_{index} (\n{connections}\n  );")

    start, end = target[3]
    cell_text = re.sub(r"\.D\s*\(\s*" + re.escape(route_net) + r"\s*\)", f".D({twin[route_net]})", text[start:end])
    text = text[:start] + cell_text + text[end:]
    closing = text.rindex("endmodule")
    text = text[:closing] + "\n".join(lines) + "\n" + text[closing:]
    open(args.out, "w").write(text)
    print(f"unmirror_route.py: {args.register} reads {args.enable} through {len(gates)} gates, "
          f"copied with the enable held off")


if __name__ == "__main__":
    main()
