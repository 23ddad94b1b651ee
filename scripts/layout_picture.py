# -----------------------------------------------------------------------------
# layout_picture.py: PNG of the final layout for the README
# -----------------------------------------------------------------------------

# Run as: klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd png=PNG
#           -rd lef="LEF ..." [-rd width=1200]

import re
import sys

import klayout.db as db
import klayout.lay as lay

# klayout ends with status 0 on sys.exit with a message, so the message is printed
# and the status given apart
def fail(message):
    print(f"layout_picture.py: {message}", file=sys.stderr)
    sys.exit(1)


gds   = globals().get("gds")
png   = globals().get("png")
lefs  = globals().get("lef", "").split()
width = int(globals().get("width", "1200"))
if not gds or not png:
    fail("give -rd gds=FILE -rd png=FILE")

# -----------------------------------------------------------------------------
# Kit layers and cell names
# -----------------------------------------------------------------------------

BOUNDARY   = (100, 0)
DIE        = (235, 0)
STRAPS     = {"M8": (80, 0), "M9": (90, 0)}
PIN_LAYERS = [(40, 251), (50, 251)]
SPACERS    = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLOPS      = re.compile(r"^(SDF|DFF|ICG)")

# Pins are a few tens of nm, so each is drawn reaching this far into the die
PIN_REACH_UM = 1.6

# -----------------------------------------------------------------------------
# Colours, drawn in this order
# -----------------------------------------------------------------------------

STYLE = [
    # name      fill      frame     dither
    ("spacers", 0xe4e7eb, 0xe4e7eb, 0),
    ("logic",   0x7fa7d1, 0x7fa7d1, 0),
    ("flops",   0x2f5d8c, 0x2f5d8c, 0),
    ("macros",  0x4d4d4d, 0xffffff, 0),
    ("M8",      0xe08a1e, 0xe08a1e, 2),
    ("M9",      0x3f9a4a, 0x3f9a4a, 2),
    ("pins",    0xd62728, 0xd62728, 0),
    ("die",     0x000000, 0x000000, 1),
]

# -----------------------------------------------------------------------------
# Macro sizes
# -----------------------------------------------------------------------------

# Macros with only an abstract are empty cells in the GDS, so their outline is
# taken from the LEF
sizes = {}
for path in lefs:
    with open(path) as lef:
        text = lef.read()
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))

# -----------------------------------------------------------------------------
# Shapes of the picture
# -----------------------------------------------------------------------------

source = db.Layout()
source.read(gds)
top = source.top_cell()
dbu = source.dbu

boundary = source.find_layer(*BOUNDARY)
if boundary is None:
    fail(f"no cell boundaries ({BOUNDARY[0]}/{BOUNDARY[1]}) in {gds}")

regions = {name: db.Region() for name, *_ in STYLE}
kinds = {}
for index in top.each_child_cell():
    cell = source.cell(index)
    if cell.name.startswith("VIA"):
        continue
    if cell.bbox().empty() and cell.name not in sizes:
        fail(f"{cell.name} is empty in {gds} and has no LEF")
    if cell.name in sizes:
        kinds[index] = "macros"
    elif SPACERS.match(cell.name):
        kinds[index] = "spacers"
    elif FLOPS.match(cell.name):
        kinds[index] = "flops"
    else:
        kinds[index] = "logic"

for instance in top.each_inst():
    kind = kinds.get(instance.cell_index)
    if kind is None:
        continue
    if kind == "macros":
        width_um, height_um = sizes[instance.cell.name]
        outline = db.Box(0, 0, int(round(width_um / dbu)), int(round(height_um / dbu)))
        regions[kind].insert(outline.transformed(instance.cplx_trans))
    else:
        regions[kind].insert(instance.bbox_per_layer(boundary))

for name, layer in STRAPS.items():
    index = source.find_layer(*layer)
    if index is None or top.shapes(index).is_empty():
        fail(f"no {name} straps in {gds}")
    regions[name].insert(top.shapes(index))

die = source.find_layer(*DIE)
die_box = top.bbox() if die is None or top.shapes(die).is_empty() else top.bbox_per_layer(die)
regions["die"].insert(die_box)

reach = int(round(PIN_REACH_UM / dbu))
for layer in PIN_LAYERS:
    index = source.find_layer(*layer)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        box = shape.bbox()
        if box.bottom <= die_box.bottom:
            box = db.Box(box.left, box.bottom, box.right, box.bottom + reach)
        elif box.top >= die_box.top:
            box = db.Box(box.left, box.top - reach, box.right, box.top)
        elif box.left <= die_box.left:
            box = db.Box(box.left, box.bottom, box.left + reach, box.top)
        elif box.right >= die_box.right:
            box = db.Box(box.right - reach, box.bottom, box.right, box.top)
        regions["pins"].insert(box)
if regions["pins"].is_empty():
    fail(f"no signal pins in {gds}")

picture = db.Layout()
picture.dbu = dbu
cell = picture.create_cell(top.name)
for number, (name, *_) in enumerate(STYLE):
    layer = picture.layer(number + 1, 0, name)
    # Abutted macros stay apart, so that each shows its own frame
    shapes = regions[name] if name in ("macros", "die") else regions[name].merged()
    cell.shapes(layer).insert(shapes)

# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()

for number, (name, fill, frame, dither) in enumerate(STYLE):
    properties = lay.LayerProperties()
    properties.source = f"{number + 1}/0@1"
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = 2 if name in ("macros", "die") else 0
    view.insert_layer(view.end_layers(), properties)

box = die_box.to_dtype(dbu).enlarged(1.0, 1.0)
view.zoom_box(box)
view.save_image(png, width, max(1, int(width * box.height() / box.width())))
print(f"layout_picture.py: {png}")
