# ------------------------------------------------------------------
# readback_gds.py : otc GDS view read by KLayout
# ------------------------------------------------------------------

import os
import sys

import pya

DESIGN = os.environ["DESIGN"]
VIEW_GDS = os.path.join(os.environ["VIEW_DIR"], f"{DESIGN}.gds")
DIE_AREA = [float(value) for value in os.environ["DIE_AREA"].split()]
MACROS = os.environ["MACROS"].split()


def fail(message):
    print(f"readback: {message}")
    sys.exit(1)


layout = pya.Layout()
try:
    layout.read(VIEW_GDS)
except RuntimeError as error:
    fail(f"{VIEW_GDS} cannot be read: {error}")

# ==================================================================
# Top cell and outline
# ==================================================================

tops = [cell.name for cell in layout.top_cells()]
print(f"readback: {len(tops)} top cells {' '.join(tops[:5])}, {layout.cells()} cells, dbu {layout.dbu} um")
if tops != [DESIGN]:
    fail(f"the only top cell must be {DESIGN}")

top = layout.cell(DESIGN)
box = top.dbbox()
die = pya.DBox(*DIE_AREA)
print(f"readback: {DESIGN} spans {box}, die {die}")
if not box.to_itype(layout.dbu) == die.to_itype(layout.dbu):
    fail(f"{DESIGN} does not span the die")

# ==================================================================
# SRAM references
# ==================================================================

# The SRAMs have no layout in the kit and stay references by name
instances = {}
for instance in top.each_inst():
    name = instance.cell.name
    instances[name] = instances.get(name, 0) + 1
for macro in MACROS:
    print(f"readback: {instances.get(macro, 0)} instances of {macro}")
    if macro not in instances:
        fail(f"no instance of {macro}")

print(f"readback: {sum(instances.values())} instances in {DESIGN}, GDS read")
