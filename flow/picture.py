# ============================================================================
# picture.py
# Layout picture of a DEF, drawn by KLayout
# ============================================================================

import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
def_file = os.environ["PICTURE_DEF"]
png_file = os.environ["PICTURE_PNG"]
width, height = (int(size) for size in os.environ.get("PICTURE_SIZE", "1800x1300").split("x"))
routed = os.environ.get("PICTURE_ROUTED", "0") == "1"

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram_dir, "RM_IHPSG13_1P_256x48_c2_bm_bist.lef"),
    os.path.join(sram_dir, "RM_IHPSG13_1P_512x16_c2_bm_bist.lef"),
]
lefdef.produce_routing = True
lefdef.produce_special_routing = True
lefdef.produce_obstructions = False
lefdef.produce_blockages = True
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (200/0)"
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Cell outlines, pins and the upper supply layers carry the placed picture,
# and the signal wires the routed one. The Metal1 rails would cover every row.
if routed:
    shown = ("Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
else:
    shown = ("OUTLINE", "Metal5", "TopMetal1", "Metal2.PIN", "Metal3.PIN")
for layer in view.each_layer():
    name = layer.source
    layer.visible = any(name.startswith(prefix) for prefix in shown)
    if name.startswith("OUTLINE"):
        layer.fill_color = 0x3070c0
        layer.frame_color = 0x203060
        layer.dither_pattern = 1
    elif name.startswith("TopMetal1"):
        layer.dither_pattern = 1
        layer.transparent = True
view.save_image(png_file, width, height)
print("wrote", png_file)
