#!/usr/bin/env python3
"""Static IR drop of the partition and the top against their shares of the allowance."""

import argparse
import hashlib
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Shares of the 1.6% allowance, in % of the supply. The two levels' drops add,
# because the partition's grid hangs from the top's.
SHARES = {"stap_part": 0.8, "stap_top": 0.8}
ALLOWANCE = 1.6


def level_drops(level, path, failures, notes):
    """{net: drop in %} from the ir check of one sign-off report."""
    if not os.path.isfile(path):
        failures.append(f"{level}: no report {path}")
        return {}
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        failures.append(f"{level}: cannot read {path} ({error})")
        return {}

    if report.get("name") != level:
        failures.append(f"{level}: {path} is the report of {report.get('name')}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        failures.append(f"{level}: the ir check did not run in {path}")
        return {}
    if check.get("status") not in ("pass", "fail"):
        failures.append(f"{level}: the ir check ended as {check.get('status')} in {path}")

    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if not match:
            failures.append(f"{level}: no drop figure in {name}: {item.get('text')!r}")
            continue
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        failures.append(f"{level}: no drop figure per net in {path}")

    # A run on an older layout is reported, since its drop may no longer hold
    for input_path, digest in report.get("inputs", {}).items():
        if not input_path.startswith("build/") or not os.path.isfile(input_path):
            continue
        with open(input_path, "rb") as handle:
            if hashlib.sha256(handle.read()).hexdigest() != digest:
                notes.append(f"{level}: {input_path} has changed since the run")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", default="build/signoff/stap_part/report.json")
    parser.add_argument("--top", default="build/signoff/stap_top/report.json")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    failures, notes = [], []
    part = level_drops("stap_part", arguments.part, failures, notes)
    top = level_drops("stap_top", arguments.top, failures, notes)

    lines = [f"{'net':6} {'stap_part %':>11} {'stap_top %':>11} {'sum %':>8}",
             f"{'share':6} {SHARES['stap_part']:>11.3f} {SHARES['stap_top']:>11.3f} {ALLOWANCE:>8.3f}"]
    for net in sorted(set(part) | set(top)):
        figures = []
        for level, drops in (("stap_part", part), ("stap_top", top)):
            if net not in drops:
                if drops:
                    failures.append(f"{level}: no drop figure for {net}")
                figures.append(None)
                continue
            if drops[net] > SHARES[level]:
                failures.append(f"{level}: {net} drops {drops[net]:.3f}%, over its share of {SHARES[level]}%")
            figures.append(drops[net])
        if None not in figures and sum(figures) > ALLOWANCE:
            failures.append(f"{net}: the levels drop {sum(figures):.3f}% together, over {ALLOWANCE}%")
        shown = ["n/a" if value is None else f"{value:.3f}" for value in figures]
        total = "n/a" if None in figures else f"{sum(figures):.3f}"
        lines.append(f"{net:6} {shown[0]:>11} {shown[1]:>11} {total:>8}")

    lines.append("")
    lines += notes + failures
    lines.append(f"ir split: {'FAIL' if failures else 'PASS'}")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
