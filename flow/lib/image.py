import glob
import os
import re

import pya

lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = (
    [lef_dir + "asap7_tech_1x_201209.lef"]
    + sorted(glob.glob(lef_dir + "asap7sc7p5t_28_*_1x_220121a.lef"))
    + sorted(glob.glob(lef_dir + "fakeram*.lef"))
)
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")

# The upper straps hide the cells, so only M1 to M5 and the outlines are drawn.
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if re.match(r"^(M[6-9]|V[5-9]|Pad)", properties.source_name or ""):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png_file, 1800, 1240)
