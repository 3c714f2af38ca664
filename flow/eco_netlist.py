# ------------------------------------------------------------------
# eco_netlist.py : otc late-change edits from two netlists
# ------------------------------------------------------------------

import collections
import gzip
import hashlib
import json
import os
import random
import re
import sys

import odb
from openroad import Design, Tech

TOP = os.environ.get("DESIGN", "otc")
START_JSON = os.environ["START_JSON"]
ECO_JSON = os.environ["ECO_JSON"]
CHAINS_IN = os.environ["CHAINS_IN"]
CHAINS_OUT = os.environ["CHAINS_OUT"]
EDITS_TCL = os.environ["EDITS_TCL"]
PLAN_JSON = os.environ["PLAN_JSON"]
CELL_LIBERTY = os.environ["SYNTH_LIBS"].split()

# Random words for the simulation that tells a new function from a new
# structure of the same function
SIMULATION_BITS = 32768
MASK = (1 << SIMULATION_BITS) - 1

# A net of the database stands in for new logic of the same values only
# if those values are this far from constant, because a rare event (a
# wide compare) looks constant under random words
MIN_ONES = SIMULATION_BITS // 100

sys.setrecursionlimit(200000)


def fail(message):
    sys.exit(f"eco_netlist: {message}")


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def plain(name):
    return name.replace("\\", "")


def kind(cell_type):
    if cell_type.startswith("DFF"):
        return "register"
    if cell_type.startswith("ICG"):
        return "gate"
    if cell_type.startswith("fakeram"):
        return "macro"
    if cell_type.startswith("TIEHI"):
        return "one"
    if cell_type.startswith("TIELO"):
        return "zero"
    return "logic"


# ==================================================================
# Cell functions
# ==================================================================

# Output pin functions of the kit's cells, as Python expressions on
# integers, one bit for each random vector
def read_functions(paths):
    functions = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            for line in channel:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
                    text = re.sub(r"\b1\b", "MASK", text)
                    functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
    return functions


functions = read_functions(CELL_LIBERTY)


def leaf_word(text):
    seed = int.from_bytes(hashlib.sha256(text.encode()).digest(), "big")
    return random.Random(seed).getrandbits(SIMULATION_BITS)


# ==================================================================
# Netlists from Yosys
# ==================================================================

