# GDS of the routed block: the DEF's wires and instances with the kit's cell layouts merged in.
# klayout -zz -r flow/stream_gds.py -rd def=FINAL.def -rd gds=FINAL.gds -rd platform=PLATFORM_DIR
import glob
import os
import sys

import pya


# KLayout swallows a Python exception or sys.exit and still ends with 0, so a failure ends the process.
def fail(message):
    print(f"stream_gds: {message}", file=sys.stderr, flush=True)
    os._exit(1)


def stream(platform, def_file, gds_file):
    # Technology and LEF views
    # The platform's .lyt holds the layer map. Its LEF paths count from the DEF's folder, so the LEFs are
    # named here in full instead.
    technology = pya.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
        sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
        [os.path.join(platform, "lef", name + ".lef") for name in ("fakeregfile_128x64", "fakeregfile_64x64")]
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Cell layouts
    # Standard cells take their drawn layout from the kit's GDS in place of the LEF abstract. The SRAMs
    # have no drawn layout in the kit and keep their LEF pins, so the checks see them as black boxes.
    # The DEF reader also makes a cell for each via, which keeps its shapes.
    cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    used = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
            and not cell.name.startswith("VIA")}
    drawn = set()
    for path in cell_gds:
        library = pya.Layout()
        library.read(path)
        drawn |= {cell.name for cell in library.each_cell()}
    abstract = sorted(used - drawn)
    unexpected = [name for name in abstract if not name.startswith("fakeregfile_")]
    if unexpected:
        fail(f"no drawn layout for {', '.join(unexpected[:5])}")
    for name in used & drawn:
        layout.cell(name).clear()

    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in cell_gds:
        layout.read(path, merge)

    # Unused kit cells came in as top cells of their own.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(gds_file)
    print(f"wrote {gds_file}: top {top.name}, {len(used & drawn)} drawn cells, "
          f"SRAMs as LEF abstracts: {', '.join(abstract)}")


# KLayout runs the script with the -rd values as globals and the rest as locals, so the work is in a function.
try:
    stream(platform, globals()["def"], gds)  # noqa: F821
except Exception as error:
    fail(repr(error))
