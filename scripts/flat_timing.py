#!/usr/bin/env python3
"""Flat timing of stap_top with its four partitions, every mode at the slow and fast corners."""

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "shift", "bist"]
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]

# A placed top has no parasitics of its own yet: write its netlist and the
# placement estimate from its database, one SPEF a corner
ESTIMATE_TCL = """
source {root}/flow/common.tcl
set_thread_count 1
read_timing_views {corner}
read_db {odb}
source $platform_dir/setRC.tcl
write_verilog {netlist}
estimate_parasitics -placement -spef_file {spef}
"""


def corner_file(pattern, corner):
    return pattern.format(corner=CORNERS[corner])


def estimate_top(odb, out, corners):
    netlist = os.path.join(out, "top_estimate.v")
    for corner in corners:
        spef = os.path.join(out, f"top_estimate_{CORNERS[corner]}.spef")
        script = os.path.join(out, f"estimate_{corner}.tcl")
        with open(script, "w") as handle:
            handle.write(ESTIMATE_TCL.format(root=ROOT, corner=corner, odb=odb, netlist=netlist, spef=spef))
        environment = dict(os.environ, LEVEL="stap_top", BUILD_DIR=os.path.dirname(odb))
        with open(os.path.join(out, f"estimate_{corner}.log"), "w") as log:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
        if status:
            sys.exit(f"flat timing: FAIL, estimate of {odb} at {corner} stopped with status {status}")
    return netlist, os.path.join(out, "top_estimate_{corner}.spef")


# The port budgets' reference pins as a sign-off run applied them, one pin a
# clock in each mode and corner, from the SDC that its timing session wrote
# (OpenSTA's write_sdc)
REFERENCE = re.compile(r"^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(.+?)\}\] ")
CLOCKS = ("clk", "ring_clk")


def signoff_references(path):
    """Return ({clock: pin}, [problems]) for a sign-off run's effective SDC."""
    if not os.path.isfile(path):
        return {}, [f"no sign-off SDC {path}"]
    pins = {clock: set() for clock in CLOCKS}
    with open(path) as handle:
        for line in handle:
            if "-reference_pin" not in line:
                continue
            match = REFERENCE.match(line)
            if not match:
                return {}, [f"unread reference line in {path}: {line.strip()[:120]}"]
            clock, pin = match.groups()
            if clock not in pins:
                return {}, [f"reference pin for unknown clock {clock} in {path}"]
            pins[clock].add(pin)
    problems = [f"{clock}: {len(found)} reference pins in {path}" for clock, found in pins.items() if len(found) != 1]
    if problems:
        return {}, problems
    return {clock: next(iter(found)) for clock, found in pins.items()}, []


