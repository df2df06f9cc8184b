import os
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
styles = {
    "die": ("#ffffff", "#000000", 1), "core": ("#f4f4f4", "#888888", 1),
    "TopMetal1": ("#c8d8ff", "#c8d8ff", 0), "TopMetal2": ("#ffd8c8", "#ffd8c8", 0),
    "blockage": ("#ffe0e0", "#ff8080", 1), "pad": ("#b0b0b0", "#404040", 0),
    "bond": ("#e0c060", "#806000", 0), "macro": ("#5a7fbf", "#203060", 0),
    "cell": ("#60a060", "#60a060", 0), "buf": ("#a0c040", "#a0c040", 0),
    "flop": ("#d06030", "#d06030", 0), "gate": ("#c000c0", "#c000c0", 0), "other": ("#909090", "#909090", 0),
}
order = ["die", "core", "TopMetal1", "TopMetal2", "blockage", "pad", "bond", "macro", "cell", "buf", "flop", "gate", "other"]
layers = {k: layout.layer(i + 1, 0) for i, k in enumerate(order)}
shapes = {k: top.shapes(layers[k]) for k in order}
for line in open(os.environ["BOXES"]):
    kind, *coords = line.split()
    x0, y0, x1, y1 = (int(v) for v in coords)
    if kind in shapes:
        shapes[kind].insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for k in order:
    props = pya.LayerPropertiesNode()
    fill, frame, _ = styles[k]
    props.source = f"{order.index(k) + 1}/0@1"
    props.fill_color = int(fill[1:], 16)
    props.frame_color = int(frame[1:], 16)
    props.dither_pattern = 0 if k not in ("blockage",) else 5
    view.insert_layer(view.end_layers(), props)
view.delete_layer(view.begin_layers())
view.max_hier()
view.zoom_fit()
if "BOX" in os.environ:
    x0, y0, x1, y1 = (float(v) for v in os.environ["BOX"].split())
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.save_image(os.environ["PNG"], int(os.environ.get("WIDTH", "1800")), int(os.environ.get("HEIGHT", "600")))
