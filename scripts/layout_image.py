# Small picture of the routed block for the README.
# klayout -zz -r scripts/layout_image.py -rd gds=FINAL.gds -rd image=doc/layout.png -rd platform=PLATFORM_DIR
import os

import pya

view = pya.LayoutView()
view.load_layout(gds, 0)  # noqa: F821 (given with -rd)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))  # noqa: F821
view.max_hier()

# Outlines with M6 and M7; rails, cells and the lower layers would hide the floorplan at this size.
shown = {(235, 0), (100, 0), (60, 0), (70, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(image, 900, 600)  # noqa: F821
print(f"wrote {image}")  # noqa: F821
