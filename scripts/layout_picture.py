"""Draw the layout picture, with the cells coloured by unit.

The flat netlist keeps unit names on registers and SRAMs only. Every other
gate takes the unit that most of its nearest registers belong to, found by a
walk through gates over signal nets in both directions. The walk stops at
registers and SRAMs and skips clock nets and nets with more than FANOUT_LIMIT
loads (resets, scan enable). Each pixel of the picture then shows the unit
with the most cell area in it.
"""
import collections
import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

FANOUT_LIMIT = 64

# unit, legend label, colour, in the order of the data path
UNITS = [
    ("u_lane_align.g_lane_rx[0]", "u_lane_align rx[0]", 0x08519c),
    ("u_lane_align.g_lane_rx[1]", "u_lane_align rx[1]", 0x9ecae1),
    ("u_lane_align.g_lane_rx[2]", "u_lane_align rx[2]", 0x4292c6),
    ("u_lane_align.g_lane_rx[3]", "u_lane_align rx[3]", 0xc6dbef),
    ("u_lane_align", "u_lane_align", 0x253494),
    ("u_crossing_detect", "u_crossing_detect", 0x17becf),
    ("g_interp", "g_interp", 0xf2b701),
    ("u_det_delay", "u_det_delay", 0xbcbd22),
    ("u_crossing_time", "u_crossing_time", 0x00735c),
    ("g_recip", "g_recip", 0x2ca02c),
    ("u_cr_delay", "u_cr_delay", 0x7b4173),
    ("g_residual", "g_residual", 0x98df8a),
    ("u_fit_accum", "u_fit_accum", 0xd62728),
    ("u_fit_solve", "u_fit_solve", 0xff9896),
    ("u_template_compare", "u_template_compare", 0x9467bd),
    ("u_trigger_out", "u_trigger_out", 0xc5b0d5),
    ("u_trend_log", "u_trend_log", 0x8c564b),
    ("u_mem_access", "u_mem_access", 0xc49c94),
    ("u_core_regs", "u_core_regs", 0xe377c2),
    ("u_ring_node", "u_ring_node", 0xf7b6d2),
    ("u_core_reset_sync", "u_core_reset_sync", 0xff7f0e),
    ("u_ring_reset_sync", "u_ring_reset_sync", 0xffbb78),
    ("u_template_ram", "u_template_ram0-3", 0x7b5ea7),
    ("u_trend_ram", "u_trend_ram0-3", 0x8c564b),
    ("u_log_ram", "u_log_ram0-1", 0x2f7f6f),
]
RANK = {name: index for index, (name, _, _) in enumerate(UNITS)}

# colours of units that the table above does not name
SPARE_COLOURS = [0xa55194, 0x637939, 0x8ca252, 0x843c39, 0xad494a, 0x3182bd, 0xe6550d]

NEUTRAL = [
    ("none", "no unit", 0x9a9a9a),
    ("clock", "clock tree", 0x4d4d4d),
    ("tap", "tap cells", 0xc4c4c4),
    ("fill", "fill and decap", 0xebebeb),
]

NEUTRAL_NAMES = {name for name, _, _ in NEUTRAL} | {None}

PICTURE_WIDTH = 700


def fail(text):
    print(f"PICTURE FAIL: {text}")
    sys.exit(1)


def top_instance(name):
    path = name.replace("\\", "").split(".")
    if len(path) < 2:
        return None, path
    return re.sub(r"\[\d+\]$", "", path[0]), path


def register_unit(name):
    top, path = top_instance(name)
    if top == "u_lane_align" and path[1].startswith("g_lane_rx["):
        return f"{top}.{path[1]}"
    return top


def sram_unit(name):
    top, _ = top_instance(name)
    if top is None:
        return "sram"
    return re.sub(r"\d+$", "", top)


