"""Renders a small PNG of a placed or routed DEF with KLayout.

Run as: klayout -zz -r scripts/layout_picture.py -rd def=DEF -rd png=PNG [-rd lef=LEF,LEF]
[-rd size=WIDTHxHEIGHT], 480x960 pixels by default.
"""
import os

import pya

kit = os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2', 'libs.ref', 'sg13g2_stdcell', 'lef')
lefs = [os.path.join(kit, 'sg13g2_tech.lef'), os.path.join(kit, 'sg13g2_stdcell.lef')]
extra = globals().get('lef', '')
if extra:
    lefs += extra.split(',')

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(globals()['def'], options, True)
view.max_hier()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.zoom_fit()
width, height = (int(value) for value in globals().get('size', '480x960').split('x'))
view.save_image(png, width, height)
