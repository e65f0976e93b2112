# =============================================================================
# unit_image.py : PNG floorplan of a DEF with units by colour
# =============================================================================

import glob
import math
import os
import re
import struct
import sys
import zlib

import numpy as np
import klayout.db as db
import klayout.lay as lay

if len(sys.argv) not in (3, 4):
    sys.exit("usage: unit_image.py DEF PNG [CAPTION]")
definition, picture = sys.argv[1], sys.argv[2]
caption = sys.argv[3] if len(sys.argv) == 4 else None

# -----------------------------------------------------------------------------
# Units and colours
# -----------------------------------------------------------------------------

# Legend order follows the data flow. A unit found in the DEF but missing here
# takes the next spare colour, so a new unit never falls into the grey.
units = [
    ("u_ing_link",    "ing_link",    0x1f77b4),
    ("u_ing_fifo",    "ing_fifo",    0x17becf),
    ("u_gfp_encap",   "gfp_encap",   0xd62728),
    ("u_client_buf",  "client_buf",  0x2ca02c),
    ("u_cal_sched",   "cal_sched",   0xbcbd22),
    ("u_just_eng",    "just_eng",    0xff7f0e),
    ("u_egr_asm",     "egr_asm",     0x9467bd),
    ("u_egr_fifo",    "egr_fifo",    0xe377c2),
    ("u_egr_link",    "egr_link",    0x8c564b),
    ("u_core_ctrl",   "core_ctrl",   0x393b79),
    ("u_ahb_regs",    "ahb_regs",    0x637939),
    ("u_cred_fifo",   "cred_fifo",   0x7b4173),
]
spare_colours = [0xad494a, 0x3182bd, 0xe6550d, 0x31a354, 0x756bb1, 0x843c39]
clocking       = ("clocking", "clock and reset", 0xe6ab02)
clock_buffers  = ("clock", "clock buffers", 0x7f7f7f)
other_cells    = ("other", "hold, scan, repair", 0xc7c7c7)
clocking_unit  = re.compile(r"^u_\w*clk_mux$|^u_rst_sync\w*$")
clock_buffer   = re.compile(r"^(clk|clkbuf|clknet|clkload)|^clone_\d+_clk")
trunk_instance = re.compile(r"^(clk_trunk_\w+|clk_[a-z]+_branch|clk_tap_\d+|clk_quarter_\d+(_far|_tap_\d+)?|clk_eco_split_\d+)$")

# -----------------------------------------------------------------------------
# LEF sizes, classes and output pins
# -----------------------------------------------------------------------------

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
sizes, classes, outputs = {}, {}, {}
for lef in sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))):
    macro = pin = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                outputs.setdefault(macro, set())
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
if not sizes:
    sys.exit(f"unit_image: no LEF views under {platform}/lef")

# -----------------------------------------------------------------------------
# DEF: die, components and trunk nets
# -----------------------------------------------------------------------------

def plain(name):
    return name.replace("\\/", "/").lstrip("\\")


def unit_of(name):
    if "/" in name:
        top = name.split("/")[0]
        return clocking[0] if clocking_unit.match(top) else top
    return clock_buffers[0] if clock_buffer.match(name) else other_cells[0]


