#!/usr/bin/env python3
"""Standard cells that an ECO added, removed, resized, swapped to another Vt or moved."""

import argparse
import re
import sys

# Cells with no function, which fill and the tap rows add
LAYOUT_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_cells(path):
    """Standard cells of a DEF: name to (master, x, y, orientation)."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed DEF of the frozen base revision")
    parser.add_argument("--eco", required=True, help="routed DEF after the ECO rounds")
    parser.add_argument("--share", type=float, required=True, help="most changed cells, in percent of the base's")
    args = parser.parse_args()

    base, eco = read_cells(args.base), read_cells(args.eco)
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
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
