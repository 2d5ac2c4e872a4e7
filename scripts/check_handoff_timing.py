#!/usr/bin/env python3
"""Timing of the handed SDC and parasitics against sign-off's own run."""

import argparse
import json
import re
import sys

CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
ITEM_TEXT = re.compile(r"^(-?[0-9.eE+-]+) ns \(at least [^)]*\), (\S+) to (\S+)$")
MAX_KINDS = ("setup", "output_setup", "recovery")
MIN_KINDS = ("hold", "output_hold", "removal")

# Register paths read alike in both timers. A path to or from a port has its budget
# counted from a reference register, whose early arrival with reconvergence credit
# the router takes for setup, where sign-off's timer takes the late one.
REGISTER_GAP_PS = 1.0
ROUNDING_PS = 0.001
# OpenSTA, the engine of sign-off's timing check, reads the handed files alike: its
# figures may differ from the report's by the rounding of the report's items, whose
# slack has five significant digits in ns.
STA_ROUNDING_PS = 0.1


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def load_report(path):
    try:
        with open(path) as file:
            return json.load(file)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")


def report_items(report, path, mode, tag):
    """Sign-off's slack items of one mode and corner: kind to (slack ps, start, end)."""
    check = report.get("checks", {}).get("slack")
    if not check:
        fail(f"{path}: no slack check")
    items = {}
    for item in check.get("items", []):
        parts = item.get("name", "").split("/")
        if len(parts) != 3 or parts[1] != mode or parts[2] != tag:
            continue
        kind = parts[0]
        if kind not in MAX_KINDS + MIN_KINDS:
            continue
        match = ITEM_TEXT.match(item.get("text", ""))
        if not match:
            fail(f"{path}: item {item.get('name')} not read: {item.get('text')!r}")
        items[kind] = (float(match.group(1)) * 1000, match.group(2), match.group(3))
    if "setup" not in items or "hold" not in items:
        fail(f"{path}: no setup or hold item for {mode} at {tag}")
    return items


def write_paths(args):
    report = load_report(args.report)
    items = report_items(report, args.report, args.mode, CORNER_TAGS[args.corner])
    with open(args.out, "w") as out:
        for kind, (slack, start, end) in sorted(items.items()):
            side = "max" if kind in MAX_KINDS else "min"
            out.write(f"{kind}\t{side}\t{start}\t{end}\n")


