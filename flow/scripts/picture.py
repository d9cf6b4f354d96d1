import pya

# kind: frame color, fill color (none for an outline)
styles = {
    "die": (0x000000, None),
    "macro": (0x404040, 0xb8b8b8),
    "blockage": (0xd08020, None),
    "strap": (0xc8a0e0, 0xc8a0e0),
    "tap": (0xa0a0a0, 0xa0a0a0),
    "logic": (0x3060c0, 0x3060c0),
    "inverter": (0x3060c0, 0x3060c0),
    "buffer": (0x20a040, 0x20a040),
    "flop": (0xc03030, 0xc03030),
    "clock_gate": (0xe0a000, 0xe0a000),
    "pin": (0x000000, 0x000000),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(styles)}
with open(shapes) as source:
    for line in source:
        kind, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if styles[kind][1] is None:
            corners = [box.p1, pya.DPoint(box.left, box.top), box.p2, pya.DPoint(box.right, box.bottom), box.p1]
            top.shapes(layers[kind]).insert(pya.DPath(corners, 0.3))
        else:
            top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, (kind, (frame, fill)) in enumerate(styles.items()):
    props = pya.LayerProperties()
    props.source = "%d/0@1" % (number + 1)
    props.name = kind
    props.frame_color = frame
    props.fill_color = frame if fill is None else fill
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1500, 1000)
