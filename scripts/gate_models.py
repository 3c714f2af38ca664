# ------------------------------------------------------------------
# gate_models.py : simulation models for the own checks
# ------------------------------------------------------------------

import json
import os
import re
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ICG_MODEL = ROOT / "tb" / "otc_icg_model.v"
ICG_NAME = "ICGx1_ASAP7_75t_R"


class CheckError(Exception):
    pass


def kit():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise CheckError("FLOW_HOME is not set, so the ASAP7 kit cannot be found")
    path = Path(home) / "platforms" / "asap7"
    if not path.is_dir():
        raise CheckError(f"{path} not found")
    return path


def read_design(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} not found")
    return json.loads(path.read_text())


def need(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} not found")
    return path


# The package is the design description's, so that a patched copy of the
# tree is checked with its own
def package_file(design):
    found = [path for path in design.get("files", []) if Path(path).name.endswith("_pkg.sv")]
    if len(found) != 1:
        raise CheckError(f"the design description names {len(found)} packages, not one")
    return need(ROOT / found[0])


# A tool that runs too long is stopped with its children (Verilator
# starts make and the compiler), so nothing is left behind
def run(command, log, timeout, cwd=ROOT, env=None):
    with open(log, "w") as channel:
        try:
            process = subprocess.Popen(command, cwd=cwd, stdout=channel, stderr=subprocess.STDOUT,
                                       env=env, start_new_session=True)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s (log {log})")


def first_error(log, pattern=r"error|Error|ERROR"):
    for line in Path(log).read_text(errors="replace").splitlines():
        if re.search(pattern, line):
            return line.strip()
    return "no error line in the log"


# ==================================================================
# SRAM models
# ==================================================================

# The kit's fakeram models are copied at run time with two edits: the
# specify block goes, because Icarus cannot parse its edge path, and a
# write replaces the word, where the kit's model ORs it into the old one.
WRITE_OR = re.compile(r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);")
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b", re.S | re.M)


def sram_models(design, work):
    models = []
    for macro in design.get("macros") or []:
        source = need(kit() / "verilog" / f"{macro}.v")
        text = source.read_text()
        text, writes = WRITE_OR.subn("mem[addr_in] <= wd_in;", text)
        text, blocks = SPECIFY.subn("", text)
        if writes != 1 or blocks != 1:
            raise CheckError(f"{source} no longer has the write and specify block that are edited")
        target = Path(work) / f"{macro}.v"
        target.write_text(text)
        models.append(target)
    return models


# ==================================================================
# Standard cells
# ==================================================================

LIBERTY_FAMILIES = {
    "AO": "211120",
    "INVBUF": "220122",
    "OA": "211120",
    "SIMPLE": "211120",
    "SEQ": "220123",
}
FLAVOURS = ("RVT", "LVT", "SLVT")


def liberty_files(corner):
    folder = kit() / "lib" / "NLDM"
    files = []
    for flavour in FLAVOURS:
        for family, date in LIBERTY_FAMILIES.items():
            name = f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_{date}.lib"
            path = folder / name if (folder / name).is_file() else folder / f"{name}.gz"
            files.append(need(path))
    return files


def macro_liberty(design):
    folder = kit() / "lib" / "NLDM"
    return [need(folder / f"{macro}.lib") for macro in design.get("macros") or []]


# Cell functions come from the typical Liberty of every flavour. Cells
# without a function (the clock gate) are left out and modelled apart.
def cell_models(work, timeout=300):
    target = Path(work) / "asap7_cells.v"
    script = Path(work) / "asap7_cells.ys"
    lines = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files("TT")]
    lines.append(f"write_verilog -noattr {target}")
    script.write_text("\n".join(lines) + "\n")
    log = Path(work) / "asap7_cells.log"
    if run(["yosys", "-q", "-l", str(log), str(script)], log, timeout) != 0 or not target.is_file():
        raise CheckError(f"cell models from Liberty failed: {first_error(log)}")
    return target


def netlist_cells(netlist):
    found = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for cell, _ in pattern.findall(Path(netlist).read_text()):
        found[cell] = found.get(cell, 0) + 1
    return found


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+([\w$]+)", Path(path).read_text(), re.M))
    return names


# Every clock gate master in the netlist gets the model of ICGx1, and
# cells without pins (taps) get empty modules
def netlist_models(design, netlist, work):
    work = Path(work)
    models = [cell_models(work), need(ICG_MODEL)] + sram_models(design, work)
    used = netlist_cells(netlist)
    known = defined_modules(models)
    icg_text = ICG_MODEL.read_text()
    extra = []
    for cell in sorted(used):
        if cell in known or cell in ("module", "otc"):
            continue
        if cell.startswith("ICG"):
            extra.append(re.sub(rf"\bmodule\s+{ICG_NAME}\b", f"module {cell}", icg_text))
        elif re.match(r"(TAPCELL|FILLER|DECAP)", cell):
            extra.append(f"module {cell};\nendmodule\n")
        else:
            raise CheckError(f"no simulation model for cell {cell} ({used[cell]} instances)")
    variants = work / "netlist_extra.v"
    variants.write_text("\n".join(extra))
    return models + [variants]


# ==================================================================
# Netlist ports
# ==================================================================

# A netlist written from a database in a fresh OpenROAD session has one
# escaped port for each bit (\scan_in[3]), so the benches could not
# connect their buses. The bits are gathered into buses again.
def bus_ports(netlist, work):
    text = Path(netlist).read_text()
    declaration = re.compile(r"^\s*(input|output|inout)\s+\\(\w+)\[(\d+)\]\s*;\s*$", re.M)
    buses = {}
    for direction, base, bit in declaration.findall(text):
        buses.setdefault(base, (direction, set()))[1].add(int(bit))
    if not buses:
        return Path(netlist)
    for base, (_, bits) in buses.items():
        if bits != set(range(len(bits))):
            raise CheckError(f"port bits of {base} in {netlist} are not numbered from 0")

    header = re.match(r"\s*module\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not header:
        raise CheckError(f"no module header at the start of {netlist}")
    ports = []
    for port in header.group(2).split(","):
        port = port.strip()
        match = re.fullmatch(r"\\(\w+)\[\d+\]", port)
        name = match.group(1) if match and match.group(1) in buses else port
        if name not in ports:
            ports.append(name)
    body = text[header.end():]

    written = set()

    def declare(match):
        direction, base = match.group(1), match.group(2)
        if base not in buses:
            return match.group(0)
        if base in written:
            return ""
        written.add(base)
        return f" {direction} [{len(buses[base][1]) - 1}:0] {base};\n"

    body = declaration.sub(declare, body)
    body = re.sub(r"^\s*wire\s+\\(\w+)\[\d+\]\s*;\s*$\n?",
                  lambda match: "" if match.group(1) in buses else match.group(0), body, flags=re.M)
    body = re.sub(r"\\(\w+)\[(\d+)\](?=\s)",
                  lambda match: f"{match.group(1)}[{match.group(2)}]" if match.group(1) in buses
                  else match.group(0), body)
    target = Path(work) / f"{Path(netlist).stem}_buses.v"
    target.write_text(f"module {header.group(1)} ({', '.join(ports)});" + body)
    return target


def fail(name, message):
    print(f"{name}: FAIL {message}")
    sys.exit(1)
