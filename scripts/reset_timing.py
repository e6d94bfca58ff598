#!/usr/bin/env python3
# Reset edges swept across clock edges on the synthesized top netlist with SDF delays
import argparse
import concurrent.futures
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2")
KIT = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref")
CELL_MODELS = os.path.join(KIT, "sg13g2_stdcell", "verilog")
SRAM_DIR = os.path.join(KIT, "sg13g2_sram")
SRAMS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
SRAM_CORNER = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
CELL_CORNER = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
CASES = ["copy", "commit", "setting", "status"]
SWEEPS = {"copy": ["copy_first_word", "copy_last_word"], "commit": ["commit"], "setting": ["setting"],
          "status": ["status_write", "status_read"]}
DELAY_TOLERANCE = 0.002
MAX_FANOUT = 16


class Failure(Exception):
    pass


def run(command, log, cwd=ROOT, env=None, timeout=3600, stdin_text=None):
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    input=stdin_text, text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
    if result.returncode:
        raise Failure(f"{os.path.basename(command[0])} failed ({result.returncode}), see {log}")
    return time.time() - started


def liberty(corner):
    files = [os.path.join(PLATFORM, "lib", f"sg13g2_stdcell_{CELL_CORNER[corner]}.lib")]
    files += [os.path.join(SRAM_DIR, "lib", f"{sram}_{SRAM_CORNER[corner]}.lib") for sram in SRAMS]
    return files


# Synthesis with the flow's own script, of the tree given
def synthesize(tree, out):
    synth_dir = os.path.join(out, "synth")
    os.makedirs(synth_dir, exist_ok=True)
    rtl = sorted(glob.glob("rtl/*.sv", root_dir=tree))
    env = dict(os.environ, LEVEL="stap_top", BUILD_DIR=synth_dir, RTL_FILES=" ".join(rtl),
               FLOW_HOME=FLOW_HOME, PDK_ROOT=PDK_ROOT)
    seconds = run(["yosys", "-q", "-c", "flow/synth.tcl", "-l", os.path.join(synth_dir, "synth.log")],
                  os.path.join(synth_dir, "yosys.out"), cwd=tree, env=env)
    netlist = os.path.join(synth_dir, "synth.v")
    if not os.path.isfile(netlist):
        raise Failure(f"no netlist {netlist}")
    return netlist, seconds


# The partition is a black box at the top. Its ports come from its RTL, and
# the simulation gets a stub whose outputs are constant zero.
def partition_ports(tree, out):
    rtl = os.path.join(tree, "rtl")
    packages = " ".join(sorted(glob.glob(os.path.join(rtl, "*_pkg.sv"))))
    libraries = "; ".join(f"read_liberty -lib {file}" for file in liberty("typ"))
    json_file = os.path.join(out, "stap_part_ports.json")
    script = (f"{libraries}; read_slang --top stap_part {packages} {os.path.join(rtl, 'stap_part.sv')} "
              f"-y {rtl} --libext .sv; blackbox stap_part; write_json {json_file}")
    run(["yosys", "-q", "-p", script], os.path.join(out, "stap_part_ports.log"))
    module = json.load(open(json_file))["modules"].get("stap_part")
    if not module or not module["ports"]:
        raise Failure("no ports of stap_part")
    return [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]


