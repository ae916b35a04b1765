import os

import pya

# build, layout and picture come from the command line:
# klayout -zz -r flow/image.py -rd build=DIR -rd layout=STAGE -rd picture=FILE
platform = os.environ["PLATFORM_DIR"]
lefs = [platform + "/lef/asap7_tech_1x_201209.lef"]
lefs += [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
lefs += [platform + "/lef/" + name for name in ("fakeregfile_128x64.lef", "fakeram_256x64.lef", "fakeram7_256x256.lef")]
if os.path.exists("build/dtu_slice/dtu_slice.lef") and "dtu_top" in build:
    lefs.append("build/dtu_slice/dtu_slice.lef")

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [os.path.abspath(name) for name in lefs]
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(os.path.join(build, layout + ".def"), options, True)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 2400, 1400)
