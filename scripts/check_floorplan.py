# ------------------------------------------------------------------
# check_floorplan.py : placed otc against its floorplan and scan rules
# ------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from pin_order import NORTH, SOUTH, WEST  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--floorplan", required=True, help="database of the floorplan stage")
parser.add_argument("--placed", required=True, help="database of the placement stage or later")
parser.add_argument("--settings", required=True, help="flow/floorplan.mk or a copy")
args = parser.parse_args()

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


# ==================================================================
# Settings and databases
# ==================================================================

settings = {}
with open(args.settings) as lines:
    for line in lines:
        found = re.match(r"\s*([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)

REQUIRED = ["TARGET_UTILIZATION", "DIE_AREA", "CORE_AREA", "MIN_CHANNEL", "BACK_GAP", "FETCH_CHANNEL",
            "MACRO_HALO", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLOCK_LAYER",
            "POWER_LAYERS", "SCAN_CHAINS"]
missing = [name for name in REQUIRED if name not in settings]
if missing:
    sys.exit(f"check_floorplan: {args.settings} lacks {missing}")


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: {path} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


floorplan = load(args.floorplan)
placed = load(args.placed)
tech = placed.getDataBase().getTech()
dbu = placed.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(float(microns) * dbu))


def um(value):
    return value / dbu


def plain_name(name):
    return name.replace("\\", "").replace("/", ".")


row_height = placed.getRows()[0].getSite().getHeight() if placed.getRows() else to_dbu(0.27)

# ==================================================================
# Outline
# ==================================================================

die_setting = [to_dbu(value) for value in settings["DIE_AREA"].split()]
core_setting = [to_dbu(value) for value in settings["CORE_AREA"].split()]
for name, block in (("floorplan", floorplan), ("placed", placed)):
    die = block.getDieArea()
    core = block.getCoreArea()
    check([die.xMin(), die.yMin(), die.xMax(), die.yMax()] == die_setting,
          f"{name}: die {um(die.xMin())} {um(die.yMin())} {um(die.xMax())} {um(die.yMax())} "
          f"is not DIE_AREA {settings['DIE_AREA']}")
    check([core.xMin(), core.yMin(), core.xMax(), core.yMax()] == core_setting,
          f"{name}: core is not CORE_AREA {settings['CORE_AREA']}")
    check(abs(die.dx() - 2 * die.dy()) <= 1,
          f"{name}: die {um(die.dx())} x {um(die.dy())} um is not 2:1 with the long side north")

# ==================================================================
# Utilization at the floorplan
# ==================================================================

# Standard cells and macros over the core, as synthesized: taps and
# end caps are left out
PHYSICAL = ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER", "CORE_ANTENNACELL")
cell_area = macro_area = 0
for inst in floorplan.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight()
    if master.isBlock():
        macro_area += area
    elif master.getType() not in PHYSICAL and not master.getType().startswith("ENDCAP"):
        cell_area += area
core = floorplan.getCoreArea()
utilization = (cell_area + macro_area) / (core.dx() * core.dy())
target = float(settings["TARGET_UTILIZATION"])
check(abs(utilization - target) <= 0.01,
      f"utilization at the floorplan {100 * utilization:.2f}% is not {100 * target:.0f}% within a point")

# ==================================================================
# Macros
# ==================================================================

INDEX = r"[\[._]?(\d+)\]?"
SEP = r"[._]+"
ROLES = [
    ("bank",     "fakeram_256x128", rf"g_slice{INDEX}{SEP}u_slice{SEP}u_bank_(even|odd){SEP}u_macro$"),
    ("record",   "fakeram_256x64",  rf"g_slice{INDEX}{SEP}u_slice{SEP}u_record{SEP}u_macro$"),
    ("index",    "fakeram_256x64",  rf"u_index{SEP}u_way([01]){SEP}u_macro$"),
    ("profiler", "fakeram7_256x32", rf"u_profiler{SEP}g_bank{INDEX}{SEP}u_counter{SEP}u_macro$"),
]

