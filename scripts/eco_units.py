import argparse
import difflib
import json
import re
import sys
from pathlib import Path

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
TOKEN = re.compile(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|[A-Za-z_$][\w$]*|\d[\d_]*|\S")
SOURCE_SUFFIXES = (".sv", ".v")


class Unreadable(Exception):
    pass


# SOURCES

def read_text(path):
    try:
        return path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")


def design_files(root, design):
    path = root / design
    try:
        files = json.loads(read_text(path))["files"]
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: no file list ({error})")
    if not files or not all(isinstance(name, str) for name in files):
        raise Unreadable(f"{path}: the file list is empty or not a list of names")
    return files


def added_files(base, patched, files):
    folders = sorted({str(Path(name).parent) for name in files})
    added = []
    for folder in folders:
        for path in sorted((patched / folder).glob("*")):
            name = str(path.relative_to(patched))
            if path.suffix in SOURCE_SUFFIXES and name not in files and not (base / name).exists():
                added.append(name)
    return added


def modules_of(path):
    names = MODULE.findall(COMMENT.sub(" ", read_text(path)))
    if not names:
        raise Unreadable(f"{path}: no module")
    return names


def compare_units(base, patched, design):
    base_files = design_files(base, design)
    patched_files = design_files(patched, design)
    files = base_files + [name for name in patched_files if name not in base_files]
    files += [name for name in added_files(base, patched, files) if name not in files]

    units = []
    for name in files:
        base_path = base / name
        patched_path = patched / name
        if not patched_path.exists():
            raise Unreadable(f"{patched_path}: missing from the patched copy")
        if not base_path.exists():
            source = "added"
        elif base_path.read_bytes() == patched_path.read_bytes():
            source = "same"
        else:
            source = "differs"
        for module in modules_of(patched_path):
            units.append((module, name, source))
    return units


# TOP WIRING
# The top is compared token by token, comments and layout aside. The instances that the rules
# name are compared by their parameter and port maps, and the nets that the rules add or remove
# are followed to every place they appear.

def tokens_of(path):
    return TOKEN.findall(COMMENT.sub(" ", read_text(path)))


def closing(tokens, index):
    depth = 0
    for position in range(index, len(tokens)):
        if tokens[position] == "(":
            depth += 1
        elif tokens[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    raise Unreadable(f"a parenthesis opened at token {index} is never closed")


def opening(tokens, index):
    depth = 0
    for position in range(index, -1, -1):
        if tokens[position] == ")":
            depth += 1
        elif tokens[position] == "(":
            depth -= 1
            if depth == 0:
                return position
    raise Unreadable(f"a parenthesis closed at token {index} is never opened")


def named_list(tokens, what, instance):
    items = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "." or position + 2 >= len(tokens) or tokens[position + 2] != "(":
            raise Unreadable(f"{instance}: {what} are not all named connections")
        name = tokens[position + 1]
        end = closing(tokens, position + 2)
        if name in items:
            raise Unreadable(f"{instance}: {what[:-1]} {name} is given twice")
        items[name] = " ".join(tokens[position + 3:end])
        position = end + 1
        if position < len(tokens):
            if tokens[position] != ",":
                raise Unreadable(f"{instance}: {what} are not separated by commas")
            position += 1
    return items


def find_instance(tokens, instance, path):
    places = [index for index in range(1, len(tokens) - 1)
              if tokens[index] == instance and tokens[index + 1] == "("]
    if len(places) != 1:
        raise Unreadable(f"{path}: instance {instance} found {len(places)} times")
    index = places[0]
    parameters = {}
    start = index - 1
    if tokens[start] == ")":
        first = opening(tokens, start)
        if tokens[first - 1] != "#":
            raise Unreadable(f"{path}: {instance} has no parameter list where one is closed")
        parameters = named_list(tokens[first + 1:start], "parameters", instance)
        start = first - 2
    module = tokens[start]
    end = closing(tokens, index + 1)
    if end + 1 >= len(tokens) or tokens[end + 1] != ";":
        raise Unreadable(f"{path}: {instance} does not end with a semicolon")
    ports = named_list(tokens[index + 2:end], "ports", instance)
    return {"module": module, "parameters": parameters, "ports": ports, "span": (start, end + 1)}


def find_declaration(tokens, net, path):
    places = []
    for index in range(len(tokens) - 1):
        if tokens[index] == net and tokens[index + 1] == ";":
            start = index
            while start > 0 and tokens[start - 1] not in (";", "begin", "end"):
                start -= 1
            if tokens[start] == "logic" and "," not in tokens[start:index]:
                places.append((start, index + 1))
    if len(places) != 1:
        raise Unreadable(f"{path}: net {net} is declared {len(places)} times as a logic of its own")
    return places[0]


def without(tokens, instances, declarations):
    cut = {start: (end, f"<{tokens[start]} ...>") for start, end in instances}
    cut.update({start: (end, None) for start, end in declarations})
    kept = []
    position = 0
    while position < len(tokens):
        if position in cut:
            end, placeholder = cut[position]
            if placeholder:
                kept.append(placeholder)
            position = end + 1
        else:
            kept.append(tokens[position])
            position += 1
    return kept


def net_uses(tokens, net):
    return sum(1 for index, token in enumerate(tokens) if token == net and (index == 0 or tokens[index - 1] != "."))


def check_wiring(base, patched, rules_path):
    try:
        rules = json.loads(read_text(rules_path))
        top_file = rules["file"]
        instance_rules = rules["instances"]
        added_nets = rules["added_nets"]
        removed_nets = rules["removed_nets"]
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{rules_path}: {error}")

    base_path = base / top_file
    patched_path = patched / top_file
    base_tokens = tokens_of(base_path)
    patched_tokens = tokens_of(patched_path)
    faults = []
    notes = []

    # Instances named by the rules
    base_spans = []
    patched_spans = []
    base_declarations = []
    patched_declarations = []
    connected = {}
    for instance, rule in instance_rules.items():
        before = find_instance(base_tokens, instance, base_path)
        after = find_instance(patched_tokens, instance, patched_path)
        base_spans.append(before["span"])
        patched_spans.append(after["span"])
        if before["module"] != after["module"]:
            faults.append(f"{instance} is a {before['module']} in the base and a {after['module']} in the copy")
        for kind in ("parameters", "ports"):
            expected = dict(before[kind])
            expected.update(rule.get(kind, {}))
            if after[kind] != expected:
                for name in sorted(set(expected) | set(after[kind])):
                    if expected.get(name) != after[kind].get(name):
                        faults.append(f"{instance}: {kind[:-1]} {name} is {after[kind].get(name)!r} in the copy, "
                                      f"where the rules give {expected.get(name)!r}")
        for port, net in after["ports"].items():
            connected.setdefault(net, []).append(f"{instance}.{port}")
        for port, net in before["ports"].items():
            connected.setdefault(("base", net), []).append(f"{instance}.{port}")

    # Nets added or removed by the change
    for net in added_nets:
        patched_declarations.append(find_declaration(patched_tokens, net, patched_path))
        if net_uses(base_tokens, net):
            faults.append(f"net {net} is new by the rules but appears in the base")
        uses = connected.get(net, [])
        if net_uses(patched_tokens, net) != 1 + len(uses) or not uses:
            faults.append(f"net {net} appears in the copy outside its declaration and the named ports")
        else:
            notes.append(f"new net {net} joins {', '.join(uses)} and nothing else")
    for net in removed_nets:
        base_declarations.append(find_declaration(base_tokens, net, base_path))
        if net_uses(patched_tokens, net):
            faults.append(f"net {net} is removed by the rules but appears in the copy")
        uses = connected.get(("base", net), [])
        if net_uses(base_tokens, net) != 1 + len(uses) or len(uses) != 1:
            faults.append(f"net {net} of the base is read or driven outside one named port")
        else:
            notes.append(f"base net {net} joined {uses[0]} alone")

    # Everything else
    base_rest = without(base_tokens, base_spans, base_declarations)
    patched_rest = without(patched_tokens, patched_spans, patched_declarations)
    if base_rest != patched_rest:
        matcher = difflib.SequenceMatcher(a=base_rest, b=patched_rest, autojunk=False)
        for tag, base_start, base_end, patched_start, patched_end in matcher.get_opcodes():
            if tag != "equal":
                faults.append(f"outside the rules the base has {' '.join(base_rest[base_start:base_end]) or 'nothing'!r} "
                              f"where the copy has {' '.join(patched_rest[patched_start:patched_end]) or 'nothing'!r}")
                break
    else:
        notes.append(f"the rest of {top_file} is the same, token for token ({len(base_rest)} tokens)")
    return rules.get("module"), faults, notes


# REPORT

def main():
    parser = argparse.ArgumentParser(description="Lists the units of a design whose source differs in a patched copy.")
    parser.add_argument("--base", type=Path, required=True, help="the base sources")
    parser.add_argument("--patched", type=Path, required=True, help="the patched copy")
    parser.add_argument("--design", required=True, help="the design's file list, relative to both")
    parser.add_argument("--proved", nargs="*", default=[], help="units with a proof of their own")
    parser.add_argument("--wiring", type=Path, help="rules of the top's allowed wiring changes")
    arguments = parser.parse_args()

    try:
        units = compare_units(arguments.base, arguments.patched, arguments.design)
        wired, wiring_faults, wiring_notes = (None, [], [])
        if arguments.wiring:
            wired, wiring_faults, wiring_notes = check_wiring(arguments.base, arguments.patched, arguments.wiring)
    except Unreadable as error:
        print(f"cannot compare: {error}")
        return 1

    known = {module for module, _, _ in units}
    unknown = [unit for unit in arguments.proved if unit not in known]
    if wired and wired not in known:
        unknown.append(wired)

    print(f"{'unit':<22} {'file':<30} {'source':<8} proof")
    missing = []
    for module, name, source in units:
        if source == "same":
            proof = "-"
        elif module in arguments.proved:
            proof = "proved"
        elif module == wired and not wiring_faults:
            proof = "wiring rules"
        else:
            proof = "NONE"
            missing.append((module, name, source))
        print(f"{module:<22} {name:<30} {source:<8} {proof}")

    same = sum(1 for _, _, source in units if source == "same")
    print(f"{len(units)} units, {same} the same source, {len(units) - same} changed or added")
    for note in wiring_notes:
        print(f"{wired}: {note}")
    for fault in wiring_faults:
        print(f"{wired}: wiring outside the rules: {fault}")
    for unit in unknown:
        print(f"a unit named as proved is not in the design: {unit}")
    for module, name, source in missing:
        print(f"no proof for {module} ({name}, {source})")
    return 1 if missing or unknown or wiring_faults else 0


if __name__ == "__main__":
    sys.exit(main())
