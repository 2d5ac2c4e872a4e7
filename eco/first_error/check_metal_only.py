#!/usr/bin/env python3
"""Start and ECO DEF of a metal-only change: the same cells in the same places, and only the listed nets changed."""

import argparse
import re
import sys

SPARE = re.compile(r"^(spare_\d+)_\w+$")


def read_def(path):
    """Components, net entries and the rest of the file, by section."""
    with open(path) as stream:
        text = stream.read()
    sections = {}
    for name in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, flags=re.S | re.M)
        if not match:
            raise ValueError(f"{path}: no {name} section")
        sections[name] = match.group(1)
        text = text.replace(match.group(0), f"<{name}>")
    components = {}
    for statement in sections["COMPONENTS"].split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise ValueError(f"{path}: unparsed component: {statement.strip()[:80]}")
        components[words[1]] = " ".join(words[2:])
    nets = {}
    for entry in re.split(r"^(?=\s*- )", sections["NETS"], flags=re.M):
        if not entry.strip():
            continue
        name = entry.split()[1]
        nets[name] = entry
    return components, nets, sections, text


def connections(entry):
    """Pins of a net entry, before its wiring."""
    head = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)", entry)[0]
    return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


KEYWORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "+", ";", "("}


def via_layers(rest):
    """Cut layer of each via that the DEF defines."""
    cuts = {}
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", rest, flags=re.S | re.M)
    for entry in re.split(r"^(?=\s*- )", match.group(1), flags=re.M) if match else []:
        words = entry.split()
        if len(words) < 2:
            continue
        layer = re.search(r"\+ LAYERS \S+ (\S+) \S+", entry) or re.search(r"\+ RECT (V\d)", entry)
        if layer:
            cuts[words[1]] = layer.group(1)
    return cuts


def shapes(entry, cuts):
    """Wire segments, vias and patches of a net entry, each with the layers it draws on."""
    result = set()
    wiring = entry.split("+ ROUTED", 1)
    if len(wiring) < 2:
        return result
    text = wiring[1].rsplit(";", 1)[0]
    for path in re.split(r"\bNEW\b", text):
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", path)
        if not tokens:
            continue
        layer = tokens[0]
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token[1:-1].split()
                x = values[0] if values[0] != "*" else last[0]
                y = values[1] if values[1] != "*" else last[1]
                point = (x, y)
                if last is not None:
                    result.add(((layer,), ("wire", layer, tuple(sorted([last, point])))))
                last = point
            elif token == "RECT":
                result.add(((layer,), ("rect", layer, last, tokens[index + 1])))
                index += 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 1
            elif token in ("VIRTUAL", "TAPER"):
                pass
            else:
                match = re.fullmatch(r"VIA(\d)(\d)\w*", token)
                cut = cuts.get(token) or (f"V{match.group(1)}" if match else f"via {token}")
                number = re.sub(r"\D", "", cut)
                drawn = (cut, f"M{number}", f"M{int(number) + 1}") if number else (cut,)
                result.add((drawn, ("via", token, last)))
            index += 1
    return result


def changed_layers_of(start_entry, eco_entry, cuts):
    """Layers whose shapes differ between two entries of one net."""
    before, after = shapes(start_entry or "", cuts), shapes(eco_entry or "", cuts)
    found = set()
    for drawn, _ in before ^ after:
        found |= set(drawn)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--nets", required=True, help="nets that the change may alter, one a line")
    arguments = parser.parse_args()

    with open(arguments.nets) as stream:
        listed = {line.strip() for line in stream if line.strip()}
    start_components, start_nets, start_sections, start_rest = read_def(arguments.start)
    eco_components, eco_nets, eco_sections, eco_rest = read_def(arguments.eco)
    faults = []
    cuts = via_layers(start_rest)
    cuts.update(via_layers(eco_rest))

    # Cells: the same set, each at its place and orientation
    for name in sorted(set(start_components) | set(eco_components)):
        if name not in eco_components:
            faults.append(f"cell {name} removed")
        elif name not in start_components:
            faults.append(f"cell {name} added")
        elif start_components[name] != eco_components[name]:
            faults.append(f"cell {name} changed: {start_components[name]} -> {eco_components[name]}")
    print(f"cells: {len(start_components)} in the start, {len(eco_components)} in the ECO")

    # Supply nets, pins and the rest of the file
    for name in ("SPECIALNETS", "PINS"):
        if start_sections[name] != eco_sections[name]:
            faults.append(f"section {name} changed")
    start_other = re.sub(r"^(DESIGN|VERSION|DATE|# ).*$", "", start_rest, flags=re.M)
    eco_other = re.sub(r"^(DESIGN|VERSION|DATE|# ).*$", "", eco_rest, flags=re.M)
    if start_other != eco_other:
        faults.append("header, rows, tracks, vias or other sections changed")

    # Nets: only the listed ones changed, and only spare and listed pins moved
    changed_layers = set()
    changed = []
    new_pins = {}
    for name in sorted(set(start_nets) | set(eco_nets)):
        start_entry, eco_entry = start_nets.get(name), eco_nets.get(name)
        if start_entry == eco_entry:
            continue
        changed.append(name)
        plain = name.replace("\\", "")
        if plain not in listed:
            faults.append(f"net {name} changed but is not listed")
            continue
        if start_entry is None or eco_entry is None:
            if start_entry is None:
                new_pins[name] = connections(eco_entry)
            else:
                faults.append(f"net {name} removed")
            changed_layers |= changed_layers_of(start_entry, eco_entry, cuts)
            continue
        before, after = connections(start_entry), connections(eco_entry)
        for pin in after - before:
            new_pins.setdefault(name, set()).add(pin)
        for inst, pin in before - after:
            match = SPARE.match(inst)
            if match and name == f"{match.group(1)}_tie":
                continue
            if any((inst, pin) in pins for pins in [connections(eco_nets.get(n, "")) for n in listed if n in eco_nets]):
                continue
            faults.append(f"pin {inst}/{pin} left {name} for no listed net")
        changed_layers |= changed_layers_of(start_entry, eco_entry, cuts)
    # each newly connected pin is a spare's, lifted off its group's tie net, or a moved pin of a listed net
    lifted = 0
    for name, pins in sorted(new_pins.items()):
        for inst, pin in sorted(pins):
            match = SPARE.match(inst)
            if match:
                tie = f"{match.group(1)}_tie"
                if (inst, pin) in connections(start_nets.get(tie, "")) and name != tie:
                    lifted += 1
                elif (inst, pin) not in connections(start_nets.get(tie, "")) and pin not in ("Y", "QN"):
                    faults.append(f"spare pin {inst}/{pin} on {name} was not on {tie}")
                continue
            moved_from = [n for n, entry in start_nets.items() if (inst, pin) in connections(entry)]
            if not moved_from or any(n.replace("\\", "") not in listed for n in moved_from):
                faults.append(f"pin {inst}/{pin} joined {name} from {moved_from or 'no net'}, which is not listed")
    missing = sorted(listed - {n.replace("\\", "") for n in changed})
    print(f"nets changed: {len(changed)} ({', '.join(changed)})")
    print(f"spare inputs lifted off their tie nets: {lifted}")
    if missing:
        print(f"listed nets unchanged: {', '.join(missing)}")
    order = sorted(changed_layers, key=lambda name: (name[0], int(re.sub(r"\D", "", name) or 0)))
    print(f"layers {' '.join(order)}")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        return 1
    print("PASS: a metal-only change of the listed nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
