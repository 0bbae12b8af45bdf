# Layout picture

import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

# Read the DEF with the kit's LEFs
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(sram_lef, name) for name in sorted(os.listdir(sram_lef)) if name.startswith("RM_IHPSG13_2P_")]
lefs += os.environ.get("EXTRA_LEFS", "").split()
config.lef_files = lefs
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
options.lefdef_config = config

# Draw it and save the picture
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
pixels = int(size) if "size" in globals() else 1200
view.save_image(image, pixels, pixels)
print("image: wrote " + image)
