import os
import re

import pya

# INPUTS
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
def_path = os.environ["SLICE_DEF"]
image_path = os.environ["SLICE_PICTURE"]
notch_side = float(os.environ["SLICE_NOTCH"])

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(kit, "asap7_tech_1x_201209.lef")] + [
    os.path.join(kit, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "R", "SL")
] + [os.path.join(kit, "fakeregfile_128x64.lef")]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.instance_property_name = 1
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# GROUPS
# Each group is drawn on its own layer, in the order listed, with its colour.
groups = [
    ("outline", 0x303030),
    ("notch", 0x8a8a8a),
    ("taps", 0x5a5a5a),
    ("lanes", 0x2f8fd8),
    ("capture control", 0xf2c12e),
    ("compactor", 0xd8452f),
    ("group FIFO", 0x3fae5a),
    ("BIST", 0xa05fd0),
    ("port buffers", 0xffffff),
    ("other", 0xe07fb0),
    ("macros", 0xc8c8a0),
    ("pins", 0xffffff),
]


def group_of(name, master):
    if master.startswith("fakeregfile"):
        return "macros"
    if master.startswith("TAPCELL"):
        return "taps"
    if name.startswith("g_lane"):
        return "lanes"
    for prefix, group in (("u_beat_control/", "capture control"), ("u_compactor/", "compactor"),
                          ("u_group_fifo/", "group FIFO"), ("u_bist/", "BIST")):
        if name.startswith(prefix):
            return group
    if re.match(r"^(input|output)\d+$", name):
        return "port buffers"
    return "other"


picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("slice")
layers = {}
for index, (group, _) in enumerate(groups):
    layers[group] = picture.layer(index + 1, 0)

die = top.bbox()
canvas.shapes(layers["outline"]).insert(die)
notch = pya.Box(0, 0, int(round(notch_side / layout.dbu)), int(round(notch_side / layout.dbu)))
canvas.shapes(layers["notch"]).insert(notch)

for instance in top.each_inst():
    name = instance.property(1)
    master = layout.cell(instance.cell_index).name
    if name is None:
        continue
    canvas.shapes(layers[group_of(name, master)]).insert(instance.bbox())

# Signal pins are too small to see, so each is drawn as a 0.8 um square.
mark = int(round(0.4 / layout.dbu))
for layer_index in layout.layer_indexes():
    if layout.get_info(layer_index).name not in ("M3.PIN", "M4.PIN", "M5.PIN", "M6.PIN"):
        continue
    for shape in top.shapes(layer_index).each():
        box = shape.bbox()
        if box.width() < 2 * mark and box.height() < 2 * mark:
            centre = box.center()
            canvas.shapes(layers["pins"]).insert(
                pya.Box(centre.x - mark, centre.y - mark, centre.x + mark, centre.y + mark))

# RENDERING
scratch = os.path.splitext(image_path)[0] + ".oas"
picture.write(scratch)
view = pya.LayoutView()
view.load_layout(scratch, True)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.clear_layers()
for index, (group, colour) in enumerate(groups):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % (index + 1)
    node.name = group
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image_path, 900, 900)
os.remove(scratch)
