# ------------------------------------------------------------------
# scan_stitch.py : otc scan chains stitched by placement
# ------------------------------------------------------------------

import json
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT_ODB"])
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()

PORT_BUFFER = db.findMaster(os.environ.get("SCAN_PORT_BUFFER", "BUFx2_ASAP7_75t_R"))
AXI_CLOCK = "axi_clk"
CORE_CLOCK = "core_clk"
RESET_PORTS = ("core_rst_n", "axi_rst_n")


def fail(message):
    sys.exit(f"scan_stitch: {message}")


def plain(name):
    return name.replace("\\", "")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms()
              if iterm.isInputSignal() and iterm.getSigType() not in ("POWER", "GROUND")]
    return inputs[0] if len(inputs) == 1 else None


# ==================================================================
# Ports
# ==================================================================

def port_bits(prefix):
    found = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(rf"{prefix}\[(\d+)\]", plain(bterm.getName()))
        if match:
            found[int(match.group(1))] = bterm
    if not found or sorted(found) != list(range(len(found))):
        fail(f"{prefix} bits are missing or not numbered from 0")
    return found


scan_in = port_bits("scan_in")
scan_out = port_bits("scan_out")
if len(scan_in) != len(scan_out):
    fail("scan_in and scan_out differ in width")
CHAINS = len(scan_in)
AXI_CHAIN = CHAINS - 1

# ==================================================================
# Scan flops and their clocks
# ==================================================================

# A clock pin is traced back through clock gates, buffers and inverters
# to the port that feeds it
def clock_port(iterm):
    for _ in range(32):
        net = iterm.getNet()
        if net is None:
            return None
        bterms = list(net.getBTerms())
        if bterms:
            return plain(bterms[0].getName())
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            iterm = inst.findITerm("CLK")
        else:
            iterm = single_input(inst)
            if iterm is None:
                return None
    return None


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
plain_flops = [inst for inst in block.getInsts()
               if inst.getMaster().getName().startswith("DFF") and inst.getMaster().getType() == "CORE"]
if not flops:
    fail("no scan flops in the design")
if plain_flops:
    print(f"scan_stitch: {len(plain_flops)} flops without scan stay off the chains")

domains = {CORE_CLOCK: [], AXI_CLOCK: []}
for inst in flops:
    if inst.findITerm("SI").getNet() is not None:
        fail(f"{plain(inst.getName())} is already stitched")
    clock = clock_port(inst.findITerm("CLK"))
    if clock not in domains:
        fail(f"{plain(inst.getName())} is clocked from {clock}, not from a clock port")
    domains[clock].append(inst)

# ==================================================================
# Reset first stages
# ==================================================================

# The register at each reset pin is the flop whose D input reaches the
# port through buffers and inverters alone. It must not end a chain,
# because a crossing check reads it as a synchroniser's first stage.
def reaches_port(iterm, port):
    for _ in range(8):
        net = iterm.getNet()
        if net is None:
            return False
        if any(plain(bterm.getName()) == port for bterm in net.getBTerms()):
            return True
        source = driver(net)
        if source is None:
            return False
        iterm = single_input(source.getInst())
        if iterm is None:
            return False
    return False


first_stages = set()
for port in RESET_PORTS:
    found = [inst for inst in flops if reaches_port(inst.findITerm("D"), port)]
    if len(found) != 1:
        fail(f"{len(found)} first-stage registers found for {port}, expected 1")
    first_stages.add(found[0].getName())

# ==================================================================
# Order by placement
# ==================================================================

# Both ends of every chain must sit near the scan pins, because scan_in
# and scan_out keep the functional 900 ps budgets, so each chain takes a
# wedge of flops around the pins instead of a strip of the core
def pin_centre(bterms):
    boxes = [bterm.getBBox() for bterm in bterms]
    return (sum((box.xMin() + box.xMax()) / 2 for box in boxes) / len(boxes),
            sum((box.yMin() + box.yMax()) / 2 for box in boxes) / len(boxes))


pin_x, pin_y = pin_centre(list(scan_in.values()) + list(scan_out.values()))
row_height = block.getRows()[0].getSite().getHeight()


def polar(inst):
    x, y = centre(inst)
    return math.atan2(y - pin_y, x - pin_x), math.hypot(x - pin_x, y - pin_y)


