#!/usr/bin/env python3
import argparse
import re
import sys

# NAMES
# The patch stage records each spare flop that holds state by its part of the change, and
# whether the flop holds the RTL register's value or its complement. Every such flop takes its D
# from an AOI22 that holds through the flop's QN.
NAMES = [
    (r"held_wdata_([345])", r"u_ring_node_top.g_write.held_wdata[\1]$_DFFE_PP_"),
    (r"access_wdata_([345])", r"u_ring_node_top.access_wdata[\1]$_DFFE_PP_"),
    (r"fence_match", r"u_ring_node_top.access_match$_DFFE_PP_"),
    (r"fence_([0-5])", r"u_top_registers.fence[\1]$_DFFE_PP_"),
    (r"pair([0-2])_differ", r"u_top_registers.fence_same[\1]$_DFFE_PP_"),
    (r"pair([0-2])_odd_n", r"u_top_registers.fence_to_odd[\1]$_DFFE_PP_"),
    (r"pair([0-2])_even_n", r"u_top_registers.fence_to_even[\1]$_DFFE_PP_"),
]
POLARITIES = {"value": False, "complement": True}
INVERTER = "INVx1_ASAP7_75t_R"
INSTANCE = re.compile(r"^ (\S+) (\S+) \(")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


class Failed(Exception):
    pass


def rtl_name(part):
    for pattern, name in NAMES:
        if re.fullmatch(pattern, part):
            return re.sub(pattern, name, part)
    raise Failed(f"no RTL register for the part {part}")


def read_records(path):
    records = []
    with open(path) as report:
        for line in report:
            words = line.split()
            if words and words[0] == "register":
                if len(words) != 4 or words[3] not in POLARITIES:
                    raise Failed(f"{path}: unreadable line: {line.strip()}")
                records.append((words[1], words[2], POLARITIES[words[3]]))
    if not records:
        raise Failed(f"{path}: no register is recorded")
    return records


# Each instance is its first line's index, its master and its pins.
def read_instances(lines):
    instances = {}
    drivers = {}
    index = 0
    while index < len(lines):
        found = INSTANCE.match(lines[index])
        if not found or found.group(1) in ("module", "wire", "input", "output"):
            index += 1
            continue
        start = index
        text = lines[index]
        while not text.rstrip().endswith(");"):
            index += 1
            if index == len(lines):
                raise Failed(f"instance {found.group(2)} does not end")
            text += lines[index]
        pins = dict(PIN.findall(text))
        instances[found.group(2)] = (start, index, found.group(1), pins)
        for pin in ("Y", "QN", "Q", "CON", "SN"):
            if pin in pins:
                drivers[pins[pin].strip()] = found.group(1)
        index += 1
    return instances, drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--records", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        with open(arguments.netlist) as source:
            lines = source.readlines()
        records = read_records(arguments.records)
        instances, drivers = read_instances(lines)
        replaced = {}
        added = []
        wires = []
        inverted = 0
        for number, (part, spare, invert) in enumerate(records):
            if spare not in instances:
                raise Failed(f"{spare} ({part}) is not in {arguments.netlist}")
            start, end, master, pins = instances[spare]
            if not master.startswith("SDFH") or "D" not in pins or "QN" not in pins:
                raise Failed(f"{spare} ({part}) is a {master}, not a scan flop with D and QN")
            d_net = pins["D"].strip()
            q_net = pins["QN"].strip()
            d_driver = drivers.get(d_net, "")
            if not d_driver.startswith("AOI22"):
                raise Failed(f"{spare} ({part}): D comes from {d_driver or 'nothing'}, not an AOI22")
            name = rtl_name(part)
            text = "".join(lines[start:end + 1])
            text = text.replace(f" {spare} (", f" \\{name} (", 1)
            # An inverter on each side keeps the flop's function and makes it hold the RTL value.
            if invert:
                d_inner = f"fence_proof_d_{number}"
                q_inner = f"fence_proof_q_{number}"
                text = text.replace(f".D({pins['D']})", f".D({d_inner})", 1)
                text = text.replace(f".QN({pins['QN']})", f".QN({q_inner})", 1)
                wires += [d_inner, q_inner]
                added.append(f" {INVERTER} fence_proof_d_inverter_{number} (.A({d_net}),\n    .Y({d_inner}));\n")
                added.append(f" {INVERTER} fence_proof_q_inverter_{number} (.A({q_inner}),\n    .Y({q_net}));\n")
                inverted += 1
            replaced[start] = (end, text)
        first_wire = next((index for index, line in enumerate(lines) if line.startswith(" wire ")), None)
        if first_wire is None:
            raise Failed(f"{arguments.netlist}: no wire declaration")
        with open(arguments.out, "w") as out:
            index = 0
            while index < len(lines):
                if index == first_wire:
                    for wire in wires:
                        out.write(f" wire {wire};\n")
                if index in replaced:
                    end, text = replaced[index]
                    out.write(text)
                    index = end + 1
                    continue
                if lines[index].startswith("endmodule"):
                    out.writelines(added)
                out.write(lines[index])
                index += 1
        print(f"fence_proof_netlist: {len(records)} spare flops named as the RTL's registers, {inverted} of them inverted")
    except (Failed, OSError) as problem:
        sys.exit(f"fence_proof_netlist: {problem}")


if __name__ == "__main__":
    main()
