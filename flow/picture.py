# Layout picture of a cdm stage from the outlines that flow/picture.tcl dumps:
# klayout -zz -r flow/picture.py -rd outlines=FILE -rd image=FILE.png
import pya

colours = {
    "cell": 0xd0d0d0, "macro": 0x404040, "pin": 0xff0000,
    "lane": 0x1f77b4, "xbar": 0xd62728, "alloc": 0xff7f0e, "bank": 0x2ca02c,
    "collect": 0x9467bd, "stats": 0x8c564b, "profile": 0xe377c2, "ingest": 0x17becf,
    "site": 0xbcbd22, "dispatch": 0x7f7f7f, "ring": 0x000080,
}
order = ["cell", "lane", "xbar", "alloc", "bank", "collect", "stats", "profile",
         "ingest", "site", "dispatch", "ring", "macro", "pin"]

layout = pya.Layout()
top = layout.create_cell("cdm")
layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(order)}
with open(outlines) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "die":
            layout.dbu = 1.0 / int(fields[5])
            die = pya.Box(*map(int, fields[1:5]))
            continue
        top.shapes(layers[fields[0]]).insert(pya.Box(*map(int, fields[1:5])))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("cdm").cell_index(), index)
for name in order:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{order.index(name) + 1}/0@{index + 1}"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 0 if name != "macro" else 5
    properties.width = 0 if name in ("cell",) else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(die.left * layout.dbu, die.bottom * layout.dbu, die.right * layout.dbu, die.top * layout.dbu))
view.save_image(image, 1400, 1150)
