import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, image = sys.argv[1:3]
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = (
    [platform + "/lef/asap7_tech_1x_201209.lef"]
    + [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
    + [platform + "/lef/%s.lef" % macro for macro in ("fakeram_256x128", "fakeram7_64x256", "fakeram7_2048x39")]
)
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()

# cell outlines, macro bodies (their M3 blockage) and the signal pins
colours = {"OUTLINE": 0x4f7fb0, "M3": 0x909090, "M4.PIN": 0xd04040, "M5.PIN": 0xd04040, "M6.PIN": 0xd04040}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split()[0] if properties.source else ""
    properties.visible = name in colours
    if name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(image, 960, 620)