# Pins face east in R180 and MY, west in R0 and MX
ORIENT = {"bank": ("R180", "MX"), "record": ("R180", "MX"), "profiler": ("R180", "MX"),
          "index": ("R0", "MX")}
NORTH_BAND = ["bank0", "bank1", "bank2", "bank3", "index0", "bank4", "bank5", "bank6", "bank7"]

macros = {}
for inst in placed.getInsts():
    if not inst.getMaster().isBlock():
        continue
    name = plain_name(inst.getName())
    for role, master, pattern in ROLES:
        found = re.search(pattern, name)
        if found and inst.getMaster().getName() == master:
            number = int(found.group(1))
            if role == "bank":
                number = 2 * number + (found.group(2) == "odd")
            key = f"{role}{number}"
            check(key not in macros, f"{name} and another macro both match {key}")
            macros[key] = inst
            break
    else:
        check(False, f"macro {name} has no role in the floorplan")
check(len(macros) == 18, f"{len(macros)} of the 18 SRAMs found")

core = placed.getCoreArea()
grid = tech.getManufacturingGrid()


def tracks(layer_name, horizontal):
    track_grid = placed.findTrackGrid(tech.findLayer(layer_name))
    positions = track_grid.getGridY() if horizontal else track_grid.getGridX()
    return positions[0], positions[1] - positions[0]


m4_origin, m4_pitch = tracks("M4", True)
m5_origin, m5_pitch = tracks("M5", False)

for key, inst in sorted(macros.items()):
    role, number = re.match(r"([a-z]+)(\d+)", key).groups()
    expected = ORIENT[role][int(number) % 2]
    box = inst.getBBox()
    check(inst.getOrient() in ("R0", "MX", "MY", "R180"), f"{key} is turned ({inst.getOrient()})")
    check(inst.getOrient() == expected, f"{key} is {inst.getOrient()}, designed {expected}")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{key} is not fixed")
    check(box.xMin() % grid == 0 and box.yMin() % grid == 0, f"{key} is off the manufacturing grid")
    pin = inst.findITerm("clk").getBBox()
    check(((pin.yMin() + pin.yMax()) // 2 - m4_origin) % m4_pitch == 0
          and ((pin.xMin() + pin.xMax()) // 2 - m5_origin) % m5_pitch == 0,
          f"{key} pins are off the M4 and M5 tracks")
    check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
          and core.yMin() <= box.yMin() and box.yMax() <= core.yMax(), f"{key} leaves the core")
    if key in NORTH_BAND:
        check(core.yMax() - box.yMax() < row_height, f"{key} is not at the north edge")
    if key == "index1" and "index0" in macros:
        check(0 <= macros["index0"].getBBox().yMin() - box.yMax() < row_height,
              "index1 is not stacked under index0")
    if role in ("record", "profiler"):
        check(box.yMin() - core.yMin() < row_height, f"{key} is not at the south edge")
    halo = inst.getHalo()
    check(halo is not None and min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())
          >= to_dbu(settings["MACRO_HALO"]), f"{key} has no {settings['MACRO_HALO']} um halo")

if len(macros) == 18:
    xs = [macros[key].getBBox().xMin() for key in NORTH_BAND]
    check(xs == sorted(xs), "north band is not slice 0, slice 1, index, slice 2, slice 3 west to east")
    fetch_west = macros["bank3"].getBBox().xMax()
    fetch_east = macros["index0"].getBBox().xMin()
    check(um(fetch_east - fetch_west) >= float(settings["FETCH_CHANNEL"]) - um(m5_pitch),
          f"fetch channel is {um(fetch_east - fetch_west):.2f} um")
    records_centre = (macros["record0"].getBBox().xMin() + macros["record3"].getBBox().xMax()) // 2
    check(fetch_west <= records_centre <= fetch_east, "record SRAMs are not under the fetch channel")
    check(max(macros[f"profiler{p}"].getBBox().xMax() for p in range(4))
          <= macros["record0"].getBBox().xMin(), "profiler SRAMs are not west of the records")

