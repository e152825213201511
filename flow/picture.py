import os
import pya

colours = {
    "die": 0x808080, "sram": 0x909090, "pin": 0x000000, "top": 0x606060,
    "u_fbuf": 0x2060c0, "u_ingest": 0x20a0a0, "u_loader": 0x60c060, "u_window": 0xe08020,
    "u_gather": 0xc04040, "u_candwin": 0xa040c0, "u_addrgen": 0xc0a000, "u_tester": 0x8060ff,
    "u_decide": 0x008040, "u_seq": 0x4080ff, "u_fab": 0xff0080, "u_rstsync": 0x000000,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("occ")
layers = {}
with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        group, x0, y0, x1, y1 = line.split()
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0, group)
        box = pya.Box(int(x0), int(y0), int(x1), int(y1))
        if group == "die":
            top.shapes(layers[group]).insert(pya.Path([box.p1, pya.Point(box.left, box.top), box.p2,
                                                       pya.Point(box.right, box.bottom), box.p1], 2000))
        else:
            top.shapes(layers[group]).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for group, index in layers.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0"
    node.fill_color = colours.get(group, 0x404040)
    node.frame_color = colours.get(group, 0x404040)
    node.dither_pattern = 1 if group == "sram" else 0
    node.name = group
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.save_image(os.environ["PICTURE_PNG"], 1500, 1000)
