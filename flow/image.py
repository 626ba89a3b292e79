# Picture of a placed DEF: cell and macro outlines, pins and the supply mesh
# (klayout -zz -rd def_file=IN.def -rd png_file=OUT.png -r flow/image.py)
import os
import pya

lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = (
    [lef_dir + "asap7_tech_1x_201209.lef"]
    + [lef_dir + f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
    + [lef_dir + macro + ".lef" for macro in ("fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64", "fakeregfile_32x46")]
)
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
# The die outline sits in the top cell; only the cells below are drawn.
view.min_hier_levels = 1
for layer in view.each_layer():
    name = layer.source
    layer.visible = name.startswith("OUTLINE") or name.startswith("M9") or "PIN" in name
    if name.startswith("OUTLINE"):
        layer.fill_color = 0x3070c0
        layer.frame_color = 0x80b0ff
        layer.dither_pattern = 0
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png_file, 1600, 1000)
