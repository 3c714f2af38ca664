# ------------------------------------------------------------------
# eco_report.py : otc late-change cells, nets and timing
# ------------------------------------------------------------------

import glob
import json
import os
import re
import sys

import odb

ECO_DIR = os.environ["ECO_DIR"]
FINAL_DIR = os.environ["FINAL_DIR"]
REPAIR_DIR = os.environ["REPAIR_DIR"]


def fail(message):
    sys.exit(f"eco_report: {message}")


def cells(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        fail(f"cannot read {path}")
    block = database.getChip().getBlock()
    found = {}
    fill = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        state = (master.getName(), inst.getLocation(), inst.getOrient())
        if master.getType() == "CORE_SPACER":
            fill[inst.getName()] = state
        else:
            found[inst.getName()] = state
    units = block.getDbUnitsPerMicron()
    odb.dbDatabase.destroy(database)
    return found, fill, units


def flavourless(master):
    return re.sub(r"_(R|L|SL)$", "", master)


def read(path):
    if not os.path.exists(path):
        fail(f"{path} not found")
    with open(path) as channel:
        return channel.read()


start, start_fill, units = cells(os.environ["START_ODB"])
final, final_fill, _ = cells(os.environ["FINAL_ODB"])

# Fill is placed again around the new cells, so a start filler that is
# gone or other is an exception to the frozen placement too
fill_changed = sorted(name for name, state in start_fill.items() if final_fill.get(name) != state)

added = sorted(set(final) - set(start))
removed = sorted(set(start) - set(final))
resized, moved = [], []
for name in sorted(set(start) & set(final)):
    before, after = start[name], final[name]
    if before[0] != after[0]:
        resized.append((name, before[0], after[0]))
    if before[1] != after[1] or before[2] != after[2]:
        moved.append((name, before, after))

plan = json.loads(read(os.path.join(ECO_DIR, "plan.json")))
reasons = {}
for line in read(os.path.join(ECO_DIR, "removed.txt")).splitlines():
    name, master, reason = line.split("\t")
    reasons[name] = reason
rerouted_first = read(os.path.join(ECO_DIR, "rerouted.txt")).split()
rerouted_second = read(os.path.join(REPAIR_DIR, "rerouted.txt")).split()
rerouted = sorted(set(rerouted_first) | set(rerouted_second))

# The last attempt of the stage holds the figures
# from the tool's standard output, which holds every line (the log that
# the tool writes itself lacked its last lines in run 27)
logs = sorted(glob.glob(os.path.join(ECO_DIR, "eco_*.out")))
if not logs:
    fail(f"no stage output in {ECO_DIR}")
stage = read(logs[-1])
repair_logs = sorted(glob.glob(os.path.join(REPAIR_DIR, "repair_*.out")))
if not repair_logs:
    fail(f"no second round output in {REPAIR_DIR}")
second = read(repair_logs[-1])
final_log = read(os.path.join(FINAL_DIR, "final.log"))

lines = []
out = lines.append

out("ECO report of otc")
out("")
out(f"start database  {os.environ['START_ODB']}")
out(f"final database  {os.environ['FINAL_ODB']}")
out("")

# ==================================================================
# Summary
# ==================================================================

new_cells = set(item["name"] for item in plan["cells_new"])
repair_cells = [name for name in added if name.replace("\\", "") not in new_cells]
out("Summary")
out(f"  cells added       {len(added):6d}  ({len(added) - len(repair_cells)} from the new netlist, "
    f"{len(repair_cells)} by repair)")
out(f"  cells removed     {len(removed):6d}")
out(f"  cells resized     {len(resized):6d}")
out(f"  cells moved       {len(moved):6d}")
out(f"  fill cells gone or changed {len(fill_changed):6d}")
out(f"  nets rerouted     {len(rerouted):6d}  ({len(rerouted_first)} in the first round, "
    f"{len(rerouted_second)} in the second)")
markers = re.findall(r"eco: (\d+) DRC markers", stage)
out(f"  DRC markers       {markers[-1] if markers else 'not read':>6}  (detailed route of the first round)")
markers = re.findall(r"eco_repair: (\d+) DRC markers", second)
if "eco_repair: nothing misses" in second:
    out("  DRC markers         none  (the second round found nothing to repair and routed nothing)")
else:
    out(f"  DRC markers       {markers[-1] if markers else 'not read':>6}  (detailed route of the second round)")
out(f"  registers new     {len(plan['registers_new']):6d}")
out(f"  registers removed {len(plan['registers_removed']):6d}")
out(f"  logic ends changed {len(plan['ends_changed']):5d}")
out("")

# ==================================================================
# Timing
# ==================================================================

out("Timing (ps; first round on the start's extraction with estimates for the changed nets,")
out("second round on the first round's extraction, final on the final database's)")
pattern = re.compile(r"eco: (\S+ \S+)\s+(slow|fast) setup WNS\s+(\S+) ps\s+TNS\s+(\S+) ps\s+"
                     r"hold WNS\s+(\S+) ps\s+TNS\s+(\S+) ps")
out(f"  {'step':18s} {'corner':6s} {'setup WNS':>10s} {'setup TNS':>11s} {'hold WNS':>9s} {'hold TNS':>10s}")
for found in pattern.findall(stage):
    out(f"  {found[0]:18s} {found[1]:6s} {found[2]:>10s} {found[3]:>11s} {found[4]:>9s} {found[5]:>10s}")
out("  second round, on the routed extraction:")
for found in pattern.findall(second.replace("eco_repair: ", "eco: ")):
    out(f"  {found[0]:18s} {found[1]:6s} {found[2]:>10s} {found[3]:>11s} {found[4]:>9s} {found[5]:>10s}")
out("  mend by Vt flavour, on the second round's routed database extracted:")
for found in pattern.findall(second.replace("eco_mend: ", "eco: ")):
    out(f"  {found[0]:18s} {found[1]:6s} {found[2]:>10s} {found[3]:>11s} {found[4]:>9s} {found[5]:>10s}")
final_pattern = re.compile(r"final: (slow|fast) setup WNS\s+(\S+) ps\s+TNS\s+(\S+) ps\s+"
                           r"hold WNS\s+(\S+) ps\s+TNS\s+(\S+) ps")
for found in final_pattern.findall(final_log):
    out(f"  {'final func':18s} {found[0]:6s} {found[1]:>10s} {found[2]:>11s} {found[3]:>9s} {found[4]:>10s}")
out("")

# ==================================================================
# Cells
# ==================================================================

out("Logic ends with new logic")
for item in plan["ends_changed"]:
    out(f"  {item['end']}{'  (new register)' if item['new'] else ''}")
out("")

out("New registers: clock leaf and scan chain")
chains = {item["register"]: item for item in plan["chains"]}
for item in plan["clocks"]:
    chain = chains.get(item["register"])
    where = f"chain {chain['chain']} after {chain['after']}" if chain else "no chain"
    out(f"  {item['register']}")
    out(f"      clock {item['leaf']} ({item['clock']}, {item['sinks']} sinks, nearest {item['distance_um']} um)")
    if item.get("leaf_buffer"):
        out(f"      own leaf buffer {item['leaf_buffer']}, a copy of that leaf's buffer")
    out(f"      scan  {where}")
out("")

out("Cells added")
for name in added:
    out(f"  {name:60s} {final[name][0]}")
out("")

out("Cells removed")
for name in removed:
    out(f"  {name:60s} {start[name][0]:28s} {reasons.get(name, 'not removed by the edits')}")
out("")

# The mend of the second round (flow/eco_common.tcl, mend_routed)
# changes the flavour of a few cells, which keeps their layout
out("Cells of another Vt flavour by the mend of the second round")
mended = read(os.path.join(REPAIR_DIR, "mend.swaps")).split("\n")
for line in mended:
    if line.strip():
        out(f"  {line}")
if not any(line.strip() for line in mended):
    out("  none")
out("")

out("Cells resized")
for name, before, after in resized:
    out(f"  {name:60s} {before} to {after}")
out("")

# Unchanged cells are locked while new ones are legalized, so a moved
# start cell is a fault of the stage
out("Cells moved")
for name, before, after in moved:
    out(f"  {name:60s} ({before[1][0] / units:.3f}, {before[1][1] / units:.3f}) {before[2]} to "
        f"({after[1][0] / units:.3f}, {after[1][1] / units:.3f}) {after[2]}")
out("")

# The removed and moved cells are exceptions to the frozen placement of
# sign-off
out("Frozen placement exceptions of this run, for signoff/otc_eco.toml")
# Sign-off's frozen placement does not count fill (run 25: a FILLER_*
# exception matched no change), so the fill is counted above only
names = ", ".join(f'"{name.replace(chr(92), "")}"' for name in removed + [item[0] for item in moved])
out(f"  except = [{names}]")
out("")

out("Nets rerouted")
for name in rerouted:
    out(f"  {name}")

with open(os.environ["OUTPUT"], "w") as channel:
    channel.write("\n".join(lines) + "\n")

print(f"eco_report: {len(added)} cells added, {len(removed)} removed, {len(resized)} resized, "
      f"{len(moved)} moved, {len(rerouted)} nets rerouted")