# Channels and backs: each horizontal gap is a back gap under a hard
# blockage or a channel that its rows can tap, and pins face channels
hard_blockages = [blockage.getBBox() for blockage in placed.getBlockages() if not blockage.isSoft()]
min_channel = to_dbu(settings["MIN_CHANNEL"])
back_gap = to_dbu(settings["BACK_GAP"]) + m5_pitch


def covered(x0, y0, x1, y1):
    return any(box.xMin() <= x0 and box.yMin() <= y0 and box.xMax() >= x1 and box.yMax() >= y1
               for box in hard_blockages)


for key, inst in sorted(macros.items()):
    box = inst.getBBox()
    pins_east = inst.getOrient() in ("R180", "MY")
    rows = [other.getBBox() for other in macros.values() if other is not inst
            and min(other.getBBox().yMax(), box.yMax()) > max(other.getBBox().yMin(), box.yMin())]
    east = min([other.xMin() for other in rows if other.xMin() >= box.xMax()] + [core.xMax()])
    west = max([other.xMax() for other in rows if other.xMax() <= box.xMin()] + [core.xMin()])
    for side, gap, edge in (("east", east - box.xMax(), east == core.xMax()),
                            ("west", box.xMin() - west, west == core.xMin())):
        facing = pins_east == (side == "east")
        if facing:
            check(gap >= min_channel, f"{key} pins face {um(gap):.2f} um to the {side}")
        elif edge:
            check(gap < row_height or gap >= min_channel,
                  f"{key} leaves {um(gap):.2f} um to the {side} core edge")
        elif gap > 0 and gap <= back_gap:
            x0, x1 = (box.xMax(), east) if side == "east" else (west, box.xMin())
            neighbours = [other for other in rows if (other.xMin() if side == "east" else other.xMax())
                          == (east if side == "east" else west)]
            check(all(covered(x0, max(box.yMin(), other.yMin()), x1, min(box.yMax(), other.yMax()))
                      for other in neighbours), f"{key} back gap to the {side} has no hard blockage")
        else:
            check(gap >= min_channel or gap <= 0, f"{key} leaves {um(gap):.2f} um to the {side}")

# No standard cell within a macro halo
halo = to_dbu(settings["MACRO_HALO"])
keepouts = [(key, inst.getBBox()) for key, inst in macros.items()]
intruders = collections.Counter()
for inst in placed.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    for key, keepout in keepouts:
        if (box.xMax() > keepout.xMin() - halo and box.xMin() < keepout.xMax() + halo
                and box.yMax() > keepout.yMin() - halo and box.yMin() < keepout.yMax() + halo):
            intruders[key] += 1
check(not intruders, f"cells within macro halos: {dict(intruders)}")

# ==================================================================
# Pins
# ==================================================================