def read_boxes(path):
    die = None
    cells = {}
    nets = []
    end = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"can't read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            record = line.rstrip("\n").split(",", 1)
            try:
                if record[0] == "cell":
                    identity, kind, x0, y0, x1, y1, name = record[1].split(",", 6)
                    if kind not in ("gate", "register", "sram", "tap", "fill"):
                        raise ValueError(f"unknown kind {kind}")
                    cells[int(identity)] = (kind, (float(x0), float(y0), float(x1), float(y1)), name)
                elif record[0] == "net":
                    kind, loads, members = record[1].split(",", 2)
                    if kind not in ("signal", "clock"):
                        raise ValueError(f"unknown net kind {kind}")
                    nets.append((kind == "clock", int(loads), [int(member) for member in members.split()]))
                elif record[0] == "die":
                    die = db.DBox(*(float(value) for value in record[1].split(",")))
                elif record[0] == "end":
                    end = tuple(int(value) for value in record[1].split(","))
                else:
                    raise ValueError("unknown record")
            except (IndexError, TypeError, ValueError) as error:
                fail(f"{path} line {number} not understood ({error}): {line.strip()[:80]}")
    if die is None:
        fail(f"no die box in {path}")
    if end is None:
        fail(f"{path} has no end line, so it was cut short")
    if end != (len(cells), len(nets)):
        fail(f"{path} holds {len(cells)} cells and {len(nets)} nets, its end line counts {end[0]} and {end[1]}")
    if not cells:
        fail(f"no cells in {path}")
    for _, _, members in nets:
        for member in members:
            if member not in cells:
                fail(f"a net in {path} names cell {member}, which is not listed")
    return die, cells, nets


def assign_units(cells, nets):
    """Unit of every cell, or a neutral class, and counts for the summary."""
    unit = {}
    for identity, (kind, _, name) in cells.items():
        if kind == "sram":
            unit[identity] = sram_unit(name)
        elif kind in ("tap", "fill"):
            unit[identity] = kind
        elif kind == "register":
            named = register_unit(name)
            if named is not None:
                unit[identity] = named

    # Any other cell with a pin on a clock net belongs to the tree (buffers,
    # inverters, dummy loads, delay cells).
    for clock, _, members in nets:
        if clock:
            for member in members:
                if cells[member][0] == "gate":
                    unit[member] = "clock"

    # Registers without a unit name (scan lockup latches) are walked through like gates.
    sources = {identity for identity in unit if cells[identity][0] == "register"}
    if not sources:
        fail("no register has a unit name")
    walked = {identity for identity, (kind, _, _) in cells.items()
              if kind in ("gate", "register") and identity not in unit}
    nets_of = collections.defaultdict(list)
    kept = []
    skipped = 0
    for clock, loads, members in nets:
        if clock:
            continue
        if loads > FANOUT_LIMIT:
            skipped += 1
            continue
        members = sorted({member for member in members if member in walked or member in sources})
        if len(members) < 2:
            continue
        for member in members:
            nets_of[member].append(len(kept))
        kept.append(members)

    # Level by level from every register at once. The nearest registers of a
    # gate first reached at level d are the union of those of its neighbours
    # reached at level d-1, so the sets are carried one level at a time.
    nearest = {source: frozenset((source,)) for source in sources}
    reached = set(sources)
    frontier = list(sources)
    levels = 0
    while frontier:
        found = collections.defaultdict(list)
        for node in frontier:
            for net in nets_of[node]:
                for other in kept[net]:
                    if other not in reached:
                        found[other].append(nearest[node])
        for node in frontier:
            del nearest[node]
        frontier = list(found)
        if frontier:
            levels += 1
        for node, sets in found.items():
            reached.add(node)
            union = sets[0] if len(sets) == 1 else frozenset().union(*sets)
            nearest[node] = union
            votes = collections.Counter(unit[register] for register in union)
            # ties go to the unit named first in the table, then by name
            unit[node] = max(votes, key=lambda name: (votes[name], -unit_rank(name), name))

    unreached = 0
    for identity in walked:
        if identity not in unit:
            unit[identity] = "none"
            unreached += 1
    clock = sum(1 for name in unit.values() if name == "clock")
    return unit, {"walked": len(walked), "unreached": unreached, "levels": levels,
                  "skipped_nets": skipped, "clock": clock}


