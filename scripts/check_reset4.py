#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_reset4.py : four-state reset simulation in Icarus
# ------------------------------------------------------------------

import argparse
import re
import shutil
import sys
from pathlib import Path

from gate_models import (ROOT, ICG_MODEL, CheckError, bus_ports, fail, first_error, kit, need,
                         netlist_models, package_file, read_design, run, sram_models)

NAME = "check_reset4"
BENCH = ROOT / "tb" / "otc_reset4_tb.sv"

parser = argparse.ArgumentParser()
parser.add_argument("--design", default=str(ROOT / "design.json"))
parser.add_argument("--netlist", help="gate netlist in place of the RTL")
parser.add_argument("--work", default=str(ROOT / "build" / "own_checks" / "reset4"))
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()


def compile_icarus(sources, top, target, log):
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", str(target), "-s", top]
    return run(command + [str(path) for path in sources], log, args.timeout)


# Icarus takes no enum from a conditional operator without a cast, so
# the RTL may need a plain Verilog copy from Yosys first
def plain_copy(design, work):
    folder = kit() / "lib" / "NLDM"
    target = work / "otc_plain.v"
    script = work / "plain.ys"
    lines = [f"read_liberty -lib {folder / 'asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib'}"]
    lines += [f"read_liberty -lib {folder / (macro + '.lib')}" for macro in design["macros"]]
    lines.append("read_slang " + " ".join(str(ROOT / path) for path in design["files"]))
    lines += [f"hierarchy -top {design['top']}", "proc", "bwmuxmap", "opt_clean",
              f"write_verilog -noattr {target}"]
    script.write_text("\n".join(lines) + "\n")
    log = work / "plain.log"
    if run(["yosys", "-q", "-l", str(log), str(script)], log, args.timeout) != 0:
        raise CheckError(f"Yosys could not write a plain copy either: {first_error(log)}")
    return target


def main():
    design = read_design(args.design)
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    image = work / "reset4.vvp"
    bench = [need(BENCH)]

    # ==================================================================
    # Compile
    # ==================================================================

    if args.netlist:
        netlist = bus_ports(need(args.netlist), work)
        sources = netlist_models(design, netlist, work) + [package_file(design), netlist] + bench
        log = work / "iverilog.log"
        if compile_icarus(sources, "otc_reset4_tb", image, log) != 0:
            raise CheckError(f"Icarus cannot compile the netlist: {first_error(log)}")
        source = f"netlist {args.netlist}"
    else:
        models = [need(ICG_MODEL)] + sram_models(design, work)
        rtl = [need(ROOT / path) for path in design["files"]]
        log = work / "iverilog_rtl.log"
        if compile_icarus(models + rtl + bench, "otc_reset4_tb", image, log) == 0:
            source = "RTL"
        else:
            reason = first_error(log, r"error")
            print(f"{NAME}: note: Icarus cannot elaborate the RTL ({reason}), "
                  "so a plain Verilog copy from read_slang is simulated")
            plain = plain_copy(design, work)
            log = work / "iverilog_plain.log"
            if compile_icarus(models + [package_file(design), plain] + bench, "otc_reset4_tb", image, log) != 0:
                raise CheckError(f"Icarus cannot compile the plain copy: {first_error(log)}")
            source = "RTL as plain Verilog from read_slang"

    # ==================================================================
    # Simulate and judge
    # ==================================================================

    log = work / "vvp.log"
    code = run(["vvp", "-n", str(image)], log, args.timeout)
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("RESET4")]
    for line in lines:
        if line.startswith("RESET4 ERROR"):
            print(f"{NAME}: {line}")
    verdicts = [line for line in lines if re.match(r"RESET4 (PASS|FAIL)", line)]
    if code != 0 or not verdicts:
        raise CheckError(f"the bench ended without a verdict (vvp exit {code}, log {log})")
    passed = re.fullmatch(r"RESET4 PASS (\d+) samples over (\d+) cycles", verdicts[-1])
    if not passed:
        fail(NAME, f"{source}: {verdicts[-1].removeprefix('RESET4 FAIL ')} unknown or nonzero "
                   f"(log {log})")
    print(f"{NAME}: PASS {source}: every control output known and response data zero, "
          f"{passed.group(1)} samples over {passed.group(2)} cycles")


try:
    main()
except CheckError as error:
    fail(NAME, str(error))
