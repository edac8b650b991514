# Draws a placed or routed DEF as a PNG, one colour per unit, macros in grey, spare cells on top
# Run as: klayout -zz -rd def_file=X.def -rd png=Y.png [-rd used=LIST] -r scripts/layout_picture.py
# LIST names the spares that an ECO has put in use, one a line; they are drawn in their own colour.
import os
import sys
import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
if not os.path.isfile(def_file):
    sys.exit("layout picture: %s is missing" % def_file)

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.produce_inst_names = True
config.inst_property_name = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (999/0)"
config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef",
)]
source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()

# Cell sizes from the LEF files, since the cells themselves are read empty
sizes = {}
for lef in config.lef_files:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# Units by instance name prefix, first match wins
units = [
    ("macros", "u_macro", 0x909090),
    ("encoder A", "u_rs_encoder_pair/u_encoder_a", 0xd62728),
    ("encoder B", "u_rs_encoder_pair/u_encoder_b", 0xff7f0e),
    ("encoder pair", "u_rs_encoder_pair", 0xe377c2),
    ("word FIFO", "u_word_fifo", 0x2ca02c),
    ("frame builder", "u_frame_builder", 0x17becf),
    ("aligner and groups", "u_aligner", 0x1f77b4),
    ("lanes", "g_lane", 0x9467bd),
    ("clocks and resets", "u_clk_rst", 0x000000),
    ("APB", "u_csr_apb", 0x8c564b),
    ("other", "", 0xc0c0c0),
]

# A spare is a few sites wide, a pixel or two at this scale, so each one is
# drawn grown by this margin (um), framed in black and above the units.
spare_prefix = "spare_"
spare_colour = 0xffe000
spare_margin = 0.6
used_colour = 0xff00ff
used_names = set()
if "used" in globals() and used:
    used_names = {line.strip().replace("\\", "") for line in open(used) if line.strip()}

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
layers = [picture.layer(index + 1, 0) for index in range(len(units))]
spare_number = len(units) + 1
spare_layer = picture.layer(spare_number, 0)
used_number = spare_number + 1
used_layer = picture.layer(used_number, 0)
outline = picture.layer(100, 0)
canvas.shapes(outline).insert(top.bbox())

regions = [pya.Region() for unit in units]
spare_region = pya.Region()
used_region = pya.Region()
for instance in top.each_inst():
    name = instance.property(1) or ""
    if not name:
        continue
    name = name.replace("\\", "")
    master = instance.cell.name
    if master.startswith(("TAPCELL", "FILLER", "DECAP", "VIA")):
        continue
    if name.startswith(spare_prefix):
        width, height = sizes.get(master, (0.0, 0.0))
        box = pya.Box(0, 0, round(width / source.dbu), round(height / source.dbu)).transformed(instance.trans)
        margin = round(spare_margin / source.dbu)
        (used_region if name in used_names else spare_region).insert(box.enlarged(margin, margin))
        continue
    for index, (label, prefix, colour) in enumerate(units):
        if (prefix == "u_macro" and master.startswith("fakeregfile")) or \
                (prefix != "u_macro" and name.startswith(prefix)):
            width, height = sizes.get(master, (0.0, 0.0))
            box = pya.Box(0, 0, round(width / source.dbu), round(height / source.dbu))
            regions[index].insert(box.transformed(instance.trans))
            break

drawn = sum(region.count() for region in regions)
spares = spare_region.count() + used_region.count()
if used_region.count() != len(used_names):
    sys.exit("layout picture: %d of the %d spares in use were found" % (used_region.count(), len(used_names)))
for layer, region in zip(layers, regions):
    canvas.shapes(layer).insert(region.merged())
canvas.shapes(spare_layer).insert(spare_region.merged())
canvas.shapes(used_layer).insert(used_region.merged())
if drawn == 0:
    sys.exit("layout picture: no instance was drawn")
scratch = png + ".gds"
picture.write(scratch)
source._destroy()
picture._destroy()

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(scratch, False)
colours = {number + 1: colour for number, (label, prefix, colour) in enumerate(units)}
colours[spare_number] = spare_colour
colours[used_number] = used_colour
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if node.source_layer in colours:
        node.fill_color = colours[node.source_layer]
        node.frame_color = 0x000000 if node.source_layer >= spare_number else colours[node.source_layer]
        node.dither_pattern = 0
    else:
        node.frame_color = 0x000000
        node.fill_color = 0xffffff
    iterator.next()
view.max_hier()
view.zoom_fit()
view.save_image(png, 960, 640)
os.remove(scratch)
print("layout picture: wrote %s, %d instances, %d spares" % (png, drawn, spares))
