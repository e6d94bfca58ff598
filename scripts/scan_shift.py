#!/usr/bin/env python3
# Scan shift simulation through every chain of a gate-level netlist
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(PDK, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_MODELS = os.path.join(PDK, "sg13g2_sram", "verilog")
SRAMS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
PART_CHAINS = 12
PARTS = 4
MAX_LENGTH = 250


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    """Chain list of the flow: port index, clock, region at the top, flops"""
    chains = {}
    for line in open(path):
        fields = line.split()
        if len(fields) in (3, 4):
            chains[int(fields[0])] = int(fields[-1])
    if not chains:
        fail(f"no chains in {path}")
    return chains


def scan_width(netlist, module):
    text = open(netlist).read()
    body = re.search(rf"^module {module}\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        fail(f"no module {module} in {netlist}")
    width = re.search(r"input \[(\d+):0\] scan_in;", body.group(1))
    if not width:
        fail(f"{module} in {netlist} has no scan_in bus")
    return int(width.group(1)) + 1


# Netlist defects, to show that the check fails

def instances(text):
    for match in re.finditer(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3))}
        yield match.group(1), match.group(2), pins, match


def trace_chain(text, chain):
    """Scan flops of one chain in shift order, from scan_in through buffers"""
    loads = {}
    for master, name, pins, _ in instances(text):
        if master.startswith("sg13g2_sdf") and "SCD" in pins and "Q" in pins:
            loads.setdefault(pins["SCD"], []).append((name, pins["Q"]))
        elif re.match(r"sg13g2_(buf|dlygate)", master) and "A" in pins and "X" in pins:
            loads.setdefault(pins["A"], []).append((None, pins["X"]))
    members = []
    net = f"scan_in[{chain}]"
    while True:
        following = []
        nets = [net]
        while nets:
            for flop, output in loads.get(nets.pop(), []):
                if flop:
                    following.append((flop, output))
                else:
                    nets.append(output)
        if len(following) != 1 or following[0][0] in members:
            return members
        flop, net = following[0]
        members.append(flop)