class Netlist:
    def __init__(self, path):
        with open(path) as channel:
            module = json.load(channel)["modules"][TOP]
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = {}
        self.outputs = {}
        for port, data in module["ports"].items():
            offset = data.get("offset", 0)
            for index, bit in enumerate(data["bits"]):
                name = port if len(data["bits"]) == 1 else f"{port}[{index + offset}]"
                if data["direction"] == "input":
                    self.inputs[name] = bit
                    self.driver[bit] = ("port", name)
                else:
                    self.outputs[name] = bit
        for name, cell in module["cells"].items():
            pins = {}
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"][port]
                for index, bit in enumerate(bits):
                    pin = port if len(bits) == 1 else f"{port}[{index}]"
                    pins[pin] = (direction, bit)
                    if direction == "output" and not isinstance(bit, str):
                        self.driver[bit] = (name, pin)
                    elif direction == "input":
                        self.loads[bit].append((name, pin))
            self.cells[name] = (cell["type"], pins)
        # A net keeps a name from the RTL over one that synthesis made up
        self.names = {}
        for name, data in module["netnames"].items():
            offset = data.get("offset", 0)
            for index, bit in enumerate(data["bits"]):
                if isinstance(bit, str):
                    continue
                if bit not in self.names or re.fullmatch(r"_\d+_", self.names[bit]):
                    self.names[bit] = name if len(data["bits"]) == 1 else f"{name}[{index + offset}]"
        self.signatures = {}
        self.values = {}
        self.overrides = {}

    def cell_kind(self, name):
        return kind(self.cells[name][0])

    def input_pins(self, name):
        return sorted((pin, bit) for pin, (direction, bit) in self.cells[name][1].items()
                      if direction == "input")

    # A net is named by what drives it: a register, macro or clock gate
    # pin, a port or a constant, or a hash of the gate and its inputs
    def signature(self, bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        found = self.signatures.get(bit)
        if found is not None:
            return found
        source = self.driver.get(bit)
        if source is None:
            found = "undriven"
        elif source[0] == "port":
            found = f"port {source[1]}"
        else:
            name, pin = source
            cell_type = self.cells[name][0]
            role = kind(cell_type)
            if role in ("register", "macro", "gate"):
                found = f"{role} {name} {pin}"
            elif role in ("one", "zero"):
                found = f"constant {1 if role == 'one' else 0}"
            else:
                text = cell_type + "/" + pin + "(" + ",".join(
                    f"{input_pin}={self.signature(input_bit)}"
                    for input_pin, input_bit in self.input_pins(name)) + ")"
                found = hashlib.sha1(text.encode()).hexdigest()
        self.signatures[bit] = found
        return found

    # Value of a net under random words at the registers, macro outputs
    # and ports, which are named alike in both netlists. An overridden
    # net takes the value given, and so does all logic after it.
    def value(self, bit):
        if isinstance(bit, str):
            return MASK if bit == "1" else 0
        found = self.values.get(bit)
        if found is not None:
            return found
        source = self.driver.get(bit)
        if bit in self.overrides:
            found = self.overrides[bit]
        elif source is None:
            found = 0
        elif source[0] == "port":
            found = leaf_word(f"port {source[1]}")
        else:
            name, pin = source
            cell_type = self.cells[name][0]
            role = kind(cell_type)
            if role in ("register", "macro", "gate"):
                found = leaf_word(f"{role} {name} {pin}")
            elif role in ("one", "zero"):
                found = MASK if role == "one" else 0
            else:
                function = functions.get((cell_type, pin))
                if function is None:
                    fail(f"no function for {cell_type}/{pin}")
                inputs = {input_pin: self.value(input_bit) for input_pin, input_bit in self.input_pins(name)}
                found = eval(function, {"MASK": MASK}, {"v": inputs}) & MASK
        self.values[bit] = found
        return found

    # Nets with a name from the RTL that a logic cell drives
    def named_logic(self):
        found = {}
        for bit, name in self.names.items():
            source = self.driver.get(bit)
            if source is None or source[0] == "port" or self.cell_kind(source[0]) != "logic":
                continue
            if not re.fullmatch(r"_\d+_", name) and not name.startswith("$"):
                found[name] = bit
        return found

    # Every place where logic ends: register, clock gate and macro
    # inputs, and output ports
    def roots(self):
        found = {}
        for name, (cell_type, pins) in self.cells.items():
            if kind(cell_type) in ("register", "gate", "macro"):
                for pin, (direction, bit) in pins.items():
                    if direction == "input":
                        found[(name, pin)] = bit
        for name, bit in self.outputs.items():
            found[("port", name)] = bit
        return found


start = Netlist(START_JSON)
eco = Netlist(ECO_JSON)

# ==================================================================
# Database
# ==================================================================

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT_ODB"])
block = design.getBlock()
db = block.getDataBase()


def find_inst(name):
    inst = block.findInst(escaped(name))
    if inst is None:
        inst = block.findInst(name)
    return inst


def find_bterm(name):
    bterm = block.findBTerm(escaped(name))
    if bterm is None:
        bterm = block.findBTerm(name)
    return bterm


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def driver_iterm(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms()
              if iterm.isInputSignal() and iterm.getSigType() not in ("POWER", "GROUND")]
    return inputs[0] if len(inputs) == 1 else None


# Buffers that the back end added carry names that synthesis never gives
def added_buffer(inst):
    return inst.getMaster().getName().startswith("BUF") and inst.getName() not in start.cells \
        and plain(inst.getName()) not in start.cells


# The database's net of a start netlist net, found from the cell that
# drives it, whose name the back end keeps, else from its own name
def database_net(bit):
    net = None
    source = start.driver.get(bit)
    if source is not None and source[0] != "port":
        inst = find_inst(source[0])
        iterm = inst.findITerm(source[1]) if inst is not None else None
        net = iterm.getNet() if iterm is not None else None
    if net is None and bit in start.names:
        name = start.names[bit]
        net = block.findNet(escaped(name)) or block.findNet(name)
    if net is None or list(net.getBTerms()) or driver_iterm(net) is None:
        return None
    return net


# ==================================================================
# Changes found by simulation
# ==================================================================

# Nets that both netlists name alike from the RTL and whose values
# changed are patched: each is driven anew in the database, so that the
# logic it feeds stays. The start netlist is then simulated with their
# new values, and only ends that still differ get logic of their own.
start_named = start.named_logic()
eco_named = eco.named_logic()
patched = sorted(name for name in set(start_named) & set(eco_named)
                 if start.value(start_named[name]) != eco.value(eco_named[name]))


def balanced(value):
    return MIN_ONES <= value.bit_count() <= SIMULATION_BITS - MIN_ONES


# Synthesis may rebuild a named signal, or its inverse, elsewhere from
# the same registers, and the logic after it can read either copy. Each
# copy with the same values in the start netlist is patched with it, an
# inverse through a new inverter.
start_by_old_value = collections.defaultdict(list)
for name, (cell_type, pins) in start.cells.items():
    if kind(cell_type) != "logic":
        continue
    for pin, (direction, bit) in pins.items():
        if direction == "output" and balanced(start.value(bit)):
            start_by_old_value[start.value(bit)].append(bit)

copies = {}
for name in patched:
    old = start.value(start_named[name])
    found = [(start_named[name], False)]
    if balanced(old):
        found += [(bit, False) for bit in start_by_old_value[old] if bit != start_named[name]]
        found += [(bit, True) for bit in start_by_old_value[~old & MASK]]
    copies[name] = [(bit, inverse) for bit, inverse in found if database_net(bit) is not None]

# A named net with no copy in the database cannot be patched
patched = [name for name in patched if copies[name]]
patched_bits = {eco_named[name] for name in patched}

start.overrides = {}
for name in patched:
    new = eco.value(eco_named[name])
    for bit, inverse in copies[name]:
        start.overrides[bit] = ~new & MASK if inverse else new
start.values = {}


# Logic after a set of nets, through logic cells only
def fanout(netlist, bits):
    stack, seen, ends = list(bits), set(bits), set()
    while stack:
        bit = stack.pop()
        for cell, pin in netlist.loads.get(bit, ()):
            if netlist.cell_kind(cell) != "logic":
                ends.add((cell, pin))
                continue
            for _, (direction, output_bit) in netlist.cells[cell][1].items():
                if direction == "output" and output_bit not in seen:
                    seen.add(output_bit)
                    stack.append(output_bit)
    return seen, ends


start_roots = start.roots()
eco_roots = eco.roots()

start_registers = {name for name in start.cells if start.cell_kind(name) == "register"}
eco_registers = {name for name in eco.cells if eco.cell_kind(name) == "register"}
new_registers = sorted(eco_registers - start_registers)
removed_registers = sorted(start_registers - eco_registers)

for role in ("gate", "macro"):
    before = {name for name in start.cells if start.cell_kind(name) == role}
    after = {name for name in eco.cells if eco.cell_kind(name) == role}
    if before != after:
        fail(f"the change adds or removes {role}s ({sorted(before ^ after)[:4]}), "
             "which this stage does not place")


# Logic nets of a cone, down to the registers, macros and ports
def cone(netlist, bit):
    stack, seen = [bit], []
    found = set()
    while stack:
        bit = stack.pop()
        if isinstance(bit, str) or bit in found:
            continue
        source = netlist.driver.get(bit)
        if source is None or source[0] == "port" or netlist.cell_kind(source[0]) != "logic":
            continue
        found.add(bit)
        seen.append(bit)
        stack.extend(input_bit for _, input_bit in netlist.input_pins(source[0]))
    return seen


# Value of an end of the start netlist with one more net overridden,
# from the values already known below that net
def value_with(bit, net, value, memo):
    if bit == net:
        return value
    if isinstance(bit, str) or bit in start.overrides:
        return start.value(bit)
    if bit in memo:
        return memo[bit]
    source = start.driver.get(bit)
    if source is None or source[0] == "port" or start.cell_kind(source[0]) != "logic":
        return start.value(bit)
    cell_type = start.cells[source[0]][0]
    inputs = {pin: value_with(input_bit, net, value, memo) for pin, input_bit in start.input_pins(source[0])}
    memo[bit] = eval(functions[(cell_type, source[1])], {"MASK": MASK}, {"v": inputs}) & MASK
    return memo[bit]


# Where a changed end is not explained by the named nets, a pair is
# searched: a net of its new cone whose values no start net has, and a
# net of its start cone that, given those values, gives the end its new
# values. The start net is then patched like a named one. Start nets
# closest in values are tried first.
SEARCH_TRIES = 24
start_values_known = {start.value(bit) for name, (cell_type, pins) in start.cells.items()
                      if kind(cell_type) == "logic"
                      for _, (direction, bit) in pins.items() if direction == "output"}
searched = []
for key, bit in sorted(eco_roots.items()):
    if key not in start_roots or key[0] in new_registers or key[1] == "CLK":
        continue
    old = start_roots[key]
    if eco.value(bit) == start.value(old):
        continue
    new_nets = [net for net in cone(eco, bit) if eco.value(net) not in start_values_known]
    old_nets = [net for net in cone(start, old) if net not in start.overrides and database_net(net) is not None]
    target = eco.value(bit)
    found = None
    for new_net_bit in reversed(new_nets):
        value = eco.value(new_net_bit)
        ranked = sorted(old_nets, key=lambda net: (start.value(net) ^ value).bit_count())[:SEARCH_TRIES]
        for old_net in ranked:
            if value_with(old, old_net, value, {}) == target:
                found = (old_net, new_net_bit)
                break
        if found:
            break
    if found:
        searched.append(found)
        start.overrides[found[0]] = eco.value(found[1])
        start.values = {}

after_patches, patched_ends = fanout(start, start.overrides)

# An end whose cone differs in structure but not in its simulated
# values is taken as unchanged, and keeps the database's logic
changed = []
restructured = 0
for key, bit in sorted(eco_roots.items()):
    if key not in start_roots:
        changed.append(key)
    elif eco.value(bit) != start.value(start_roots[key]):
        changed.append(key)
    elif eco.signature(bit) != start.signature(start_roots[key]):
        restructured += 1

clock_roots = [key for key in changed if key[0] != "port" and eco.cell_kind(key[0]) == "register"
               and key[1] == "CLK" and key[0] in start_registers]
gate_clocks = [key for key in changed if key[0] != "port" and eco.cell_kind(key[0]) == "gate"
               and key[1] == "CLK"]
if gate_clocks:
    fail(f"clock gates change their clock ({gate_clocks[:4]}), which this stage does not rebuild")
data_roots = [key for key in changed if key not in clock_roots
              and not (key[0] in new_registers and key[1] == "CLK")]

print(f"eco_netlist: {len(start_registers)} registers before, {len(eco_registers)} after, "
      f"{len(new_registers)} new, {len(removed_registers)} removed")
print(f"eco_netlist: {restructured} logic ends differ in structure only")
print(f"eco_netlist: {len(changed)} of {len(eco_roots)} logic ends changed, "
      f"{len(clock_roots)} of them register clocks")
print(f"eco_netlist: {len(patched)} named nets patched, {len(searched)} nets patched by search, "
      f"{len(start.overrides)} nets of the database in all, feeding {len(patched_ends)} logic ends")

# ==================================================================
# Edits
# ==================================================================

lines = []
new_cells = []
seeds = set()
fixed_pulls = collections.defaultdict(list)
links = collections.defaultdict(set)


# Names keep the database's escapes of brackets
def qn_net(register):
    return escaped(register) + "_eco_qn"


def tcl(name):
    return "{" + name + "}"


def new_net(name):
    lines.append(f"eco_net {tcl(name)}")
    return name


def connect(inst_name, pin, net_name):
    lines.append(f"eco_connect {tcl(inst_name)} {pin} {tcl(net_name)}")


def add_cell(name, master):
    if db.findMaster(master) is None:
        fail(f"no master {master}")
    lines.append(f"eco_cell {tcl(name)} {master}")
    new_cells.append((name, master))


def pull(cell, location):
    fixed_pulls[cell].append(location)


# Net in the database for a leaf of a copied cone
mapped = {}
ties = 0


def leaf_net(bit, load):
    global ties
    if isinstance(bit, str) or eco.signature(bit).startswith("constant"):
        value = bit if isinstance(bit, str) else eco.signature(bit).split()[1]
        ties += 1
        cell = f"eco_tie{ties}"
        add_cell(cell, "TIEHIx1_ASAP7_75t_R" if value == "1" else "TIELOx1_ASAP7_75t_R")
        net = new_net(f"{cell}_net")
        connect(cell, "H" if value == "1" else "L", net)
        links[cell].add(load)
        return net
    if bit in mapped:
        return mapped[bit]
    source = eco.driver[bit]
    if source[0] == "port":
        bterm = find_bterm(source[1])
        if bterm is None or bterm.getNet() is None:
            fail(f"no net on port {source[1]}")
        net = bterm.getNet()
        # Past the port's input buffer
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) == 1 and added_buffer(loads[0].getInst()):
            output = [iterm for iterm in loads[0].getInst().getITerms() if iterm.isOutputSignal()][0]
            net = output.getNet()
        mapped[bit] = net.getName()
        return mapped[bit]
    name, pin = source
    role = eco.cell_kind(name)
    if role == "register" and name in new_registers:
        mapped[bit] = qn_net(name)
        return mapped[bit]
    if role in ("register", "macro"):
        inst = find_inst(name)
        if inst is None:
            fail(f"{role} {name} is not in the database")
        iterm = inst.findITerm(escaped(pin)) or inst.findITerm(pin)
        if iterm is None:
            fail(f"{name} has no pin {pin}")
        net = iterm.getNet()
        if net is None:
            net_name = new_net(escaped(f"{name}_{pin}_eco"))
            connect(inst.getName(), iterm.getMTerm().getName(), net_name)
            mapped[bit] = net_name
        else:
            mapped[bit] = net.getName()
        return mapped[bit]
    fail(f"{name} ({role}) cannot be a leaf of a copied cone")


