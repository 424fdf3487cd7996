# ----------------------------------------------------------------------------
# layout_picture.py: PNG of a placed DEF, drawn by KLayout
# ----------------------------------------------------------------------------
# Usage: klayout -zz -rd def=FILE -rd png=FILE [-rd lef=FILE] [-rd size=WxH]
#        -r scripts/layout_picture.py
# lef adds a LEF of the project's own (the slice's abstract for the top).
import pya

platform = "/opt/orfs/flow/platforms/asap7/lef/"
lefs = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_256x32.lef",
]

options = pya.LoadLayoutOptions()
extra = [globals()["lef"]] if "lef" in globals() else []
options.lefdef_config.lef_files = [platform + name for name in lefs] + extra
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file := globals()["def"], options, True)
view.max_hier()
view.zoom_fit()
width, height = (int(v) for v in globals().get("size", "640x600").split("x"))
view.save_image(png, width, height)
