"""Draw the congestion picture: GCell usage of the global route as a heat map over the die."""
import csv
import sys

import klayout.db as db
import klayout.lay as lay

# upper bound of each band (percent) and its colour
BANDS = [
    (10, 0x313695),
    (20, 0x4575b4),
    (30, 0x74add1),
    (40, 0xabd9e9),
    (50, 0xe0f3f8),
    (60, 0xfee090),
    (70, 0xfdae61),
    (80, 0xf46d43),
    (90, 0xd73027),
    (100, 0xa50026),
    (None, 0xff00ff),
]


def band_of(percent):
    for index, (limit, _) in enumerate(BANDS):
        if limit is None or percent <= limit:
            return index
    return len(BANDS) - 1


def outline(box):
    return db.DPath([box.p1, db.DPoint(box.right, box.bottom), box.p2,
                     db.DPoint(box.left, box.top), box.p1], 0.4)


def main(tiles_path, outlines_path, picture_path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rupert_trg")
    band_layers = [layout.layer(index + 1, 0, f"band{index}") for index in range(len(BANDS))]
    regions = [db.Region() for _ in BANDS]
    scale = 1.0 / layout.dbu

    count = 0
    try:
        with open(tiles_path) as handle:
            for row in csv.DictReader(handle):
                x0, y0, x1, y1 = (float(row[key]) for key in ("x0", "y0", "x1", "y1"))
                percent = float(row["congestion"])
                regions[band_of(percent)].insert(db.Box(round(x0 * scale), round(y0 * scale),
                                                        round(x1 * scale), round(y1 * scale)))
                count += 1
    except (OSError, KeyError, ValueError) as error:
        print(f"CONGESTION FAIL: can't read {tiles_path}: {error}")
        return 1
    if count == 0:
        print(f"CONGESTION FAIL: no tiles in {tiles_path}")
        return 1
    for layer, region in zip(band_layers, regions):
        top.shapes(layer).insert(region.merged())

    die = None
    lines = layout.layer(100, 0, "outline")
    try:
        with open(outlines_path) as handle:
            for row in csv.reader(handle):
                box = db.DBox(*(float(value) for value in row[2:6]))
                if row[0] == "die":
                    die = box
                top.shapes(lines).insert(outline(box))
    except (OSError, TypeError, ValueError) as error:
        print(f"CONGESTION FAIL: can't read {outlines_path}: {error}")
        return 1
    if die is None:
        print(f"CONGESTION FAIL: no die box in {outlines_path}")
        return 1

    # legend to the right of the die
    texts = layout.layer(101, 0, "legend")
    step = die.height() / 16.0
    left = die.right + 0.06 * die.width()
    top_edge = die.top - step
    top.shapes(texts).insert(db.DText("GCell usage", db.DTrans(db.DVector(left, top_edge + 0.3 * step))))
    for index, (limit, _) in enumerate(BANDS):
        bottom = top_edge - (index + 1) * step
        swatch = db.DBox(left, bottom + 0.15 * step, left + 0.8 * step, bottom + 0.95 * step)
        top.shapes(band_layers[index]).insert(swatch)
        if limit is None:
            label = "over 100%"
        else:
            label = f"{limit - 10}-{limit}%"
        top.shapes(texts).insert(db.DText(label, db.DTrans(db.DVector(left + 1.3 * step, bottom + 0.3 * step))))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    layers = [(layer, colour) for layer, (_, colour) in zip(band_layers, BANDS)]
    layers += [(lines, 0x000000), (texts, 0x000000)]
    for layer, colour in layers:
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.name = info.name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die.left - 2.0, die.bottom - 2.0, die.right + 0.3 * die.width(), die.top + 2.0))
    view.save_image(picture_path, 780, 440)
    print(f"picture written: {picture_path} ({count} tiles)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3]))
