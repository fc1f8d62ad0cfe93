import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, image = sys.argv[1:3]
markers = sys.argv[3] if len(sys.argv) > 3 else None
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

# router violations of a DRC report, drawn 2 um wide so that each shows
if markers:
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    marker_layer = layout.layer(db.LayerInfo(999, 0, "DRC"))
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    with open(markers) as report:
        for match in pattern.finditer(report.read()):
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            box = db.DBox(x0, y0, x1, y1).enlarged(1.0, 1.0)
            top.shapes(marker_layer).insert(box)
    view.add_missing_layers()

# cell outlines, macro bodies (their M3 blockage) and the signal pins
colours = {"OUTLINE": 0x4f7fb0, "M3": 0x909090, "M4.PIN": 0xd04040, "M5.PIN": 0xd04040, "M6.PIN": 0xd04040}
if markers:
    colours = {"OUTLINE": 0xc8d4e0, "M4.PIN": 0x808080, "M5.PIN": 0x808080, "M6.PIN": 0x808080, "DRC": 0xd02020}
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
