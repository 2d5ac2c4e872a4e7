#!/usr/bin/env python3
"""Clock skew and insertion delay of the port registers across the levels."""

import argparse
import statistics
import sys


def read_table(path):
    table = {"registers": [], "clock_pins": {}, "tree": None, "source": ""}
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "level":
                table["source"] = f"{fields[3]} ({fields[4]})"
            elif fields[0] == "tree":
                table["tree"] = fields[1] == "yes"
                table["tree_text"] = fields[2]
            elif fields[0] == "clock_pin":
                table["clock_pins"][fields[1]] = (fields[2], float(fields[3]))
            elif fields[0] == "register":
                table["registers"].append((fields[1], fields[2], float(fields[3])))
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partitions", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--period", type=float, required=True, help="ps")
    options = parser.parse_args()

    # The sign-off's bound for registers on port paths on ASAP7: 5% of the period,
    # and never less than 30 ps
    bound = max(0.05 * options.period, 30.0)
    passed = 0
    failed = 0

    def result(ok, text):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        print(("PASS " if ok else "FAIL ") + text)

    for corner in options.corners:
        tables = {}
        for level in [options.top] + options.partitions:
            path = f"{options.dir}/{level}.{corner}.tsv"
            try:
                tables[level] = read_table(path)
            except OSError as error:
                result(False, f"{corner} {level}: no clock table ({error.strerror}, {path})")
                continue
            table = tables[level]
            print(f"{corner} {level}: {table['source']}")
            built = "clock tree built" if table["tree"] else "no clock tree, so the clocks are ideal"
            result(table["tree"] is True, f"{corner} {level}: {built}, {table.get('tree_text', 'no tree line')}")
        if len(tables) < 1 + len(options.partitions):
            continue

        top = tables[options.top]
        if not top["clock_pins"]:
            result(False, f"{corner} {options.top}: no partition clock pin found")
            continue

        # Without a tree at every level the arrivals are not comparable, so the
        # figures are shown and the comparison fails.
        compared = all(table["tree"] for table in tables.values())
        if not compared:
            result(False, f"{corner}: the levels are compared once every level has a clock tree")

        # Every arrival counts from the top's clock port. A partition's own registers
        # are timed from its clock pin, so the top's arrival at that pin is added.
        for name, (master, pin_arrival) in sorted(top["clock_pins"].items()):
            from_pin = [arrival for _, _, arrival in tables[master]["registers"]]
            own = {register: pin_arrival + arrival for _, register, arrival in tables[master]["registers"]}
            facing = {register: arrival for instance, register, arrival in top["registers"] if instance == name}
            if not own or not facing:
                result(False, f"{corner} {name}: {len(own)} partition and {len(facing)} top port registers")
                continue
            inside_mean = statistics.fmean(own.values())
            facing_mean = statistics.fmean(facing.values())
            print(f"  {name} ({master}): clock pin {pin_arrival:.1f} ps, {len(own)} partition port registers "
                  f"{min(from_pin):.1f} to {max(from_pin):.1f} ps from the pin, {len(facing)} top registers "
                  f"{min(facing.values()):.1f} to {max(facing.values()):.1f} ps")
            if not compared:
                continue
            difference = inside_mean - facing_mean
            result(abs(difference) <= bound,
                   f"{corner} {name}: insertion delay {inside_mean:.1f} ps at the partition's port registers "
                   f"against {facing_mean:.1f} ps at the top's, {difference:+.1f} ps (at most {bound:.1f})")
            both = {f"{name}/{register}": arrival for register, arrival in own.items()}
            both.update(facing)
            mean = statistics.fmean(both.values())
            worst = max(both, key=lambda register: abs(both[register] - mean))
            deviation = both[worst] - mean
            result(abs(deviation) <= bound,
                   f"{corner} {name}: {len(both)} port registers of both levels within {bound:.1f} ps of their "
                   f"mean {mean:.1f} ps, the farthest {worst} at {deviation:+.1f} ps")

    print(f"check_port_skew: {passed} passed, {failed} failed")
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
