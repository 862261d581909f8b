import pya

# the ECO's layout as the release picture shows it, with the patch's cells in red, the swept cells
# in green and the spare groups in orange, each drawn as a square large enough to see at this size
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
layout = pya.Layout(True)
layout.read(gds)
top = layout.top_cell()

physical = [instance for instance in top.each_inst()
            if instance.cell.name.startswith(("sky130_fd_sc_hd__fill_", "sky130_fd_sc_hd__tapvpwrvgnd"))]
for instance in physical:
    instance.delete()

added = layout.layer(250, 0)
removed = layout.layer(251, 0)
half = int(6.0 / layout.dbu)
for line in open(cells):
    kind, name, master, x0, y0, x1, y1 = line.split()
    x = int((float(x0) + float(x1)) / 2 / layout.dbu)
    y = int((float(y0) + float(y1)) / 2 / layout.dbu)
    box = pya.Box(x - half, y - half, x + half, y + half)
    top.shapes(added if kind == "added" else removed).insert(box)

spares = layout.layer(252, 0)
groups = {}
for line in list(open(spare_map))[1:]:
    group, name, master, x, y = line.split()
    groups.setdefault(group, []).append((float(x), float(y)))
half = int(12.0 / layout.dbu)
for places in groups.values():
    x = int(sum(place[0] for place in places) / len(places) / layout.dbu)
    y = int(sum(place[1] for place in places) / len(places) / layout.dbu)
    top.shapes(spares).insert(pya.Box(x - half, y - half, x + half, y + half))

view.show_layout(layout, False)
view.clear_layers()
for source, color in (("67/20@1", 0x9aa8d0), ("251/0@1", 0x20a040), ("252/0@1", 0xf08000), ("250/0@1", 0xd02020)):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
# a window in um, "x0,y0,x1,y1", shows part of the layout
if globals().get("window"):
    view.zoom_box(pya.DBox(*(float(value) for value in window.split(","))))
else:
    view.zoom_fit()
view.save_image(out, int(width), int(int(width) / 1.6))
print(f"wrote {out}")