# Flops are taken in bands of radius, each band crossed by angle in
# turn, with the outermost band running clockwise. The band width
# sqrt(2A/n) keeps the path short for n flops spread over an area A.
def sweep(group, outward):
    points = [polar(inst) for inst in group]
    angles = [angle for angle, _ in points]
    radii = [radius for _, radius in points]
    area = max(1.0, 0.5 * (max(angles) - min(angles)) * (max(radii) ** 2 - min(radii) ** 2))
    width = max(row_height, math.sqrt(2 * area / len(group)))
    bands = {}
    for inst, (angle, radius) in zip(group, points):
        bands.setdefault(int((radius - min(radii)) // width), []).append((angle, inst))
    keys = sorted(bands)
    order = []
    for key in keys if outward else reversed(keys):
        clockwise = (keys[-1] - key) % 2 == 0
        order.extend(inst for _, inst in sorted(bands[key], key=lambda item: item[0], reverse=clockwise))
    return order


# A chain runs out through the western half of its wedge and back in
# through the eastern half
def u_order(group):
    group = sorted(group, key=lambda inst: -polar(inst)[0])
    half = len(group) // 2
    west, east = group[:half], group[half:]
    return (sweep(west, True) if west else []) + sweep(east, False)


def wedges(group, count):
    group = sorted(group, key=lambda inst: -polar(inst)[0])
    size, extra = divmod(len(group), count)
    found, start = [], 0
    for k in range(count):
        end = start + size + (1 if k < extra else 0)
        found.append(group[start:end])
        start = end
    return found


# Core flops are cut into wedges of equal count, west to east, and the
# wedges go to the chains in the order of their scan_in pins
core_chains = sorted(range(CHAINS - 1), key=lambda index: scan_in[index].getBBox().xMin())
orders = {}
for index, group in zip(core_chains, wedges(domains[CORE_CLOCK], len(core_chains))):
    orders[index] = u_order(group)
orders[AXI_CHAIN] = u_order(domains[AXI_CLOCK])

for index, order in orders.items():
    if not order:
        fail(f"chain {index} is empty")
    # Chain 15 holds both reset pin registers, which can sit side by
    # side at the end, so the last other flop is moved there
    if order[-1].getName() in first_stages:
        others = [k for k, inst in enumerate(order) if inst.getName() not in first_stages]
        if not others:
            fail(f"chain {index} holds only reset pin registers")
        order.append(order.pop(others[-1]))

# ==================================================================
# Stitch
# ==================================================================

def output_net(inst):
    iterm = inst.findITerm("QN")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{plain(inst.getName())}_scan_qn")
        iterm.connect(net)
    return net


def add_buffer(name, location, input_net, output_net):
    buffer = odb.dbInst_create(block, PORT_BUFFER, name)
    buffer.setLocation(int(location[0]), int(location[1]))
    buffer.setPlacementStatus("PLACED")
    buffer.findITerm("A").connect(input_net)
    buffer.findITerm("Y").connect(output_net)
    return buffer


def pin_location(bterm):
    box = bterm.getBBox()
    core = block.getCoreArea()
    x = min(max((box.xMin() + box.xMax()) // 2, core.xMin()), core.xMax() - PORT_BUFFER.getWidth())
    y = min(max((box.yMin() + box.yMax()) // 2, core.yMin()), core.yMax() - PORT_BUFFER.getHeight())
    return x, y


ties = set()
for index, order in orders.items():
    # scan_in pin, input buffer, first flop
    bterm = scan_in[index]
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_in[{index}]")
        bterm.connect(net)
    if any(iterm.isInputSignal() for iterm in net.getITerms()):
        fail(f"scan_in[{index}] already has loads")
    first = odb.dbNet_create(block, f"scan_chain{index}_in")
    add_buffer(f"scan_in_buffer{index}", pin_location(bterm), net, first)
    order[0].findITerm("SI").connect(first)

    # flop to flop, QN to SI
    for previous, inst in zip(order, order[1:]):
        inst.findITerm("SI").connect(output_net(previous))

    # last flop to the scan_out buffer. The RTL ties scan_out low, so a
    # port buffer may already be there on a constant.
    bterm = scan_out[index]
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_out[{index}]")
        bterm.connect(net)
    source = driver(net)
    last = output_net(order[-1])
    if source is not None and single_input(source.getInst()) is not None \
            and source.getInst().getMaster().getName().startswith("BUF"):
        buffer_input = single_input(source.getInst())
        old = buffer_input.getNet()
        buffer_input.disconnect()
        buffer_input.connect(last)
        if old is not None:
            ties.add(old.getName())
    else:
        if source is not None:
            ties.add(net.getName())
            source.disconnect()
        add_buffer(f"scan_out_buffer{index}", pin_location(bterm), last, net)

# Tie cells left without loads go
for name in ties:
    net = block.findNet(name)
    if net is None or any(iterm.isInputSignal() for iterm in net.getITerms()) or list(net.getBTerms()):
        continue
    source = driver(net)
    if source is not None and source.getInst().getMaster().getName().startswith("TIE"):
        odb.dbInst_destroy(source.getInst())
    odb.dbNet_destroy(net)

# ==================================================================
# Legalize and record
# ==================================================================

design.evalTclString("detailed_placement")
design.evalTclString("check_placement -verbose")

chains = []
for index in range(CHAINS):
    order = orders[index]
    names = [plain(inst.getName()) for inst in order]
    length = 0.0
    for previous, inst in zip(order, order[1:]):
        (x0, y0), (x1, y1) = centre(previous), centre(inst)
        length += abs(x1 - x0) + abs(y1 - y0)
    chains.append({
        "index": index,
        "scan_in": f"scan_in[{index}]",
        "scan_out": f"scan_out[{index}]",
        "clock": AXI_CLOCK if index == AXI_CHAIN else CORE_CLOCK,
        "length": len(order),
        "inversions": len(order),
        "wire_um": round(length / dbu, 1),
        "ends_um": [round(polar(order[0])[1] / dbu, 1), round(polar(order[-1])[1] / dbu, 1)],
        "flops": names,
    })
    print(f"scan_stitch: chain {index:2d} {chains[-1]['clock']:8s} {len(order):5d} flops "
          f"{chains[-1]['wire_um']:8.1f} um, ends {chains[-1]['ends_um'][0]:5.1f} and "
          f"{chains[-1]['ends_um'][1]:5.1f} um from the pins")

# Each SDFH stage drives QN, so a bit shifted in leaves scan_out inverted
# once per flop of its chain
with open(os.environ["CHAINS_JSON"], "w") as channel:
    json.dump({"design": block.getName(), "scan_enable": "scan_en", "chains": chains}, channel, indent=1)

design.writeDb(os.environ["OUTPUT_ODB"])
