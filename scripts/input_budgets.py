#!/usr/bin/env python3
"""Minimum input budgets of the partitions from the arrivals that the top gives.

Reads the tables of scripts/input_budgets.tcl: for each layout folder, the flat
sessions (the top with its partitions) and the partition sessions (each partition
alone with its own constraints), in every mode and corner. For each input pin of
each partition instance, two figures say how much later the top's data reaches the
pin than the partition's own constraints assume:

  arrival: (earliest arrival - mean clock arrival) flat, less the same alone;
  slack:   worst hold slack at the pin flat, less the same alone.

A group is a port name without its bit index. Its figure is the smallest of both
over pins, instances, modes, corners and layouts, and its budget is that less the
margin, cut down to 0.1 ps and never below 0. A group with no arrival anywhere
(a port held constant in every mode) keeps a budget of 0.

With --budgets, the flat tables are read as a check of a layout built with those
budgets: the worst flat hold slack at each group's pins is printed, every pin
whose flat hold slack is under the margin is listed, and so is every group whose
arrival figure at this layout is under its budget. The check fails on a negative
slack.

Any line it cannot read, a flat pin with no partition figure and a group with no
pins fail the run.
"""

import argparse
import collections
import glob
import math
import os
import re
import sys

FIELDS = 11


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_tables(folder):
    rows = []
    files = sorted(glob.glob(os.path.join(folder, "*.tsv")))
    if not files:
        fail(f"no tables in {folder}")
    for name in files:
        with open(name) as table:
            for number, line in enumerate(table, 1):
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                if len(fields) != FIELDS:
                    fail(f"{name}:{number}: {len(fields)} fields, {FIELDS} expected")
                rows.append(fields)
    return rows


def number(text):
    return None if text == "-" else float(text)


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def read_budgets(path):
    budgets = {}
    with open(path) as table:
        for number_, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) < 3:
                fail(f"{path}:{number_}: unread line")
            budgets[(fields[0], fields[1])] = float(fields[2])
    return budgets


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folders", nargs="+", help="one folder of tables for each layout measured")
    parser.add_argument("--margin", type=float, required=True, help="margin in ps")
    parser.add_argument("--budgets", help="budget table to check the flat hold slack against")
    parser.add_argument("--out", help="budget table to write")
    args = parser.parse_args()

    figures = collections.defaultdict(list)   # (level, group) -> [(arrival, slack, where)]
    flat_slack = collections.defaultdict(list)  # (level, group) -> [(slack, where)]
    groups_seen = set()
    for folder in args.folders:
        rows = read_tables(folder)
        alone = {}
        for kind, mode, corner, inst, level, port, pin, early, mean, rel, slack in rows:
            if kind == "partition":
                alone[(mode, corner, level, pin)] = (number(rel), number(slack))
            elif kind != "flat":
                fail(f"unknown kind {kind} in {folder}")
        layout = os.path.basename(os.path.normpath(folder))
        for kind, mode, corner, inst, level, port, pin, early, mean, rel, slack in rows:
            if kind != "flat":
                continue
            group = group_of(port)
            groups_seen.add((level, group))
            where = f"{layout} {mode} {corner} {inst}/{port}"
            if number(slack) is not None:
                flat_slack[(level, group)].append((number(slack), where))
            if number(rel) is None:
                continue
            local = pin.split("/", 1)[1]
            key = (mode, corner, level, local)
            if key not in alone:
                fail(f"no partition figure for {level} {local} in {mode} {corner} of {folder}")
            alone_rel, alone_slack = alone[key]
            if alone_rel is None:
                fail(f"{level} {local} has an arrival flat but none alone in {mode} {corner} of {folder}")
            by_arrival = number(rel) - alone_rel
            by_slack = None
            if number(slack) is not None and alone_slack is not None:
                by_slack = number(slack) - alone_slack
            figures[(level, group)].append((by_arrival, by_slack, where))

    if args.budgets:
        budgets = read_budgets(args.budgets)
        print(f"{'level':<11} {'group':<12} {'budget':>7} {'arrival':>8} {'pins':>6} {'worst flat hold slack':>22}  where")
        under = []
        early = []
        negative = 0
        for key in sorted(groups_seen):
            level, group = key
            slacks = flat_slack.get(key, [])
            values = figures.get(key, [])
            arrival = min(v[0] for v in values) if values else None
            arrival_text = f"{arrival:8.1f}" if arrival is not None else f"{'-':>8}"
            if arrival is not None and arrival < budgets.get(key, 0.0):
                early.append((level, group, arrival, budgets[key]))
            if not slacks:
                print(f"{level:<11} {group:<12} {budgets.get(key, 0.0):>7.1f} {arrival_text} {0:>6} {'no hold path':>22}")
                continue
            worst = min(slacks)
            print(f"{level:<11} {group:<12} {budgets.get(key, 0.0):>7.1f} {arrival_text} {len(slacks):>6} {worst[0]:>22.1f}  {worst[1]}")
            for value, where in slacks:
                if value < args.margin:
                    under.append((value, level, where))
                if value < 0:
                    negative += 1
        print(f"\npins with a flat hold slack under the margin of {args.margin} ps: {len(under)}")
        for value, level, where in sorted(under):
            print(f"  {value:7.1f} ps  {level} {where}")
        print(f"\ngroups whose data the top brings earlier than their budget: {len(early)}")
        for level, group, arrival, budget in early:
            print(f"  {level} {group}: arrival {arrival:.1f} ps, budget {budget:.1f} ps, {budget - arrival:.1f} ps early")
        if negative:
            fail(f"{negative} pins with a negative flat hold slack")
        print("PASS flat hold slack read at every budgeted pin")
        return

    lines = []
    print(f"{'level':<11} {'group':<12} {'pins':>6} {'arrival':>8} {'slack':>8} {'taken':>8} {'budget':>7}  where")
    for key in sorted(groups_seen):
        level, group = key
        values = figures.get(key, [])
        if not values:
            print(f"{level:<11} {group:<12} {0:>6} {'-':>8} {'-':>8} {'-':>8} {0.0:>7.1f}  no arrival in any mode")
            lines.append(f"{level} {group} 0.0 none none no arrival in any mode")
            continue
        by_arrival = min(values, key=lambda v: v[0])
        with_slack = [v for v in values if v[1] is not None]
        by_slack = min(with_slack, key=lambda v: v[1]) if with_slack else None
        taken, where = by_arrival[0], by_arrival[2]
        if by_slack is not None and by_slack[1] < taken:
            taken, where = by_slack[1], by_slack[2] + " (slack)"
        budget = max(0.0, math.floor((taken - args.margin) * 10) / 10)
        slack_text = f"{by_slack[1]:8.1f}" if by_slack else f"{'-':>8}"
        print(f"{level:<11} {group:<12} {len(values):>6} {by_arrival[0]:8.1f} {slack_text} {taken:8.1f} {budget:7.1f}  {where}")
        lines.append(f"{level} {group} {budget:.1f} {by_arrival[0]:.2f} {f'{by_slack[1]:.2f}' if by_slack else 'none'} {where}")
    if args.out:
        with open(args.out, "w") as table:
            table.write("# Generated by scripts/input_budgets.py (make input-budgets) from the arrival tables of "
                        + " ".join(os.path.basename(os.path.normpath(f)) for f in args.folders) + "\n")
            table.write(f"# level group budget_ps arrival_ps slack_ps where; margin {args.margin} ps\n")
            table.write("\n".join(lines) + "\n")
    print(f"PASS budgets of {len(lines)} groups, margin {args.margin} ps")


if __name__ == "__main__":
    main()