def unit_rank(name):
    return RANK.get(name, len(RANK))


def legend_entries(present):
    entries = [(name, label, colour) for name, label, colour in UNITS if name in present]
    spare = iter(SPARE_COLOURS)
    for name in sorted(present - set(RANK) - {name for name, _, _ in NEUTRAL}):
        entries.append((name, name, next(spare, 0x7f7f7f)))
    entries += [(name, label, colour) for name, label, colour in NEUTRAL if name in present]
    return entries


def outline(box, width):
    return db.DPath([box.p1, db.DPoint(box.right, box.bottom), box.p2,
                     db.DPoint(box.left, box.top), box.p1], width)


def pixel_map(cells, unit, left, top, pixel):
    """Cell area of every class in every pixel, SRAMs left out."""
    tiles = collections.defaultdict(lambda: collections.defaultdict(float))
    for identity, (kind, (x0, y0, x1, y1), _) in cells.items():
        if kind == "sram":
            continue
        name = unit[identity]
        first_column = int((x0 - left) / pixel)
        last_column = int((x1 - left) / pixel)
        first_row = int((top - y1) / pixel)
        last_row = int((top - y0) / pixel)
        for column in range(first_column, last_column + 1):
            width = min(x1, left + (column + 1) * pixel) - max(x0, left + column * pixel)
            if width <= 0:
                continue
            for row in range(first_row, last_row + 1):
                height = min(y1, top - row * pixel) - max(y0, top - (row + 1) * pixel)
                if height > 0:
                    tiles[column, row][name] += width * height
    return tiles


def pixel_class(areas, pixel_area):
    """Class shown by one pixel: the unit with most cell area when cells cover
    a quarter of the pixel, fill or taps when they do, nothing otherwise."""
    filler = {name: areas[name] for name in ("fill", "tap") if name in areas}
    cells = {name: area for name, area in areas.items() if name not in filler}
    if sum(cells.values()) >= 0.25 * pixel_area:
        return max(cells, key=lambda name: (cells[name], -unit_rank(name)))
    if sum(filler.values()) >= 0.25 * pixel_area:
        return max(filler, key=filler.get)
    return None