die = placed.getDieArea()
positions = {}
for bterm in placed.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName().replace("\\", "")
    pins = bterm.getBPins()
    if not check(len(pins) == 1 and pins[0].getPlacementStatus() in ("PLACED", "FIRM", "LOCKED"),
                 f"pin {name} is not placed once"):
        continue
    shapes = pins[0].getBoxes()
    box = shapes[0]
    layer = box.getTechLayer()
    check(tech.findLayer(settings["MIN_ROUTING_LAYER"]).getRoutingLevel() <= layer.getRoutingLevel()
          <= tech.findLayer(settings["MAX_ROUTING_LAYER"]).getRoutingLevel(),
          f"pin {name} is on {layer.getName()}")
    if box.xMin() == die.xMin():
        positions[name] = ("west", (box.yMin() + box.yMax()) // 2)
    elif box.yMax() == die.yMax():
        positions[name] = ("north", (box.xMin() + box.xMax()) // 2)
    elif box.yMin() == die.yMin():
        positions[name] = ("south", (box.xMin() + box.xMax()) // 2)
    else:
        positions[name] = ("east", (box.yMin() + box.yMax()) // 2)

for edge, order in (("west", WEST), ("north", NORTH), ("south", SOUTH)):
    wrong = [name for name in order if positions.get(name, ("absent",))[0] != edge]
    check(not wrong, f"{len(wrong)} pins off the {edge} edge, first {wrong[:3]}")
    along = [positions[name][1] for name in order if name in positions]
    check(along == sorted(along) and len(set(along)) == len(along), f"{edge} pins are out of order")
unlisted = set(positions) - set(WEST + NORTH + SOUTH)
check(not unlisted, f"pins with no edge in the order: {sorted(unlisted)[:5]}")

if len(macros) == 18 and all(name in positions for name in NORTH + SOUTH):
    north = [positions[name][1] for name in NORTH]
    centre = (min(north) + max(north)) // 2
    check(macros["bank3"].getBBox().xMax() <= centre <= macros["index0"].getBBox().xMax(),
          "fetch pins are not centred over the index column")
    south = [positions[name][1] for name in SOUTH]
    check((min(south) + max(south)) // 2 > (core.xMin() + core.xMax()) // 2,
          "south pins are not east of the centre")

# ==================================================================
# Routing layers
# ==================================================================

levels = {name: tech.findLayer(settings[name]).getRoutingLevel()
          for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLOCK_LAYER")}
check(placed.getMinRoutingLayer() == levels["MIN_ROUTING_LAYER"]
      and placed.getMaxRoutingLayer() == levels["MAX_ROUTING_LAYER"],
      f"signal layers in the database are levels {placed.getMinRoutingLayer()} to "
      f"{placed.getMaxRoutingLayer()}")
check(placed.getMinLayerForClock() == levels["MIN_CLOCK_LAYER"]
      and placed.getMaxLayerForClock() == levels["MAX_ROUTING_LAYER"], "clock layers differ from the settings")

power_layers = {tech.findLayer(name).getRoutingLevel() for name in settings["POWER_LAYERS"].split()}
check(min(power_layers) > levels["MAX_ROUTING_LAYER"], "power layers overlap the signal layers")
supply_pins = collections.defaultdict(set)
for net in placed.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                supply_pins[net.getName()] |= {box.getTechLayer().getName() for box in pin.getBoxes()}
        continue
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > 0:
                check(levels["MIN_ROUTING_LAYER"] - 1 <= layer.getRoutingLevel() <= levels["MAX_ROUTING_LAYER"],
                      f"net {net.getName()} has wire on {layer.getName()}")
            opcode = decoder.next()
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.getTechLayer() is not None:
                check(box.getTechLayer().getRoutingLevel() not in power_layers,
                      f"signal net {net.getName()} on {box.getTechLayer().getName()}")
top_power = max(settings["POWER_LAYERS"].split(), key=lambda name: tech.findLayer(name).getRoutingLevel())
for net in ("VDD", "VSS"):
    check(top_power in supply_pins.get(net, set()), f"{net} has no block pins on {top_power}")

# ==================================================================
# Scan
# ==================================================================

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
flops = [inst for inst in placed.getInsts() if FLOP.match(inst.getMaster().getName())]
plain = [inst for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
check(flops and not plain, f"{len(plain)} of {len(flops)} flops are not scan flops, "
      f"first {[inst.getMaster().getName() for inst in plain[:3]]}")

ports = {bterm.getName().replace("\\", ""): bterm for bterm in placed.getBTerms()}


def driving_port(net, depth=64, inverted=False):
    """Port that drives net through buffers or inverter pairs, else None."""
    if net is None:
        return None
    if net.getBTerms():
        return None if inverted else net.getBTerms()[0].getName().replace("\\", "")
    sources = [pin for pin in net.getITerms() if pin.isOutputSignal()]
    if depth == 0 or len(sources) != 1 or not PASS_THROUGH.match(sources[0].getInst().getMaster().getName()):
        return None
    inverted ^= sources[0].getInst().getMaster().getName().startswith("INV")
    inputs = [pin for pin in sources[0].getInst().getITerms() if pin.isInputSignal()]
    return driving_port(inputs[0].getNet(), depth - 1, inverted)


enable_sources = collections.Counter(driving_port(inst.findITerm("SE").getNet()) for inst in flops)
check(set(enable_sources) == {"scan_en"}, f"SE pins are driven from {dict(enable_sources)}")

chains = int(settings["SCAN_CHAINS"])
stitched = [inst for inst in flops if inst.findITerm("SI") is not None
            and inst.findITerm("SI").getNet() is not None]
def through(iterm):
    """Output net of a buffer or inverter whose input is iterm, else None."""
    inst = iterm.getInst()
    if not PASS_THROUGH.match(inst.getMaster().getName()):
        return None
    outputs = [pin for pin in inst.getITerms() if pin.isOutputSignal()]
    return outputs[0].getNet() if len(outputs) == 1 else None


def next_links(net, depth=40):
    """SI pins and scan_out ports reached from net through buffers."""
    # A routed chain link can hold a port buffer and a string of hold buffers
    found = [("port", bterm) for bterm in net.getBTerms()
             if bterm.getName().replace("\\", "").startswith("scan_out[")]
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() == "SI" and iterm.getInst().getMaster().getName().startswith("SDFH"):
            found.append(("flop", iterm.getInst()))
        elif iterm.isInputSignal() and depth > 0:
            onward = through(iterm)
            if onward is not None:
                found += next_links(onward, depth - 1)
    return found


def clock_port(iterm):
    for _ in range(32):
        net = iterm.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        sources = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if len(sources) != 1:
            return None
        inst = sources[0].getInst()
        if inst.getMaster().getName().startswith("ICG"):
            iterm = inst.findITerm("CLK")
        else:
            inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()
                      and pin.getSigType() not in ("POWER", "GROUND")]
            if len(inputs) != 1:
                return None
            iterm = inputs[0]
    return None


if chains == 0:
    check(not stitched, f"{len(stitched)} SI pins are connected, but no chain is set")
else:
    # Chain c runs from scan_in[c] to scan_out[c]; the last chain holds
    # the axi_clk flops and the others the core_clk flops
    membership = collections.Counter()
    for chain in range(chains):
        port = ports.get(f"scan_in[{chain}]")
        if not check(port is not None and port.getNet() is not None, f"scan_in[{chain}] is open"):
            continue
        net, length, domain_faults, ending = port.getNet(), 0, 0, None
        while ending is None:
            links = next_links(net)
            if len(links) != 1:
                ending = f"branches to {len(links)} links after {length} flops"
                break
            kind, item = links[0]
            if kind == "port":
                ending = item.getName().replace("\\", "")
                break
            membership[item.getName()] += 1
            if membership[item.getName()] > 1:
                ending = f"loops at {item.getName()}"
                break
            length += 1
            clock = clock_port(item.findITerm("CLK"))
            domain_faults += clock != ("axi_clk" if chain == chains - 1 else "core_clk")
            net = item.findITerm("QN").getNet()
            if net is None:
                ending = f"stops at {item.getName()}"
        check(ending == f"scan_out[{chain}]", f"chain {chain} {ending}")
        check(domain_faults == 0, f"chain {chain} holds {domain_faults} flops of the other clock")
        print(f"check_floorplan: chain {chain:2d} {length:5d} flops")
    check(len(membership) == len(flops), f"{len(flops) - len(membership)} scan flops are on no chain")

# ==================================================================
# Verdict
# ==================================================================

print(f"check_floorplan: utilization {100 * utilization:.2f}%, {len(macros)} macros, "
      f"{len(positions)} pins, {len(flops)} scan flops")
for failure in failures:
    print(f"FAIL {failure}")
print("check_floorplan: " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