# A net of the new netlist whose values a net of the patched database
# already has is taken from the database rather than copied. Nets after
# a patch are left out, because new logic before the patch could then
# close a loop through them.
start_by_value = {}
for name, (cell_type, pins) in start.cells.items():
    if kind(cell_type) != "logic":
        continue
    for pin, (direction, bit) in pins.items():
        if direction == "output" and bit not in after_patches:
            value = start.value(bit)
            if MIN_ONES <= value.bit_count() <= SIMULATION_BITS - MIN_ONES:
                start_by_value.setdefault(value, bit)

reused = {}


def existing_net(bit):
    if isinstance(bit, str) or bit in patched_bits:
        return None
    source = eco.driver.get(bit)
    if source is None or source[0] == "port" or eco.cell_kind(source[0]) != "logic":
        return None
    if bit in reused:
        return reused[bit]
    found = None
    value = eco.value(bit)
    if MIN_ONES <= value.bit_count() <= SIMULATION_BITS - MIN_ONES and value in start_by_value:
        net = database_net(start_by_value[value])
        if net is not None:
            found = net.getName()
    reused[bit] = found
    return found


# Comb cells of the new netlist are copied once each, under new names
copied = {}


def copy_cone(bit):
    if isinstance(bit, str):
        return None
    source = eco.driver.get(bit)
    if source is None or source[0] == "port":
        return None
    name, pin = source
    if eco.cell_kind(name) != "logic":
        return None
    if name in copied:
        return copied[name]
    cell = f"eco_{len(copied) + 1}"
    copied[name] = cell
    cell_type, pins = eco.cells[name]
    add_cell(cell, cell_type)
    for output_pin, (direction, output_bit) in pins.items():
        if direction == "output":
            mapped[output_bit] = new_net(f"{cell}_{output_pin}")
            connect(cell, output_pin, mapped[output_bit])
    for input_pin, input_bit in eco.input_pins(name):
        found = existing_net(input_bit)
        if found is not None:
            connect(cell, input_pin, found)
            location = net_location(found)
            if location is not None:
                pull(cell, location)
            continue
        inner = copy_cone(input_bit)
        if inner is not None:
            links[cell].add(inner)
            links[inner].add(cell)
            connect(cell, input_pin, mapped[input_bit])
        else:
            net = leaf_net(input_bit, cell)
            connect(cell, input_pin, net)
            leaf = eco.driver.get(input_bit) if not isinstance(input_bit, str) else None
            if leaf is not None and leaf[0] != "port" and leaf[0] in new_registers:
                links[cell].add(leaf[0])
                links[leaf[0]].add(cell)
            elif not net.startswith("eco_tie"):
                location = net_location(net)
                if location is not None:
                    pull(cell, location)
    return cell


