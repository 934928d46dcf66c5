import os
import re
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
lefs = [os.path.join(platform, "sky130_fd_sc_hd.tlef"),
        os.path.join(platform, "sky130_fd_sc_hd_merged.lef"),
        "build/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef",
        "build/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]

view = pya.LayoutView()
view.load_layout(def_file, options, True)
layout = view.active_cellview().layout()
top = layout.top_cell()

# CELLS AND MACROS AS BOXES
# KLayout leaves the standard cells as ghost cells, so their boxes come from
# the LEF sizes and the DEF placements.
sizes = {}
for path in lefs[1:]:
    text = open(path).read()
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

def_text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
components = def_text[def_text.index("COMPONENTS"):def_text.index("END COMPONENTS")]
cells = layout.layer(pya.LayerInfo(1000, 0, "cells"))
macros = layout.layer(pya.LayerInfo(1001, 0, "macros"))
scale = layout.dbu * units
for master, x, y, orientation in re.findall(r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
    if master not in sizes or "tapvpwrvgnd" in master or "__fill_" in master:
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0 = int(x) / scale
    y0 = int(y) / scale
    box = pya.Box(x0, y0, x0 + width / layout.dbu, y0 + height / layout.dbu)
    top.shapes(macros if master.startswith("sky130_sram") else cells).insert(box)
view.add_missing_layers()

# LAYERS SHOWN
shown = {"cells": 0x707070, "macros": 0x203080, "met5": 0x4060ff,
         "met5.BLK": 0xffd080, "met2.PIN": 0xff2020, "met3.PIN": 0xff2020}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    name = properties.source.split("@")[0].split(" ")[0]
    properties.visible = name in shown
    if name in shown:
        properties.fill_color = shown[name]
        properties.frame_color = shown[name]
        properties.dither_pattern = 0
    view.set_layer_properties(layers, properties)
    layers.next()

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1800, 1200)
print("wrote", png_file)
