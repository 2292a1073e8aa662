"""Draw the boxes from layout_boxes.tcl into a PNG: klayout -zz -r layout_picture.py -rd boxes=X.txt -rd png=X.png"""
import pya

styles = {"die": (0x000000, False), "logic": (0xb0b0b0, True), "flop": (0x40a040, True),
          "macro": (0x2050c0, True), "pin": (0xd02020, True), "marked": (0xe000e0, True)}

drawn = pya.Layout()
top = drawn.create_cell("picture")
layers = {kind: drawn.layer(number, 0) for number, kind in enumerate(styles, 1)}
with open(boxes) as listing:
    for line in listing:
        words = line.split()
        if words[0] == "dbu":
            drawn.dbu = 1.0 / int(words[1])
        elif words[0] in layers:
            top.shapes(layers[words[0]]).insert(pya.Box(*[int(value) for value in words[1:5]]))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(drawn)
view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for kind, (color, filled) in styles.items():
    layer = pya.LayerPropertiesNode()
    layer.source = f"{list(styles).index(kind) + 1}/0@{index + 1}"
    layer.frame_color = color
    layer.fill_color = color
    layer.dither_pattern = 0 if filled else 1
    layer.width = 2 if kind == "die" else 0
    view.insert_layer(view.end_layers(), layer)
view.max_hier()
view.zoom_fit()

# about 900 pixels over the longer side
box = view.box()
scale = 900.0 / max(box.width(), box.height())
view.save_image(png, max(100, int(box.width() * scale)), max(100, int(box.height() * scale)))