def read_result(path):
    values, failures = {}, []
    with open(path) as handle:
        for line in handle:
            key, _, value = line.rstrip("\n").partition(" ")
            if key == "failure":
                failures.append(value)
            else:
                values[key] = value
    return values, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", default="build/stap_top/final.v")
    parser.add_argument("--top-spef", default="build/stap_top/final.spef",
                        help="one file, or a pattern with {corner} (slow_1p08V_125C, fast_1p32V_m40C)")
    parser.add_argument("--part-netlist", default="build/stap_part/final.v")
    parser.add_argument("--part-spef", default="build/stap_part/final.spef")
    parser.add_argument("--signoff-top", metavar="OUT",
                        help="take the top's layout/final.v and parasitics/CORNER.spef from a sign-off run")
    parser.add_argument("--signoff-part", metavar="OUT", help="the same for the partition")
    parser.add_argument("--estimate-top", metavar="ODB",
                        help="time a placed top on placement estimates with ideal clocks; never a sign-off result")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--out", default="build/flat_timing")
    arguments = parser.parse_args()

    os.chdir(ROOT)
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    os.environ.setdefault("PDK_ROOT", "/opt/pdk")
    os.makedirs(arguments.out, exist_ok=True)
    if arguments.signoff_top:
        arguments.top_netlist = os.path.join(arguments.signoff_top, "layout", "final.v")
        arguments.top_spef = os.path.join(arguments.signoff_top, "parasitics", "{corner}.spef")
    if arguments.signoff_part:
        arguments.part_netlist = os.path.join(arguments.signoff_part, "layout", "final.v")
        arguments.part_spef = os.path.join(arguments.signoff_part, "parasitics", "{corner}.spef")
    if arguments.estimate_top:
        if not os.path.isfile(arguments.estimate_top):
            sys.exit(f"flat timing: FAIL, no database {arguments.estimate_top}")
        arguments.top_netlist, arguments.top_spef = estimate_top(
            os.path.abspath(arguments.estimate_top), os.path.abspath(arguments.out), arguments.corners)

    # Inputs
    missing = [path for path in (arguments.top_netlist, arguments.part_netlist) if not os.path.isfile(path)]
    for corner in arguments.corners:
        for pattern in (arguments.top_spef, arguments.part_spef):
            if not os.path.isfile(corner_file(pattern, corner)):
                missing.append(corner_file(pattern, corner))
    if missing:
        for path in sorted(set(missing)):
            print(f"missing {path}")
        print("flat timing: FAIL, inputs missing")
        return 1

    # One session for each mode and corner
    results, failures, references = {}, [], {}
    started = time.time()
    for mode in arguments.modes:
        for corner in arguments.corners:
            stem = os.path.join(arguments.out, f"{mode}_{corner}")
            if os.path.exists(stem + ".txt"):
                os.remove(stem + ".txt")
            pins = {}
            if not arguments.estimate_top:
                if not arguments.signoff_top:
                    failures.append(f"{mode} {corner}: no sign-off run to take the port budgets' reference pins from")
                    continue
                pins, problems = signoff_references(
                    os.path.join(arguments.signoff_top, "timing", mode, CORNERS[corner], "effective.sdc"))
                if problems:
                    failures += [f"{mode} {corner}: {problem}" for problem in problems]
                    continue
                references[mode, corner] = pins
            environment = dict(os.environ, CORNER=corner, SIGNOFF_MODE=mode, RESULT_FILE=stem + ".txt",
                               REFERENCE_PINS=" ".join(f"{clock} {pin}" for clock, pin in pins.items()),
                               BUILD_DIR=arguments.out, TOP_NETLIST=arguments.top_netlist,
                               TOP_SPEF=corner_file(arguments.top_spef, corner),
                               PART_NETLIST=arguments.part_netlist,
                               PART_SPEF=corner_file(arguments.part_spef, corner),
                               ESTIMATE="1" if arguments.estimate_top else "0")
            with open(stem + ".log", "w") as log:
                status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                         "scripts/flat_timing.tcl"],
                                        env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
            if status or not os.path.isfile(stem + ".txt"):
                failures.append(f"{mode} {corner}: session stopped with status {status}, see {stem}.log")
                continue
            values, session_failures = read_result(stem + ".txt")
            results[mode, corner] = values
            failures += [f"{mode} {corner}: {failure}" for failure in session_failures]

    # Summary
    def slack(mode, corner, key):
        value = results.get((mode, corner), {}).get(key)
        return "n/a" if value is None else f"{float(value):.3f}"

    lines = [
        f"Flat timing of {arguments.top_netlist} with {arguments.part_netlist} in {', '.join(PARTITIONS)}",
        f"top parasitics {arguments.top_spef}" + (" (placement estimate, ideal clocks)" if arguments.estimate_top else ""),
        f"partition parasitics {arguments.part_spef}",
        "",
        f"{'mode':6} {'setup WNS slow':>15} {'setup TNS slow':>15} {'hold WNS slow':>14} "
        f"{'setup WNS fast':>15} {'hold WNS fast':>14}",
    ]
    for mode in arguments.modes:
        lines.append(f"{mode:6} {slack(mode, 'slow', 'setup_wns'):>15} {slack(mode, 'slow', 'setup_tns'):>15} "
                     f"{slack(mode, 'slow', 'hold_wns'):>14} {slack(mode, 'fast', 'setup_wns'):>15} "
                     f"{slack(mode, 'fast', 'hold_wns'):>14}")
    if references:
        lines.append("")
        lines.append("port budgets counted from the sign-off run's reference pins:")
        for (mode, corner), pins in references.items():
            lines.append(f"  {mode} {corner}: " + ", ".join(f"{clock} {pin}" for clock, pin in pins.items()))
    lines.append("")
    lines += failures
    verdict = "FAIL" if failures else ("ESTIMATE" if arguments.estimate_top else "PASS")
    lines.append(f"flat timing: {verdict}, {len(failures)} failures in {time.time() - started:.0f} s")
    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
