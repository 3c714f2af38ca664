#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_scan.py : scan shift simulation through every chain
# ------------------------------------------------------------------

import argparse
import json
import re
import shutil
from pathlib import Path

from gate_models import (ROOT, CheckError, bus_ports, fail, first_error, need, netlist_models,
                         package_file, read_design, run)

NAME = "check_scan"
BENCH = ROOT / "tb" / "otc_scan_tb.sv"

parser = argparse.ArgumentParser()
parser.add_argument("--chains", default=str(ROOT / "build" / "otc" / "scan" / "chains.json"))
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--netlist", help="netlist with stitched chains")
source.add_argument("--odb", help="database with stitched chains, written out as a netlist")
parser.add_argument("--design", default=str(ROOT / "design.json"))
parser.add_argument("--work", default=str(ROOT / "build" / "own_checks" / "scan"))
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()


def chain_count(design):
    package = package_file(design)
    match = re.search(r"SCAN_CHAINS\s*=\s*(\d+)", package.read_text())
    if not match:
        raise CheckError(f"no SCAN_CHAINS in {package}")
    return int(match.group(1))


# The stitch record gives each chain's order and inversions
def read_chains(path, design):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} not found, so the chains are unknown (is the design stitched?)")
    record = json.loads(path.read_text())
    chains = {}
    for chain in record.get("chains", []):
        for key in ("index", "length", "inversions", "flops"):
            if key not in chain:
                raise CheckError(f"a chain in {path} has no '{key}'")
        if chain["length"] != len(chain["flops"]):
            raise CheckError(f"chain {chain['index']} has length {chain['length']} "
                             f"but lists {len(chain['flops'])} flops")
        chains[chain["index"]] = chain
    expected = chain_count(design)
    if sorted(chains) != list(range(expected)):
        raise CheckError(f"{path} has chains {sorted(chains)}, expected 0 to {expected - 1}")
    return chains


def write_netlist(odb, work):
    netlist = work / "otc_scan.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {need(odb)}\nwrite_verilog {netlist}\n")
    log = work / "write_netlist.log"
    code = run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], log, args.timeout)
    if code != 0 or not netlist.is_file():
        raise CheckError(f"OpenROAD could not write the netlist of {odb}: {first_error(log)}")
    return netlist


def scan_flops(netlist):
    pattern = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    return {name.lstrip("\\") for _, name in pattern.findall(Path(netlist).read_text())}


def main():
    design = read_design(args.design)
    chains = read_chains(args.chains, design)
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    netlist = bus_ports(need(args.netlist) if args.netlist else write_netlist(args.odb, work), work)

    # ==================================================================
    # Chains against the netlist
    # ==================================================================

    listed = [name for chain in chains.values() for name in chain["flops"]]
    found = scan_flops(netlist)
    missing = sorted(set(listed) - found)
    unlisted = sorted(found - set(listed))
    if len(set(listed)) != len(listed):
        raise CheckError("a flop stands in more than one chain place")
    if missing:
        raise CheckError(f"{len(missing)} chain flops are not scan flops of the netlist "
                         f"(first {missing[0]})")
    if unlisted:
        raise CheckError(f"{len(unlisted)} scan flops of the netlist are on no chain (first {unlisted[0]})")

    # ==================================================================
    # Compile and shift
    # ==================================================================

    sources = netlist_models(design, netlist, work) + [package_file(design), netlist, need(BENCH)]
    image = work / "scan.vvp"
    log = work / "iverilog.log"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "otc_scan_tb"]
    if run(command + [str(path) for path in sources], log, args.timeout) != 0:
        raise CheckError(f"Icarus cannot compile the scan bench: {first_error(log)}")

    plusargs = []
    for index, chain in chains.items():
        plusargs += [f"+length{index}={chain['length']}", f"+invert{index}={chain['inversions'] % 2}"]
    log = work / "vvp.log"
    code = run(["vvp", "-n", str(image)] + plusargs, log, args.timeout)
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("SCAN")]
    for line in lines:
        if line.startswith("SCAN ERROR") or (line.startswith("SCAN CHAIN") and " 0 of " not in line):
            print(f"{NAME}: {line}")
    verdicts = [line for line in lines if re.match(r"SCAN (PASS|FAIL)", line)]
    if code != 0 or not verdicts:
        raise CheckError(f"the bench ended without a verdict (vvp exit {code}, log {log})")
    if not verdicts[-1].startswith("SCAN PASS"):
        fail(NAME, f"{verdicts[-1].removeprefix('SCAN FAIL ')} fail the shift (log {log})")
    longest = max(chain["length"] for chain in chains.values())
    print(f"{NAME}: PASS {len(chains)} chains, {len(listed)} flops, longest {longest}, "
          f"{verdicts[-1].split(', ')[-1]}, every bit out with its inversion parity")


try:
    main()
except CheckError as error:
    fail(NAME, str(error))
