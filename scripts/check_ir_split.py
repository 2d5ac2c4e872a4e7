#!/usr/bin/env python3
"""Static IR drop of the partitions and the top against the block's total."""

import argparse
import json
import sys


def level_drop(path):
    """The level's worst drop in percent of the supply, or the reason there is none."""
    try:
        with open(path) as file:
            report = json.load(file)
    except OSError as error:
        return None, f"no sign-off report ({error.strerror})"
    except json.JSONDecodeError as error:
        return None, f"unreadable sign-off report ({error})"
    if "ir" in report.get("not_run", []):
        return None, "the sign-off run left the ir check out"
    check = report.get("checks", {}).get("ir")
    if check is None:
        return None, "the sign-off report has no ir check"
    # A check's own figures hold the value with its record, the report's the number
    figures = dict(report.get("figures", {}))
    figures.update({name: figure.get("value") if isinstance(figure, dict) else figure
                    for name, figure in check.get("figures", {}).items()})
    if not isinstance(figures.get("ir_drop_pct"), (int, float)):
        return None, f"the ir check ({check.get('status')}) gave no ir_drop_pct"
    return float(figures["ir_drop_pct"]), f"ir check {check.get('status')}, verdict {report.get('verdict')}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder with LEVEL/report.json")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partitions", nargs="+", required=True)
    options = parser.parse_args()

    # The drops of a partition and of the top at its pins add up, and the
    # specification allows 3% of the supply on each rail for the two together.
    total = 3.0
    passed = 0
    failed = 0
    drops = {}
    for level in [options.top] + options.partitions:
        path = f"{options.reports}/{level}/report.json"
        drop, source = level_drop(path)
        if drop is None:
            failed += 1
            print(f"FAIL {level}: {source}, {path}")
        else:
            drops[level] = drop
            print(f"{level}: ir_drop_pct {drop:.3f} ({source}, {path})")

    if options.top in drops:
        for partition in options.partitions:
            if partition not in drops:
                continue
            together = drops[partition] + drops[options.top]
            ok = together <= total
            passed += ok
            failed += not ok
            print(f"{'PASS' if ok else 'FAIL'} {partition} {drops[partition]:.3f}% and {options.top} "
                  f"{drops[options.top]:.3f}% add up to {together:.3f}% (at most {total:.1f}%)")

    print(f"check_ir_split: {passed} passed, {failed} failed")
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
