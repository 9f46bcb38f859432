# draw layout_dump.tcl's rectangles with klayout and save a picture
import sys, klayout.db as db, klayout.lay as lay
dump, png = sys.argv[1:3]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("top")
styles = {  # kind: (layer, fill, frame, dither)
    "die": (1, "#ffffff", "#000000", 1), "physical": (2, "#bbbbbb", "#bbbbbb", 0),
    "cell": (3, "#5b8fd9", "#5b8fd9", 0), "buffer": (4, "#e0a030", "#e0a030", 0), "flop": (5, "#c03030", "#c03030", 0),
    "macro": (6, "#d8d8d8", "#404040", 2), "strap_M5": (7, "#70b070", "#70b070", 0),
    "strap_M8": (8, "#9060c0", "#9060c0", 1), "strap_M9": (9, "#60a0a0", "#60a0a0", 1), "pin": (10, "#000000", "#000000", 0),
    "label": (11, "#000000", "#000000", 1)}
layers = {kind: layout.layer(number, 0) for kind, (number, *_) in styles.items()}
scale = 1000 / 1000.0
for line in open(dump):
    kind, name, *coords = line.split()
    x0, y0, x1, y1 = (int(v) for v in coords)
    box = db.Box(x0, y0, x1, y1)
    if kind == "pin":
        cx, cy = (x0 + x1) // 2, (y0 + y1) // 2
        box = db.Box(cx - 600, cy - 600, cx + 600, cy + 600)
    top.shapes(layers[kind]).insert(box)
    if kind == "macro" and "/" not in name:
        inst, master, orient = name.split("|")
        parts = inst.replace("\\", "").split(".")
        short = parts[0] if parts[-1] == "u_ram" and len(parts) > 1 else parts[-1]
        if "increment" in inst:
            short = "increments"
        text = db.Text(f"{short} {orient}", db.Trans(db.Point((x0 + x1) // 2, (y0 + y1) // 2)))
        text.halign = 1
        text.valign = 1
        top.shapes(layers["label"]).insert(text)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("default-text-size", "6")
view.set_config("text-color", "#000000")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.select_cell(top.cell_index(), 0)
for kind in ["physical", "cell", "buffer", "flop", "macro", "strap_M5", "strap_M8", "strap_M9", "pin", "die", "label"]:
    number, fill, frame, dither = styles[kind]
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = int(fill[1:], 16)
    props.frame_color = int(frame[1:], 16)
    props.dither_pattern = dither
    props.name = kind
    if kind.startswith("strap"):
        props.transparent = True
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 1000)
