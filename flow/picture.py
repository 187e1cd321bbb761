# Small picture of the placed maa, from its DEF and the kit's LEF
import os
import glob

import pya

platform = os.environ["PLATFORM_DIR"]
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef/sg13g2_tech.lef"), os.path.join(platform, "lef/sg13g2_stdcell.lef")] \
    + sorted(glob.glob(os.path.join(sram, "RM_IHPSG13_*.lef")))
config.produce_routing = False
config.produce_special_routing = True
layout = pya.Layout()
layout.read(os.environ["MAA_DEF"], options)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["MAA_PICTURE"], 1200, 620)