design, units_per_micron, die = None, None, None
cells, macros, trunk, masters = [], [], {}, {}
edges = set()
section, statement = None, ""
with open(definition) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                units_per_micron = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section, statement = None, ""
            continue

        # Components: one statement may run over several lines
        if section == "COMPONENTS":
            statement += " " + line
            if not line.rstrip().endswith(";"):
                continue
            fields, statement = statement.split(), ""
            name, master = plain(fields[1]), fields[2]
            kind = classes.get(master)
            if kind is None:
                sys.exit(f"unit_image: no LEF view of {master} ({name})")
            if kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP") or kind.startswith("ENDCAP"):
                continue
            placement = [index for index, field in enumerate(fields) if field in ("PLACED", "FIXED", "COVER")]
            if not placement:
                continue
            at = placement[0]
            x, y = float(fields[at + 2]) / units_per_micron, float(fields[at + 3]) / units_per_micron
            width, height = sizes[master]
            if fields[at + 5] in ("E", "W", "FE", "FW"):
                width, height = height, width
            masters[name] = master
            if kind.startswith("BLOCK"):
                macros.append((name, x, y, width, height))
            else:
                cells.append((unit_of(name), x, y, width, height))
            if trunk_instance.match(name):
                trunk[name] = (x + width / 2, y + height / 2)

        # Nets: only the connection list, and only edges between trunk buffers
        elif section == "NETS":
            if words[0] == "-":
                statement = line
            elif statement:
                statement += line
            else:
                continue
            if "+" not in words and ";" not in words:
                continue
            connections = re.split(r"\s[+;](?=\s|$)", statement)[0]
            pins = [(plain(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
            statement = ""
            for driver, pin in pins:
                if driver in trunk and pin in outputs[masters[driver]]:
                    edges.update((driver, load) for load, _ in pins if load in trunk and load != driver)

if die is None or units_per_micron is None:
    sys.exit(f"unit_image: no DIEAREA or UNITS in {definition}")
die = tuple(value / units_per_micron for value in die)
if not cells:
    sys.exit(f"unit_image: no placed standard cell in {definition}")
if not trunk:
    sys.exit(f"unit_image: no clock trunk buffer in {definition}")
# A second driver that the final ECO gave a net of the trunk belongs to it;
# one that it gave a leaf net, fed from no trunk buffer, does not
fed = {load for driver, load in edges}
for name in [name for name in trunk if name.startswith("clk_eco_split_") and name not in fed]:
    del trunk[name]
    edges = {(driver, load) for driver, load in edges if driver != name}
fed = {load for driver, load in edges}
roots = [name for name in trunk if name not in fed]
if len(roots) != 1:
    sys.exit(f"unit_image: the clock trunk has {len(roots)} roots ({' '.join(sorted(roots))}), expected one")
print(f"unit_image: {len(cells)} cells, {len(macros)} macros, {len(trunk)} trunk buffers from {roots[0]}")

# -----------------------------------------------------------------------------
# Legend entries
# -----------------------------------------------------------------------------

counts = {}
for unit, *_ in cells:
    counts[unit] = counts.get(unit, 0) + 1
entries = [entry for entry in units if entry[0] in counts]
known = {entry[0] for entry in units} | {clocking[0], clock_buffers[0], other_cells[0]}
for index, unit in enumerate(sorted(set(counts) - known)):
    entries.append((unit, unit.removeprefix("u_"), spare_colours[index % len(spare_colours)]))
entries += [entry for entry in (clocking, clock_buffers, other_cells) if entry[0] in counts]
slot = {entry[0]: index for index, entry in enumerate(entries)}

# -----------------------------------------------------------------------------
# Unit raster over the die
# -----------------------------------------------------------------------------

# Each cell's area is shared exactly among the pixels it overlaps. A pixel's
# colour is the area-weighted mix of its units, faded to white by how much of
# the pixel is covered, so that gaps and channels stay light.
scale = 1.4
pixel = 1.0 / scale
columns = math.ceil((die[2] - die[0]) / pixel)
rows = math.ceil((die[3] - die[1]) / pixel)
area = np.zeros((len(entries), rows + 2, columns + 2))
table = np.array([(slot[unit], x - die[0], y - die[1], width, height) for unit, x, y, width, height in cells])
group = table[:, 0].astype(int)
left, bottom = table[:, 1], table[:, 2]
right, top = left + table[:, 3], bottom + table[:, 4]
span_x = int(np.max(np.floor(right / pixel) - np.floor(left / pixel))) + 1
span_y = int(np.max(np.floor(top / pixel) - np.floor(bottom / pixel))) + 1
for step_x in range(span_x):
    column = np.floor(left / pixel).astype(int) + step_x
    overlap_x = np.clip(np.minimum(right, (column + 1) * pixel) - np.maximum(left, column * pixel), 0, None)
    for step_y in range(span_y):
        row = np.floor(bottom / pixel).astype(int) + step_y
        overlap_y = np.clip(np.minimum(top, (row + 1) * pixel) - np.maximum(bottom, row * pixel), 0, None)
        np.add.at(area, (group, np.clip(row, 0, rows + 1), np.clip(column, 0, columns + 1)), overlap_x * overlap_y)
area = area[:, :rows, :columns]

palette = np.array([[(colour >> shift) & 255 for shift in (16, 8, 0)] for _, _, colour in entries], float) / 255.0
covered = area.sum(axis=0)
mix = np.einsum("gyx,gc->yxc", area, palette) / np.maximum(covered, 1e-9)[:, :, None]
strength = np.clip(covered / (pixel * pixel) / 0.6, 0.0, 1.0)[:, :, None]
raster = 1.0 - strength * (1.0 - mix)

# -----------------------------------------------------------------------------
# Picture layout
# -----------------------------------------------------------------------------

# Layers listed later are drawn on top
layout = db.Layout()
layout.dbu = 0.001
top_cell = layout.create_cell(design or "top")
styles = {}


def layer(fill, frame=None, dither=0):
    number = len(styles) + 1
    styles[number] = (fill, frame if frame is not None else fill, dither)
    return top_cell.shapes(layout.layer(number, 0))


macro_layer   = layer(0xdddddd, 0x303030)
die_layer     = layer(0x000000, 0x000000, 1)
leader_layer  = layer(0x303030)
halo_layer    = layer(0xffffff)
trunk_layer   = layer(0x000000)
text_layer    = layer(0x000000)
cover_layer   = layer(0xffffff)
swatch_layers = [layer(colour) for _, _, colour in entries]


def microns(x, y):
    return db.Point(round(x * 1000), round(y * 1000))


def box(x0, y0, x1, y1):
    return db.Box(microns(min(x0, x1), min(y0, y1)), microns(max(x0, x1), max(y0, y1)))


def line(points, width):
    return db.Path([microns(x, y) for x, y in points], round(width * 1000))


# The renderer marks a text's origin with a dot, so a white square hides it
# wherever the origin sits on white, beside the string.
def text(string, x, y, size, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignCenter, rotate=False):
    place = db.Trans(db.Trans.R90 if rotate else db.Trans.R0, microns(x, y).to_v())
    label = db.Text(string, place, round(size * 1000), 2)
    label.halign, label.valign = halign, valign
    if halign != db.HAlign.HAlignCenter:
        cover_layer.insert(box(x - 0.5, y - 0.5, x + 0.5, y + 0.5))
    text_layer.insert(label)


die_layer.insert(box(*die))

# Text metrics of the stroke font, in units of its size
letter = 0.92
size = 8.0
small = 7.0

# Macros, labelled inside along the long side when the label fits
names = [
    (r"u_gfp_encap/u_residue\b", "residue"),
    (r"u_ing_fifo/u_ram(\d+)\b", "ingress FIFO {0}"),
    (r"u_client_buf/u_bank(\d+)\b", "bank {0}"),
    (r"u_just_eng/u_state\b", "justification"),
    (r"u_cal_sched/u_cal(\d+)\b", "calendar {0}"),
    (r"u_egr_fifo/u_ram(\d+)\b", "egress FIFO {0}"),
]
outside = []
for name, x, y, width, height in macros:
    label = next((form.format(*match.groups()) for pattern, form in names if (match := re.match(pattern, name))),
                 name.split("/")[1 if "/" in name else 0])
    macro_layer.insert(box(x, y, x + width, y + height))
    if min(width, height) >= 1.3 * small and len(label) * letter * small <= 0.9 * max(width, height):
        text(label, x + width / 2, y + height / 2, small, db.HAlign.HAlignCenter, rotate=height > width)
    else:
        outside.append((label, x, y, width, height))


def blocked(x0, x1, y):
    return any(min(x0, x1) < mx + mw and max(x0, x1) > mx and my <= y <= my + mh for _, mx, my, mw, mh in macros)


# Small macros, labelled in the margin on the nearer side with a free leader
labels = {"west": [], "east": []}
for label, x, y, width, height in outside:
    middle = (die[0] + die[2]) / 2
    sides = ["west", "east"] if x + width / 2 < middle else ["east", "west"]
    heights = [y + height / 2] + [y + height * fraction for fraction in (0.35, 0.65, 0.2, 0.8, 0.05, 0.95)]
    spans = {"west": (die[0], x), "east": (x + width, die[2])}
    choice = next(((side, level) for level in heights for side in sides if not blocked(*spans[side], level)), None)
    if choice is None:
        sys.exit(f"unit_image: no free leader for the macro label {label}")
    side, level = choice
    start = x if side == "west" else x + width
    end = die[0] - 3 if side == "west" else die[2] + 3
    leader_layer.insert(line([(start, level), (end, level)], 0.5))
    labels[side].append((label, end, level))
for label, end, level in labels["west"]:
    text(label, end - 1.5, level, size, db.HAlign.HAlignRight)
for label, end, level in labels["east"]:
    text(label, end + 1.5, level, size)

# Clock trunk in tree order, straight from each driver to its loads
for driver, load in sorted(edges):
    route = [trunk[driver], trunk[load]]
    halo_layer.insert(line(route, 4.6))
    trunk_layer.insert(line(route, 2.2))
for x, y in trunk.values():
    halo_layer.insert(box(x - 3.6, y - 3.6, x + 3.6, y + 3.6))
    trunk_layer.insert(box(x - 2.6, y - 2.6, x + 2.6, y + 2.6))

# Title, north arrow and scale bar
west_margin = max([len(label) * letter * size + 6 for label, _, _ in labels["west"]] + [40])
text(caption or f"{design}, {os.path.basename(definition)}", die[0] - west_margin, die[3] + 14, size + 1.5)
arrow_x, arrow_y = die[0] - 16, die[3] - 40
trunk_layer.insert(line([(arrow_x, arrow_y), (arrow_x, arrow_y + 22)], 1.2))
trunk_layer.insert(db.Polygon([microns(arrow_x - 4, arrow_y + 20), microns(arrow_x + 4, arrow_y + 20),
                               microns(arrow_x, arrow_y + 28)]))
text("N", arrow_x, arrow_y - 7, size, db.HAlign.HAlignCenter)
bar_x, bar_y = die[0], die[1] - 9
trunk_layer.insert(box(bar_x, bar_y - 0.8, bar_x + 50, bar_y + 0.8))
text("50 um", bar_x + 54, bar_y, small)

# Legend in the east margin, above the macro labels there
legend_x = die[2] + 8
row_height = 10.0
legend_top = die[3] - 2
count_width = max(len(f"{count:,}") for count in counts.values()) * letter * small
legend_rows = [(counts[unit], name, swatch) for (unit, name, _), swatch in zip(entries, swatch_layers)]
legend_rows += [(len(macros), "macro", macro_layer), (len(trunk), "clock trunk and taps", trunk_layer)]
legend_width = 15 + count_width + max(len(name) for _, name, _ in legend_rows) * letter * small
text("cells", legend_x + 11 + count_width, legend_top, small, db.HAlign.HAlignRight)
text("unit", legend_x + 15 + count_width, legend_top, small)
y = legend_top - row_height * 1.3
for count, name, swatch in legend_rows:
    if swatch is trunk_layer:
        swatch.insert(line([(legend_x - 1, y), (legend_x + 7.4, y)], 2.2))
        swatch.insert(box(legend_x + 0.6, y - 2.6, legend_x + 5.8, y + 2.6))
    else:
        swatch.insert(box(legend_x, y - 3.2, legend_x + 6.4, y + 3.2))
    text(f"{count:,}", legend_x + 11 + count_width, y, small, db.HAlign.HAlignRight)
    text(name, legend_x + 15 + count_width, y, small)
    y -= row_height
legend_bottom = y + row_height / 2
if any(level > legend_bottom - 6 for _, _, level in labels["east"]):
    sys.exit("unit_image: the legend overlaps a macro label in the east margin")

# -----------------------------------------------------------------------------
# Rendering
# -----------------------------------------------------------------------------

frame = db.DBox(die[0] - west_margin - 4, die[1] - 18, legend_x + legend_width + 2, die[3] + 24)
width, height = round(frame.width() * scale), round(frame.height() * scale)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-visible", "true")
view.show_layout(layout, False)
view.max_hier()
image = lay.Image(columns, rows, db.DCplxTrans(pixel, 0, False, db.DVector(die[0], die[1])),
                  raster[:, :, 0].ravel().tolist(), raster[:, :, 1].ravel().tolist(), raster[:, :, 2].ravel().tolist())
view.insert_image(image)
nodes = view.begin_layers()
while not nodes.at_end():
    node = nodes.current().dup()
    fill, outline, dither = styles[node.source_layer]
    node.fill_color, node.frame_color, node.dither_pattern = fill, outline, dither
    view.set_layer_properties(nodes, node)
    nodes.next()
view.save_image_with_options(picture, width, height, 3, 3, 0, frame, False)

# Generated-file note as a PNG text chunk after the header chunk
note = f"Comment\0Generated by make image-units (flow/scripts/unit_image.py) from {definition}".encode()
with open(picture, "rb") as stream:
    data = stream.read()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
with open(picture, "wb") as stream:
    stream.write(data[:33] + chunk + data[33:])
print(f"unit_image: {picture}, {width} x {height} pixels")