def net_location(net_name):
    net = block.findNet(net_name)
    if net is None:
        return None
    source = driver_iterm(net)
    if source is not None:
        return iterm_location(source)
    bterms = list(net.getBTerms())
    return centre(bterms[0].getBBox()) if bterms else None


def iterm_location(iterm):
    inst = iterm.getInst()
    if inst.getMaster().isBlock():
        found, x, y = iterm.getAvgXY()
        if found:
            return (x, y)
    return centre(inst.getBBox())


# ------------------------------------------------------------------
# New registers
# ------------------------------------------------------------------

FLOP = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$")
for name in new_registers:
    found = FLOP.match(eco.cells[name][0])
    if not found:
        fail(f"new register {name} is a {eco.cells[name][0]}, which has no scan twin")
    add_cell(escaped(name), f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}")
    net = new_net(qn_net(name))
    connect(escaped(name), "QN", net)

# ------------------------------------------------------------------
# Changed logic ends
# ------------------------------------------------------------------

root_report = []
ends = []
end_ports = []
for key in data_roots:
    bit = eco_roots[key]
    if key[0] == "port":
        # The back end's output buffers stay, and the first of them takes
        # the new logic
        bterm = find_bterm(key[1])
        source = driver_iterm(bterm.getNet()) if bterm is not None and bterm.getNet() is not None else None
        entry = None
        while source is not None and added_buffer(source.getInst()):
            entry = single_input(source.getInst())
            source = driver_iterm(entry.getNet()) if entry.getNet() is not None else None
        if entry is None:
            fail(f"output port {key[1]} has no buffer to rewire")
        inst_name, pin = entry.getInst().getName(), entry.getMTerm().getName()
        target = centre(entry.getInst().getBBox())
        if entry.getNet() is not None:
            seeds.add(entry.getNet().getName())
    elif key[0] in new_registers:
        inst_name, pin, target = escaped(key[0]), key[1], None
    else:
        inst = find_inst(key[0])
        if inst is None:
            fail(f"{key[0]} is not in the database")
        iterm = inst.findITerm(escaped(key[1])) or inst.findITerm(key[1])
        if iterm is None:
            fail(f"{key[0]} has no pin {key[1]}")
        inst_name, pin = inst.getName(), iterm.getMTerm().getName()
        target = iterm_location(iterm)
        if iterm.getNet() is not None:
            seeds.add(iterm.getNet().getName())
    found = existing_net(bit)
    cell = copy_cone(bit) if found is None else None
    if found is not None:
        net = found
        location = net_location(found)
        if key[0] in new_registers and location is not None:
            pull(key[0], location)
    elif cell is not None:
        net = mapped[bit]
        if target is not None:
            pull(cell, target)
        elif key[0] in new_registers:
            links[cell].add(key[0])
            links[key[0]].add(cell)
    else:
        net = leaf_net(bit, key[0] if key[0] in new_registers else None)
        if target is not None and net.startswith("eco_tie"):
            pull(net[:-len("_net")], target)
    connect(inst_name, pin, net)
    ends.append((inst_name, pin))
    if key[0] == "port":
        end_ports.append(key[1])
    root_report.append({"end": f"{key[0]}/{key[1]}" if key[0] != "port" else key[1],
                        "new": key not in start_roots, "cell": inst_name})

