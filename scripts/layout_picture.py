"""Layout picture of one level, drawn from its GDS."""

import os
import struct
import sys
import zlib

import pya

# Metal layers of the kit's GDS and their colours
METALS = {"M2": (20, 0x3b6fd4), "M3": (30, 0x2fa84f), "M4": (40, 0xe08a1e),
          "M5": (50, 0xd23c3c), "M6": (60, 0x8e44ad), "M7": (70, 0x17a2b8)}

# Shapes at least this wide are supply straps, left out of the picture
STRAP_WIDTH_UM = 0.1

# Supply nets, whose pins are left out
SUPPLY_NETS = ("VDD", "VSS")

# Cells that carry no logic
SKIPPED_CELLS = ("VIA", "FILLER", "DECAP", "TAPCELL")

# Read the settings
settings = {}
for name in ("PICTURE_GDS", "PICTURE_OUT", "PICTURE_WIDTH", "PICTURE_LAYERS"):
    if not os.environ.get(name):
        print(f"layout_picture: FAIL, set {name}", flush=True)
        sys.exit(1)
    settings[name] = os.environ[name]
block_names = os.environ.get("PICTURE_BLOCKS", "").split()
labels = [label.strip() for label in os.environ.get("PICTURE_LABELS", "").split(",") if label.strip()]
for name in settings["PICTURE_LAYERS"].split():
    if name not in METALS:
        print(f"layout_picture: FAIL, no colour for layer {name}", flush=True)
        sys.exit(1)

# Load the layout
layout = pya.Layout()
layout.read(settings["PICTURE_GDS"])
top = layout.top_cell()
die = top.bbox()

# Draw a window of the die alone where one is given, in um
window = os.environ.get("PICTURE_WINDOW", "").split()
if window:
    if len(window) != 4:
        print("layout_picture: FAIL, PICTURE_WINDOW takes x0 y0 x1 y1 in um", flush=True)
        sys.exit(1)
    die = pya.Box(*[round(float(value) / layout.dbu) for value in window])
width = int(settings["PICTURE_WIDTH"])
pixel = die.width() / width
print(f"layout_picture: {top.name}, {die.width() * layout.dbu:.3f} x {die.height() * layout.dbu:.3f} um, "
      f"{pixel * layout.dbu:.3f} um a pixel", flush=True)


# Find the signal pins of a cell, which the GDS holds on datatype 251
def signal_pins(cell):
    region = pya.Region()
    for number, _ in METALS.values():
        index = layout.find_layer(number, 251)
        if index is None:
            continue
        for shape in cell.shapes(index).each(pya.Shapes.SBoxes | pya.Shapes.SPolygons | pya.Shapes.SPaths):
            if shape.property(1) not in SUPPLY_NETS:
                region.insert(shape.polygon)
    return region


# Sort the instances into hardened blocks and the level's own cells
# The cells' outlines are widened by three pixels, merged and narrowed
# again, so that the rows of cells show as one area. The pins of the
# level and its blocks are widened by two pixels, so that they show.
blocks = []
cells = pya.Region()
pins = signal_pins(top)
for instance in top.each_inst():
    name = instance.cell.name
    if name in block_names:
        blocks.append(instance.bbox())
        pins.insert(signal_pins(instance.cell).transformed(instance.cplx_trans))
    elif not name.startswith(SKIPPED_CELLS):
        cells.insert(instance.bbox())
pins = pins.sized(round(2 * pixel))
cells = cells.sized(round(3 * pixel)).sized(-round(3 * pixel))
if block_names and not blocks:
    print(f"layout_picture: FAIL, no instance of {' '.join(block_names)} in {top.name}", flush=True)
    sys.exit(1)
print(f"layout_picture: {len(blocks)} blocks, {pins.count()} pin groups and {cells.count()} areas of cells",
      flush=True)

