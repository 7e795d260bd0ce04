# Run as: klayout -b -r flow/picture.py -rd source=PLACED.def -rd lefs=A.lef,B.lef -rd out=PICTURE.png
import pya

# READ THE PLACED DEF
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE (201/0)"
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
placed = pya.Layout()
placed.read(source, options)
top = placed.top_cell()

# The reader keeps LEF macros as empty cells, so their sizes come from the LEF.
sizes = {}
for path in lefs.split(","):
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = pya.Box(0, 0, round(float(words[1]) / placed.dbu), round(float(words[3]) / placed.dbu))

# DRAWING LAYERS
picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("dnr")
layers = {}
for number, name in enumerate(["core", "logic", "flops", "buffers", "taps", "sram", "sensor", "keepout", "pins"]):
    layers[name] = picture.layer(number + 1, 0, name)

def kind(cell_name):
    if cell_name.startswith("fakeram"):
        return "sram"
    if cell_name == "thermal_sensor":
        return "sensor"
    if cell_name.startswith("TAPCELL"):
        return "taps"
    if cell_name.startswith(("SDF", "DFF", "ICG")):
        return "flops"
    if cell_name.startswith(("BUF", "TIE")):
        return "buffers"
    return "logic"

canvas.shapes(layers["core"]).insert(top.bbox())
for instance in top.each_inst():
    size = sizes.get(instance.cell.name)
    if size is not None:
        canvas.shapes(layers[kind(instance.cell.name)]).insert(size.transformed(instance.trans))
blockage = placed.find_layer(201, 0)
if blockage is not None:
    canvas.shapes(layers["keepout"]).insert(top.shapes(blockage))
for index in placed.layer_indexes():
    info = placed.get_info(index)
    if info.datatype == 2 and not info.name.startswith(("M8", "M9")):
        for shape in top.shapes(index).each():
            canvas.shapes(layers["pins"]).insert(shape.bbox().enlarged(600, 600))

# RENDERING
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().cell("dnr").cell_index(), index)
view.clear_layers()
styles = [
    ("core", 0xf4f4f4, 0x999999, 0),
    ("logic", 0x4f81bd, 0x4f81bd, 0),
    ("buffers", 0x9bbb59, 0x9bbb59, 0),
    ("flops", 0xf79646, 0xf79646, 0),
    ("taps", 0xbbbbbb, 0xbbbbbb, 0),
    ("sram", 0xd9d9d9, 0x404040, 0),
    ("keepout", 0xc0504d, 0xc0504d, 5),
    ("sensor", 0x8064a2, 0x3f3151, 0),
    ("pins", 0x000000, 0x000000, 0),
]
for name, fill, frame, dither in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{picture.get_info(layers[name]).layer}/0@{index + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.update_content()
view.max_hier()
box = picture.cell("dnr").bbox()
width = 800
view.save_image(out, width, int(width * box.height() / box.width()))
