# ============================================================================
# eco1_image.py : KLayout pictures of the ECO 1 gates in the layout
# ============================================================================

import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, name) for name in sorted(os.listdir(platform))
        if name.startswith("asap7sc7p5t_28_") or name.startswith("fake")]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")] + lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
options.lefdef_config = config

# Gate boxes in um, one a line: name master x1 y1 x2 y2
boxes = []
with open(cells_file) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 6:
            boxes.append([float(value) for value in fields[2:]])
if not boxes:
    raise SystemExit(f"FAIL: no gates in {cells_file}")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

layout = view.active_cellview().layout()
top = view.active_cellview().cell
macro_layer = layout.layer(pya.LayerInfo(1000, 0, "MACRO"))
gate_layer = layout.layer(pya.LayerInfo(1001, 0, "ECO1"))
for cell in layout.each_cell():
    if cell.name.startswith("fake"):
        cell.shapes(macro_layer).insert(cell.bbox())
for x1, y1, x2, y2 in boxes:
    top.shapes(gate_layer).insert(pya.DBox(x1, y1, x2, y2))
view.add_missing_layers()

# Cell outlines, macros and the new gates; M2 and M3 wires in the close view
style = {"OUTLINE": (0xb0b8c8, 1), "MACRO": (0x3050a0, 2), "ECO1": (0xe02020, 0)}
wires = {"M2": 0x60a060, "M3": 0xa070c0}
for layer in view.each_layer():
    name = layout.get_info(layer.layer_index()).name
    if name in style:
        colour, pattern = style[name]
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = pattern
        layer.visible = True
    elif name in wires:
        layer.fill_color = wires[name]
        layer.frame_color = wires[name]
        layer.dither_pattern = 1
        layer.visible = False
    else:
        layer.visible = False

view.zoom_fit()
view.save_image(die_image, 1000, 1300)

# The changed region, with M2 and M3
for layer in view.each_layer():
    if layout.get_info(layer.layer_index()).name in wires:
        layer.visible = True
left = min(box[0] for box in boxes) - 3
bottom = min(box[1] for box in boxes) - 3
right = max(box[2] for box in boxes) + 3
top_edge = max(box[3] for box in boxes) + 3
view.zoom_box(pya.DBox(left, bottom, right, top_edge))
view.save_image(region_image, 1400, 1400)
