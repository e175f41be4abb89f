# Small PNG of a stage: SRAMs and the placed cells coloured by unit, drawn with KLayout
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]

colours = {
    "die": "#000000",
    "sram": "#404040",
    "port0": "#d62728",
    "port1": "#ff7f0e",
    "port2": "#2ca02c",
    "port3": "#9467bd",
    "core": "#1f77b4",
    "buffer": "#17becf",
    "memory": "#8c564b",
    "clock": "#e377c2",
}

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("dmc")
layers = {}
for index, group in enumerate(colours):
    layers[group] = layout.layer(index + 1, 0)

with open(boxes_file) as handle:
    for line in handle:
        group, x0, y0, x1, y1 = line.split()
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        if group == "die":
            top.shapes(layers[group]).insert(db.DPath([box.p1, db.DPoint(box.right, box.bottom), box.p2,
                                                       db.DPoint(box.left, box.top), box.p1], 4.0))
        else:
            top.shapes(layers[group]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for group, colour in colours.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{list(colours).index(group) + 1}/0@1"
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 610)
