# ------------------------------------------------------------------
# eco_changed.py : what the late change added to the otc database
# ------------------------------------------------------------------

# Compares the ECO stage's routed database with the signed-off start and
# writes, as Tcl lists, the cells that the start lacks and the nets that
# are new or whose terminals changed. The second ECO round may change
# those and nothing else. The changed endpoints come from the stage's
# edits.

import os
import re
import sys

import odb


def fail(message):
    print(f"eco_changed: {message}", file=sys.stderr)
    sys.exit(1)


def load(path):
    if not os.path.exists(path):
        fail(f"{path} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def terminals(net):
    names = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
    names += [bterm.getName() for bterm in net.getBTerms()]
    return sorted(names)


def signal_nets(block):
    return {net.getName(): terminals(net) for net in block.getNets()
            if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")}


def tcl_list(names):
    for name in names:
        if "{" in name or "}" in name:
            fail(f"name {name} cannot be written as a Tcl list element")
    return " ".join("{" + name + "}" for name in names)


start = load(os.environ["START_ODB"])
eco = load(os.environ["ECO_ODB"])

start_cells = {inst.getName() for inst in start.getInsts()}
new_cells = sorted(inst.getName() for inst in eco.getInsts() if inst.getName() not in start_cells)

start_nets = signal_nets(start)
changed_nets = sorted(name for name, terms in signal_nets(eco).items()
                      if start_nets.get(name) != terms)

with open(os.environ["EDITS_TCL"]) as channel:
    edits = channel.read()
ends = re.findall(r"^set (eco_ends|eco_end_ports) .*$", edits, re.MULTILINE)
if sorted(ends) != ["eco_end_ports", "eco_ends"]:
    fail(f"{os.environ['EDITS_TCL']} does not set eco_ends and eco_end_ports once each")
lines = [line for line in edits.splitlines() if re.match(r"set (eco_ends|eco_end_ports) ", line)]

with open(os.environ["OUTPUT_TCL"], "w") as channel:
    channel.write("# Written by flow/eco_changed.py\n")
    channel.write(f"set new_cells {{{tcl_list(new_cells)}}}\n")
    channel.write(f"set changed_nets {{{tcl_list(changed_nets)}}}\n")
    for line in lines:
        channel.write(line + "\n")

print(f"eco_changed: {len(new_cells)} new cells, {len(changed_nets)} new or changed nets, "
      f"from {os.environ['START_ODB']} to {os.environ['ECO_ODB']}")