# A patched net's new cone takes over the loads of the database's net
# of that name, and the ends that it feeds are timed with the changed ones
inverters = 0
for name in patched:
    bit = eco_named[name]
    cell = copy_cone(bit)
    for copy, inverse in copies[name]:
        old = database_net(copy)
        source = mapped[bit]
        if inverse:
            inverters += 1
            inverter = f"eco_inv{inverters}"
            add_cell(inverter, "INVx1_ASAP7_75t_R")
            source = new_net(f"{inverter}_Y")
            connect(inverter, "A", mapped[bit])
            connect(inverter, "Y", source)
            pull(inverter, iterm_location(driver_iterm(old)))
        lines.append(f"eco_take_loads {tcl(old.getName())} {tcl(source)}")
        seeds.add(old.getName())
        pull(cell, iterm_location(driver_iterm(old)))
    root_report.append({"end": name, "new": False, "cell": cell})

for old_bit, new_bit in searched:
    old = database_net(old_bit)
    cell = copy_cone(new_bit)
    lines.append(f"eco_take_loads {tcl(old.getName())} {tcl(mapped[new_bit])}")
    seeds.add(old.getName())
    pull(cell, iterm_location(driver_iterm(old)))
    root_report.append({"end": old.getName(), "new": False, "cell": cell})

