#!/usr/bin/env python3
"""Manifest of one revision's hand-off: every file, the commit and the sign-off runs."""

import argparse
import hashlib
import json
import os
import subprocess
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode:
        fail(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout.strip()


def judged(level, run, layouts):
    """The run's verdict, once its inputs are shown to be the handed layouts."""
    path = os.path.join(run, "report.json")
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"{level}: no sign-off report {path}: {error}")
    inputs = report.get("inputs", {})
    for layout in layouts:
        recorded = inputs.get(layout)
        if recorded is None:
            fail(f"{level}: the run in {run} did not read {layout}")
        if recorded != sha256(layout):
            fail(f"{level}: the run in {run} judged another {layout} (sha256 {recorded[:12]})")
    verdict = report.get("verdict")
    if not verdict:
        fail(f"{level}: {path} has no verdict")
    open_checks = sorted(name for name, check in report.get("checks", {}).items()
                         if check.get("status") not in ("pass", "n/a"))
    return verdict, open_checks, report.get("not_run", [])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--period-ps", required=True)
    parser.add_argument("--dir", required=True, help="the revision's hand-off folder")
    parser.add_argument("--level", action="append", required=True,
                        help="LEVEL=RUN:DEF:GDS, the sign-off run folder and the layouts it must have read")
    parser.add_argument("--scripts", nargs="*", default=[], help="scripts handed beside the views")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD")
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    lines = [f"# Hand-off of the {args.revision} revision, written by scripts/handoff_manifest.py",
             f"revision\t{args.revision}",
             f"period_ps\t{args.period_ps}",
             f"commit\t{commit}",
             f"tree\t{'dirty, ' + str(len(changed)) + ' changed files' if changed else 'clean'}"]
    for line in changed:
        lines.append(f"changed\t{line}")

    lines.append("# level\tsign-off run\tverdict\tchecks not passed\tchecks not run")
    files = []
    for entry in args.level:
        level, rest = entry.split("=", 1)
        run, *layouts = rest.split(":")
        verdict, open_checks, not_run = judged(level, run, layouts)
        lines.append(f"signoff\t{level}\t{run}\t{verdict}\t{','.join(open_checks) or '-'}\t{','.join(not_run) or '-'}")
        for layout in layouts:
            lines.append(f"judged\t{level}\t{layout}\t{sha256(layout)}")
        folder = os.path.join(args.dir, level)
        if not os.path.isdir(folder):
            fail(f"{level}: no folder {folder}")
        for name in sorted(os.listdir(folder)):
            files.append(os.path.join(level, name))
    for script in args.scripts:
        files.append(script)

    lines.append("# file\tbytes\tsha256")
    for name in files:
        path = os.path.join(args.dir, name)
        lines.append(f"file\t{name}\t{os.path.getsize(path)}\t{sha256(path)}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"manifest of {args.revision}: {len(files)} files, commit {commit[:7]}"
          f"{' (dirty tree)' if changed else ''}, in {args.out}")


if __name__ == "__main__":
    main()
