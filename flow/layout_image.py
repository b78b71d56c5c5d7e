# Layout picture from the box list that the placement stage writes
import pya

colors = {"outline": 0x000000, "partition": 0x9ecae1, "macro": 0x3182bd, "flop": 0xe6550d,
          "cell": 0x74c476, "tap": 0xbdbdbd, "strap": 0x7f7f7f}

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("place")
layers = {name: picture.layer(number + 1, 0) for number, name in enumerate(colors)}
with open(box_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        x1, y1, x2, y2 = (int(value) for value in corners)
        canvas.shapes(layers[kind]).insert(pya.Box(x1, y1, x2, y2))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, True)
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current().dup()
    name = list(colors)[props.source_layer - 1]
    props.fill_color = colors[name]
    props.frame_color = colors[name]
    props.dither_pattern = 1 if name in ("outline", "partition") else 0
    view.set_layer_properties(layer, props)
    layer.next()
view.zoom_fit()
box = canvas.bbox()
longest = 900
scale = longest / max(box.width(), box.height())
view.save_image(png_file, max(100, int(box.width() * scale)), max(100, int(box.height() * scale)))
