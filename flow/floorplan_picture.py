# ------------------------------------------------------------------
# floorplan_picture.py : otc floorplan picture from the final DEF
# ------------------------------------------------------------------

import os
import re
import sys

import pya

INPUT_DEF = os.environ["INPUT_DEF"]
OUTPUT_PICTURE = os.environ["OUTPUT_PICTURE"]
MACRO_LEFS = os.environ["MACRO_LEFS"].split()
CELL_LEFS = os.environ["CELL_LEFS"].split()
STRAP_LAYERS = os.environ.get("POWER_LAYERS", "M8 M9").split()

# Picture width in pixels, and label height in um: "profiler 3" at
# 4.7 um just fits along a 42 um SRAM
WIDTH = 1200
LABEL_HEIGHT = 4.7

# Labels by instance name, first match wins
LABELS = [
    (r"g_slice\\?\[(\d+)\\?\]\.u_slice\.u_bank_even\.", lambda m: f"bank {2 * int(m[1])}"),
    (r"g_slice\\?\[(\d+)\\?\]\.u_slice\.u_bank_odd\.", lambda m: f"bank {2 * int(m[1]) + 1}"),
    (r"g_slice\\?\[(\d+)\\?\]\.u_slice\.u_record\.", lambda m: f"record {m[1]}"),
    (r"u_index\.u_way(\d+)\.", lambda m: f"index {m[1]}"),
    (r"u_profiler\.g_bank\\?\[(\d+)\\?\]\.", lambda m: f"profiler {m[1]}"),
]

# Layer, fill, frame and stipple of each drawing layer, in drawing
# order. The straps are stippled so that the macros show through.
STYLES = {
    "rows":     (1, "#e6e6e6", "#e6e6e6", 0),
    "cells":    (2, "#bcbcbc", "#bcbcbc", 0),
    "bank":     (3, "#8fb4d9", "#1f4e79", 0),
    "index":    (4, "#e3b27a", "#7a4a12", 0),
    "record":   (5, "#9fcf9f", "#2e6b2e", 0),
    "profiler": (6, "#c9a6d9", "#5b2a70", 0),
    "macro":    (11, "#d0d0a0", "#606030", 0),
    "VDD":      (7, "#d03030", "#e89a9a", 2),
    "VSS":      (8, "#2040b0", "#95a4dc", 2),
    "labels":   (9, "#101010", "#101010", 0),
    "die":      (10, "#000000", "#000000", 1),
}


def fail(message):
    print(f"floorplan_picture: {message}")
    sys.exit(1)


# ==================================================================
# Cell sizes from the LEFs
# ==================================================================

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if words[:1] in (["MACRO"], ["SITE"]):
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


macro_sizes = lef_sizes(MACRO_LEFS)
cell_sizes = lef_sizes(CELL_LEFS)

# ==================================================================
# DEF: outline, rows, components and straps
# ==================================================================

die = None
dbu_per_micron = None
rows = []
components = []
straps = []

section = None
net = None
with open(INPUT_DEF) as channel:
    for line in channel:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu_per_micron = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = pya.Box(*numbers[:4])
        elif words[0] == "ROW":
            site, x, y, count, step = words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])
            rows.append((site, x, y, count * step))
        elif words[0] in ("COMPONENTS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and words[1:2] == [section]:
            section = None
        elif words[0] == "NETS":
            break
        elif section == "COMPONENTS" and words[0] == "-":
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if placed:
                components.append((words[1], words[2], int(placed[1]), int(placed[2]), placed[3]))
        elif section == "SPECIALNETS":
            if words[0] == "-":
                net = words[1]
            stripe = re.search(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
            if stripe and stripe[1] in STRAP_LAYERS:
                x0, y0 = int(stripe[3]), int(stripe[4])
                x1 = x0 if stripe[5] == "*" else int(stripe[5])
                y1 = y0 if stripe[6] == "*" else int(stripe[6])
                straps.append((net, int(stripe[2]), x0, y0, x1, y1))

if die is None or dbu_per_micron is None:
    fail("no DIEAREA or UNITS in the DEF")
if not components or not straps or not rows:
    fail(f"no components, rows or straps on {' '.join(STRAP_LAYERS)} in the DEF")

# ==================================================================
# Drawing
# ==================================================================

layout = pya.Layout()
layout.dbu = 1.0 / dbu_per_micron
top = layout.create_cell("floorplan")
layers = {name: layout.layer(style[0], 0) for name, style in STYLES.items()}

row_region = pya.Region()
for site, x, y, length in rows:
    row_height = round(cell_sizes[site][1] * dbu_per_micron)
    row_region.insert(pya.Box(x, y, x + length, y + row_height))
top.shapes(layers["rows"]).insert(row_region.merged())

# Placed logic only, since fill and taps would cover every row
macros = []
cells = pya.Region()
for name, master, x, y, orient in components:
    if master in macro_sizes:
        macros.append((name, master, x, y, orient))
        continue
    if master.startswith(("FILLER", "TAPCELL", "DECAP")) or master not in cell_sizes:
        continue
    width, height = cell_sizes[master]
    cells.insert(pya.Box(x, y, x + round(width * dbu_per_micron), y + round(height * dbu_per_micron)))
top.shapes(layers["cells"]).insert(cells.merged())

generator = pya.TextGenerator.default_generator()
label_areas = pya.Region()
for name, master, x, y, orient in macros:
    width, height = macro_sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(x, y, x + round(width * dbu_per_micron), y + round(height * dbu_per_micron))
    label = master
    for pattern, text in LABELS:
        match = re.search(pattern, name)
        if match:
            label = text(match)
            break
    kind = label.split()[0] if label.split()[0] in STYLES else "macro"
    top.shapes(layers[kind]).insert(box)

    # Labels run along the long side of the macro, at one size
    text = generator.text(label, layout.dbu, LABEL_HEIGHT / generator.dheight())
    vertical = box.height() > box.width()
    text = text.transformed(pya.ICplxTrans(1.0, 90 if vertical else 0, False, 0, 0))
    text.move(box.center() - text.bbox().center())
    if not text.bbox().inside(box):
        fail(f"label {label} does not fit its macro")
    top.shapes(layers["labels"]).insert(text.sized(round(0.1 * dbu_per_micron)))
    label_areas.insert(text.bbox().enlarged(round(0.6 * dbu_per_micron)))

# The stippled straps would be drawn over the labels, so they stop short
# of them
strap_regions = {"VDD": pya.Region(), "VSS": pya.Region()}
for net, width, x0, y0, x1, y1 in straps:
    half = width // 2
    box = pya.Box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
    if net in strap_regions:
        strap_regions[net].insert(box)
for net, region in strap_regions.items():
    top.shapes(layers[net]).insert(region - label_areas)

top.shapes(layers["die"]).insert(die)

print(f"floorplan_picture: {len(macros)} macros, {len(straps)} straps on {' '.join(STRAP_LAYERS)}, "
      f"{len(rows)} rows, {cells.count()} logic cells")

# ==================================================================
# Picture
# ==================================================================

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.clear_layers()
for name, (number, fill, frame, stipple) in STYLES.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = stipple
    properties.width = 2 if name == "die" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

margin = round(2 * dbu_per_micron)
area = die.enlarged(margin, margin).to_dtype(layout.dbu)
height = round(WIDTH * area.height() / area.width())
view.save_image_with_options(OUTPUT_PICTURE, WIDTH, height, 0, 0, 0, area, False)
print(f"floorplan_picture: wrote {OUTPUT_PICTURE}, {WIDTH} x {height}")
