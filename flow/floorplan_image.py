import os
import odb
import klayout.db as kdb
import klayout.lay as lay

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["FLOORPLAN_DB"])
block = database.getChip().getBlock()
die = block.getDieArea()
micron = block.getDbUnitsPerMicron()

# units in data-flow order, each with the top-level instance names that it owns
units = [
    ("stream corrector", "#4e79a7", ["u_stream"]),
    ("coefficient sets", "#a0cbe8", ["u_coef"]),
    ("reference capture", "#f28e2b", ["u_ref"]),
    ("bank crossbar", "#ffbe7d", ["u_xbar"]),
    ("observation capture", "#59a14f", ["u_obs"]),
    ("correlator", "#e15759", ["u_corr", "u_corr_gate"]),
    ("least squares", "#b07aa1", ["u_ls", "u_ls_gate"]),
    ("solver", "#76b7b2", ["u_solver", "u_solver_gate"]),
    ("update sequencer", "#edc948", ["u_calib"]),
    ("register file", "#ff9da7", ["u_regs"]),
    ("AXI4-Lite slave", "#9c755f", ["u_axi"]),
    ("clock controller, resets", "#6b6ecf", ["u_clock", "u_rst_core", "u_rst_core_aclk", "u_rst_axi", "u_rst_orx", "u_rst_orx_core"]),
]
top_level = ("buffers, scan, ties", "#c8c8c8")
clock_tree = ("clock trunk, clock pins", "#000000")
macro_fill = "#f2f2f2"

pin_units = [
    ("in_", "u_stream"),
    ("out_", "u_stream"),
    ("obs_", "u_obs"),
    ("s_axi_", "u_axi"),
    ("irq", "u_axi"),
    ("axi_aclk", "u_axi"),
    ("rst_", "u_clock"),
]
clock_pins = ("clk_f1", "clk_f2", "orx_clk")

layout = kdb.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell("floorplan")
layers = {}
styles = []


def add_layer(name, fill, frame, width=1):
    layers[name] = layout.layer(len(styles), 0)
    styles.append((layers[name], fill, frame, width))


