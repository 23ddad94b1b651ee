# -----------------------------------------------------------------------------
# layout_picture.py: PNG of the final layout for the README
# -----------------------------------------------------------------------------

# Run as: klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd png=PNG [-rd width=800]

import sys

import klayout.db as db
import klayout.lay as lay

gds   = globals().get("gds")
png   = globals().get("png")
width = int(globals().get("width", "800"))
if not gds or not png:
    sys.exit("layout_picture.py: give -rd gds=FILE -rd png=FILE")

# -----------------------------------------------------------------------------
# Layers shown
# -----------------------------------------------------------------------------

# Metal 1 to 7 and the two supply layers, by their ASAP7 GDS numbers
shown = {
    "M1": (19, "#4a7ebb"),
    "M2": (20, "#d9534f"),
    "M3": (30, "#5cb85c"),
    "M4": (40, "#f0ad4e"),
    "M5": (50, "#9b59b6"),
    "M6": (60, "#1abc9c"),
    "M7": (70, "#e67e22"),
    "M8": (80, "#7f8c8d"),
    "M9": (90, "#34495e"),
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()
view.clear_layers()

for name, (number, colour) in shown.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.name = name
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 5
    view.insert_layer(view.end_layers(), props)

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

view.zoom_fit()
box = view.box()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"layout_picture.py: {png} ({width} x {height} pixels)")
