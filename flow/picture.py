import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
layout = pya.Layout(True)
layout.read(gds)
top = layout.top_cell()

# Fill and tap cells are left out, so that li1 shows where the logic stands.
spare = [instance for instance in top.each_inst()
         if instance.cell.name.startswith(("sky130_fd_sc_hd__fill_", "sky130_fd_sc_hd__tapvpwrvgnd"))]
for instance in spare:
    instance.delete()
view.show_layout(layout, False)

view.clear_layers()
node = pya.LayerPropertiesNode()
node.source = "67/20@1"
node.fill_color = 0x2040b0
node.frame_color = 0x2040b0
node.dither_pattern = 0
view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(out, int(width), int(int(width) / 1.6))
print(f"wrote {out}")
