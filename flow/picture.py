# Layout picture

import sys

import klayout.db as db
import klayout.lay as lay

data, picture = sys.argv[1], sys.argv[2]

colors = {
    "u_lane_0": "#2f6fb0", "u_lane_1": "#b04a2f", "u_lane_2": "#4f9fd0", "u_lane_3": "#d07a4f",
    "u_intake": "#3a9a4a", "u_noise": "#8ac06a", "u_sequencer": "#9a7ac0",
    "u_detector": "#c0a030", "u_regs": "#c06a9a", "u_axi_slave": "#e0b0d0",
    "u_reset_core": "#000000", "u_reset_axi": "#000000", "other": "#a0a0a0",
    "straps": "#606060", "wires": "#303030", "pins": "#000000", "outline": "#000000",
}

# Collect the boxes by layer
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}


def layer_of(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


with open(data) as stream:
    for line in stream:
        fields = line.split()
        kind = fields[0]
        x0, y0, x1, y1 = (int(value) for value in fields[-4:])
        if kind in ("die", "core"):
            layer = layer_of("outline")
            box = db.Box(x0, y0, x1, y1)
            top.shapes(layer).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1), db.Point(x0, y0)], 200))
            continue
        if kind == "cell":
            layer = layer_of(fields[1] if fields[1] in colors else "other")
        elif kind == "strap":
            layer = layer_of("straps")
        elif kind == "wire":
            layer = layer_of("wires")
        elif fields[1] in ("VDD", "VSS"):
            continue
        else:
            layer = layer_of("pins")
        top.shapes(layer).insert(db.Box(x0, y0, x1, y1))

# Add the signal wires of the chosen GDS layers, read from the final layout
if len(sys.argv) > 3:
    wires = db.Layout()
    wires.read(sys.argv[3])
    scale = wires.dbu / layout.dbu
    for spec in sys.argv[4:]:
        number, datatype = (int(value) for value in spec.split("/"))
        index = wires.find_layer(number, datatype)
        if index is None:
            sys.exit(f"picture: no layer {spec} in {sys.argv[3]}")
        region = db.Region(wires.top_cell().begin_shapes_rec(index))
        top.shapes(layer_of("wires")).insert(region.transformed(db.ICplxTrans(scale)))

# Colour each layer
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for name, layer in layers.items():
    properties = lay.LayerProperties()
    properties.source = f"{list(layers).index(name) + 1}/0"
    color = int(colors.get(name, "#a0a0a0")[1:], 16)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = {"straps": 5, "wires": 1}.get(name, 0)
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

# Save the whole die
width = 1800
box = top.dbbox()
height = max(200, int(width * box.height() / box.width()) + 20)
view.save_image(picture, width, height)
print(f"picture: wrote {picture} ({width} x {height})")
