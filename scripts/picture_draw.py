# Draws the boxes of scripts/picture_boxes.py as a PNG, one colour per unit.
# Run as: klayout -zz -rd boxes=FILE -rd png=FILE -r scripts/picture_draw.py
import pya

COLOURS = {
    "tile": 0xB8B8B8, "lane": 0x1F5FBF, "tree": 0x20A040, "queue": 0xF08C00, "expander": 0xD02020,
    "fetch": 0x8030B0, "bank": 0x1F5FBF, "crossbar": 0xF08C00, "home": 0xD02020, "query": 0x20A040,
    "ring": 0x8030B0, "other": 0x505050, "die": 0x000000,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(COLOURS)}
text_layer = layout.layer(100, 0)

# BOXES
for line in open(boxes):
    fields = line.split()
    if fields[0] == "die":
        x1, y1, x2, y2 = [int(value) for value in fields[1:]]
        width = max(300, (x2 - x1) // 600)
        frame = top.shapes(layers["die"])
        for edge in ((x1, y1, x2, y1 + width), (x1, y2 - width, x2, y2), (x1, y1, x1 + width, y2), (x2 - width, y1, x2, y2)):
            frame.insert(pya.Box(*edge))
    elif fields[0] == "tile":
        corners = [int(value) for value in fields[2:]]
        top.shapes(layers["tile"]).insert(pya.Box(*corners))
        label = pya.Text(fields[1].replace("u_", ""), (corners[0] + corners[2]) // 2, (corners[1] + corners[3]) // 2)
        top.shapes(text_layer).insert(label)
    else:
        top.shapes(layers[fields[0]]).insert(pya.Box(*[int(value) for value in fields[1:]]))

# VIEW
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("default-text-size", "12")
for kind, layer in layers.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{list(COLOURS).index(kind) + 1}/0"
    props.fill_color = COLOURS[kind]
    props.frame_color = COLOURS[kind]
    props.dither_pattern = 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)
props = pya.LayerPropertiesNode()
props.source = "100/0"
props.frame_color = 0x000000
view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width_px), int(height_px))
