# ============================================================================
# layout_image.py   small PNG of a placed level
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# drawing order and colour of each class
styles = {
    "die":    ("#ffffff", "#000000"),
    "block":  ("#d8e4f0", "#30507a"),
    "sram":   ("#f0d8a8", "#8a5a10"),
    "logic":  ("#9cc79c", "#9cc79c"),
    "buffer": ("#e0a0a0", "#e0a0a0"),
    "flop":   ("#6a8fc7", "#6a8fc7"),
    "gate":   ("#c03030", "#c03030"),
    "pin":    ("#000000", "#000000"),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(styles)}

height = 1
with open(boxes_file) as handle:
    for line in handle:
        name, *values = line.split()
        x_low, y_low, x_high, y_high = (int(value) for value in values)
        # pins are tiny, so they are drawn 1 um deep
        if name == "pin":
            x_low, y_low = x_low - 200, y_low - 200
            x_high, y_high = x_high + 200, y_high + 200
        top.shapes(layers[name]).insert(db.Box(x_low, y_low, x_high, y_high))
        if name == "die":
            height = max(1, round(width * (y_high - y_low) / (x_high - x_low)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "TOP"
view.clear_layers()
for name, (fill, frame) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(styles).index(name) + 1}/0"
    properties.fill_color = 0xff000000 | int(fill[1:], 16)
    properties.frame_color = 0xff000000 | int(frame[1:], 16)
    properties.dither_pattern = 0 if name != "die" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, width, height)