def write_partition_stub(ports, out):
    lines = ["// Partition stand-in: ports only, outputs held at zero",
             f"module stap_part ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    for name, direction, width in ports:
        if direction == "output":
            lines.append(f"  assign {name} = {width}'d0;")
    lines.append("endmodule")
    stub = os.path.join(out, "stap_part_stub.v")
    open(stub, "w").write("\n".join(lines) + "\n")

    height = sum(width for _, _, width in ports) * 0.5 + 2.0
    lef = ['VERSION 5.8 ;', 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO stap_part", "  CLASS BLOCK ;",
           "  ORIGIN 0 0 ;", f"  SIZE 200 BY {height:.2f} ;"]
    position = 1.0
    for name, direction, width in ports:
        for bit in range(width):
            pin = f"{name}[{bit}]" if width > 1 else name
            lef += [f"  PIN {pin}", f"    DIRECTION {direction.upper()} ;", "    USE SIGNAL ;", "    PORT",
                    "      LAYER Metal2 ;", f"        RECT 0 {position:.2f} 0.2 {position + 0.2:.2f} ;", "    END",
                    f"  END {pin}"]
            position += 0.5
    lef += ["END stap_part", "END LIBRARY"]
    lef_file = os.path.join(out, "stap_part_stub.lef")
    open(lef_file, "w").write("\n".join(lef) + "\n")
    return stub, lef_file


# The synthesized netlist has no buffering, so a reset net drives a thousand
# pins from one cell and its Liberty delay is meaningless. repair_design
# buffers it as before placement, without wires. Clock nets are left ideal.
# Instances get plain names, because the simulator's SDF reader takes a dot
# in an escaped name for a level of hierarchy.
REPAIR_TCL = """\
read_lef {tech_lef}
read_lef {cell_lef}
{sram_lefs}
read_lef {part_lef}
{liberties}
read_verilog {netlist}
link_design stap_top
create_clock -name clk -period 7.142 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_max_fanout {max_fanout} [current_design]
repair_design -pre_placement
set block [ord::get_db_block]
foreach inst [$block getInsts] {{
  set name [$inst getName]
  if {{[regexp {{[^A-Za-z0-9_]}} $name]}} {{
    set plain [regsub -all {{[^A-Za-z0-9_]}} $name _]
    while {{[$block findInst $plain] ne "NULL"}} {{
      append plain _
    }}
    $inst rename $plain
  }}
}}
write_verilog {repaired}
"""

# Clear arcs of the registers are off in the timing tool by default, and the
# SDF then gives every reset pin a zero delay to Q.
SDF_TCL = """\
{liberties}
read_verilog {repaired}
link_design stap_top
sta::set_preset_clr_arcs_enabled 1
write_sdf -no_timestamp -include_typ {sdf}
report_checks -from [get_ports rst_n] -to [get_pins */RESET_B] -unconstrained -fields {{input_pins}} -digits 3
puts "Longest reset path"
report_checks -from [get_ports {{rst_n ring_rst_n}}] -unconstrained -digits 3
"""


def buffer_and_time(netlist, part_lef, corner, out):
    repaired = os.path.join(out, "stap_top_buffered.v")
    sdf = os.path.join(out, f"stap_top_{corner}.sdf")
    sram_lefs = "\n".join(f"read_lef {os.path.join(SRAM_DIR, 'lef', sram + '.lef')}" for sram in SRAMS)
    liberties = "\n".join(f"read_liberty {file}" for file in liberty(corner))
    repair_tcl = os.path.join(out, "repair.tcl")
    open(repair_tcl, "w").write(REPAIR_TCL.format(
        tech_lef=os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"),
        cell_lef=os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"), sram_lefs=sram_lefs, part_lef=part_lef,
        liberties=liberties, netlist=netlist, max_fanout=MAX_FANOUT, repaired=repaired))
    run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", repair_tcl], os.path.join(out, "repair.log"))
    inserted = re.search(r"Inserted (\d+) buffers", open(os.path.join(out, "repair.log")).read())
    if not inserted:
        raise Failure(f"no repair summary in {out}/repair.log")

    sdf_tcl = os.path.join(out, "sdf.tcl")
    open(sdf_tcl, "w").write(SDF_TCL.format(liberties=liberties, repaired=repaired, sdf=sdf + ".raw"))
    sta_log = os.path.join(out, "sdf.log")
    run(["sta", "-no_init", "-no_splash", "-exit", sdf_tcl], sta_log)
    report, longest = open(sta_log).read().split("Longest reset path")
    reach = re.search(r"^\s*([\d.]+)\s+data arrival time", longest, re.M)
    if not reach:
        raise Failure(f"no longest reset path in {sta_log}")
    endpoint = re.findall(r"^\s*[\d.]+\s+[\d.]+ [v^] (\S+/RESET_B) ", report, re.M)
    arrival = re.search(r"^\s*([\d.]+)\s+data arrival time", report, re.M)
    if not endpoint or not arrival:
        raise Failure(f"no rst_n path in {sta_log}")
    clean_sdf(sdf + ".raw", sdf)
    path = re.findall(r"^\s*[\d.]+\s+[\d.]+ ([v^]) (\S+)/(\w+) \(", report, re.M)
    return (repaired, sdf, endpoint[-1], float(arrival.group(1)), sdf_path_delay(path, sdf), float(reach.group(1)),
            int(inserted.group(1)))


# The same path summed from the delays that the simulator is given
def sdf_path_delay(path, sdf):
    arcs = {}
    instance = None
    for line in open(sdf):
        text = line.strip()
        if text.startswith("(INSTANCE"):
            instance = text[len("(INSTANCE"):].strip(" )")
        match = re.match(r"\(IOPATH (?:\(\w+ )?(\w+)\)? (\w+) (.*)\)$", text)
        if match:
            values = [group.split(":")[1] if group else None for group in re.findall(r"\(([^()]*)\)", match.group(3))]
            rise = float(values[0]) if values[0] else None
            fall = float(values[1]) if len(values) > 1 and values[1] else rise
            arcs[(instance, match.group(1), match.group(2))] = (rise, fall)
    total = 0.0
    for (_, instance, port), (edge, next_instance, next_port) in zip(path, path[1:]):
        if instance != next_instance:
            continue
        rise, fall = arcs.get((instance, port, next_port), (0.0, 0.0))
        delay = rise if edge == "^" else fall
        if delay is None:
            raise Failure(f"no {edge} delay for {instance} {port} to {next_port} in {sdf}")
        total += delay
    return total


# The simulator reads IOPATH delays only: wires are ideal (no parasitics) and
# timing checks are not simulated. Its reader takes neither the timing tool's
# COND expressions nor bit-selected ports, so conditional arcs fall back to the
# unconditional one, and the macros keep their models' own clock-to-output
# delay (the vector path cannot be annotated). Clocks are ideal, as before a
# clock tree: the clock gates keep a zero delay, since a gate driving fifty
# unbuffered registers gave them their clock 0.5 ns late, and registers fed
# from ungated ones then took the next cycle's data.
def clean_sdf(raw, sdf):
    lines = open(raw).read().split("\n")
    kept = []
    index = 0
    ideal = False
    while index < len(lines):
        text = lines[index].strip()
        if text.startswith("(CELLTYPE"):
            ideal = "RM_IHPSG13" in text or re.search(r'"sg13g2_s?lgcp_\d"', text) is not None
        if text.startswith(("(TIMINGCHECK", "(COND", "(INTERCONNECT")) or (ideal and text.startswith("(IOPATH")):
            depth = 0
            while True:
                depth += lines[index].count("(") - lines[index].count(")")
                index += 1
                if depth <= 0:
                    break
            continue
        line = re.sub(r"\((VOLTAGE|TEMPERATURE) ([\d.]+)::([\d.]+)\)", r"(\1 \2:\2:\3)", lines[index])
        kept.append(re.sub(r'\(PROCESS "([\d.]+)::([\d.]+)"\)', r'(PROCESS "\1:\1:\2")', line))
        index += 1
    text = "\n".join(kept)
    text = re.sub(r" \(CELL\n  \(CELLTYPE \"[^\"]+\"\)\n  \(INSTANCE[^)]*\)\n  \(DELAY\n   \(ABSOLUTE\n   \)\n  \)\n \)\n",
                  "", text)
    text = re.sub(r" \(CELL\n  \(CELLTYPE \"[^\"]+\"\)\n  \(INSTANCE[^)]*\)\n \)\n", "", text)
    open(sdf, "w").write(text)


# Hierarchical names that the bench watches, looked up in the netlist
def write_probes(repaired, probe_pin, out):
    text = open(repaired).read()
    instances = dict((name, master) for master, name in re.findall(r"^\s*(\w+)\s+(\w+)\s*\(", text, re.M))

    def find(pattern, what):
        found = [name for name in instances if re.fullmatch(pattern, name)]
        if len(found) != 1:
            raise Failure(f"{what}: {len(found)} instances match {pattern} in {repaired}")
        return found[0]

    macro = find(r"u_steer_u_macro\w*", "steering macro")
    if instances[macro] != "RM_IHPSG13_1P_256x32_c2_bm_bist":
        raise Failure(f"{macro} is a {instances[macro]}")
    pending = find(r"u_steer_store_pending_reg", "commit pending register")
    setting_gate = find(r"u_reg_block_u_forget_u_gate_u_cell", "FORGET clock gate")
    probe_instance, probe_port = probe_pin.rsplit("/", 1)
    if probe_instance not in instances:
        raise Failure(f"delay probe {probe_pin} not in {repaired}")
    probes = os.path.join(out, "probes.svh")
    open(probes, "w").write("\n".join([
        f"`define STEER_MACRO dut.{macro}",
        f"`define STEER_ARRAY dut.{macro}.i_SRAM_1P_behavioral_bm_bist.memory",
        f"`define COMMIT_PENDING dut.{pending}.Q",
        f"`define SETTING_CLOCK dut.{setting_gate}.GCLK",
        f"`define DELAY_PROBE dut.{probe_instance}.{probe_port}",
        f'`define DELAY_PROBE_NAME "{probe_pin}"', ""]))
    chains = re.search(r"input \[(\d+):0\] scan_in", text)
    if not chains:
        raise Failure(f"no scan_in port in {repaired}")
    return int(chains.group(1)) + 1


# The kit's cell models carry a 10 ps time precision, which would round
# every annotated delay, so they are read through a filter at 1 ps.
def compile_bench(repaired, stub, chains, out):
    cells = open(os.path.join(CELL_MODELS, "sg13g2_stdcell.v")).read().replace("`timescale 1ns/10ps",
                                                                                "`timescale 1ns/1ps")
    if "1ns/10ps" in cells:
        raise Failure("cell models keep a 10 ps time precision")
    sources = [os.path.join(ROOT, "tb", "timing", "stap_reset_timing_tb.sv"), repaired, stub,
               os.path.join(CELL_MODELS, "sg13g2_udp.v"), "/dev/stdin",
               os.path.join(SRAM_DIR, "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    sources += [os.path.join(SRAM_DIR, "verilog", f"{sram}.v") for sram in SRAMS]
    simulation = os.path.join(out, "sim")
    log = os.path.join(out, "compile.log")
    run(["iverilog", "-g2012", "-gspecify", "-I", out, "-s", "stap_reset_timing_tb",
         "-P", f"stap_reset_timing_tb.SCAN_CHAINS={chains}", "-o", simulation] + sources, log, stdin_text=cells)
    return simulation


def run_case(simulation, sdf, case, args, out):
    log = os.path.join(out, f"{case}.log")
    command = ["vvp", "-n", simulation, f"+sdf={sdf}", f"+case={case}", f"+coarse_from={args.coarse_from}",
               f"+coarse_to={args.coarse_to}", f"+coarse_step={args.coarse_step}", f"+fine_step={args.fine_step}"]
    seconds = run(command, log, timeout=args.timeout)
    return case, log, seconds


# Every line of a case's log must be understood
LINE = re.compile(r"^(DELAY rst_n to (?P<probe>\S+) (?P<delay>[\d.]+) ns"
                  r"|CALIBRATION (?P<calibrated>\S+) reference (?P<reference>-?[\d.]+) ns (?P<calibration>PASS|FAIL) \S+"
                  r"|POINT (?P<sweep>\S+) (?P<offset>-?\d+) (?P<verdict>PASS|FAIL) (?P<outcome>\S+)"
                  r"|SWEEP (?P<swept>\S+) points (?P<points>\d+) failing (?P<failing>\d+) setup_errors (?P<setup>\d+)"
                  r" timeline_errors (?P<timeline>\d+)"
                  r"|DONE (?P<done>\S+)"
                  r"|\S+: \$finish called at \d+ \(1ps\))$")


def parse_case(case, log, probe_delay):
    problems = []
    sweeps = {}
    delay = None
    done = False
    for number, line in enumerate(open(log).read().splitlines(), 1):
        match = LINE.match(line)
        if not match:
            problems.append(f"{log}:{number}: {line[:120]}")
            continue
        if match.group("delay"):
            delay = float(match.group("delay"))
        elif match.group("calibrated"):
            sweeps.setdefault(match.group("calibrated"), {"points": []})["calibration"] = (
                match.group("calibration"), float(match.group("reference")), line.split()[-1])
        elif match.group("sweep"):
            sweeps.setdefault(match.group("sweep"), {"points": []})["points"].append(
                (int(match.group("offset")), match.group("verdict"), match.group("outcome")))
        elif match.group("swept"):
            sweeps.setdefault(match.group("swept"), {"points": []})["summary"] = tuple(
                int(match.group(key)) for key in ("points", "failing", "setup", "timeline"))
        elif match.group("done"):
            done = match.group("done") == case
    if delay is None:
        problems.append(f"{case}: no DELAY line")
    elif abs(delay - probe_delay) > DELAY_TOLERANCE:
        problems.append(f"{case}: rst_n path {delay:.3f} ns in simulation, {probe_delay:.3f} ns in the SDF")
    if not done:
        problems.append(f"{case}: no DONE line")
    for name in SWEEPS[case]:
        sweep = sweeps.get(name)
        if not sweep or "calibration" not in sweep or "summary" not in sweep:
            problems.append(f"{name}: sweep incomplete")
            continue
        if sweep["calibration"][0] != "PASS":
            problems.append(f"{name}: calibration {sweep['calibration'][2]}")
        points, failing, setup, timeline = sweep["summary"]
        if points != len(sweep["points"]) or failing != sum(1 for p in sweep["points"] if p[1] == "FAIL"):
            problems.append(f"{name}: point count does not match its summary")
        if points == 0:
            problems.append(f"{name}: no points")
        if setup:
            problems.append(f"{name}: {setup} points did not reach their reset edge as set up")
        if timeline:
            problems.append(f"{name}: {timeline} points ran a different timeline from the calibration")
    return sweeps, delay, problems


def describe(name, sweep):
    points = sorted(sweep["points"])
    failing = [p for p in points if p[1] == "FAIL"]
    outcomes = {}
    for offset, verdict, outcome in points:
        outcomes.setdefault(outcome, []).append(offset)
    text = [f"{name}: {len(points)} points, {len(failing)} failing, reference {sweep['calibration'][1]:.3f} ns"]
    for outcome, offsets in sorted(outcomes.items(), key=lambda item: min(item[1])):
        verdict = next(p[1] for p in points if p[2] == outcome)
        text.append(f"  {verdict} {outcome}: {len(offsets)} points, {min(offsets)} to {max(offsets)} ps")
    return failing, "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="reset edges swept across clock edges on the top netlist")
    parser.add_argument("--rev", help="build this commit from a scratch copy instead of the working tree")
    parser.add_argument("--out", default="build/reset_timing/current")
    parser.add_argument("--corner", default="typ", choices=sorted(CELL_CORNER))
    parser.add_argument("--cases", default=",".join(CASES))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--coarse-from", type=int, default=-3500, help="ps from the clock edge")
    parser.add_argument("--coarse-to", type=int, default=600)
    parser.add_argument("--coarse-step", type=int, default=5)
    parser.add_argument("--fine-step", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1500, help="seconds for one case")
    parser.add_argument("--expect-failure", action="store_true",
                        help="pass only if every sweep has a failing point (a design with the hazards)")
    args = parser.parse_args()

    started = time.time()
    out = os.path.abspath(os.path.join(ROOT, args.out))
    cases = args.cases.split(",")
    try:
        for case in cases:
            if case not in CASES:
                raise Failure(f"unknown case {case}")
        for tool in ("yosys", "openroad", "sta", "iverilog", "vvp", "git"):
            if not shutil.which(tool):
                raise Failure(f"{tool} not found")
        os.makedirs(out, exist_ok=True)

        tree = ROOT
        if args.rev:
            tree = os.path.join(out, "src")
            shutil.rmtree(tree, ignore_errors=True)
            os.makedirs(tree)
            archive = subprocess.run(["git", "-C", ROOT, "archive", args.rev], capture_output=True)
            if archive.returncode:
                raise Failure(f"git archive {args.rev}: {archive.stderr.decode().strip()}")
            subprocess.run(["tar", "-x", "-C", tree], input=archive.stdout, check=True)

        netlist, synth_seconds = synthesize(tree, out)
        stub, part_lef = write_partition_stub(partition_ports(tree, out), out)
        repaired, sdf, probe_pin, sta_delay, probe_delay, reach, buffers = buffer_and_time(netlist, part_lef,
                                                                                            args.corner, out)
        # A reset edge further ahead of the clock edge than the longest path
        # from a reset pin reaches every register input in time.
        if -args.coarse_from / 1000.0 < reach:
            raise Failure(f"the sweep starts {-args.coarse_from / 1000.0:.3f} ns before the edge, but the longest "
                          f"path from a reset pin is {reach:.3f} ns")
        chains = write_probes(repaired, probe_pin, out)
        simulation = compile_bench(repaired, stub, chains, out)
        print(f"netlist {os.path.relpath(netlist, ROOT)} (synthesis {synth_seconds:.0f} s), {buffers} buffers, "
              f"SDF at {args.corner} without wires, rst_n to {probe_pin} {sta_delay:.3f} ns in the timing tool, "
              f"{probe_delay:.3f} ns in the SDF, longest reset path {reach:.3f} ns")

        results = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            jobs = [pool.submit(run_case, simulation, sdf, case, args, out) for case in cases]
            for job in concurrent.futures.as_completed(jobs):
                case, log, seconds = job.result()
                results[case] = (log, seconds)

        problems = []
        summary = []
        failing_sweeps = []
        clean_sweeps = []
        for case in cases:
            log, seconds = results[case]
            sweeps, delay, case_problems = parse_case(case, log, probe_delay)
            problems += case_problems
            for name in SWEEPS[case]:
                if name not in sweeps or "calibration" not in sweeps[name]:
                    continue
                failing, text = describe(name, sweeps[name])
                summary.append(text)
                (failing_sweeps if failing else clean_sweeps).append(name)
                first = f", first at {failing[0][0]} ps: {failing[0][2]}" if failing else ""
                print(f"{case:8s} {name:16s} {len(sweeps[name]['points']):4d} points {len(failing):4d} failing"
                      f" ({seconds:.0f} s){first}")
        open(os.path.join(out, "summary.txt"), "w").write("\n".join(summary) + "\n")

        if problems:
            raise Failure("; ".join(problems[:10]) + (f" (and {len(problems) - 10} more)" if len(problems) > 10 else ""))
        elapsed = time.time() - started
        if args.expect_failure:
            if clean_sweeps:
                raise Failure(f"no failing point in {', '.join(clean_sweeps)}, expected every sweep to fail")
            print(f"RESET TIMING PASS (expected failures seen in every sweep), {elapsed / 60:.1f} min")
        else:
            if failing_sweeps:
                raise Failure(f"failing points in {', '.join(failing_sweeps)}, see {out}/summary.txt")
            print(f"RESET TIMING PASS, {elapsed / 60:.1f} min")
    except Failure as failure:
        print(f"RESET TIMING FAIL: {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
