#!/usr/bin/env python3
# Memory BIST over every macro of a gate-level netlist, fault-free and with a
# stuck-at fault on each macro in turn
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
SRAM_WIDTH = {"RM_IHPSG13_1P_64x64_c2_bm_bist": (64, 64),
              "RM_IHPSG13_1P_256x48_c2_bm_bist": (256, 48),
              "RM_IHPSG13_1P_256x32_c2_bm_bist": (256, 32)}
PART_MACROS = 4
TOP_MACROS = 2
PARTS = 4


def fail(message):
    print(f"BIST FAIL: {message}")
    sys.exit(1)


def module_body(netlist, module):
    text = open(netlist).read()
    body = re.search(rf"^module {module}\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        fail(f"no module {module} in {netlist}")
    return body.group(1)


def instances_of(body, pattern):
    """(master, instance) pairs, instance as a hierarchical name component"""
    found = []
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
        if re.fullmatch(pattern, master):
            found.append((master, name + " " if name.startswith("\\") else name))
    return found


def macro_list(part, top):
    part_macros = instances_of(module_body(part, "stap_part"), r"RM_IHPSG13_\w+")
    if len(part_macros) != PART_MACROS:
        fail(f"{part} holds {len(part_macros)} macros, not {PART_MACROS}")
    if not top:
        return [(master, name) for master, name in part_macros]
    body = module_body(top, "stap_top")
    macros = instances_of(body, r"RM_IHPSG13_\w+")
    if len(macros) != TOP_MACROS:
        fail(f"{top} holds {len(macros)} macros of its own, not {TOP_MACROS}")
    parts = instances_of(body, "stap_part")
    if len(parts) != PARTS:
        fail(f"{top} holds {len(parts)} partitions, not {PARTS}")
    for _, part_name in parts:
        macros += [(master, f"{part_name}.{name}") for master, name in part_macros]
    return macros


def label(name):
    return name.replace("\\", "").replace(" ", "")


def write_macros(macros, path):
    """Fault sites, one read data bit of each macro, stuck at 0 and 1 in turn"""
    lines = [f"localparam int MACROS = {len(macros)};", "string fault_site [MACROS];", "",
             "task automatic inject_fault(input int index);", "  case (index)"]
    sites = []
    for index, (master, name) in enumerate(macros):
        words, width = SRAM_WIDTH[master]
        bit = (7 * index + 3) % width
        value = index % 2
        sites.append(f"{label(name)} A_DOUT[{bit}] stuck at {value}")
        lines.append(f"    {index}: force dut.{name}.A_DOUT[{bit}] = 1'b{value};")
    lines += ["  endcase", "endtask", "", "initial begin"]
    lines += [f'  fault_site[{index}] = "{site}";' for index, site in enumerate(sites)]
    lines += ["end", "", "// BIST leaves every macro all zero", "task automatic check_cleared();", "  int dirty;"]
    for master, name in macros:
        words, _ = SRAM_WIDTH[master]
        lines += ["  dirty = 0;",
                  f"  for (int word = 0; word < {words}; word++)",
                  f"    if (dut.{name}.i_SRAM_1P_behavioral_bm_bist.memory[word] != '0) dirty++;",
                  f'  check(dirty == 0, $sformatf("%0d words of {label(name)} not zero after BIST", dirty));']
    lines += ["endtask", ""]
    open(path, "w").write("\n".join(lines))
    return sites


def main():
    parser = argparse.ArgumentParser(description="memory BIST on gate-level netlists")
    parser.add_argument("--part", default="build/stap_part/final.v", help="partition netlist")
    parser.add_argument("--top", help="top netlist; without it the partition is simulated alone")
    parser.add_argument("--out", default="build/bist_gatesim")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start state")
    parser.add_argument("--fault", type=int,
                        help="put the fault on this macro in the fault-free runs too, to show that the check fails")
    args = parser.parse_args()

    os.chdir(ROOT)
    for path in [args.part] + ([args.top] if args.top else []):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    for tool in ("yosys", "verilator"):
        if not shutil.which(tool):
            fail(f"{tool} not found")
    os.makedirs(args.out, exist_ok=True)

    macros = macro_list(args.part, args.top)
    sites = write_macros(macros, os.path.join(args.out, "macros.svh"))
    if args.fault is not None and not 0 <= args.fault < len(macros):
        fail(f"--fault {args.fault}: the netlist has {len(macros)} macros")

    # Cell models from Liberty, with a hand-written clock gate
    cells = os.path.join(args.out, "cells.v")
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {cells}"],
                   check=True)

    sources = [os.path.join(ROOT, "tb/gate/stap_bist_tb.sv"), os.path.join(ROOT, "tb/gate/sg13g2_slgcp_1.v"), cells,
               os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    sources += [os.path.join(SRAM_MODELS, f"{sram}.v") for sram in SRAM_WIDTH]
    sources += [args.part] + ([args.top] if args.top else [])
    build = ["verilator", "--binary", "--timing", "-j", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-MULTIDRIVEN", "--x-assign", "unique", "--x-initial", "unique", "-DFUNCTIONAL",
             "--top-module", "stap_bist_tb", f"+incdir+{os.path.abspath(args.out)}",
             "-Mdir", os.path.join(args.out, "obj"), "-o", "sim"]
    if not args.top:
        build.append("-DPARTITION")
    with open(os.path.join(args.out, "build.log"), "w") as log:
        if subprocess.run(build + [os.path.abspath(s) for s in sources], stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"Verilator build, see {args.out}/build.log")

    # Fault-free from a random and an all-ones start, then a fault on each
    # macro in turn
    runs = [("random", args.fault, False, 2), ("all ones", args.fault, False, 1)]
    runs += [(f"fault {index}", index, True, 2) for index in range(len(macros))]
    failed = []
    for name, fault, caught, start in runs:
        command = [os.path.join(args.out, "obj", "sim"), f"+verilator+rand+reset+{start}", f"+verilator+seed+{args.seed}"]
        if fault is not None:
            command.append(f"+fault={fault}")
        if caught:
            command.append("+expect_fail")
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
        log = f"{name.replace(' ', '_')}.log"
        open(os.path.join(args.out, log), "w").write(result.stdout + result.stderr)
        passed = result.returncode == 0 and re.search(r"^BIST PASS", result.stdout, re.M)
        summary = [line for line in result.stdout.splitlines() if line.startswith(("memory BIST", "BIST ERROR"))]
        print(f"{name:10s} {'pass' if passed else 'FAIL'}  {sites[fault] if fault is not None else 'no fault'}")
        for line in summary:
            print(f"           {line}")
        if not passed:
            failed.append(name)

    if failed:
        fail(f"{len(failed)} of {len(runs)} runs ({', '.join(failed)}), logs in {args.out}")
    print(f"BIST PASS: {len(macros)} macros, done and pass without a fault, every macro's fault caught")


if __name__ == "__main__":
    main()
