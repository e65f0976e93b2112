# =============================================================================
# layout_image.py : PNG picture of a placed DEF
# =============================================================================

import os
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# LEF views
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for flavour in ("L", "SL", "R"):
    lefs.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
for macro in ("fakeregfile_64x64", "fakeram_256x128", "fakeram7_2048x39", "fakeram7_256x32"):
    lefs.append(os.path.join(platform, "lef", f"{macro}.lef"))

options = db.LoadLayoutOptions()
config = db.LEFDEFReaderConfiguration()
config.lef_files = lefs
config.produce_cell_outlines = True
config.instance_property_name = 1
options.lefdef_config = config
placed = db.Layout()
placed.read(definition, options)
top = placed.top_cell()

# Units by colour, macros and the die outline apart
units = ["u_gfp_encap", "u_just_eng", "u_client_buf", "u_cal_sched", "u_egr_asm",
         "u_ing_link", "u_ing_fifo", "u_egr_fifo", "u_egr_link", "u_core_ctrl"]
colours = [0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4,
           0x42d4f4, 0xf032e6, 0xbfef45, 0x469990, 0x9a6324]
picture_layout = db.Layout()
picture_layout.dbu = placed.dbu
cell = picture_layout.create_cell(top.name)
layer_of = {unit: picture_layout.layer(index + 1, 0) for index, unit in enumerate(units)}
other_layer = picture_layout.layer(50, 0)
macro_layer = picture_layout.layer(60, 0)
die_layer = picture_layout.layer(70, 0)

# The abstracts carry no outline here, so a macro's box comes from its LEF
# size and a standard cell is marked by a square of one row height at its
# origin. Supply vias are left out.
cell_mark = round(0.27 / placed.dbu)
macro_sizes = {"fakeregfile_64x64": (8.36, 28.0), "fakeram_256x128": (16.72, 84.0),
               "fakeram7_2048x39": (20.33, 166.6), "fakeram7_256x32": (8.36, 42.0)}
for instance in top.each_inst():
    master = instance.cell.name
    if master in macro_sizes:
        width, height = (round(size / placed.dbu) for size in macro_sizes[master])
        cell.shapes(macro_layer).insert(db.Box(0, 0, width, height).transformed(instance.trans))
    elif "_ASAP7_75t_" in master and not master.startswith("TAPCELL"):
        unit = str(instance.property(1) or "").split("/")[0]
        corner = instance.trans.disp
        cell.shapes(layer_of.get(unit, other_layer)).insert(db.Box(corner.x, corner.y, corner.x + cell_mark, corner.y + cell_mark))
cell.shapes(die_layer).insert(placed.top_cell().dbbox().to_itype(placed.dbu))

handle, scratch = tempfile.mkstemp(suffix=".gds")
os.close(handle)
picture_layout.write(scratch)

# Picture of the whole die
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(scratch, False)
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    number = node.source_layer
    if number == 60:
        node.fill_color, node.frame_color, node.dither_pattern = 0x808080, 0x404040, 0
    elif number == 70:
        node.frame_color, node.dither_pattern = 0x000000, 1
    elif number == 50:
        node.fill_color, node.frame_color, node.dither_pattern = 0xc0c0c0, 0xc0c0c0, 0
    else:
        node.fill_color = node.frame_color = colours[number - 1]
        node.dither_pattern = 0
    view.set_layer_properties(layers, node)
    layers.next()
view.zoom_fit()
view.save_image(picture, 600, 2300)
os.remove(scratch)
print(f"layout_image: {picture}")
