# Layout picture by unit

import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

platform = sys.argv[1]
def_file = sys.argv[2]
image_file = sys.argv[3]
macro = os.environ.get("MACRO", "fakeram7_256x32")

# Units by instance name, drawn in this order
UNITS = [
    ("window I", "#1f5fa8", lambda name: name.startswith("u_window_i/")),
    ("window Q", "#74a9dc", lambda name: name.startswith("u_window_q/")),
    ("lanes", "#3a9a3a", lambda name: name.startswith("g_lane[") and ".u_lane/" in name),
    ("NCO", "#f08a1c", lambda name: name.startswith("u_nco/")),
    ("phase generator", "#e8c547", lambda name: name.startswith("u_phase/")),
    ("loop filter", "#8a5cc2", lambda name: name.startswith("u_loop/")),
    ("detector", "#d23b3b", lambda name: name.startswith("u_ted/")),
    ("output", "#8c5a3c", lambda name: name.startswith("u_output/")),
    ("sleep control", "#e36fbf", lambda name: name.startswith("u_sleep/")),
    ("APB", "#19b5c8", lambda name: name.startswith("u_apb/")),
    ("clock tree", "#202020", lambda name: name.startswith(("clk", "clock_", "u_gate_", "u_clock_mux_"))
     or ".u_gate_lane/" in name),
    ("buffers, resets", "#a8a8a8", lambda name: True),
]
MACRO_COLOR = "#4a4a4a"
MACRO_BODY_COLOR = "#d4d4d4"
RESERVE_COLOR = "#ebe2c6"
PIN_COLOR = "#000000"
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def fail(message):
    print(f"LAYOUT PICTURE FAIL: {message}")
    sys.exit(1)


def color(text):
    return int(text[1:], 16)


# Read the DEF over the kit's LEF views
# Wires, vias and supply shapes are left out, so only the cells, macros, pins and the M7 reserve are drawn.
# The M7 reserve is drawn over the macros' bodies and under the standard cells.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
cell_lefs = [
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/{macro}.lef",
]
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + cell_lefs
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_fills = False
config.produce_obstructions = False
config.produce_cell_outlines = True
config.produce_blockages = True
config.produce_pins = True
config.instance_property_name = 1
options.warn_level = 0
print(f"reading {def_file}")
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# Take each master's size from its LEF
# The reader gives the masters no outline of their own, so each instance's box is its master's size placed by its transformation.
sizes = {}
for path in cell_lefs:
    with open(path) as lef:
        text = lef.read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+)\s.*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.M | re.S):
        sizes[name] = db.DBox(0, 0, float(width), float(height)).to_itype(source.dbu)
if macro not in sizes or len(sizes) < 100:
    fail(f"read the sizes of only {len(sizes)} masters from the LEFs")

# Take the macro's obstructions and signal pins from its own abstract
# Each macro is drawn as its LEF draws it: the obstruction over its body and its signal pins, each marked 1 um into the body, so that the picture shows which edge of each instance faces the logic. Supply pins are left out.
with open(f"{platform}/lef/{macro}.lef") as lef:
    macro_text = lef.read()
macro_body = re.search(rf"^MACRO\s+{re.escape(macro)}\s.*?^END\s+{re.escape(macro)}\s*$", macro_text, re.M | re.S)
if macro_body is None:
    fail(f"no MACRO {macro} in its LEF")
macro_body = macro_body.group(0)
obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", macro_body, re.M | re.S)
if obstruction is None:
    fail(f"the LEF of {macro} has no obstruction")
