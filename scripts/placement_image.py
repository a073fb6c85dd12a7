# $PYTHON_EXE scripts/placement_image.py --def FINAL.def --platform PLATFORM_DIR --image OUT.png [--title TEXT] [--mark-from START.def]
# [--spares]
import argparse
import collections
import glob
import os
import re
import time

import klayout.db as db
import klayout.lay as lay

GROUPS = {
    "lanes": "#1f77b4",
    "fit units": "#ff7f0e",
    "u_window0": "#2ca02c",
    "u_window1": "#98df8a",
    "u_seeder": "#d62728",
    "u_ref_fill": "#9467bd",
    "u_cur_buf": "#c5b0d5",
    "u_pass_ctrl": "#8c564b",
    "u_block_ctx": "#e377c2",
    "u_compare": "#17becf",
    "u_result": "#bcbd22",
    "u_apb_regs": "#7f3f00",
    "u_row_align": "#000080",
    "other": "#b0b0b0",
}
SKIPPED = ("FILLER", "TAPCELL")
WIDTH, HEIGHT = 900, 600

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--image", required=True)
parser.add_argument("--title", default="")
parser.add_argument("--mark-from", dest="start_def", default="")
parser.add_argument("--spares", action="store_true", help="mark spare cells, and apart those that a change uses")
args = parser.parse_args()
start = time.time()


def group_of(name):
    top = re.split(r"[./]", name, maxsplit=1)[0]
    if "lane" in top:
        return "lanes"
    if "fit" in top:
        return "fit units"
    return top if top in GROUPS else None


# Cell sizes
sizes = {}
lefs = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
lefs += glob.glob(os.path.join(args.platform, "lef", "fakeregfile_*.lef"))
for lef in lefs:
    with open(lef) as handle:
        for macro, width, height in re.findall(r"MACRO (\S+).*?SIZE (\S+) BY (\S+) ;", handle.read(), re.S):
            sizes[macro] = (float(width), float(height))

# Cells of an ECO's start, by name and master
start_masters = {}
if args.start_def:
    with open(args.start_def) as handle:
        start_text = handle.read()
    start_text = start_text[start_text.index("\nCOMPONENTS"):start_text.index("\nEND COMPONENTS")]
    start_masters = dict(re.findall(r"- (\S+) (\S+) ", start_text))
    del start_text

# DEF header, components and nets
with open(args.def_file) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = db.Box(*map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()))

