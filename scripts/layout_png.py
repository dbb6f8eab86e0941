import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# cells and macros as abstracts, from the kit in place
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeram7_64x28.lef",
)]
options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_fills = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
layout = db.Layout()
layout.read(def_file, options)
# filler cells would cover the placement of a finished layout
top = layout.top_cell()
fillers = [inst for inst in top.each_inst() if inst.cell.name.startswith("FILLER")]
for inst in fillers:
    inst.delete()
if fillers:
    print(f"{len(fillers)} filler cells left out")
view.show_layout(layout, True)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, width, width // 2)
print(f"wrote {png_file}")