def read_figures(path):
    """Figures that the router's session wrote."""
    figures = {"worst": {}, "tns": {}, "path": {}, "arrival": [], "reference": {}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for line in lines:
        fields = line.split("\t")
        key = fields[0]
        try:
            if key == "worst":
                figures["worst"][fields[1]] = (float(fields[2]), fields[3], fields[4])
            elif key == "tns":
                figures["tns"][fields[1]] = float(fields[2])
            elif key == "path":
                figures["path"][fields[1]] = None if fields[2] == "none" else float(fields[2])
            elif key == "arrival":
                figures["arrival"].append(fields[1:])
            elif key == "unannotated":
                figures["unannotated"] = (int(fields[1]), int(fields[2]))
            elif key == "reference":
                figures["reference"][fields[1]] = (float(fields[2]), float(fields[3]))
            elif key not in ("level", "sdc", "spef"):
                fail(f"{path}: line not read: {line}")
        except (IndexError, ValueError):
            fail(f"{path}: line not read: {line}")
    if "unannotated" not in figures:
        fail(f"{path}: no parasitic annotation figure")
    for name in ("setup", "hold"):
        if name not in figures["worst"] or name not in figures["tns"]:
            fail(f"{path}: no {name} figure")
    return figures


# SDC lines, with times in ns so that the router's file (ps) and sign-off's (ns) compare
TIME_OPTIONS = {"-period", "-setup", "-hold", "-input_transition_rise", "-input_transition_fall"}
DELAY_COMMANDS = {"set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay"}


def sdc_lines(path, scale):
    """Constraint lines with numbers scaled to ns, and the reference pins apart."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    text = re.sub(r"\\\n\s*", " ", text)
    lines = []
    references = set()
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("current_design"):
            continue
        found = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", line)
        if found:
            references.add(found.group(1))
        words = line.split()
        command = words[0]
        for index, word in enumerate(words):
            if not re.fullmatch(r"-?[0-9]+\.[0-9]+", word):
                continue
            previous = words[index - 1]
            if previous in TIME_OPTIONS or (command in DELAY_COMMANDS and previous not in ("-pin_load",)):
                word = f"{float(word) * scale:.6f}"
            words[index] = f"{float(word):.6f}"
        lines.append(" ".join(words))
    return sorted(lines), references


def compare(args):
    failed = 0
    rows = []
    sdc_rows = []
    arrival_rows = []
    with open(args.runs) as file:
        runs = [line.split() for line in file if line.strip()]
    sta_rows = []
    for level, mode, corner, run, signoff_figures, handoff_figures, sdc, effective, sta_figures in runs:
        tag = CORNER_TAGS[corner]
        report = load_report(f"{run}/report.json")
        items = report_items(report, f"{run}/report.json", mode, tag)
        signoff = read_figures(signoff_figures)
        handoff = read_figures(handoff_figures)
        sta = read_figures(sta_figures)

        # Handed SDC against the constraints as sign-off reads them, in the router. The
        # handed file counts port budgets from sign-off's reference registers, the
        # router's session from its own, so only register paths compare here.
        register_items = [kind for kind, (slack, start, end) in items.items() if "/" in start and "/" in end]
        same = signoff["unannotated"] == handoff["unannotated"] and all(
            signoff["path"].get(kind) is not None and handoff["path"].get(kind) is not None
            and abs(signoff["path"][kind] - handoff["path"][kind]) <= ROUNDING_PS for kind in register_items)
        if not same:
            failed += 1
            print(f"FAIL {level} {mode} {corner}: the handed SDC times register paths otherwise than "
                  f"the constraints read as sign-off reads them")

        # Written SDC against what sign-off's run applied
        written, written_references = sdc_lines(sdc, 0.001)
        applied, applied_references = sdc_lines(effective, 1.0)
        missing = sorted(set(applied) - set(written))
        extra = sorted(set(written) - set(applied))
        if missing or extra or len(written) != len(applied):
            failed += 1
            print(f"FAIL {level} {mode} {corner}: {len(missing)} lines of sign-off's constraints missing "
                  f"from the written SDC, {len(extra)} beyond them")
            for line in (missing + extra)[:5]:
                print(f"  {line[:160]}")
        if written_references != applied_references:
            failed += 1
            print(f"FAIL {level} {mode} {corner}: the handed SDC counts from {sorted(written_references)}, "
                  f"sign-off from {sorted(applied_references)}")
        sdc_rows.append((level, mode, corner, len(written), ", ".join(sorted(written_references)),
                         ", ".join(sorted(applied_references))))

        # OpenSTA on the handed netlist, SDC and SPEF against sign-off, item by item and worst against worst
        if sta["unannotated"] != handoff["unannotated"]:
            failed += 1
            print(f"FAIL {level} {mode} {corner}: OpenSTA finds {sta['unannotated']} unannotated drivers, "
                  f"the router {handoff['unannotated']}")
        for kind, (slack, start, end) in sorted(items.items()):
            figure = sta["path"].get(kind)
            passed = figure is not None and abs(figure - slack) <= STA_ROUNDING_PS
            if not passed:
                failed += 1
                print(f"FAIL {level} {mode} {corner} {kind}: OpenSTA reads {figure} ps, sign-off {slack:.1f} ps")
            sta_rows.append((level, mode, corner, kind, slack, figure, "PASS" if passed else "FAIL"))
        for name in ("setup", "hold"):
            value = report.get("figures", {}).get(f"{name}_slack_{mode}_{tag}_ns")
            if not isinstance(value, (int, float)):
                continue
            figure = sta["worst"][name][0]
            passed = abs(figure - value * 1000) <= STA_ROUNDING_PS
            if not passed:
                failed += 1
                print(f"FAIL {level} {mode} {corner} worst {name}: OpenSTA reads {figure} ps, sign-off {value * 1000:.1f} ps")
            sta_rows.append((level, mode, corner, f"worst {name}", value * 1000, figure, "PASS" if passed else "FAIL"))

        # Router against sign-off, path by path and worst against worst
        spread = max([late - early for early, late in handoff["reference"].values()], default=0.0)
        port_gap = spread + REGISTER_GAP_PS
        for kind, (slack, start, end) in sorted(items.items()):
            router = handoff["path"].get(kind)
            if router is None:
                failed += 1
                print(f"FAIL {level} {mode} {corner} {kind}: the router finds no path from {start} to {end}")
                continue
            on_port = "/" not in start or "/" not in end
            gap = port_gap if on_port else REGISTER_GAP_PS
            difference = router - slack
            passed = abs(difference) <= gap
            if not passed:
                failed += 1
            rows.append((level, mode, corner, kind, slack, router, difference, gap, "PASS" if passed else "FAIL"))
        for name, figure in (("setup", f"setup_slack_{mode}_{tag}_ns"), ("hold", f"hold_slack_{mode}_{tag}_ns")):
            value = report.get("figures", {}).get(figure)
            if not isinstance(value, (int, float)):
                failed += 1
                print(f"FAIL {level} {mode} {corner}: {run}/report.json has no figure {figure}")
                continue
            router = handoff["worst"][name][0]
            difference = router - value * 1000
            passed = abs(difference) <= port_gap
            if not passed:
                failed += 1
            rows.append((level, mode, corner, f"worst {name}", value * 1000, router, difference, port_gap,
                         "PASS" if passed else "FAIL"))
        for fields in handoff["arrival"]:
            arrival_rows.append((level, mode, corner, *fields))

    out = open(args.out, "w")
    out.write("Timing of the handed SDC and parasitics\n\n")
    out.write("Slack in ps. Sign-off is the run's own figure or item, the router's is the same\n"
              "path timed with the written SDC and the handed SPEF. Register paths may differ\n"
              f"by {REGISTER_GAP_PS:.1f} ps. A port path, and the worst figures, may differ by the\n"
              "reference register's spread between early and late clock arrival, plus that.\n\n")
    out.write(f"{'level':<11}{'mode':<6}{'corner':<8}{'item':<15}{'sign-off':>10}{'router':>10}"
              f"{'diff':>9}{'allowed':>9}  result\n")
    for level, mode, corner, kind, slack, router, difference, gap, result in rows:
        out.write(f"{level:<11}{mode:<6}{corner:<8}{kind:<15}{slack:>10.1f}{router:>10.1f}"
                  f"{difference:>9.1f}{gap:>9.1f}  {result}\n")
    out.write("\nThe handed files in OpenSTA\n\n"
              "Slack in ps. OpenSTA, the engine of sign-off's timing check, times the handed\n"
              f"netlist, SDC and SPEF. Each figure may differ from sign-off's by {STA_ROUNDING_PS:.1f} ps, the\n"
              "rounding of the report's items.\n\n")
    out.write(f"{'level':<11}{'mode':<6}{'corner':<8}{'item':<15}{'sign-off':>10}{'OpenSTA':>10}{'diff':>9}  result\n")
    for level, mode, corner, kind, slack, figure, result in sta_rows:
        shown = "none" if figure is None else f"{figure:.1f}"
        difference = "" if figure is None else f"{figure - slack:.2f}"
        out.write(f"{level:<11}{mode:<6}{corner:<8}{kind:<15}{slack:>10.1f}{shown:>10}{difference:>9}  {result}\n")
    out.write("\nHanded SDC against the run's applied constraints\n\n")
    for level, mode, corner, count, written, applied in sdc_rows:
        out.write(f"{level} {mode} {corner}: {count} lines, reference {written}"
                  f"{'' if written == applied else f' (sign-off chose {applied})'}\n")
    out.write("\nClock arrival (ps, midway between early and late)\n\n")
    for row in arrival_rows:
        out.write("\t".join(row) + "\n")
    out.close()
    with open(args.out) as file:
        print(file.read(), end="")
    checked = len(rows) + len(sta_rows)
    if failed:
        print(f"FAIL {failed} comparisons failed, see {args.out}")
        sys.exit(1)
    print(f"PASS {checked} slack comparisons and {len(sdc_rows)} constraint sets, report in {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    paths = commands.add_parser("paths")
    paths.add_argument("--report", required=True)
    paths.add_argument("--mode", required=True)
    paths.add_argument("--corner", required=True, choices=sorted(CORNER_TAGS))
    paths.add_argument("--out", required=True)
    both = commands.add_parser("compare")
    both.add_argument("--runs", required=True, help="lines of level, mode, corner, run folder, "
                      "figures as sign-off reads the constraints, figures with the written SDC, "
                      "written SDC, the run's applied SDC, figures of the handed files in OpenSTA")
    both.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "paths":
        write_paths(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
