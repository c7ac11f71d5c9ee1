import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the routed layout, or a window of it, with one colour per metal layer.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
parser.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7"])
parser.add_argument("--window", nargs=4, type=float, help="x0 y0 x1 y1 in um, the whole die if not given")
parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

colors = {
    "M2": "#1f77b4",
    "M3": "#2ca02c",
    "M4": "#ff7f0e",
    "M5": "#d62728",
    "M6": "#17becf",
    "M7": "#9467bd",
}

# LAYOUT
# The supply grid is left out, since its straps and rails would cover the signal wires.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = arguments.lef
lefdef.read_lef_with_def = False
lefdef.dbu = 0.001
lefdef.produce_cell_outlines = True
lefdef.produce_special_routing = False
lefdef.produce_fills = False
options.lefdef_config = lefdef
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

metal = {}
outline = None
for index in layout.layer_indexes():
    info = layout.get_info(index)
    names = set(info.name.split(";"))
    if "OUTLINE" in names:
        outline = info
    for name in arguments.layers:
        if name in names:
            metal[name] = info

die = top.dbbox()
if arguments.window:
    area = db.DBox(*arguments.window)
else:
    area = die

# LEGEND
# A white panel in the north-east corner holds one swatch per layer and a scale bar.
generator = db.TextGenerator.default_generator()
unit = area.width() / 120.0
panel_layer = layout.layer(200, 0)
label_layer = layout.layer(201, 0)
swatch_layers = {name: layout.layer(210 + number, 0) for number, name in enumerate(arguments.layers)}
scale_um = max(step for step in (1, 2, 5, 10, 20, 50, 100) if step <= area.width() / 5)

panel = db.DBox(area.right - 17 * unit, area.top - (len(arguments.layers) * 4 + 8) * unit, area.right, area.top)
top.shapes(panel_layer).insert(panel)
y = area.top - 3 * unit
for name in arguments.layers:
    top.shapes(swatch_layers[name]).insert(db.DBox(panel.left + unit, y - 1.2 * unit, panel.left + 5 * unit, y + 1.2 * unit))
    text = generator.text(name, layout.dbu, 2.4 * unit)
    text.move(round((panel.left + 7 * unit) / layout.dbu), round((y - 1.2 * unit) / layout.dbu))
    top.shapes(label_layer).insert(text)
    y -= 4 * unit
top.shapes(label_layer).insert(db.DBox(panel.left + unit, y - 0.3 * unit, panel.left + unit + scale_um, y + 0.3 * unit))
text = generator.text(f"{scale_um:g} UM", layout.dbu, 2.4 * unit)
text.move(round((panel.left + unit) / layout.dbu), round((y - 4.0 * unit) / layout.dbu))
top.shapes(label_layer).insert(text)

# DRAWING
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(info, fill, pattern=0, frame=None):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int((frame or fill)[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


# Later layers are drawn over earlier ones.
show(outline, "#f2f2f2", frame="#b0b0b0")
for name in arguments.layers:
    show(metal[name], colors[name])
show(layout.get_info(panel_layer), "#ffffff", frame="#000000")
for name in arguments.layers:
    show(layout.get_info(swatch_layers[name]), colors[name])
show(layout.get_info(label_layer), "#000000")

height = round(arguments.width * area.height() / area.width())
view.save_image_with_options(arguments.out, arguments.width, height, 0, 2, 0, area, False)
print(f"{arguments.out}: {arguments.width} x {height} px, {area}, layers {' '.join(arguments.layers)}")
