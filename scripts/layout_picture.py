import glob
import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefs = [platform + "/lef/asap7_tech_1x_201209.lef"]
lefs += sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
lefs += [platform + "/lef/" + name + ".lef" for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64")]
lefs += os.environ.get("EXTRA_LEF", "").split()
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("no-stipple", "true")
view.max_hier()

# Layers named in HIDE_LAYERS (a supply mesh that would cover the picture) are left out
hidden = os.environ.get("HIDE_LAYERS", "").split()
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    if any(layer.source.startswith(name) for name in hidden):
        layer.visible = False
    iterator.next()
view.zoom_fit()

# Size follows the outline's aspect ratio
box = view.box()
width = 900
height = int(width * box.height() / box.width())
view.save_image(os.environ["PNG"], width, height)
