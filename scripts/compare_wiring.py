#!/usr/bin/env python3
"""Nets whose wiring differs between two routed DEFs of one design."""

import argparse
import fnmatch
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_section(text, path, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        fail(f"{path}: no {name} section")
    statements = [s for s in match.group(2).split(";") if s.strip()]
    if len(statements) != int(match.group(1)):
        fail(f"{path}: {name} declares {match.group(1)} nets and holds {len(statements)}")
    return statements


def read_nets(path):
    """Net name to (connections, wiring): wiring is the sorted list of its paths."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    nets = {}
    for section in ("SPECIALNETS", "NETS"):
        for statement in read_section(text, path, section):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                fail(f"{path}: net not read: {' '.join(words)[:80]}")
            name = words[1]
            # Connections run up to the first option; wiring is every routed path
            options = next((i for i, word in enumerate(words) if word == "+"), len(words))
            connections = " ".join(words[2:options])
            paths = []
            current = None
            for i in range(options, len(words)):
                word = words[i]
                if word == "+":
                    current = None
                    if i + 1 < len(words) and words[i + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                        current = []
                        paths.append(current)
                    continue
                if current is None:
                    paths.append(["option", word])
                    continue
                if word == "NEW":
                    current = []
                    paths.append(current)
                else:
                    current.append(word)
            key = (section, name)
            if key in nets:
                fail(f"{path}: {name} appears twice in {section}")
            nets[key] = (connections, sorted(" ".join(p) for p in paths))
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="routed DEF before the change")
    parser.add_argument("--after", required=True, help="routed DEF after it")
    parser.add_argument("--changed", nargs="*", default=[], help="name patterns of the nets that may change or be new")
    parser.add_argument("--only", nargs="*", help="name patterns of the nets compared, all others left out")
    args = parser.parse_args()

    before, after = read_nets(args.before), read_nets(args.after)
    if args.only:
        kept = lambda nets: {k: v for k, v in nets.items() if any(fnmatch.fnmatchcase(k[1], p) for p in args.only)}
        before, after = kept(before), kept(after)
    if not before:
        fail(f"{args.before}: no nets")
    allowed = lambda key: any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.changed)
    removed = sorted(key for key in before if key not in after)
    added = sorted(key for key in after if key not in before)
    rewired = sorted(key for key in before if key in after and before[key][1] != after[key][1])
    reconnected = sorted(key for key in before if key in after and before[key][0] != after[key][0])
    unrouted = [key for key in added if allowed(key) and not after[key][1]]

    print(f"nets before {len(before)}, after {len(after)}")
    print(f"new nets {len(added)}, of them unrouted {len(unrouted)}")
    print(f"nets removed {len(removed)}, wiring changed {len(rewired)}, connections changed {len(reconnected)}")
    faults = []
    for title, keys in (("removed", removed), ("wiring changed", rewired), ("connections changed", reconnected)):
        unexpected = [key for key in keys if not allowed(key)]
        if unexpected:
            faults.append(f"{len(unexpected)} nets {title}, such as {', '.join(k[1] for k in unexpected[:5])}")
    unexpected = [key for key in added if not allowed(key)]
    if unexpected:
        faults.append(f"{len(unexpected)} new nets outside {' '.join(args.changed)}, such as {', '.join(k[1] for k in unexpected[:5])}")
    if unrouted:
        faults.append(f"{len(unrouted)} new nets without wires, such as {', '.join(k[1] for k in unrouted[:5])}")
    changed = sorted(set(k[1] for k in added + rewired + removed))
    print(f"nets changed {len(changed)}: {', '.join(changed[:8])}{' ...' if len(changed) > 8 else ''}")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        sys.exit(1)
    print(f"PASS every net that was there before has the same wiring and connections")


if __name__ == "__main__":
    main()