components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
cells, macros = {}, []
added, swapped = [], []
for name, master, x, y, orient in re.findall(
        r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components):
    if master.startswith(SKIPPED) or master not in sizes:
        continue
    width, height = (round(size * units) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
    if master.startswith("fakeregfile"):
        macros.append(box)
    else:
        cells[name] = box
    if start_masters and name not in start_masters:
        added.append(box)
    elif start_masters and start_masters[name] != master:
        swapped.append(box)

# A spare is used once it has a pin on a net other than its group's tie nets (spare_GROUP_lo_N).
net_cells = []
used_spares = set()
collecting = False
for line in text[text.index("\nNETS"):text.index("\nEND NETS")].splitlines():
    line = line.strip()
    if line.startswith("- "):
        net_cells.append([])
        net_name = line.split()[1]
        collecting = True
    if collecting:
        head, plus, _ = line.partition("+")
        members = re.findall(r"\( (\S+) \S+ \)", head)
        net_cells[-1] += [cell for cell in members if cell in cells]
        if not net_name.startswith("spare_"):
            used_spares.update(cell for cell in members if cell.startswith("spare_"))
        collecting = not plus and not line.endswith(";")
del text
spares = [name for name in cells if args.spares and name.startswith("spare_") and "_tie_" not in name]
spare_boxes = [cells[name] for name in spares if name not in used_spares]
used_boxes = [cells[name] for name in spares if name in used_spares]

# Unit of every cell
# Synthesis flattened the design, so only flops and a few named cells carry their unit in the name.
# Unnamed logic (_123456_) takes the majority unit of its neighbours over small nets, pass by pass,
# so it lands in the unit whose named cells it is closest to in the netlist.
groups = {name: group_of(name) for name in cells}
neighbours = collections.defaultdict(list)
for members in net_cells:
    if len(members) <= 16:
        for cell in members:
            neighbours[cell].extend(members)
pending = {name for name in cells if groups[name] is None and re.fullmatch(r"_\d+_", name)}
while pending:
    found = {}
    for cell in pending:
        votes = collections.Counter(groups[other] for other in neighbours[cell] if groups[other])
        if votes:
            found[cell] = votes.most_common(1)[0][0]
    if not found:
        break
    groups.update(found)
    pending -= found.keys()

# Layout with one layer per group
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("placement")
layers = {group: layout.layer(index + 1, 0) for index, group in enumerate(GROUPS)}
counts = collections.Counter()
for name, box in cells.items():
    group = groups[name] or "other"
    top.shapes(layers[group]).insert(box)
    counts[group] += 1
macro_layer = layout.layer(100, 0)
for box in macros:
    top.shapes(macro_layer).insert(box)
outline_layer = layout.layer(101, 0)
top.shapes(outline_layer).insert(die)

# ECO cells as squares of 2.5 um, so that single cells show at this scale
mark = int(1.25 * units)
added_layer = layout.layer(103, 0)
swapped_layer = layout.layer(104, 0)
spare_layer = layout.layer(105, 0)
used_layer = layout.layer(106, 0)
for layer, boxes in ((added_layer, added), (swapped_layer, swapped), (spare_layer, spare_boxes), (used_layer, used_boxes)):
    for box in boxes:
        centre = box.center()
        top.shapes(layer).insert(db.Box(centre.x - mark, centre.y - mark, centre.x + mark, centre.y + mark))

# Legend and title
label_layer = layout.layer(102, 0)
row = die.height() // 17
text_size = row // 2
legend_x = die.right + row
entries = [(layers[group], f"{group} ({counts[group]})") for group in GROUPS]
entries.append((macro_layer, f"SRAM macros ({len(macros)})"))
if start_masters:
    entries.append((added_layer, f"cells added by the ECO ({len(added)})"))
    entries.append((swapped_layer, f"cells given another flavour ({len(swapped)})"))
if args.spares:
    entries.append((spare_layer, f"spare cells, unused ({len(spare_boxes)})"))
    entries.append((used_layer, f"spare cells used ({len(used_boxes)})"))
for index, (layer, label) in enumerate(entries):
    y = die.top - (index + 1) * row
    top.shapes(layer).insert(db.Box(legend_x, y, legend_x + 6 * row // 10, y + 6 * row // 10))
    top.shapes(label_layer).insert(db.Text(label, db.Trans(legend_x + row, y), text_size, 2))
if args.title:
    top.shapes(label_layer).insert(db.Text(args.title, db.Trans(die.left, die.top + row // 3), 7 * row // 10, 2))

# Drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.clear_layers()
styles = [(layers[group], colour, 0) for group, colour in GROUPS.items()]
styles += [(macro_layer, "#000000", 1), (outline_layer, "#000000", 1)]
if start_masters:
    styles = [(added_layer, "#ff0000", 0), (swapped_layer, "#000000", 0)] + styles
if args.spares:
    styles = [(used_layer, "#ff0000", 0), (spare_layer, "#000000", 1)] + styles
# Texts take text-color; the label layer is white because its own colour marks each text origin with a dot.
styles.append((label_layer, "#ffffff", 1))
for layer, colour, pattern in reversed(styles):
    properties = lay.LayerProperties()
    properties.source_layer = layout.get_info(layer).layer
    properties.source_datatype = 0
    properties.fill_color = properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# Texts have no extent in the bounding box, so the legend width is estimated from the longest label.
longest = max(len(label) for _, label in entries)
frame = db.Box(die.left, die.bottom, legend_x + row + longest * text_size * 9 // 10, die.top + 3 * row // 2)
frame = frame.enlarged(row // 2, row // 2)
view.save_image_with_options(args.image, WIDTH, HEIGHT, 0, 2, 0, db.DBox(frame) * layout.dbu, False)
print(f"wrote {args.image}: {len(cells)} cells, {len(macros)} macros, {time.time() - start:.1f} s")
