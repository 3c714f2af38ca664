#!/usr/bin/env python3
# ------------------------------------------------------------------
# idle_power.py : idle against full-load standard-cell power
# ------------------------------------------------------------------

import argparse
import os
import re
import shutil
from pathlib import Path

from gate_models import (ROOT, CheckError, bus_ports, fail, first_error, liberty_files,
                         macro_liberty, need, netlist_models, package_file, read_design, run)

NAME = "check_idle"
IDLE_BENCH = ROOT / "tb" / "otc_reset4_tb.sv"
POWER_TCL = ROOT / "scripts" / "idle_power.tcl"

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default=str(ROOT / "build" / "otc" / "synth" / "otc.v"))
parser.add_argument("--spef", help="typical-corner parasitics; without them the figure is an estimate")
parser.add_argument("--sdc", help="functional constraints; without them the clocks of design.json")
parser.add_argument("--design", default=str(ROOT / "design.json"))
parser.add_argument("--work", default=str(ROOT / "build" / "own_checks" / "idle"))
parser.add_argument("--idle-cycles", type=int, default=8000)
parser.add_argument("--limit-pct", type=float, default=15.0)
parser.add_argument("--min-annotated-pct", type=float, default=95.0)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()


# ==================================================================
# Activity from Verilator
# ==================================================================

# The project bench is compiled unchanged below a wrapper that dumps the
# design's activity as SAIF for the whole run
def wrapper(work, bench_top, saif):
    path = work / "otc_activity.sv"
    path.write_text(
        "module otc_activity;\n"
        f"  {bench_top} bench ();\n"
        "  initial begin\n"
        f"    $dumpfile(\"{saif}\");\n"
        "    $dumpvars(0, bench.dut);\n"
        "  end\n"
        "endmodule\n")
    return path


# The C++ of a traced netlist is large and runs only once, so it is
# compiled without optimization, which takes a fraction of the time
def verilate(name, top, sources, includes, timescale, work):
    folder = work / name
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore",
               "--timescale", timescale, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", str(args.jobs), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", top, "-Mdir", str(folder), "-o", "simv"]
    command += [f"-I{ROOT / path}" for path in includes]
    command += [str(path) for path in sources]
    log = work / f"{name}_build.log"
    if run(command, log, args.timeout) != 0:
        raise CheckError(f"Verilator could not build the {name} run: {first_error(log, r'%Error')}")
    return folder / "simv"


def simulate(name, binary, top, plusargs, saif, work, verdict):
    log = work / f"{name}_run.log"
    code = run([str(binary)] + plusargs, log, args.timeout)
    lines = log.read_text(errors="replace").splitlines()
    if code != 0 or not any(re.match(verdict, line) for line in lines[-5:]):
        raise CheckError(f"the {name} run gave no {verdict.split()[-1]} on the netlist "
                         f"(exit {code}, log {log}), so its activity cannot be used")
    if not saif.is_file():
        raise CheckError(f"the {name} run wrote no activity file {saif}")
    bench_only(saif, top)
    shutil.rmtree(binary.parent)


# Verilator adds every package as a further top instance, which the
# SAIF reader of OpenSTA refuses, so only the bench's instance is kept
def bench_only(saif, top):
    text = saif.read_text()
    start = text.find(f"(INSTANCE {top}")
    if start < 0:
        raise CheckError(f"{saif} has no instance {top}")
    depth = 0
    for end in range(start, len(text)):
        if text[end] == "(":
            depth += 1
        elif text[end] == ")":
            depth -= 1
            if depth == 0:
                break
    else:
        raise CheckError(f"{saif} ends inside the instance {top}")
    header = text[:text.find("(INSTANCE")]
    saif.write_text(header + text[start:end + 1] + "\n)\n")


# ==================================================================
# Power in OpenSTA
# ==================================================================

