# Layout picture from a DEF

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

arguments = [argument for argument in sys.argv[1:] if argument != "--wires"]
wires_only = "--wires" in sys.argv[1:]
if len(arguments) != 2:
    sys.exit("usage: layout_picture.py [--wires] DESIGN.def OUT.png")
def_path, png_path = arguments
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# read the DEF with the technology, cell and macro LEFs
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + [
    os.path.join(platform, "lef", name + ".lef")
    for name in ("fakeram_256x64", "fakeram7_64x28", "fakeregfile_128x64")]
config.macro_resolution_mode = 1
layout = db.Layout()
print(f"picture: reading {def_path}")
layout.read(def_path, options)

# draw every layer and save the whole die
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = layout.top_cell()
view.add_missing_layers()

# hide the cell outlines and implant layers, which cover the rows, to show the wires
if wires_only:
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current().dup()
        if properties.source.split()[0] in ("OUTLINE", "LVTN.OBS", "LVTP.OBS", "SLVTN.OBS", "SLVTP.OBS"):
            properties.visible = False
            view.set_layer_properties(layers, properties)
        layers.next()
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1320, 400)
print(f"picture: wrote {png_path}")