rect_pattern = re.compile(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;")
macro_obstruction = db.Region()
for rect in rect_pattern.findall(obstruction.group(1)):
    macro_obstruction.insert(db.DBox(*map(float, rect)).to_itype(source.dbu))
macro_obstruction.merge()
macro_size = sizes[macro]
macro_pins = db.Region()
mark = int(round(1.0 / source.dbu))
pin_count = 0
for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro_body, re.M | re.S):
    if re.search(r"USE\s+(POWER|GROUND)\s*;", body):
        continue
    pin_count += 1
    for rect in rect_pattern.findall(body):
        box = db.DBox(*map(float, rect)).to_itype(source.dbu)
        # Mark the pin from the edge that it touches, 1 um inwards
        if box.left <= macro_size.left:
            box = db.Box(box.left, box.bottom, box.left + mark, box.top)
        elif box.right >= macro_size.right:
            box = db.Box(box.right - mark, box.bottom, box.right, box.top)
        elif box.bottom <= macro_size.bottom:
            box = db.Box(box.left, box.bottom, box.right, box.bottom + mark)
        elif box.top >= macro_size.top:
            box = db.Box(box.left, box.top - mark, box.right, box.top)
        macro_pins.insert(box)
if pin_count < 10 or macro_obstruction.is_empty():
    fail(f"read {pin_count} signal pins and {macro_obstruction.count()} obstruction shapes from the LEF of {macro}")
print(f"{macro}: {pin_count} signal pins and the obstruction of its abstract")
outline_layer = source.find_layer(db.LayerInfo("OUTLINE"))
if outline_layer is None:
    fail("the DEF gave no cell outlines")

# Sort the instances by unit
regions = {name: db.Region() for name, _, _ in UNITS}
macros = db.Region()
macro_bodies = db.Region()
macro_pin_marks = db.Region()
counts = {name: 0 for name, _, _ in UNITS}
for instance in top.each_inst():
    master = instance.cell.name
    if master.startswith(PHYSICAL) or master not in sizes:
        continue
    box = sizes[master].transformed(instance.trans)
    if master.startswith("fakeram"):
        if master != macro:
            fail(f"an instance of {master}, where the level's macro is {macro}")
        macros.insert(box)
        macro_bodies.insert(macro_obstruction.transformed(instance.trans))
        macro_pin_marks.insert(macro_pins.transformed(instance.trans))
        continue
    name = str(instance.property(1) or "").replace("\\", "")
    if not name:
        fail(f"an instance of {master} has no name")
    for unit, _, test in UNITS:
        if test(name):
            regions[unit].insert(box)
            counts[unit] += 1
            break
print("cells by unit: " + ", ".join(f"{unit} {count}" for unit, count in counts.items()))
if macros.count() != 20:
    fail(f"found {macros.count()} macros, expected 20")
for unit in ("window I", "window Q", "lanes", "NCO", "detector", "APB"):
    if counts[unit] == 0:
        fail(f"no cell of {unit} found")

# Find the die, the M7 reserve and the pins
die_shapes = [shape.dbbox() for shape in top.shapes(outline_layer).each()]
if len(die_shapes) != 1:
    fail(f"expected one die outline, found {len(die_shapes)}")
die = die_shapes[0]
reserve = db.Region()
pins = db.Region()
for index in source.layer_indexes():
    info = source.get_info(index)
    if info.name == "M7.BLK":
        reserve.insert(top.begin_shapes_rec(index))
    elif info.name.endswith(".PIN"):
        pins.insert(top.begin_shapes_rec(index))
if reserve.is_empty():
    fail("the DEF has no M7 blockages")
if pins.is_empty():
    fail("the DEF has no pins")
print(f"die {die.width():.3f} x {die.height():.3f} um, {macros.count()} macros, "
      f"{reserve.count()} M7 reserve stripes, {pins.count()} pins")

# Build the picture's own layout
picture = db.Layout()
picture.dbu = source.dbu
cell = picture.create_cell(os.environ.get("LEVEL", "leeboard_tr"))
styles = []


def add_layer(name, fill, frame, dither, region=None, shapes=()):
    layer = picture.layer(len(styles) + 1, 0, name)
    if region is not None:
        cell.shapes(layer).insert(region)
    for shape in shapes:
        cell.shapes(layer).insert(shape)
    styles.append((layer, fill, frame, dither))
    return layer


add_layer("die", "#ffffff", "#000000", 1, shapes=[die.to_itype(picture.dbu)])
add_layer("macros", MACRO_BODY_COLOR, MACRO_BODY_COLOR, 0, region=macro_bodies)
add_layer("M7 reserve", RESERVE_COLOR, RESERVE_COLOR, 0, region=reserve)
for unit, fill, _ in UNITS:
    add_layer(unit, fill, fill, 0, region=regions[unit].merged())