for cell, pin in sorted(patched_ends):
    ends.append((find_inst(cell).getName(), pin))

print(f"eco_netlist: {len(copied)} gates copied, {ties} tie cells added, "
      f"{sum(1 for net in reused.values() if net)} nets taken from the database")

# ==================================================================
# Placement of the new cells
# ==================================================================

# Each new cell starts at the mean of the pins it reaches in the
# database, and then moves to the mean of its new neighbours as well
names = [name for name, _ in new_cells]
plain_names = {name: plain(name) for name in names}
anchors = {}
for name in names:
    key = plain_names[name]
    points = fixed_pulls.get(key, []) + fixed_pulls.get(name, [])
    if points:
        anchors[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
if not anchors:
    fail("no new cell reaches the database")
mean = (sum(x for x, _ in anchors.values()) / len(anchors), sum(y for _, y in anchors.values()) / len(anchors))
positions = {name: anchors.get(name, mean) for name in names}
by_plain = {plain_names[name]: name for name in names}
for _ in range(30):
    moved = {}
    for name in names:
        key = plain_names[name]
        points = list(fixed_pulls.get(key, [])) + [positions[by_plain[other]] for other in links.get(key, ())
                                                    if other in by_plain]
        if name != key:
            points += [positions[by_plain[other]] for other in links.get(name, ()) if other in by_plain]
        if points:
            moved[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        else:
            moved[name] = positions[name]
    positions = moved

core = block.getCoreArea()
for name in names:
    x, y = positions[name]
    x = int(min(max(x, core.xMin()), core.xMax() - 1))
    y = int(min(max(y, core.yMin()), core.yMax() - 1))
    positions[name] = (x, y)
    lines.append(f"eco_place {tcl(name)} {x} {y}")

# ==================================================================
# Clocks of new and moved registers
# ==================================================================

def clock_source(netlist, name):
    bit = netlist.cells[name][1]["CLK"][1]
    source = netlist.driver.get(bit)
    if source is None:
        fail(f"{name} has no clock")
    if source[0] == "port":
        return ("port", source[1])
    if netlist.cell_kind(source[0]) != "gate":
        fail(f"{name} is clocked from {source[0]}, neither a port nor a clock gate")
    return ("gate", source[0])


def clock_domain(netlist, name):
    source = clock_source(netlist, name)
    while source[0] == "gate":
        bit = netlist.cells[source[1]][1]["CLK"][1]
        driver = netlist.driver[bit]
        source = ("port", driver[1]) if driver[0] == "port" else ("gate", driver[0])
    return source[1]


# Leaf nets below a gate or a clock port: the nets that reach register
# clock pins through the tree's buffers alone
def clock_leaves(source):
    if source[0] == "port":
        net = find_bterm(source[1]).getNet()
    else:
        net = find_inst(source[1]).findITerm("GCLK").getNet()
    leaves = {}
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith(("SDFH", "DFF")):
                leaves.setdefault(net.getName(), []).append(centre(inst.getBBox()))
            elif master.startswith(("BUF", "CKINV", "INV")) and not master.startswith("ICG"):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        stack.append(output.getNet())
    return leaves


def nearest_leaf(source, location):
    leaves = clock_leaves(source)
    if not leaves:
        fail(f"no register leaf below {source}")
    best = None
    for net, sinks in leaves.items():
        distance = min(abs(x - location[0]) + abs(y - location[1]) for x, y in sinks)
        if best is None or distance < best[0]:
            best = (distance, net, len(sinks))
    return best


# The new registers of one leaf get a leaf buffer of their own: a copy
# of the leaf's buffer, on the same input net, at the registers' centre.
# Their clock then passes as many buffers of the same kind as their
# neighbours' does, and the leaf's wire does not grow (run 25 hooked them
# to the nearest leaf, whose clock pins then slewed 121.8 ps at TT, over
# the 60 ps of the specification). A leaf that its clock gate or port
# drives without a buffer takes the registers itself.
clock_report = []
leaf_groups = collections.defaultdict(list)
for name in new_registers + [key[0] for key in clock_roots]:
    source = clock_source(eco, name)
    location = positions.get(escaped(name)) or centre(find_inst(name).getBBox())
    distance, net, sinks = nearest_leaf(source, location)
    entry = {"register": name, "clock": f"{source[0]} {source[1]}", "leaf": net,
             "sinks": sinks, "distance_um": round(distance / block.getDbUnitsPerMicron(), 1)}
    clock_report.append(entry)
    if name in new_registers:
        leaf_groups[net].append((name, location, entry))
        continue
    connect(escaped(name), "CLK", net)
    seeds.add(find_inst(name).findITerm("CLK").getNet().getName())

leaf_buffers = 0
for net_name in sorted(leaf_groups):
    members = leaf_groups[net_name]
    driver = driver_iterm(block.findNet(net_name))
    leaf_cell = driver.getInst() if driver is not None else None
    leaf_input = single_input(leaf_cell) if leaf_cell is not None else None
    if leaf_input is None or not leaf_cell.getMaster().getName().startswith(("BUF", "CKINV", "INV")):
        for name, _, entry in members:
            connect(escaped(name), "CLK", net_name)
            entry["leaf_buffer"] = None
        continue
    buffer = f"eco_leaf_{leaf_buffers}"
    leaf_net_name = new_net(f"eco_leaf_net_{leaf_buffers}")
    leaf_buffers += 1
    lines.append(f"eco_clock_net {tcl(leaf_net_name)}")
    add_cell(buffer, leaf_cell.getMaster().getName())
    connect(buffer, leaf_input.getMTerm().getName(), leaf_input.getNet().getName())
    connect(buffer, driver.getMTerm().getName(), leaf_net_name)
    x = int(sum(location[0] for _, location, _ in members) / len(members))
    y = int(sum(location[1] for _, location, _ in members) / len(members))
    lines.append(f"eco_place {tcl(buffer)} {x} {y}")
    for name, _, entry in members:
        connect(escaped(name), "CLK", leaf_net_name)
        entry["leaf_buffer"] = buffer
print(f"eco_netlist: {leaf_buffers} leaf buffers for "
      f"{sum(len(members) for members in leaf_groups.values())} new registers")

# ==================================================================
# Scan chains
# ==================================================================

with open(CHAINS_IN) as channel:
    record = json.load(channel)
chains = {chain["index"]: chain for chain in record["chains"]}
place_in_chain = {}
for chain in chains.values():
    for position, flop in enumerate(chain["flops"]):
        place_in_chain[flop] = (chain["index"], position)


# Scan input net of each flop as the edits leave it
scan_nets = {}


def scan_net(name):
    if name not in scan_nets:
        inst = find_inst(name)
        if inst is None or inst.findITerm("SI").getNet() is None:
            fail(f"scan flop {name} is not in the database or not stitched")
        scan_nets[name] = inst.findITerm("SI").getNet().getName()
    return scan_nets[name]


# The flop after a place in a chain, whose scan input is rewired
def scan_successor(chain, position):
    flops = chain["flops"]
    if position + 1 >= len(flops):
        fail(f"chain {chain['index']} would change its last flop {flops[position]}, "
             "which this stage does not do")
    name = flops[position + 1]
    scan_net(name)
    ends.append((escaped(name) if name in new_registers else find_inst(name).getName(), "SI"))
    return name


def set_scan_net(name, net):
    connect(escaped(name) if name in new_registers else find_inst(name).getName(), "SI", net)
    scan_nets[name] = net


def scan_output(name):
    if name in new_registers:
        return qn_net(name)
    return find_inst(name).findITerm("QN").getNet().getName()


# A flop leaves its chain, whose next flop takes over its scan net
def take_out(name):
    index, position = place_in_chain[name]
    chain = chains[index]
    successor = scan_successor(chain, position)
    seeds.add(scan_net(successor))
    set_scan_net(successor, scan_net(name))
    chain["flops"].pop(position)
    del place_in_chain[name]
    for flop in chain["flops"][position:]:
        place_in_chain[flop] = (index, place_in_chain[flop][1] - 1)


# A flop goes into the nearest chain of its clock, after the nearest
# flop that does not end it. It takes that flop's successor's scan net,
# with the shift hold buffers on it, and the successor gets a net from
# the flop's output.
def put_in(name, domain, location):
    best = None
    for flop, (index, position) in place_in_chain.items():
        chain = chains[index]
        if chain["clock"] != domain or position + 1 >= len(chain["flops"]):
            continue
        inst = find_inst(flop)
        if inst is None:
            continue
        x, y = centre(inst.getBBox())
        distance = abs(x - location[0]) + abs(y - location[1])
        if best is None or distance < best[0]:
            best = (distance, flop, index, position, inst)
    if best is None:
        fail(f"no {domain} chain for {name}")
    _, flop, index, position, inst = best
    chain = chains[index]
    successor = scan_successor(chain, position)
    set_scan_net(name, scan_net(successor))
    set_scan_net(successor, scan_output(name))
    if name in new_registers:
        connect(escaped(name), "SE", inst.findITerm("SE").getNet().getName())
    ends.append((escaped(name) if name in new_registers else find_inst(name).getName(), "SI"))
    chain["flops"].insert(position + 1, name)
    for other, (other_index, other_position) in place_in_chain.items():
        if other_index == index and other_position > position:
            place_in_chain[other] = (index, other_position + 1)
    place_in_chain[name] = (index, position + 1)
    chain_report.append({"register": name, "chain": index, "after": flop,
                         "before": chain["flops"][position + 2]})


chain_report = []

# Registers that go are taken out of their chains
for name in removed_registers:
    inst = find_inst(name)
    if inst is None:
        continue
    if name in place_in_chain:
        take_out(name)
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
            seeds.add(iterm.getNet().getName())
    lines.append(f"eco_remove {tcl(inst.getName())}")

# A register that changes its clock domain moves to a chain of its new
# clock, because no chain may cross domains
for key in clock_roots:
    name = key[0]
    domain = clock_domain(eco, name)
    if name in place_in_chain and chains[place_in_chain[name][0]]["clock"] != domain:
        take_out(name)
        put_in(name, domain, centre(find_inst(name).getBBox()))

for name in new_registers:
    put_in(name, clock_domain(eco, name), positions[escaped(name)])

for chain in chains.values():
    chain["length"] = len(chain["flops"])
    chain["inversions"] = len(chain["flops"])

with open(CHAINS_OUT, "w") as channel:
    json.dump(record, channel, indent=1)

# ==================================================================
# Outputs
# ==================================================================

with open(EDITS_TCL, "w") as channel:
    channel.write("# Written by flow/eco_netlist.py\n")
    channel.write("\n".join(lines) + "\n")
    channel.write("set eco_seeds {" + " ".join(tcl(net) for net in sorted(seeds)) + "}\n")
    channel.write("set eco_cells {" + " ".join(tcl(name) for name, _ in new_cells) + "}\n")
    channel.write("set eco_ends {" + " ".join("{" + tcl(inst) + " " + tcl(pin) + "}"
                                              for inst, pin in sorted(set(ends))) + "}\n")
    channel.write("set eco_end_ports {" + " ".join(tcl(port) for port in end_ports) + "}\n")

plan = {
    "registers_new": new_registers,
    "registers_removed": removed_registers,
    "ends_changed": root_report,
    "clocks": clock_report,
    "chains": chain_report,
    "cells_new": [{"name": plain(name), "master": master} for name, master in new_cells],
}
with open(PLAN_JSON, "w") as channel:
    json.dump(plan, channel, indent=1)

print(f"eco_netlist: {len(new_cells)} cells to add, {len(seeds)} nets to sweep from")
