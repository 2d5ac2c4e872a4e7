#!/usr/bin/env python3
"""Routed wiring of the changed nets, from the scratch session's DEF into the edited DEF."""

import argparse
import sys


def net_entries(path):
    """Lines before NETS, the entries by name in order, and the lines after."""
    with open(path) as stream:
        lines = stream.readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries, order, current = {}, [], None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            current = line.split()[1]
            order.append(current)
            entries[current] = []
        if current is None:
            raise ValueError(f"{path}: text outside a net entry: {line.strip()}")
        entries[current].append(line)
    return lines[:start + 1], entries, order, lines[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="file of the changed nets, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as stream:
        changed = [line.strip() for line in stream if line.strip()]
    head, edited, order, tail = net_entries(arguments.edited)
    _, routed, _, _ = net_entries(arguments.routed)
    failed = False
    for name in changed:
        key = name if name in edited else next((n for n in edited if n.replace("\\", "") == name), None)
        if key is None or key not in routed:
            print(f"FAIL: net {name} missing in {'the edited' if key is None else 'the routed'} DEF")
            failed = True
            continue
        if not any("ROUTED" in line for line in routed[key]):
            print(f"FAIL: net {name} has no wiring in the routed DEF")
            failed = True
        edited[key] = routed[key]
        print(f"net {name}: {sum(line.count(' NEW ') for line in routed[key]) + 1} wire paths")
    if failed:
        return 1
    with open(arguments.out, "w") as stream:
        stream.writelines(head)
        for name in order:
            stream.writelines(edited[name])
        stream.writelines(tail)
    print(f"PASS: {len(changed)} nets spliced into {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
