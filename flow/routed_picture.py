import os
import sys

import klayout.lay as lay

build = os.environ["FLOW_BUILD"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# VIEW
# The routed GDS, the whole die in a tall picture.
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.load_layout(os.path.join(build, "6_final.gds"), True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()

# Only the routing metals are drawn, filled, so that wires and straps read at this scale.
colours = {"M2": 0x3050ff, "M3": 0x30c030, "M4": 0xff9020, "M5": 0xe03030, "M6": 0xc040c0, "M7": 0xe0e040}
props = view.begin_layers()
while not props.at_end():
    node = props.current().dup()
    words = node.name.split()
    metal = [name for name in colours if name in words]
    node.visible = "drawing" in words and bool(metal)
    if metal:
        node.fill_color = colours[metal[0]]
        node.frame_color = colours[metal[0]]
    node.dither_pattern = 0
    view.set_layer_properties(props, node)
    props.next()
view.zoom_fit()
output = sys.argv[1] if len(sys.argv) > 1 else os.path.join(build, "routed.png")
view.save_image(output, 600, 1180)
print("routed picture: " + output)
