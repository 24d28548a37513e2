"""Draw the layout picture: every placed cell as a box coloured by its unit."""
import csv
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "u_lane_align": 0x1f77b4,
    "u_crossing_detect": 0x17becf,
    "g_interp": 0x9edae5,
    "u_crossing_time": 0xaec7e8,
    "g_recip": 0x2ca02c,
    "g_residual": 0x98df8a,
    "u_fit_accum": 0xd62728,
    "u_fit_solve": 0xff9896,
    "u_template_compare": 0x9467bd,
    "u_trigger_out": 0xc5b0d5,
    "u_trend_log": 0x8c564b,
    "u_mem_access": 0xc49c94,
    "u_core_regs": 0xe377c2,
    "u_ring_node": 0xf7b6d2,
    "sram": 0x7f7f7f,
}


def main(boxes_path, picture_path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rupert_trg")
    layers = {}
    die = None
    with open(boxes_path) as handle:
        for row in csv.reader(handle):
            unit = row[0]
            x0, y0, x1, y1 = (float(value) for value in row[1:])
            if unit == "die":
                die = db.DBox(x0, y0, x1, y1)
                continue
            if unit not in COLOURS:
                unit = "other"
            if unit not in layers:
                layers[unit] = layout.layer(len(layers) + 1, 0, unit)
            top.shapes(layers[unit]).insert(db.DBox(x0, y0, x1, y1))
    if die is None:
        print("PICTURE FAILED: no die box")
        return 1
    outline = layout.layer(100, 0, "die")
    top.shapes(outline).insert(db.DPath([die.p1, db.DPoint(die.right, die.bottom), die.p2,
                                         db.DPoint(die.left, die.top), die.p1], 0.5))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    for unit, layer in list(layers.items()) + [("die", outline)]:
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        colour = COLOURS.get(unit, 0xbbbbbb) if unit != "die" else 0x000000
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.name = unit
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(die.enlarged(2.0, 2.0))
    view.save_image(picture_path, 700, 520)
    print(f"picture written: {picture_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
