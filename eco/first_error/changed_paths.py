#!/usr/bin/env python3
"""Worst slack to the changed registers, start and ECO database, from the timing reports of each corner."""

import argparse
import re
import sys


def worst(path):
    """Worst slack by (period, check) from one report."""
    result = {}
    key = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"=== period (\S+) ps, (\w+), corner (\w+)", line)
            if match:
                key = (match.group(1), match.group(2))
                continue
            match = re.search(r"\s(-?\d+\.\d+) \((MET|VIOLATED)\)$", line.rstrip())
            if key and match:
                slack = float(match.group(1))
                result[key] = min(result.get(key, slack), slack)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="folder of start_CORNER.txt and eco_CORNER.txt")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    lines = ["Worst slack in ps at the D pins of u_registers.error_latest[5:0], start database and ECO database", ""]
    lines.append(f"{'period':>8} {'check':>6} {'corner':>6} {'start':>9} {'ECO':>9} {'change':>8}")
    failed = False
    for corner in ("slow", "fast"):
        start = worst(f"{arguments.folder}/start_{corner}.txt")
        eco = worst(f"{arguments.folder}/eco_{corner}.txt")
        if not start or set(start) != set(eco):
            print(f"FAIL: reports of the {corner} corner are incomplete")
            return 1
        for key in sorted(start, key=lambda item: (-float(item[0]), item[1])):
            period, check = key
            lines.append(f"{period:>8} {check:>6} {corner:>6} {start[key]:9.2f} {eco[key]:9.2f} {eco[key] - start[key]:8.2f}")
            failed |= eco[key] < 0
    lines.append("")
    lines.append("Paths in full: start_CORNER.txt and eco_CORNER.txt beside this file.")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        print("FAIL: a changed path has negative slack")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
