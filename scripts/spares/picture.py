# Layout picture with the spare groups marked
# Run as: klayout -zz -r picture.py -rd gds=GDS -rd layers=LYP -rd spares=LIST -rd png=PNG -rd width=W -rd height=H

import pya

# Collect each group's box and clock from the spare list
# Rows are: instance cell x_um y_um orientation group clock.
groups = {}
with open(spares) as listing:
    for line in listing:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 7:
            raise SystemExit(f"picture: {spares}: row does not parse: {line.strip()}")
        x, y = float(fields[2]), float(fields[3])
        box, clock = groups.get(fields[5], (pya.DBox(), "-"))
        box += pya.DBox(x, y, x + 4.0, y + 3.78)
        if fields[6] != "-":
            clock = fields[6]
        groups[fields[5]] = (box, clock)
if not groups:
    raise SystemExit(f"picture: {spares} lists no spare")

# Show the cells' diffusion alone, in grey
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = props.name == "Activ.drawing"
    props.fill_color = 0xc0c0c0
    props.frame_color = 0xc0c0c0
    view.set_layer_properties(layer, props)
    layer.next()
view.zoom_fit()

# Mark the groups, clk in red and hclk in blue
# Each box is widened by 12 um so that a group shows at the picture's scale.
markers = []
for name, (box, clock) in sorted(groups.items()):
    marker = pya.Marker(view)
    marker.set(box.enlarged(12.0, 12.0))
    marker.color = 0x0030d0 if clock == "hclk" else 0xd00000
    marker.frame_color = marker.color
    marker.line_width = 2
    marker.dither_pattern = 0
    markers.append(marker)

view.save_image(png, int(width), int(height))
print(f"picture: wrote {png} with {len(groups)} groups marked")
