#!/usr/bin/env python3
"""Length of the scan hops of one level: the Manhattan distance between the
placement origins of consecutive flops of each chain, in the order of the
level's scan_chains.txt, from its routed DEF."""

import argparse
import re
import statistics
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.txt: chain number and flop per line")
    parser.add_argument("--over", type=float, default=10.0, help="hops longer than this are counted (um)")
    options = parser.parse_args()

    places = {}
    component = re.compile(r"\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    units = None
    in_components = False
    with open(options.def_file) as lines:
        for line in lines:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = component.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if units is None or not places:
        print(f"FAIL no units or no placed components in {options.def_file}")
        return 1

    chains = {}
    with open(options.chains) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split(None, 1)
            if len(fields) != 2:
                print(f"FAIL {options.chains}:{number}: not a chain number and a flop")
                return 1
            chains.setdefault(fields[0], []).append(fields[1].strip())

    hops = []
    for chain, flops in chains.items():
        for first, second in zip(flops, flops[1:]):
            for flop in (first, second):
                if flop not in places:
                    print(f"FAIL chain {chain}: {flop} is not placed in {options.def_file}")
                    return 1
            (x1, y1), (x2, y2) = places[first], places[second]
            hops.append(abs(x1 - x2) + abs(y1 - y2))
    if not hops:
        print("FAIL no hops")
        return 1
    over = sum(1 for hop in hops if hop > options.over)
    print(f"chains {len(chains)}, hops {len(hops)}, total {sum(hops):,.0f} um, median {statistics.median(hops):.2f} um, "
          f"longest {max(hops):.0f} um, {over} over {options.over:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
