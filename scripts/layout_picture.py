# Layout picture of a placed or routed block, coloured by unit
#
# Usage: klayout -zz -r scripts/layout_picture.py -rd boxes=BOXES.tsv -rd png=OUT.png [-rd width=800]
# The boxes come from scripts/layout_boxes.tcl.

import re
import pya

width = int(globals().get("width", "800"))

# Units and their colours, first match wins
units = [
    (r"^u_channel_\d", 0x7f7f7f),
    (r"u_replay_bank", 0xd62728),
    (r"u_read_order", 0x1f77b4),
    (r"u_sched_port", 0x2ca02c),
    (r"g_lane\\?\[\d\\?\]", None),
    (r"u_deskew", 0xff7f0e),
    (r"u_checker", 0x9467bd),
    (r"u_tracker", 0x8c564b),
    (r"u_framer", 0xe377c2),
    (r"u_tx_fifo", 0x17becf),
    (r"u_ring", 0xbcbd22),
]
lane_colours = [0x1f77b4, 0xaec7e8, 0x2ca02c, 0x98df8a, 0xd62728, 0xff9896, 0x9467bd, 0xc5b0d5]
other_colour = 0xc7c7c7
macro_colour = 0x404040

def colour_of(kind, name):
    if kind == "macro" and not name.startswith("u_channel_"):
        return macro_colour
    for pattern, colour in units:
        found = re.search(pattern, name)
        if not found:
            continue
        if colour is None:
            lane = int(re.search(r"g_lane\\?\[(\d)", name).group(1))
            return lane_colours[lane]
        return colour
    return other_colour

# Build one layer per colour
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
die = None
with open(boxes) as stream:
    for line in stream:
        kind, name, x0, y0, x1, y1 = line.rstrip("\n").split("\t")
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "die":
            die = box
            colour = 0x000000
        else:
            colour = colour_of(kind, name)
        if colour not in layers:
            layers[colour] = layout.layer(len(layers) + 1, 0)
        top.shapes(layers[colour]).insert(box)

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for colour, layer in sorted(layers.items(), key=lambda item: item[1]):
    node = pya.LayerPropertiesNode()
    node.source = f"{layer + 1}/0"
    node.source_layer = layer + 1
    node.source_datatype = 0
    node.fill_color = colour
    node.frame_color = colour if colour != 0 else 0x000000
    node.dither_pattern = 1 if colour == 0 else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(die.enlarged(1, 1))
height = max(int(width * die.height() / die.width()), 50)
print(f"layout_picture: writing {png} ({width} x {height})")
view.save_image(png, width, height)
