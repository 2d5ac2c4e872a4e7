#!/usr/bin/env python3
"""Standard cells that an ECO added, removed, resized, swapped to another Vt or moved,
and with --supply any change of the supply wiring, die area or rows."""

import argparse
import re
import sys
from collections import Counter

# Cells with no function, which fill and the tap rows add
LAYOUT_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

# Keywords of special wiring: what starts a path or shape, and what qualifies one
WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD", "RECT", "POLYGON", "VIA"}
QUALIFIERS = {"SHAPE", "STYLE", "MASK"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_def(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def read_cells(path, text):
    """Standard cells of a DEF: name to (master, x, y, orientation)."""
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    cells = {}
    for statement in section.group(1).split(";"):
        text = " ".join(statement.split())
        if not text:
            continue
        match = COMPONENT.match(text)
        if not match:
            fail(f"{path}: component not read: {text[:80]}")
        name, master, rest = match.groups()
        if not CELL.search(master) or LAYOUT_ONLY.match(master):
            continue
        placement = PLACEMENT.search(rest)
        if not placement:
            fail(f"{path}: {name} is not placed")
        _, x, y, orient = placement.groups()
        cells[name] = (master, int(x), int(y), orient)
    return cells


def supply_shapes(words):
    """Wires, vias and options of one special net, each as a string."""
    shapes = []
    current = None
    index = words.index("+") if "+" in words else len(words)
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            key = words[index + 1]
            if current is not None and current[0] in WIRING and key in QUALIFIERS:
                current.extend(words[index:index + 3])
                index += 3
                continue
            current = [key]
            shapes.append(current)
            index += 2
            continue
        if word == "NEW" and current is not None and current[0] in WIRING:
            current = [current[0]]
            shapes.append(current)
        elif current is not None:
            current.append(word)
        index += 1
    return Counter(" ".join(shape) for shape in shapes)


def read_supply(path, text):
    """Die area, rows, the DEF's own vias, and the wires and vias of each supply net."""
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    if not die:
        fail(f"{path}: no DIEAREA")
    rows = Counter(" ".join(row.split()) for row in re.findall(r"^\s*ROW\s+([^;]*);", text, re.M))
    if not rows:
        fail(f"{path}: no ROW")
    vias = {}
    section = re.search(r"^\s*VIAS\s+\d+\s*;(.*?)^\s*END\s+VIAS", text, re.M | re.S)
    for statement in section.group(1).split(";") if section else []:
        words = statement.split()
        if len(words) > 1 and words[0] == "-":
            vias[words[1]] = " ".join(words[2:])
    section = re.search(r"^\s*SPECIALNETS\s+\d+\s*;(.*?)^\s*END\s+SPECIALNETS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no SPECIALNETS section")
    nets = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            fail(f"{path}: special net not read: {' '.join(words)[:80]}")
        nets[words[1]] = supply_shapes(words)
    if not any(nets.values()):
        fail(f"{path}: no supply wiring")
    return " ".join(die.group(1).split()), rows, vias, nets


def differences(base, eco):
    """Count of entries only in the base, only in the ECO, and one of them for the message."""
    missing, new = base - eco, eco - base
    return sum(missing.values()), sum(new.values()), next(iter(missing or new), "")


def compare_supply(base_path, base_text, eco_path, eco_text):
    """Failures where the ECO's die area, rows or supply wiring differ from the base's."""
    base_die, base_rows, base_vias, base_nets = read_supply(base_path, base_text)
    eco_die, eco_rows, eco_vias, eco_nets = read_supply(eco_path, eco_text)
    faults = []
    if eco_die != base_die:
        faults.append(f"die area {eco_die} differs from the base's {base_die}")
    if eco_rows != base_rows:
        missing, new, example = differences(base_rows, eco_rows)
        faults.append(f"rows differ: {missing} of the base's missing, {new} new, such as {example}")
    for name in sorted(set(base_nets) | set(eco_nets)):
        if name not in eco_nets or name not in base_nets:
            faults.append(f"supply net {name} is only in the {'base' if name in base_nets else 'ECO'}")
            continue
        if eco_nets[name] != base_nets[name]:
            missing, new, example = differences(base_nets[name], eco_nets[name])
            faults.append(f"supply net {name}: {missing} of the base's wires and vias missing, {new} new, such as {example}")

    # A via that the DEF defines may change under the same name
    used = {word for shapes in base_nets.values() for shape in shapes for word in shape.split() if word in base_vias}
    for name in sorted(used):
        if eco_vias.get(name) != base_vias[name]:
            faults.append(f"via {name} of the supply nets is defined otherwise than in the base")

    shapes = sum(sum(shapes.values()) for shapes in base_nets.values())
    print(f"base die area {base_die}, {sum(base_rows.values())} rows, supply nets {', '.join(sorted(base_nets))} "
          f"with {shapes} wires, vias and options")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed DEF of the frozen base revision")
    parser.add_argument("--eco", required=True, help="routed DEF after the ECO rounds")
    parser.add_argument("--share", type=float, required=True, help="most changed cells, in percent of the base's")
    parser.add_argument("--supply", action="store_true", help="also hold the supply wiring, die area and rows to the base's")
    args = parser.parse_args()

    base_text, eco_text = read_def(args.base), read_def(args.eco)
    base, eco = read_cells(args.base, base_text), read_cells(args.eco, eco_text)
    if not base:
        fail(f"{args.base}: no standard cells")
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    resized, moved = [], []
    for name in sorted(set(base) & set(eco)):
        (master, x, y, orient), (new_master, new_x, new_y, new_orient) = base[name], eco[name]
        if master != new_master:
            resized.append(name)
        elif (x, y, orient) != (new_x, new_y, new_orient):
            moved.append(name)
    swapped = [name for name in resized if CELL.sub("", base[name][0]) == CELL.sub("", eco[name][0])]

    changed = len(added) + len(removed) + len(resized) + len(moved)
    share = 100.0 * changed / len(base)
    print(f"base {len(base)} standard cells, ECO {len(eco)}")
    print(f"added {len(added)}, removed {len(removed)}, resized {len(resized) - len(swapped)}, "
          f"swapped to another Vt {len(swapped)}, moved {len(moved)}")
    verdict = "PASS" if share <= args.share else "FAIL"
    print(f"{verdict} changed {changed} of {len(base)} cells, {share:.2f}% (at most {args.share:g}%)")
    failed = verdict == "FAIL"

    if args.supply:
        faults = compare_supply(args.base, base_text, args.eco, eco_text)
        for fault in faults:
            print(f"FAIL {fault}")
        if not faults:
            print("PASS die area, rows and supply wiring as the base's")
        failed = failed or bool(faults)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
