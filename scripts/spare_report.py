#!/usr/bin/env python3
# Spare cells of a layout (tie cells included) by region and kind: count, area, share of the start's free sites,
# and how many a change uses.
# python3 scripts/spare_report.py --start START.def --def FINAL.def --platform PLATFORM_DIR
import argparse
import collections
import glob
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="DEF before the spares, whose fill gives the free sites")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--band-east", type=float, default=75.0, help="east edge of the SRAM band in um")
parser.add_argument("--field-split", type=float, default=60.0, help="y in um that splits the field north and south")
args = parser.parse_args()

sizes = {}
for lef in glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")):
    with open(lef) as handle:
        for macro, width, height in re.findall(r"MACRO (\S+).*?SIZE (\S+) BY (\S+) ;", handle.read(), re.S):
            sizes[macro] = float(width) * float(height)


def components(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    cells = [(name, master, int(x) / units, int(y) / units) for name, master, x, y in
             re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)]
    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    return cells, nets


def region(x, y):
    if x < args.band_east:
        return "SRAM band"
    return "field north" if y >= args.field_split else "field south"


start_cells, _ = components(args.start)
cells, nets = components(args.def_file)
if not any(name.startswith("spare_") for name, _, _, _ in cells):
    sys.exit("spare_report: no spare cells in " + args.def_file)

free = collections.Counter()
for name, master, x, y in start_cells:
    if master.startswith("FILLER"):
        free[region(x, y)] += sizes[master]

# A spare is used once it has a pin on a net other than its group's tie nets (spare_GROUP_lo_N).
used = set()
for block in nets.split("\n    - ")[1:]:
    net = block.split()[0]
    if not net.startswith("spare_"):
        used.update(cell for cell in re.findall(r"\( (\S+) \S+ \)", block.split("+")[0]) if cell.startswith("spare_"))

count = collections.Counter()
area = collections.Counter()
kinds = collections.defaultdict(collections.Counter)
for name, master, x, y in cells:
    match = re.fullmatch(r"spare_([a-z0-9]+)_([a-z0-9]+)_\d+", name)
    if not match:
        continue
    where = region(x, y)
    count[where] += 1
    area[where] += sizes[master]
    kind = match.group(2)
    kinds[kind]["all"] += 1
    kinds[kind]["used" if name in used else "left"] += 1
    kinds[kind][where + (" used" if name in used else "")] += 1

regions = ["SRAM band", "field north", "field south"]
print(f"{'region':<12} {'cells':>7} {'area_um2':>9} {'free_um2':>9} {'share%':>7}")
for where in regions + ["all"]:
    spares = sum(count.values()) if where == "all" else count[where]
    spare_area = sum(area.values()) if where == "all" else area[where]
    free_area = sum(free.values()) if where == "all" else free[where]
    print(f"{where:<12} {spares:>7} {spare_area:>9.1f} {free_area:>9.1f} {100 * spare_area / free_area:>7.2f}")
print()
columns = [(where, where + " used") for where in regions]
header = " ".join(f"{where[:11]:>11} {'used':>4}" for where in regions)
print(f"{'kind':<6} {'all':>4} {'used':>4} {'left':>4}  {header}")
for kind in sorted(kinds):
    figures = kinds[kind]
    by_region = " ".join(f"{figures[a]:>11} {figures[b]:>4}" for a, b in columns)
    print(f"{kind:<6} {figures['all']:>4} {figures['used']:>4} {figures['left']:>4}  {by_region}")
print(f"SPARE-REPORT: {sum(count.values())} spares, {len(used)} used")