# Keep the level's own signal wires on each chosen layer
# Wires one pixel apart are joined, so that a bus shows as one band.
wires = {}
for name in settings["PICTURE_LAYERS"].split():
    number = METALS[name][0]
    index = layout.find_layer(number, 0)
    region = pya.Region()
    if index is not None:
        strap = STRAP_WIDTH_UM / layout.dbu
        for shape in top.shapes(index).each(pya.Shapes.SBoxes | pya.Shapes.SPolygons | pya.Shapes.SPaths):
            box = shape.bbox()
            if min(box.width(), box.height()) < strap:
                region.insert(shape.polygon)
    wires[name] = region.sized(round(pixel)).sized(-round(pixel))
    print(f"layout_picture: {name}, {region.count()} wire shapes", flush=True)

# Mark the wires that a change added to an earlier layout
# Shapes of the chosen layers that the earlier GDS lacks are drawn on top
# in black, so that a metal-only change shows against the release.
added = pya.Region()
if os.environ.get("PICTURE_BEFORE"):
    before = pya.Layout()
    before.read(os.environ["PICTURE_BEFORE"])
    for name in settings["PICTURE_LAYERS"].split():
        after_index = layout.find_layer(METALS[name][0], 0)
        before_index = before.find_layer(METALS[name][0], 0)
        if after_index is None:
            continue
        now = pya.Region(top.begin_shapes_rec(after_index)) & pya.Region(die)
        then = pya.Region()
        if before_index is not None:
            then = pya.Region(before.top_cell().begin_shapes_rec(before_index)) & pya.Region(die)
        added += now - then
    print(f"layout_picture: {added.count()} shapes added since {os.path.basename(os.environ['PICTURE_BEFORE'])}",
          flush=True)

# Build the picture's own layout
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
canvas.shapes(picture.layer(1, 0)).insert(die)
for box in blocks:
    canvas.shapes(picture.layer(2, 0)).insert(box)
canvas.shapes(picture.layer(3, 0)).insert(cells)
canvas.shapes(picture.layer(4, 0)).insert(pins)
for position, name in enumerate(wires):
    canvas.shapes(picture.layer(10 + position, 0)).insert(wires[name])
canvas.shapes(picture.layer(8, 0)).insert(added)

# Label the blocks in rows from the top, left to right
rows = sorted(blocks, key=lambda box: (-box.center().y, box.center().x))
for box, label in zip(rows, labels):
    text = pya.Text(label, pya.Trans(box.center()))
    text.halign = pya.Text.HAlignCenter
    text.valign = pya.Text.VAlignCenter
    canvas.shapes(picture.layer(9, 0)).insert(text)

# Draw the die, the blocks, the cells, the pins and the wires
# The wires are hatched so that the blocks and cells below them show.
view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-color", "#1c2b4a")
view.set_config("text-font", "0")
view.set_config("default-text-size", str(0.06 * die.height() * layout.dbu))
view.set_config("grid-visible", "false")
view.clear_layers()


def show(source, fill, frame, pattern=0, width=1):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.transparent = False
    node.width = width
    view.insert_layer(view.end_layers(), node)


show("1/0@1", 0xf4f4f4, 0x404040)
show("2/0@1", 0xc9d7ee, 0x1f3f7a, width=2)
show("3/0@1", 0xb4b4b4, 0xb4b4b4)
show("4/0@1", 0x1f3f7a, 0x1f3f7a)
for position, name in enumerate(wires):
    colour = METALS[name][1]
    show(f"{10 + position}/0@1", colour, colour, pattern=5)
show("8/0@1", 0x000000, 0x000000, width=2)
show("9/0@1", 0x1c2b4a, 0x1c2b4a)

# Save the picture at the die's aspect ratio
height = max(1, round(width * die.height() / die.width()))
view.zoom_box(die.to_dtype(picture.dbu))
view.save_image(settings["PICTURE_OUT"], width, height)

# Name the generator in the picture's first text chunk
with open(settings["PICTURE_OUT"], "rb") as file:
    data = file.read()
text = b"Comment\0Generated by scripts/layout_picture.py from " + os.path.basename(settings["PICTURE_GDS"]).encode()
chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
with open(settings["PICTURE_OUT"], "wb") as file:
    file.write(data[:33] + chunk + data[33:])
print(f"layout_picture: wrote {settings['PICTURE_OUT']}, {width} x {height} pixels", flush=True)