def power(name, design, netlist, saif, scope, work):
    log = work / f"{name}_power.log"
    libraries = liberty_files("TT") + macro_liberty(design)
    clocks = " ".join(f"{clock['port']} {clock['period_ns']}" for clock in design["clocks"])
    environment = dict(os.environ, LIBERTY=" ".join(str(path) for path in libraries),
                       NETLIST=str(netlist), TOP=design["top"], SAIF=str(saif), SCOPE=scope,
                       SPEF=args.spef or "", SDC=args.sdc or "", CLOCKS=clocks)
    code = run(["sta", "-no_init", "-no_splash", "-exit", str(need(POWER_TCL))], log, args.timeout,
               env=environment)
    text = log.read_text(errors="replace")
    if code != 0:
        raise CheckError(f"sta failed on the {name} activity: {first_error(log)}")

    rows = {}
    for row in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{row}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not match:
            raise CheckError(f"no {row} row in the power report of the {name} run (log {log})")
        rows[row] = float(match.group(4))
    annotated = re.search(r"^saif\s+(\d+)\s*\nunannotated\s+(\d+)", text, re.M)
    if not annotated:
        raise CheckError(f"no annotation count in the {name} power log {log}")
    done, missed = int(annotated.group(1)), int(annotated.group(2))
    share = 100.0 * done / max(1, done + missed)
    if share < args.min_annotated_pct:
        raise CheckError(f"the {name} activity covers {share:.1f}% of the pins, "
                         f"under {args.min_annotated_pct:g}% (log {log})")
    return rows["Total"] - rows["Macro"], rows, share


def main():
    design = read_design(args.design)
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # one netlist copy for both runs
    netlist = work / "netlist.v"
    shutil.copyfile(need(args.netlist), netlist)
    netlist = bus_ports(netlist, work)
    models = netlist_models(design, netlist, work)

    bench = design.get("bench") or {}
    runs = [entry for entry in bench.get("plusargs", []) if "workload" in entry]
    if not runs:
        raise CheckError("the design description names no workload run")
    period = design["clocks"][0]["period_ns"]
    timescale = bench.get("timescale") or "1ns/1ps"

    # full load: the project bench's workload run
    full_saif = work / "workload.saif"
    sources = models + [package_file(design), netlist] + [need(ROOT / path) for path in bench["files"]]
    sources.append(wrapper(work, bench["top"], full_saif))
    binary = verilate("workload", "otc_activity", sources, bench.get("inc") or [], timescale, work)
    plusargs = runs[0].split() + [f"+period_ns={period}"]
    simulate("workload", binary, "otc_activity", plusargs, full_saif, work, r"BENCH PASS")

    # idle: clocks running after reset and the profiler clear, no traffic
    idle_saif = work / "idle.saif"
    sources = models + [package_file(design), netlist, need(IDLE_BENCH)]
    binary = verilate("idle", "otc_reset4_tb", sources, [], timescale, work)
    plusargs = [f"+idle_cycles={args.idle_cycles}", f"+activity={idle_saif}", f"+period_ns={period}"]
    simulate("idle", binary, "otc_reset4_tb", plusargs, idle_saif, work, r"RESET4 PASS")

    # standard-cell power of each run
    full, full_rows, full_share = power("workload", design, netlist, full_saif, "otc_activity/bench/dut", work)
    idle, idle_rows, idle_share = power("idle", design, netlist, idle_saif, "otc_reset4_tb/dut", work)
    if full <= 0:
        raise CheckError(f"full-load standard-cell power is {full} W")

    ratio = 100.0 * idle / full
    basis = (f"TT, parasitics from {args.spef}" if args.spef else
             "ESTIMATE at TT without parasitics")
    verdict = "PASS" if ratio <= args.limit_pct else "FAIL"
    print(f"{NAME}: {verdict} idle {idle * 1e3:.3f} mW / full {full * 1e3:.3f} mW = {ratio:.1f}% "
          f"(limit {args.limit_pct:g}%), standard cells only, {basis}, netlist {args.netlist}")
    if not args.spef:
        print(f"{NAME}: note: without extracted parasitics the figure is an estimate, and a netlist "
              "from before the clock tree leaves out the tree, whose ungated part runs in idle too")
    print(f"{NAME}: idle run of {args.idle_cycles} core cycles after 416 cycles of reset and profiler "
          "clear, full run the whole workload")
    for label, rows, share in (("full", full_rows, full_share), ("idle", idle_rows, idle_share)):
        print(f"{NAME}: {label:4s} sequential {rows['Sequential'] * 1e3:.3f}, combinational "
              f"{rows['Combinational'] * 1e3:.3f}, clock {rows['Clock'] * 1e3:.3f}, macros left out "
              f"{rows['Macro'] * 1e3:.3f} mW; {share:.1f}% of pins annotated")
    if verdict != "PASS":
        raise SystemExit(1)


try:
    main()
except CheckError as error:
    fail(NAME, str(error))