add_layer("macro outlines", "#ffffff", MACRO_COLOR, 1, region=macros)
add_layer("macro pins", MACRO_COLOR, MACRO_COLOR, 0, region=macro_pin_marks)

# Mark each pin by a short tick outside the die edge
# Pins are a fraction of a pixel wide at this scale, so each one is drawn 2 um long and 0.3 um wide.
ticks = []
tick = int(2.0 / picture.dbu)
half = int(0.15 / picture.dbu)
die_box = die.to_itype(picture.dbu)
for pin in pins.each():
    box = pin.bbox()
    x = box.center().x
    y = box.center().y
    if box.bottom <= die_box.bottom:
        ticks.append(db.Box(x - half, die_box.bottom - tick, x + half, die_box.bottom))
    elif box.top >= die_box.top:
        ticks.append(db.Box(x - half, die_box.top, x + half, die_box.top + tick))
    elif box.left <= die_box.left:
        ticks.append(db.Box(die_box.left - tick, y - half, die_box.left, y + half))
    else:
        ticks.append(db.Box(die_box.right, y - half, die_box.right + tick, y + half))
add_layer("pins", PIN_COLOR, PIN_COLOR, 0, shapes=ticks)

# Add the legend beside the die
legend_x = die.right + 8.0
step = 7.0
entries = [(unit, fill, 0) for unit, fill, _ in UNITS]
entries += [("SRAM macros", MACRO_BODY_COLOR, 0), ("SRAM pins", MACRO_COLOR, 0), ("M7 reserve", RESERVE_COLOR, 0)]
top_y = die.top - 4.0
text_layer = picture.layer(100, 0, "legend text")
styles.append((text_layer, "#000000", "#000000", 0))
for number, (label, fill, hollow) in enumerate(entries):
    y = top_y - number * step
    key = db.DBox(legend_x, y - 2.0, legend_x + 5.0, y + 2.0).to_itype(picture.dbu)
    add_layer(f"key {label}", "#ffffff" if hollow else fill, fill, 1 if hollow else 0, shapes=[key])

    # Start the text inside its key, which hides the origin mark that the renderer puts at every text
    text = db.DText("   " + label, db.DTrans(db.DVector(legend_x + 1.0, y - 1.6)))
    text.size = 4.2
    cell.shapes(text_layer).insert(text.to_itype(picture.dbu))

# Draw and save
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "3")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.set_config("markers-visible", "false")
view.show_layout(picture, False)
view.max_hier()
properties = {}
for layer, fill, frame, dither in styles:
    properties[picture.get_info(layer).layer] = (fill, frame, dither)
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current().dup()
    layer = node.source_layer
    if layer in properties:
        fill, frame, dither = properties[layer]
        node.fill_color = color(fill)
        node.frame_color = color(frame)
        node.dither_pattern = dither
        node.width = 1
    view.set_layer_properties(iterator, node)
    iterator.next()
extent = db.DBox(die.left - 4.0, die.bottom - 4.0, legend_x + 64.0, die.top + 4.0)
width = 1200
height = int(round(width * extent.height() / extent.width()))
view.save_image_with_options(image_file, width, height, 0, 1, 0, extent, False)

# Name the generating command inside the PNG
with open(image_file, "rb") as handle:
    data = handle.read()
if data[:8] != b"\x89PNG\r\n\x1a\n":
    fail(f"{image_file} is not a PNG")
note = b"Comment\x00Generated by make layout-picture (scripts/layout_picture.py) from " + def_file.encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note) & 0xFFFFFFFF)
header_end = 8 + 4 + 4 + 13 + 4
with open(image_file, "wb") as handle:
    handle.write(data[:header_end] + chunk + data[header_end:])
size = len(data) + len(chunk)
print(f"wrote {image_file} ({width} x {height}, {size // 1024} kB)")
if size > 300 * 1024:
    fail(f"{image_file} is {size // 1024} kB, over 300 kB")
