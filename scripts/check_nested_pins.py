#!/usr/bin/env python3
"""Markers of the top's deck run that lie on the pins of SRAMs inside a partition.

Sign-off draws a black-box SRAM as its LEF pins, and leaves out the markers on
them, only where the level's own DEF places it, so the supply vias on the
pins of the SRAMs inside a partition read as markers at the top.
"""

import argparse
import re
import sys

ORIENTS = ("N", "S", "W", "E", "FN", "FS", "FW", "FE")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_lef(path):
    """Size and pin rectangles by layer of each macro in a LEF file."""
    macros, name, pin, layer, size = {}, None, None, None, None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, size = words[1], None
                macros[name] = {"size": None, "pins": {}}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "LAYER":
                layer = words[1]
            elif name and pin and words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                macros[name]["pins"].setdefault(layer, []).append(box)
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin, layer = None, None
                elif words[1] == name:
                    name = None
    return macros


def read_def(path, masters):
    """Placed components of the given masters: (name, master, x, y, orient) in um."""
    units, placed = None, []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line)
            if match and match.group(2) in masters:
                name, master, x, y, orient = match.groups()
                if orient not in ORIENTS:
                    fail(f"{path}: orientation {orient} of {name} not read")
                placed.append((name, master, int(x), int(y), orient))
    if units is None:
        fail(f"{path}: no UNITS line")
    return [(name, master, x / units, y / units, orient) for name, master, x, y, orient in placed]


def place(box, size, x, y, orient):
    """A box of a master's frame in its parent's frame, as DEF places the master."""
    width, height = size
    left, bottom, right, top = box
    corners = [(left, bottom), (right, top)]
    moved = []
    for px, py in corners:
        if orient == "N":
            qx, qy = px, py
        elif orient == "S":
            qx, qy = width - px, height - py
        elif orient == "FN":
            qx, qy = width - px, py
        elif orient == "FS":
            qx, qy = px, height - py
        elif orient == "W":
            qx, qy = height - py, px
        elif orient == "E":
            qx, qy = py, width - px
        elif orient == "FW":
            qx, qy = py, px
        else:
            qx, qy = height - py, width - px
        moved.append((qx + x, qy + y))
    (ax, ay), (bx, by) = moved
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--violations", required=True, help="violations.txt of the top's drc check")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="MASTER=DEF:LEF",
                        help="a partition's routed DEF and abstract LEF")
    parser.add_argument("--sram-lef", action="append", default=[], help="LEF of a black-box SRAM")
    parser.add_argument("--rule", action="append", required=True, help="a rule whose markers must all lie on nested pins")
    parser.add_argument("--play", type=float, default=0.001, help="um by which a pin is enlarged")
    args = parser.parse_args()

    srams = {}
    for path in args.sram_lef:
        srams.update(read_lef(path))
    partitions = {}
    for entry in args.partition:
        master, _, files = entry.partition("=")
        def_path, _, lef_path = files.partition(":")
        size = read_lef(lef_path).get(master, {}).get("size")
        if size is None:
            fail(f"{lef_path}: no SIZE of {master}")
        partitions[master] = (read_def(def_path, set(srams)), size)

    # Nested pins in the top's frame
    pins, count = {}, 0
    for instance, master, x, y, orient in read_def(args.top_def, set(partitions)):
        inner, size = partitions[master]
        for sram_name, sram_master, sx, sy, sorient in inner:
            sram = srams[sram_master]
            for layer, boxes in sram["pins"].items():
                for box in boxes:
                    local = place(box, sram["size"], sx, sy, sorient)
                    pins.setdefault(layer, []).append(place(local, size, x, y, orient))
            count += 1
    if not count:
        fail("no SRAM inside a placed partition")
    print(f"{count} SRAMs inside the placed partitions, pins on {', '.join(sorted(pins))}")

    # Markers of the named rules
    markers, line_number = {rule: [] for rule in args.rule}, 0
    with open(args.violations) as violations:
        for line_number, line in enumerate(violations, 1):
            words = line.split()
            if len(words) != 5:
                fail(f"{args.violations}:{line_number}: line not read: {line.strip()}")
            if words[0] in markers:
                markers[words[0]].append(tuple(float(value) for value in words[1:]))

    status = 0
    for rule, boxes in markers.items():
        layer = re.match(r"[A-Z]+\d*", rule).group(0)
        candidates = pins.get(layer, [])
        outside = [box for box in boxes if not any(
            pin[0] - args.play <= box[0] and pin[1] - args.play <= box[1]
            and box[2] <= pin[2] + args.play and box[3] <= pin[3] + args.play for pin in candidates)]
        if outside:
            status = 1
            print(f"FAIL {rule}: {len(outside)} of {len(boxes)} markers off the nested SRAMs' {layer} pins, "
                  f"the first at ({outside[0][0]:.3f}, {outside[0][1]:.3f})")
        else:
            print(f"PASS {rule}: {len(boxes)} markers, each on a nested SRAM's {layer} pin")
    sys.exit(status)


if __name__ == "__main__":
    main()
