#!/usr/bin/env python3
"""Port timing of a level's hand-off Liberty view against the routed level, at one corner."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TCL = os.path.join(ROOT, "scripts", "liberty_check.tcl")
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
LEVELS = ("stap_part", "stap_top")
SESSION_TIMEOUT_S = 3600

# A view may differ from flat timing by 2% of the core period (0.143 ns) at a
# port. Sign-off holds the port registers' clock arrivals to 2% of the period
# (or 300 ps) around their mean, and the band takes the tighter figure, so an
# error in the view stays within the spread allowed at the port registers.
BAND_PCT = 2.0


def level_files(build, level, corner):
    handoff = os.path.join(build, "handoff", level)
    files = {
        "odb": os.path.join(build, level, "final.odb"),
        "spef": os.path.join(build, "signoff", level, "parasitics", CORNERS[corner] + ".spef"),
        "sdc": os.path.join(handoff, f"{level}_func.sdc"),
        "liberty": os.path.join(handoff, f"{level}_{corner}.lib"),
        "lef": os.path.join(handoff, f"{level}.lef"),
    }
    if level == "stap_top":
        part = os.path.join(build, "handoff", "stap_part")
        files["part_lef"] = os.path.join(part, "stap_part.lef")
        files["part_liberty"] = os.path.join(part, f"stap_part_{corner}.lib")
    return files


# Liberty pins of the cell, each as (name, direction, bus range or None)
def liberty_pins(path, cell):
    with open(path) as handle:
        text = handle.read()
    ranges = {}
    for match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        bits = dict(re.findall(r"(bit_from|bit_to)\s*:\s*(\d+)\s*;", match.group(2)))
        if len(bits) != 2:
            raise ValueError(f"bus type {match.group(1)} without bit_from and bit_to in {path}")
        ranges[match.group(1)] = (int(bits["bit_from"]), int(bits["bit_to"]))

    start = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
    if not start:
        raise ValueError(f"no cell {cell} in {path}")
    pins, depth, position, current = [], 1, start.end(), None
    group = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\{|\}|(\w+)\s*:\s*"?([^";{}]*)"?\s*;')
    while depth and position < len(text):
        match = group.search(text, position)
        if not match:
            raise ValueError(f"cell {cell} in {path} ends early")
        position = match.end()
        token = match.group(0)
        if match.group(1):
            if depth == 1 and match.group(1) in ("pin", "bus"):
                current = [match.group(2), None, match.group(1) == "bus", None]
                pins.append(current)
            depth += 1
        elif token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 1:
                current = None
        elif current is not None and depth == 2:
            if match.group(3) == "direction":
                current[1] = match.group(4).strip()
            elif match.group(3) == "bus_type":
                current[3] = match.group(4).strip()
    result = []
    for name, direction, is_bus, bus_type in pins:
        if not re.fullmatch(r"[A-Za-z_]\w*", name):
            raise ValueError(f"pin name {name!r} of {cell} needs escaping")
        if direction not in ("input", "output", "inout"):
            raise ValueError(f"pin {name} of {cell} has direction {direction}")
        if is_bus and bus_type not in ranges:
            raise ValueError(f"bus {name} of {cell} has no type with a range")
        result.append((name, direction, ranges[bus_type] if is_bus else None))
    if not result:
        raise ValueError(f"cell {cell} in {path} has no pins")
    return result


def write_wrapper(path, module, cell, pins, source):
    lines = [f"// Every pin of {cell} on a port of the same name. Written by",
             f"// scripts/liberty_check.py from {source}",
             f"module {module} ({', '.join(name for name, _, _ in pins)});"]
    for name, direction, bus in pins:
        width = f" [{bus[0]}:{bus[1]}]" if bus else ""
        lines.append(f"  {direction}{width} {name};")
    connections = ",\n    ".join(f".{name}({name})" for name, _, _ in pins)
    lines += [f"  {cell} u_model (\n    {connections}\n  );", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def sdc_commands(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    return text.split("\n")


# Resets bounded by set_max_delay -ignore_clock_latency are listed but kept
# out of the band. The view's setup arcs have the clock latency taken off,
# which such a bound cannot add back, so the view is optimistic there by that
# latency (+4.04 ns at rst_n of R51b at slow).
def reset_ports(commands):
    ports = set()
    for command in commands:
        if command.startswith("set_max_delay") and "-ignore_clock_latency" in command:
            source = command.split("-from", 1)[1].split("-to", 1)[0] if "-from" in command else ""
            ports.update(re.findall(r"get_ports \{?([^}\]\s]+)\}?", source))
    return ports


def clock_period(commands, path):
    for command in commands:
        match = re.match(r"create_clock -name clk -period (\S+) ", command)
        if match:
            return float(match.group(1))
    raise ValueError(f"no clock clk in {path}")


# The model's arcs already hold the SDC's driving cells, since
# write_timing_model times every input from its driver into the routed net
# (0.24 ns at wgt_exp_data[3], a 0.169 pF pin, at typical). The model session
# reads the SDC without them so that each is counted once.
def write_model_sdc(path, commands, module, level):
    kept = []
    for command in commands:
        if command.startswith("set_driving_cell"):
            continue
        if command.strip() == f"current_design {level}":
            command = f"current_design {module}"
        kept.append(command)
    with open(path, "w") as handle:
        handle.write("\n".join(kept))


LINE = re.compile(r"^(?:(side|level|corner|end) (\S+)|failure (.*)|"
                  r"port (\S+) (input|output|bidirect|power|ground) (data|clock|supply) (\S+) (\S+))$")
SLACK = re.compile(r"-?\d+\.\d+|none")


def read_result(path):
    """Return ({port: (direction, kind, setup, hold)}, [problems]) of one session."""
    ports, problems, header, count = {}, [], {}, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = LINE.match(line)
            if not match:
                problems.append(f"{path}:{number}: cannot read '{line[:100]}'")
                continue
            if match.group(1) == "end":
                count = int(match.group(2))
            elif match.group(1):
                header[match.group(1)] = match.group(2)
            elif match.group(3) is not None:
                problems.append(match.group(3))
            else:
                name, direction, kind, setup, hold = match.group(4, 5, 6, 7, 8)
                for value in (setup, hold):
                    if kind == "data" and not SLACK.fullmatch(value) or kind != "data" and value != "-":
                        problems.append(f"{path}:{number}: slack '{value}' of {name}")
                if name in ports:
                    problems.append(f"{path}:{number}: port {name} twice")
                ports[name] = (direction, kind, setup, hold)
    if count is None:
        problems.append(f"{path} has no end line")
    elif count != sum(1 for value in ports.values() if value[1] != "supply"):
        problems.append(f"{path} ends with {count} ports, lists {len(ports)}")
    return ports, problems


def run_session(side, environment, stem):
    result = stem + ".txt"
    if os.path.exists(result):
        os.remove(result)
    environment = dict(environment, CHECK_SIDE=side, RESULT_FILE=result)
    with open(stem + ".log", "w") as log:
        try:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", TCL],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            return None, [f"{side} session timed out after {SESSION_TIMEOUT_S} s, see {stem}.log"]
    if status or not os.path.isfile(result):
        return None, [f"{side} session stopped with status {status}, see {stem}.log"]
    return read_result(result)


def difference(flat, model):
    if flat == "none" and model == "none":
        return None, None
    if "none" in (flat, model):
        return None, "constrained on one side only"
    return float(model) - float(flat), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder with LEVEL/, handoff/ and signoff/")
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--corner", required=True, choices=list(CORNERS))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    build = os.path.abspath(arguments.build)
    level, corner = arguments.level, arguments.corner
    out = os.path.abspath(os.path.join(arguments.out, f"{level}_{corner}"))
    os.makedirs(out, exist_ok=True)
    title = f"liberty check {level} {corner}"

    # Inputs
    files = level_files(build, level, corner)
    missing = [path for path in files.values() if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"missing {path}")
        print(f"{title}: FAIL, inputs missing")
        return 1
    try:
        pins = liberty_pins(files["liberty"], level)
        commands = sdc_commands(files["sdc"])
        period = clock_period(commands, files["sdc"])
    except (OSError, ValueError) as error:
        print(f"{title}: FAIL, {error}")
        return 1
    resets = reset_ports(commands)
    band = BAND_PCT / 100 * period

    # Model session inputs
    module = f"{level}_model"
    wrapper = os.path.join(out, "wrapper.v")
    model_sdc = os.path.join(out, "model.sdc")
    write_wrapper(wrapper, module, level, pins, files["liberty"])
    write_model_sdc(model_sdc, commands, module, level)

    # Sessions
    environment = dict(os.environ, LEVEL=level, BUILD_DIR=os.path.join(build, level), CORNER=corner,
                       CHECK_SPEF=files["spef"], CHECK_LEF=files["lef"], CHECK_LIBERTY=files["liberty"],
                       CHECK_WRAPPER=wrapper, CHECK_TOP=module)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.setdefault("PDK_ROOT", "/opt/pdk")
    failures = []
    flat, problems = run_session("flat", dict(environment, CHECK_SDC=files["sdc"]), os.path.join(out, "flat"))
    failures += [f"flat: {problem}" for problem in problems]
    model, problems = run_session("model", dict(environment, CHECK_SDC=model_sdc), os.path.join(out, "model"))
    failures += [f"model: {problem}" for problem in problems]
    if flat is None or model is None:
        failures.append("no comparison")
        print("\n".join(failures))
        print(f"{title}: FAIL, {len(failures)} failures")
        return 1

    # Comparison
    supplies = {name for name, value in flat.items() if value[1] == "supply"}
    names = sorted((set(flat) | set(model)) - supplies)
    rows, worst, apart = [], {"setup": (0.0, None), "hold": (0.0, None)}, []
    for name in names:
        if name not in flat or name not in model:
            failures.append(f"port {name} missing from the {'model' if name in flat else 'flat'} session")
            continue
        (direction, kind, flat_setup, flat_hold), (model_direction, model_kind, model_setup, model_hold) = \
            flat[name], model[name]
        if direction != model_direction:
            failures.append(f"port {name} is {direction} flat and {model_direction} in the model")
            continue
        if kind == "clock" or model_kind == "clock":
            if kind != model_kind:
                failures.append(f"port {name} is a clock on one side only")
            rows.append((name, direction, "-", "-", None, "-", "-", None, "clock, not compared"))
            continue
        note = "reset, apart from the band" if name in resets else ""
        deltas = {}
        for check, flat_value, model_value in (("setup", flat_setup, model_setup), ("hold", flat_hold, model_hold)):
            delta, problem = difference(flat_value, model_value)
            deltas[check] = delta
            if problem:
                failures.append(f"port {name} {check}: {problem} (flat {flat_value}, model {model_value})")
            elif delta is not None and name not in resets:
                if abs(delta) > abs(worst[check][0]) or worst[check][1] is None:
                    worst[check] = (delta, name)
                if abs(delta) > band:
                    failures.append(f"port {name} {check}: model {model_value} against flat {flat_value} ns, "
                                    f"{delta:+.3f} ns, outside {band:.3f} ns")
        if name in resets:
            apart.append(name)
        rows.append((name, direction, flat_setup, model_setup, deltas["setup"],
                     flat_hold, model_hold, deltas["hold"], note))
    for check in ("setup", "hold"):
        if worst[check][1] is None:
            failures.append(f"no port has a {check} path on both sides")

    # Table
    def cell(value):
        return "" if value is None else f"{value:+.3f}"

    table = os.path.join(out, "table.txt")
    with open(table, "w") as handle:
        handle.write(f"# {level} {corner}: slack in ns, difference = model - flat, band {band:.3f} ns\n")
        handle.write(f"# flat: {files['odb']}, {files['spef']}\n")
        handle.write(f"# model: {files['liberty']}; both with {files['sdc']}\n")
        handle.write(f"{'port':24} {'dir':6} {'flat setup':>10} {'model setup':>11} {'diff':>7} "
                     f"{'flat hold':>10} {'model hold':>10} {'diff':>7}  note\n")
        for name, direction, flat_setup, model_setup, setup_delta, flat_hold, model_hold, hold_delta, note in rows:
            handle.write(f"{name:24} {direction:6} {flat_setup:>10} {model_setup:>11} {cell(setup_delta):>7} "
                         f"{flat_hold:>10} {model_hold:>10} {cell(hold_delta):>7}  {note}\n")
        for name in sorted(supplies):
            handle.write(f"{name:24} supply, not timed\n")
        handle.write("".join(f"failure {failure}\n" for failure in failures))

    # Summary
    for line in failures[:20]:
        print(line)
    if len(failures) > 20:
        print(f"... {len(failures) - 20} more in {table}")

    def worst_text(check):
        delta, name = worst[check]
        return f"{check} {delta:+.3f} ns at {name}" if name else f"{check} n/a"

    verdict = "FAIL" if failures else "PASS"
    resets_text = f", resets apart ({', '.join(sorted(apart))})" if apart else ""
    print(f"{title}: {verdict}, worst {worst_text('setup')}, {worst_text('hold')}, band {band:.3f} ns, "
          f"{len(rows)} ports{resets_text}, {len(failures)} failures, table {table}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