def draw(die, cells, unit, picture_path):
    """Picture of PICTURE_WIDTH pixels, each pixel in the colour of its class."""
    margin = 0.01 * die.width()
    pixel = (die.width() + 2 * margin) / PICTURE_WIDTH
    left = die.left - margin
    top_edge = die.top + margin

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rupert_trg")
    scale = 1.0 / layout.dbu
    shown = {tile: pixel_class(areas, pixel * pixel) for tile, areas in pixel_map(cells, unit, left, top_edge, pixel).items()}

    # A pixel of fill with one unit on five or more of its eight neighbours
    # takes that unit, in two passes. Decaps and fillers leave specks of fill
    # all over the logic, which read as noise at this scale.
    for _ in range(2):
        filled = {}
        for (column, row), name in shown.items():
            if name not in ("fill", "tap", None):
                continue
            around = collections.Counter(shown.get((column + x, row + y)) for x in (-1, 0, 1) for y in (-1, 0, 1)
                                         if x or y)
            for neighbour, count in around.items():
                if count >= 5 and neighbour not in NEUTRAL_NAMES:
                    filled[column, row] = neighbour
        shown.update(filled)

    regions = collections.defaultdict(db.Region)
    for (column, row), name in shown.items():
        if name is not None:
            regions[name].insert(db.Box(round((left + column * pixel) * scale), round((top_edge - (row + 1) * pixel) * scale),
                                        round((left + (column + 1) * pixel) * scale), round((top_edge - row * pixel) * scale)))
    srams = []
    for identity, (kind, (x0, y0, x1, y1), _) in cells.items():
        if kind == "sram":
            regions[unit[identity]].insert(db.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale)))
            srams.append(db.DBox(x0, y0, x1, y1))
    sram_units = {unit[identity] for identity, (kind, _, _) in cells.items() if kind == "sram"}

    entries = legend_entries(set(regions))
    layers = []
    for index, (name, label, colour) in enumerate(entries):
        layer = layout.layer(index + 1, 0, name)
        top.shapes(layer).insert(regions[name].merged())
        layers.append((layer, colour, name in sram_units))

    lines = layout.layer(100, 0, "outline")
    top.shapes(lines).insert(outline(die, 2 * pixel))
    for box in srams:
        top.shapes(lines).insert(outline(box, pixel))

    # legend under the die, filled column by column
    # The legend font is a fixed one, a little over 7 pixels a character.
    texts = layout.layer(101, 0, "legend")
    column_step = (24 + 8 * max(len(label) for _, label, _ in entries)) * pixel
    columns = max(1, int((die.width() + margin) / column_step))
    rows = -(-len(entries) // columns)
    row_step = 16 * pixel
    legend_top = die.bottom - margin - 6 * pixel
    for index, (layer, _, _) in enumerate(layers):
        column, row = divmod(index, rows)
        x = die.left + column * column_step
        y = legend_top - (row + 1) * row_step
        swatch = db.DBox(x, y + 2 * pixel, x + 11 * pixel, y + 13 * pixel)
        top.shapes(layer).insert(swatch)
        top.shapes(lines).insert(outline(swatch, 0))
        top.shapes(texts).insert(db.DText(entries[index][1], db.DTrans(db.DVector(x + 16 * pixel, y + 4 * pixel))))
    height = round((top_edge - (legend_top - rows * row_step - margin)) / pixel)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    for layer, colour, hatched in layers + [(lines, 0x000000, False), (texts, 0x000000, False)]:
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        # SRAMs are hatched, so that they do not read as a block of logic
        properties.dither_pattern = 5 if hatched else 0
        properties.name = info.name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    area = db.DBox(left, top_edge - height * pixel, left + PICTURE_WIDTH * pixel, top_edge)
    # written under a name of its own and renamed, so that a failed run leaves the old picture
    partial = f"{picture_path}.{os.getpid()}.png"
    view.save_image_with_options(partial, PICTURE_WIDTH, height, 1, 1, 1, area, False)
    if not os.path.isfile(partial) or os.path.getsize(partial) == 0:
        fail(f"klayout wrote no picture to {partial}")
    os.replace(partial, picture_path)
    return PICTURE_WIDTH, height


def main(boxes_path, picture_path):
    start = time.time()
    die, cells, nets = read_boxes(boxes_path)
    read = time.time()
    unit, counts = assign_units(cells, nets)
    assigned = time.time()

    walked, unreached = counts["walked"], counts["unreached"]
    if walked == 0 or unreached == walked:
        fail(f"no gate in {boxes_path} reaches a register with a unit name")
    print(f"PICTURE units: {walked - unreached} of {walked} gates ({100.0 * (walked - unreached) / walked:.1f}%) "
          f"take a unit within {counts['levels']} levels, {unreached} reach no register, "
          f"{counts['clock']} clock tree cells, {counts['skipped_nets']} nets over {FANOUT_LIMIT} loads skipped "
          f"({read - start:.1f} s read, {assigned - read:.1f} s walk)")

    width, height = draw(die, cells, unit, picture_path)
    print(f"PICTURE written: {picture_path} ({width} x {height} px, {time.time() - start:.1f} s)")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        fail("usage: layout_picture.py BOXES_CSV PICTURE_PNG")
    sys.exit(main(sys.argv[1], sys.argv[2]))
