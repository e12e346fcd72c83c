# picture of a placed or routed DEF for runs/, drawn by KLayout from the platform's LEFs
# usage: klayout -zz -r scripts/layout_picture.py -rd def=DEF -rd png=PNG
import glob
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name) for name in ("fakeram_256x64.lef", "fakeregfile_128x64.lef")]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_path := globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(globals()["png"], 900, 900)
