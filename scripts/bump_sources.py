#!/usr/bin/env python3
"""Feed points of the top's supply bumps on its M9 straps, as sign-off's power sources."""

import argparse
import re
import sys

STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"bump_sources: {message}", file=sys.stderr)
    sys.exit(1)


def read_straps(path, layer, nets):
    """Straps of each net on one layer, as boxes in um, and the die."""
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    straps = {}
    for entry in section.split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name or name.group(1) not in nets:
            continue
        for found_layer, width, x1, y1, x2, y2 in STRIPE.findall(entry):
            if found_layer != layer:
                continue
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / 2
            xs, ys = sorted((int(x1), int(x2))), sorted((int(y1), int(y2)))
            if xs[0] == xs[1]:
                box = (xs[0] - half, ys[0], xs[1] + half, ys[1])
            else:
                box = (xs[0], ys[0] - half, xs[1], ys[1] + half)
            straps.setdefault(name.group(1), []).append(tuple(value / units for value in box))
    for net in nets:
        if not straps.get(net):
            fail(f"{path}: no {layer} strap of {net}")
    return die, straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width, um")
    parser.add_argument("--points", type=int, default=3, help="feed points along each strap under a pad")
    args = parser.parse_args()

    die, straps = read_straps(args.def_file, args.layer, (args.power, args.ground))
    width, height = die[2] - die[0], die[3] - die[1]
    half = args.pad / 2

    # Each rail on a square grid centred on the die, the ground grid offset by half
    # a pitch along the rows, every pad inside the die
    def grid(low, size, offset):
        count = int((size - args.pad) // args.pitch) + 1
        first = low + (size - (count - 1) * args.pitch) / 2 + offset
        return [first + args.pitch * index for index in range(-1, count + 1)
                if low + half <= first + args.pitch * index <= low + size - half]

    sources, lines = {}, []
    for net, offset in ((args.power, 0.0), (args.ground, args.pitch / 2)):
        columns, rows = grid(die[0], width, offset), grid(die[1], height, 0.0)
        points = []
        for x in columns:
            for y in rows:
                under = [box for box in straps[net] if box[0] < x + half and box[2] > x - half
                         and box[1] <= y - half and box[3] >= y + half]
                if not under:
                    fail(f"no {args.layer} strap of {net} under the bump at ({x:.2f}, {y:.2f})")
                for box in under:
                    centre = (max(box[0], x - half) + min(box[2], x + half)) / 2
                    step = args.pad / args.points
                    for index in range(args.points):
                        points.append((centre, y - half + step * (index + 0.5)))
        sources[net] = points
        lines.append(f"# {net}: {len(columns)} x {len(rows)} bumps, {len(points)} feed points")

    with open(args.out, "w") as out:
        out.write("# Supply bumps of the top, 16 um pads on a 50 um pitch for each rail, as feed points\n")
        out.write("# on the M9 straps under each pad. Written by scripts/bump_sources.py from the routed\n")
        out.write("# top's DEF (make bump-sources); do not edit.\n")
        out.write("\n".join(lines) + "\n\n[power]\n")
        for net, points in sources.items():
            body = ",\n    ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
            out.write(f"sources.{net} = [\n    {body},\n]\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