def box(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def text(string, x, y, height, layer, centred=True):
    font = kdb.TextGenerator.default_generator()
    shapes = font.text(string, layout.dbu, height / font.dheight())
    bounds = shapes.bbox()
    dx = x - (bounds.center().x if centred else bounds.left)
    dy = y - bounds.center().y
    top.shapes(layer).insert(shapes.moved(dx, dy))


# standard cells by unit
owner = {}
for name, colour, prefixes in units:
    add_layer(name, colour, colour)
    for prefix in prefixes:
        owner[prefix] = name
add_layer(top_level[0], top_level[1], top_level[1])

clock_nets = set()
for net in block.getNets():
    if net.getSigType() == "CLOCK":
        clock_nets.add(net.getName())

macros = []
tree_cells = []
spare_clusters = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() == "BLOCK":
        macros.append(inst)
        continue
    if master.getType() != "CORE":
        continue
    if inst.getName().startswith("spare_"):
        cluster = "_".join(inst.getName().split("_")[:2])
        spare_clusters.setdefault(cluster, []).append(box(inst.getBBox()))
        continue
    unit = inst.getName().split("/")[0]
    if unit in owner:
        top.shapes(layers[owner[unit]]).insert(box(inst.getBBox()))
        continue
    drives_clock = any(iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getName() in clock_nets
                       for iterm in inst.getITerms())
    if drives_clock:
        tree_cells.append(inst)
    else:
        top.shapes(layers[top_level[0]]).insert(box(inst.getBBox()))

# spare clusters, drawn larger than they are so that they show
add_layer("spare cells", "#ff00ff", "#ff00ff")
grow = int(1.5 * micron)
for cells in spare_clusters.values():
    outline = cells[0]
    for cell in cells[1:]:
        outline = outline + cell
    top.shapes(layers["spare cells"]).insert(outline.enlarged(grow, grow))

# macros, outlined and labelled
add_layer("macro", macro_fill, "#000000", 2)
add_layer("macro label", "#000000", "#000000")
for inst in sorted(macros, key=lambda inst: inst.getName()):
    outline = box(inst.getBBox())
    top.shapes(layers["macro"]).insert(outline)
    index = inst.getName().split("/")[1].rsplit("_", 1)[1]
    kind = "bank" if "bank" in inst.getName() else "obs"
    label = f"{kind} {index}"
    height = min(3.0, 0.95 * outline.width() / micron / len(label) / 0.6 * 0.8)
    text(label, outline.center().x, outline.center().y, height, layers["macro label"])

# clock trunk: the nets routed with the non-default rule, and the tree's buffers
add_layer(clock_tree[0], clock_tree[1], clock_tree[1])
trunk = layers[clock_tree[0]]
for net in block.getNets():
    if net.getNonDefaultRule() is None or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            if not segment.shape.isVia():
                top.shapes(trunk).insert(box(segment.shape.getBox()))
for inst in tree_cells:
    top.shapes(trunk).insert(box(inst.getBBox()))

# signal pins as ticks outside the die, in their unit's colour
tick = int(4.0 * micron)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    if name in clock_pins:
        layer = clock_tree[0]
    else:
        layer = next((owner[unit] for prefix, unit in pin_units if name.startswith(prefix)), top_level[0])
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            pin = box(shape)
            width = max(int(0.4 * micron), min(pin.width(), pin.height()))
            if pin.bottom <= die.yMin():
                mark = kdb.Box(pin.center().x - width // 2, die.yMin() - tick, pin.center().x + width // 2, die.yMin())
            elif pin.top >= die.yMax():
                mark = kdb.Box(pin.center().x - width // 2, die.yMax(), pin.center().x + width // 2, die.yMax() + tick)
            elif pin.left <= die.xMin():
                mark = kdb.Box(die.xMin() - tick, pin.center().y - width // 2, die.xMin(), pin.center().y + width // 2)
            else:
                mark = kdb.Box(die.xMax(), pin.center().y - width // 2, die.xMax() + tick, pin.center().y + width // 2)
            top.shapes(layers[layer]).insert(mark)

add_layer("die", None, "#404040")
top.shapes(layers["die"]).insert(box(die))

# legend below the die
add_layer("legend text", "#000000", "#000000")
entries = [(name, name) for name, colour, prefixes in units]
entries += [(top_level[0], top_level[0]), (clock_tree[0], clock_tree[0]), ("spare cells", "spare cluster (enlarged)"),
            ("macro", "macro: bank 256x128, obs 128x64")]
columns = 4
swatch = int(4.0 * micron)
row_pitch = int(7.0 * micron)
column_pitch = (die.xMax() - die.xMin()) // columns
legend_top = die.yMin() - tick - int(6.0 * micron)
for position, (layer, label) in enumerate(entries):
    x = die.xMin() + (position % columns) * column_pitch
    y = legend_top - (position // columns) * row_pitch
    top.shapes(layers[layer]).insert(kdb.Box(x, y - swatch, x + swatch * 2, y))
    text(label, x + swatch * 2 + int(2.0 * micron), y - swatch // 2, 3.2, layers["legend text"], centred=False)
rows = (len(entries) + columns - 1) // columns
legend_bottom = legend_top - rows * row_pitch

# fixed picture box, so that the same database gives the same image
margin = tick + int(3.0 * micron)
view_box = kdb.DBox(die.xMin() - margin, legend_bottom, die.xMax() + margin, die.yMax() + margin).transformed(kdb.DCplxTrans(layout.dbu))
width = 1200
height = round(width * view_box.height() / view_box.width())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for layer, fill, frame, line in styles:
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    if fill is None:
        properties.dither_pattern = 1
        properties.fill_color = 0xffffff
    else:
        properties.dither_pattern = 0
        properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.save_image_with_options(os.environ["FLOORPLAN_PNG"], width, height, 0, 1, 0, view_box, False)