def apply_defect(netlist, defect, chain, copy):
    text = open(netlist).read()
    members = trace_chain(text, chain)
    if len(members) < 3:
        fail(f"chain {chain} of {netlist} could not be traced for the defect")
    victim = members[len(members) // 2]
    by_name = {name: (pins, match) for _, name, pins, match in instances(text)}
    pins, match = by_name[victim]
    if defect == "cut":
        source = "1'b0"
    elif defect == "bypass":
        source = by_name[members[len(members) // 2 - 1]][0]["SCD"]
    else:
        victim = members[0]
        pins, match = by_name[victim]
        source = f"scan_out[{chain - 1 if chain else chain + 1}]"
    if source.startswith("\\"):
        source += " "
    block = re.sub(r"\.SCD\(\s*[^()]*?\s*\)", lambda _: f".SCD({source})", match.group(0))
    text = text[:match.start()] + block + text[match.end():]
    open(copy, "w").write(text)
    print(f"defect {defect}: {victim} SCD now {source} (chain {chain}, {len(members)} flops traced)")


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    parser.add_argument("--part", default="build/stap_part/final.v", help="partition netlist")
    parser.add_argument("--part-chains", default="build/stap_part/scan_chains.txt")
    parser.add_argument("--top", help="top netlist; without it the partition is simulated alone")
    parser.add_argument("--top-chains", default="build/stap_top/scan_chains.txt")
    parser.add_argument("--out", default="build/scan_shift")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start state")
    parser.add_argument("--defect", choices=["cut", "bypass", "join"],
                        help="break a copy of the netlist (cut: a mid-chain SCD tied low; bypass: one flop "
                             "left out; join: another chain put in front) to show that the check fails")
    parser.add_argument("--defect-chain", type=int, default=1, help="chain of the defect, in the level's own netlist")
    args = parser.parse_args()

    os.chdir(ROOT)
    for path in [args.part, args.part_chains] + ([args.top, args.top_chains] if args.top else []):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    for tool in ("yosys", "verilator"):
        if not shutil.which(tool):
            fail(f"{tool} not found")
    os.makedirs(args.out, exist_ok=True)

    # Reported lengths, by port of the level simulated
    part_chains = read_chains(args.part_chains)
    if sorted(part_chains) != list(range(PART_CHAINS)):
        fail(f"{args.part_chains} does not list chains 0 to {PART_CHAINS - 1}")
    if args.top:
        chains = scan_width(args.top, "stap_top")
        expected = dict(read_chains(args.top_chains))
        for part in range(PARTS):
            for index, length in part_chains.items():
                if part * PART_CHAINS + index in expected:
                    fail(f"port {part * PART_CHAINS + index} is listed for the top and for u_part{part}")
                expected[part * PART_CHAINS + index] = length
    else:
        chains = scan_width(args.part, "stap_part")
        expected = part_chains
    if sorted(expected) != list(range(chains)):
        missing = sorted(set(range(chains)) - set(expected))
        fail(f"{chains} scan ports, but the chain lists give {len(expected)} (missing {missing[:8]})")
    longest = max(expected.values())
    if longest > MAX_LENGTH:
        fail(f"a reported chain has {longest} flops, over the limit of {MAX_LENGTH}")
    lengths = os.path.join(args.out, "lengths.hex")
    with open(lengths, "w") as channel:
        for index in range(chains):
            channel.write(f"{expected[index]:x}\n")

    # Netlists, one of them broken on request
    part = args.part
    top = args.top
    if args.defect:
        broken = os.path.join(args.out, "defect.v")
        if top:
            apply_defect(top, args.defect, args.defect_chain, broken)
            top = broken
        else:
            apply_defect(part, args.defect, args.defect_chain, broken)
            part = broken

    # Cell models from Liberty, with a hand-written clock gate
    cells = os.path.join(args.out, "cells.v")
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {cells}"],
                   check=True)

    # The 0011 fill and the walking bits each cover the longest chain; the
    # window then has room to measure a chain up to twice that long.
    fill = 4 * ((longest + 11) // 4)
    cycles = 2 * fill + fill // 2 + chains + 2 * longest + 8
    sources = [os.path.join(ROOT, "tb/gate/stap_scan_tb.sv"), os.path.join(ROOT, "tb/gate/sg13g2_slgcp_1.v"), cells,
               os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    sources += [os.path.join(SRAM_MODELS, f"{sram}.v") for sram in SRAMS]
    sources += [part] + ([top] if top else [])
    build = ["verilator", "--binary", "--timing", "-j", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-MULTIDRIVEN", "--x-assign", "unique", "--x-initial", "unique", "-DFUNCTIONAL",
             "--top-module", "stap_scan_tb", f"-GCHAINS={chains}", f"-GFILL={fill}", f"-GCYCLES={cycles}",
             "-Mdir", os.path.join(args.out, "obj"), "-o", "sim"]
    if not top:
        build.append("-DPARTITION")
    with open(os.path.join(args.out, "build.log"), "w") as log:
        if subprocess.run(build + [os.path.abspath(s) for s in sources], stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"Verilator build, see {args.out}/build.log")

    # from a random and from an all-ones start
    failed = 0
    for name, start in (("random", 2), ("all-ones", 1)):
        run = [os.path.join(args.out, "obj", "sim"), f"+lengths={lengths}", f"+verilator+rand+reset+{start}",
               f"+verilator+seed+{args.seed}"]
        result = subprocess.run(run, capture_output=True, text=True, timeout=1800)
        open(os.path.join(args.out, f"{name}.log"), "w").write(result.stdout + result.stderr)
        verdicts = re.findall(r"^SCAN (?:PASS|FAIL).*", result.stdout, re.M)
        faults = [line for line in result.stdout.splitlines() if line.startswith("chain") and "as reported" not in line]
        print(f"{name} start: {verdicts[-1] if verdicts else f'no verdict (exit {result.returncode})'}")
        for line in faults:
            print(f"  {line}")
        if result.returncode or len(verdicts) != 1 or not verdicts[0].startswith("SCAN PASS"):
            failed += 1
    if failed:
        fail(f"{failed} of 2 runs, logs in {args.out}")
    print(f"SCAN PASS: {chains} chains of {min(expected.values())} to {longest} flops, as reported")


if __name__ == "__main__":
    main()
