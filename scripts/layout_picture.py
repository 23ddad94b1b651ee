# -----------------------------------------------------------------------------
# layout_picture.py: PNG of a placed or routed layout for the README
# -----------------------------------------------------------------------------

# Run as: klayout -zz -r scripts/layout_picture.py -rd def=DEF -rd png=PNG [-rd width=900]

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file = globals().get("def")
png      = globals().get("png")
width    = int(globals().get("width", "900"))
if not def_file or not png:
    sys.exit("layout_picture.py: give -rd def=FILE -rd png=FILE")

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_files  = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
              "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
              "fakeregfile_64x64.lef"]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(lef_folder, name) for name in lef_files]
options.lefdef_config.produce_cell_outlines = False
options.lefdef_config.read_lef_with_def = False

# -----------------------------------------------------------------------------
# Layers shown: cell pins and rails, the macro pins and the supply straps
# -----------------------------------------------------------------------------

shown = [
    ("M1", 0x4a7ebb),
    ("M4", 0xd9534f),
    ("M8", 0xf0ad4e),
    ("M9", 0x5cb85c),
]

view  = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(def_file, options, True)
view.max_hier()
view.clear_layers()

# Flattened, so that no cell frame or name covers the shapes, and cut down to
# the layers shown
layout = view.cellview(index).layout()
layout.top_cell().flatten(True)
names = [name for name, _ in shown]
for layer in list(layout.layer_indexes()):
    if layout.get_info(layer).name not in names:
        layout.delete_layer(layer)
missing = [name for name in names if name not in [info.name for info in layout.layer_infos()]]
if missing:
    sys.exit(f"layout_picture.py: no layer {', '.join(missing)} in {def_file}")

view.add_missing_layers()
colours = dict(shown)
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    name = layout.get_info(props.layer_index()).name
    props.fill_color = colours[name]
    props.frame_color = colours[name]
    props.dither_pattern = 0
    node.next()

box = view.cellview(index).cell.dbbox()
view.zoom_box(box)
view.save_image(png, width, max(1, int(width * box.height() / box.width())))
print(f"layout_picture.py: {png}")
