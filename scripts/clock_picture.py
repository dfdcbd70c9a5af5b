# clk_dsp tree picture

import re
import sys

import klayout.db as db
import klayout.lay as lay

platform = sys.argv[1]
def_file = sys.argv[2]
image_file = sys.argv[3]

LEVELS = ["trunk", "gates", "drivers", "leaves"]
WIRE_COLOURS = {"trunk": 0xd62728, "gates": 0xff7f0e, "drivers": 0x2ca02c, "leaves": 0x7fa9d6}
CELL_COLOURS = {"trunk": 0x8b0000, "gates": 0xb35900, "drivers": 0x006400, "leaves": 0x1f4e8c}
WIRE_WIDTHS = {"trunk": 3, "gates": 3, "drivers": 2, "leaves": 1}
OUTPUT_PINS = {"Y", "GCLK"}
PASSING_CELLS = re.compile(r"(BUF|INV|CKINV|ICG)\w*_ASAP7_")


def plain(name):
    return name.replace("\\", "")


# Read the cell sizes from the LEF views
lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeram7_256x32.lef",
]
sizes = {}
for lef_file in lef_files[1:]:
    with open(lef_file) as handle:
        text = handle.read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))

# Read the instances and the net connections from the DEF
# Only the connection lists are kept, since the routing is taken from KLayout below.
print(f"reading the connections of {def_file}")
masters = {}
boxes = {}
connections = {}
section = None
net = None
in_routing = False
units = None
pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
placement = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
with open(def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
            continue
        if line.startswith(("COMPONENTS", "NETS")):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS":
            fields = line.split()
            if len(fields) > 2 and fields[0] == "-":
                name = plain(fields[1])
                masters[name] = fields[2]
                where = placement.search(line)
                if where is None or fields[2] not in sizes or units is None:
                    sys.exit(f"cannot place {name} ({fields[2]}) from {def_file}")
                width, height = (round(value * units) for value in sizes[fields[2]])
                if where.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(where.group(1)), int(where.group(2))
                boxes[name] = db.Box(x, y, x + width, y + height)
        elif section == "NETS":
            stripped = line.lstrip()
            if stripped.startswith("- "):
                net = plain(stripped.split()[1])
                connections[net] = []
                in_routing = False
                stripped = stripped[2 + len(stripped.split()[1]):]
            if net is None or in_routing:
                continue
            text, plus, _ = stripped.partition("+")
            for instance, pin in pair.findall(text):
                connections[net].append((plain(instance), pin))
            if plus:
                in_routing = True
if not masters or not connections:
    sys.exit(f"no components or nets in {def_file}")
print(f"{len(masters)} instances, {len(connections)} nets")

# Find the net that each cell drives
output_net = {}
for name, pins in connections.items():
    for instance, pin in pins:
        if pin in OUTPUT_PINS and instance != "PIN":
            output_net[instance] = name


# Name the level of a clock cell from the cell that drives it
def cell_level(instance, level_above):
    if PASSING_CELLS.match(masters[instance]).group(1) == "ICG":
        return "gates"
    if instance.startswith(("clock_always_on_", "clock_pad_")):
        return "gates"
    if instance.startswith("clock_leaf_driver_"):
        return "drivers"
    if level_above in ("drivers", "leaves"):
        return "leaves"
    return level_above


# Walk the clk_dsp network from the port
# The scan clock mux passes clk_dsp in the func mode, so it is walked like a buffer.
net_levels = {"clk_dsp": "trunk"}
cell_levels = {}
sinks = 0
queue = ["clk_dsp"]
while queue:
    name = queue.pop()
    for instance, pin in connections.get(name, []):
        if instance == "PIN" or pin in OUTPUT_PINS or instance in cell_levels:
            continue
        master = masters.get(instance)
        if master is None:
            sys.exit(f"net {name} reaches {instance}, which is not in COMPONENTS")
        if not (PASSING_CELLS.match(master) or instance.startswith("u_clock_mux_dsp/")):
            sinks += 1
            continue
        level = "trunk" if instance.startswith("u_clock_mux_dsp/") else cell_level(instance, net_levels[name])
        cell_levels[instance] = level
        if instance in output_net:
            net_levels[output_net[instance]] = level
            queue.append(output_net[instance])
counts = {level: sum(1 for value in cell_levels.values() if value == level) for level in LEVELS}
print(f"clk_dsp reaches {sinks} sink pins through " + ", ".join(f"{counts[level]} {level} cells" for level in LEVELS))
if sinks == 0 or any(counts[level] == 0 for level in LEVELS):
    sys.exit("the clk_dsp tree lacks a level, so the picture would be wrong")

# Read the layout with net and instance names
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lef_files
config.net_property_name = "net"
print(f"reading the layout of {def_file}")
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()
die = top.bbox()

# Collect the picture's shapes
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("clock_tree")
layers = {"die": picture.layer(1, 0), "core": picture.layer(2, 0), "macros": picture.layer(3, 0), "signals": picture.layer(4, 0),
          "frame": picture.layer(5, 0)}
for index, level in enumerate(LEVELS):
    layers[f"{level} wires"] = picture.layer(10 + index, 0)
    layers[f"{level} cells"] = picture.layer(20 + index, 0)
canvas.shapes(layers["die"]).insert(die)

if abs(source.dbu * units - 1) > 1e-9:
    sys.exit(f"the layout's unit {source.dbu} um differs from the DEF's 1/{units} um")
core = db.Region()
for name, box in boxes.items():
    if masters[name].startswith("fakeram"):
        canvas.shapes(layers["macros"]).insert(box)
        continue
    core.insert(box)
    level = cell_levels.get(name)
    if level:
        canvas.shapes(layers[f"{level} cells"]).insert(box)
canvas.shapes(layers["core"]).insert(core.merged())

wire_counts = dict.fromkeys(LEVELS, 0)
for metal in ("M2", "M3", "M4", "M5", "M6", "M7"):
    index = source.find_layer(metal)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        level = net_levels.get(shape.property("net"))
        if level:
            canvas.shapes(layers[f"{level} wires"]).insert(shape)
            wire_counts[level] += 1
        elif metal in ("M4", "M5", "M6") and shape.property("net") not in ("VDD", "VSS"):
            canvas.shapes(layers["signals"]).insert(shape)
print("clock wire segments: " + ", ".join(f"{wire_counts[level]} {level}" for level in LEVELS))
if any(wire_counts[level] == 0 for level in LEVELS):
    sys.exit("a clock level has no routed wire in the DEF")
placed = [canvas.shapes(layers[f"{level} cells"]).size() for level in LEVELS]
if sum(placed) != len(cell_levels):
    sys.exit(f"found {sum(placed)} of {len(cell_levels)} clock cells in the layout")


# Repeat the gate cluster enlarged to the right of the block
window = db.Box()
for name, level in cell_levels.items():
    if level == "gates":
        window += boxes[name]
window = window.enlarged(4000, 4000)
magnification = 0.9 * min(die.height() / window.height(), die.width() / window.width())
inset = db.ICplxTrans(magnification, 0, False, 0, 0)
placed_window = inset * window
inset = db.ICplxTrans(db.Trans(die.right + die.width() // 20 - placed_window.left, die.center().y - placed_window.center().y)) * inset
for name, layer in layers.items():
    if name in ("die", "frame"):
        continue
    clipped = db.Region(canvas.shapes(layer)) & db.Region(window)
    canvas.shapes(layer).insert(clipped.transformed(inset))
canvas.shapes(layers["frame"]).insert(window)
canvas.shapes(layers["frame"]).insert((inset * window))
print(f"gate cluster window {window.to_dtype(picture.dbu)} um, enlarged {magnification:.1f} times")


# Draw one layer
def add_layer(view, name, layer, colour, fill=True, width=1, dither=0):
    node = lay.LayerPropertiesNode()
    node.name = name
    node.source = f"{picture.get_info(layer).layer}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither if fill else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)


# Draw the dimmed block, then the clock levels from the leaves up
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
add_layer(view, "core", layers["core"], 0xf0f0f0)
add_layer(view, "signals", layers["signals"], 0xe2e2e2, fill=False)
add_layer(view, "macros", layers["macros"], 0xd0d0d0)
add_layer(view, "die", layers["die"], 0x909090, fill=False)
add_layer(view, "frame", layers["frame"], 0x404040, fill=False, width=2)
for level in reversed(LEVELS):
    add_layer(view, f"{level} wires", layers[f"{level} wires"], WIRE_COLOURS[level], width=WIRE_WIDTHS[level])
for level in reversed(LEVELS):
    add_layer(view, f"{level} cells", layers[f"{level} cells"], CELL_COLOURS[level], width=2)
view.max_hier()
extent = canvas.bbox().to_dtype(picture.dbu).enlarged(1.0, 1.0)
view.zoom_box(extent)
height = 620
view.save_image(image_file, round(height * extent.width() / extent.height()), height)
print(f"wrote {image_file}")
