import re

import pya

STYLE = {
    "die":       ("#ffffff", "#000000", 1),
    "partition": ("#c6d9f0", "#1f4e79", 0),
    "macro":     ("#f4b183", "#843c0c", 0),
    "cell":      ("#a9d18e", "#548235", 0),
    "register":  ("#548235", "#375623", 0),
    "pin":       ("#c00000", "#c00000", 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(STYLE)}
labels = layout.layer(100, 0)

with open(boxes) as stream:
    for line in stream:
        fields = line.split()
        kind = fields[0]
        x0, y0, x1, y1 = (float(value) for value in fields[1:5])
        if kind == "pin":
            # pins are a few nanometres wide, so each gets a visible mark
            x0, x1 = x0 - 0.3, x1 + 0.3
            y1 = max(y1, y0 + 2.0)
        box = pya.DBox(x0, y0, x1, y1)
        top.shapes(layers[kind]).insert(box)
        if kind in ("partition",) and len(fields) > 5:
            top.shapes(labels).insert(pya.DText(fields[5], box.center().x, box.center().y))

# Signal wires of the top's own routing, read from its DEF's NETS section when one is given (the supply
# straps, in SPECIALNETS, stay out, so the mesh hides nothing). Each segment is drawn 0.2 um wide.
WIRE_COLOURS = {"M2": "#1f77b4", "M3": "#2ca02c", "M4": "#ff7f0e", "M5": "#9467bd", "M6": "#d62728", "M7": "#8c564b"}
wire_layers = {}
if def_file:
    units = 1000.0
    in_nets = False
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                match = re.match(r"\s*(?:\+ ROUTED|NEW)\s+(M\d)\b(.*)", line)
                if not match or match.group(1) not in WIRE_COLOURS:
                    continue
                layer, rest = match.groups()
                points = point.findall(rest)
                if len(points) < 2:
                    continue
                (x0, y0), (x1, y1) = points[0], points[1]
                x0, y0 = float(x0), float(y0)
                x1 = x0 if x1 == "*" else float(x1)
                y1 = y0 if y1 == "*" else float(y1)
                half = 0.1
                box = pya.DBox(min(x0, x1) / units - half, min(y0, y1) / units - half,
                               max(x0, x1) / units + half, max(y0, y1) / units + half)
                if layer not in wire_layers:
                    wire_layers[layer] = layout.layer(200 + int(layer[1:]), 0)
                top.shapes(wire_layers[layer]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "6")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"
for kind, (fill, frame, hollow) in STYLE.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(STYLE).index(kind) + 1}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), properties)
for layer in sorted(wire_layers):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{200 + int(layer[1:])}/0@1"
    properties.fill_color = int(WIRE_COLOURS[layer][1:], 16)
    properties.frame_color = int(WIRE_COLOURS[layer][1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
text_properties = pya.LayerPropertiesNode()
text_properties.source = "100/0@1"
view.insert_layer(view.end_layers(), text_properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 1050)
