"""Lane buffer occupancy of a lane simulation run: picture over time and summary lines."""
import argparse
import csv
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

COLUMNS = ["cycle", "aligned", "valid", "usable", "loss",
           "occ0", "occ1", "occ2", "occ3", "exc0", "exc1", "exc2", "exc3"]
LANES = 4
BUFFER_WORDS = 8
BIN_CYCLES = 40

# picture geometry in drawing units, one unit a pixel of the saved image
WIDTH = 1000
HEIGHT = 700
LEFT = 70
RIGHT = 45
TOP = 84
BOTTOM = 60
PANEL_GAP = 16

# mean line and range band per lane
LANE_COLOURS = [(0x1f4e9a, 0xa9c4eb), (0xc05a00, 0xf6c89f), (0x2b7a2b, 0xb3dfb0), (0xa01c1c, 0xeeb0b0)]
UNALIGNED_COLOUR = 0xd0d0d0
UNALIGNED_MEAN_COLOUR = 0x707070
DROPOUT_COLOUR = 0xfff0c0
MARK_COLOUR = 0xd00000
GRID_COLOUR = 0xdddddd
INK = 0x000000


def fail(message):
    print(f"OCCUPANCY FAIL: {message}")
    sys.exit(1)


def read_rows(path):
    try:
        with open(path, newline="") as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not text.endswith("\n"):
        fail(f"{path}: the last line is cut")
    rows = []
    reader = csv.reader(text.splitlines())
    header = next(reader, None)
    if header != COLUMNS:
        fail(f"{path}: header {header} is not {COLUMNS}")
    for number, fields in enumerate(reader, start=2):
        if len(fields) != len(COLUMNS):
            fail(f"{path} line {number}: {len(fields)} fields, {len(COLUMNS)} expected")
        try:
            cycle = int(fields[0])
            aligned = int(fields[1])
            occupancy = [int(value) for value in fields[5:9]]
        except ValueError:
            fail(f"{path} line {number}: cannot parse {fields}")
        if rows and cycle != rows[-1][0] + 1:
            fail(f"{path} line {number}: cycle {cycle} after {rows[-1][0]}")
        rows.append((cycle, aligned, occupancy))
    if not rows:
        fail(f"{path}: no cycles")
    return rows


# the bench's own figures, which the picture must agree with
def read_log(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    patterns = {
        "verdict": r"^LANESIM (PASS|FAIL)",
        "cycles": r"^LANESIM cycles (\d+), blocks checked (\d+), alignments (\d+) at cycles (-?\d+) and (-?\d+)",
        "dropout": r"^LANESIM dropout of lane (\d+) at cycle (-?\d+), loss at cycle (-?\d+), "
                   r"lock back at cycle (-?\d+), usable at cycle (-?\d+)",
    }
    found = {}
    for key, pattern in patterns.items():
        match = re.search(pattern, text, re.MULTILINE)
        if match is None:
            fail(f"{path}: no line matching '{pattern}'")
        found[key] = match.groups()
    if found["verdict"][0] != "PASS":
        fail(f"{path}: the run did not pass")
    lanes = {}
    for match in re.finditer(r"^LANESIM lane (\d): occupancy (\d+) to (\d+) while aligned", text, re.MULTILINE):
        lanes[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    if sorted(lanes) != list(range(LANES)):
        fail(f"{path}: occupancy lines for lanes {sorted(lanes)}, {LANES} expected")
    cycles, _, alignments, first, second = (int(value) for value in found["cycles"])
    lane, drop, loss, lock, usable = (int(value) for value in found["dropout"])
    if alignments != 2 or min(drop, loss, lock, usable, second) < 0:
        fail(f"{path}: {alignments} alignments and dropout events {drop}, {loss}, {lock}, {usable}; "
             f"one dropout and relock expected")
    return {"cycles": cycles, "alignments": (first, second), "lane": lane, "drop": drop,
            "loss": loss, "lock": lock, "usable": usable, "ranges": lanes}


def statistics(values):
    return min(values), max(values), sum(values) / len(values)


def summary_lines(rows, events, label):
    # Aligned in this cycle and the one before, as the bench counts its ranges.
    steady = [row for previous, row in zip(rows, rows[1:]) if row[1] and previous[1]]
    periods = [
        ("before", events["alignments"][0], events["drop"] - 1),
        ("after", events["alignments"][1], rows[-1][0]),
    ]
    lines = []
    for name, first, last in periods:
        chosen = [row for row in steady if first <= row[0] <= last]
        if not chosen:
            fail(f"no aligned cycles {name} the dropout ({first} to {last})")
        for lane in range(LANES):
            low, high, mean = statistics([row[2][lane] for row in chosen])
            lines.append(f"OCCUPANCY {label} lane {lane} {name} the dropout: cycles {first} to {last}, "
                         f"{len(chosen)} aligned, min {low}, max {high}, mean {mean:.2f}")

    # The ranges over both periods must be the bench's.
    for lane in range(LANES):
        low, high, _ = statistics([row[2][lane] for row in steady])
        if (low, high) != events["ranges"][lane]:
            fail(f"lane {lane} occupancy {low} to {high} in the CSV, {events['ranges'][lane]} in the log")
    return lines


def add_text(png, keyword, text):
    with open(png, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n" or data[12:16] != b"IHDR":
        fail(f"{png} is not a PNG written by KLayout")
    body = keyword.encode("latin-1") + b"\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    with open(png, "wb") as handle:
        handle.write(data[:header_end] + chunk + data[header_end:])


class Drawing:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.01
        self.top = self.layout.create_cell("occupancy")
        self.layers = []

    def layer(self, name, colour, fill=True):
        index = self.layout.layer(len(self.layers) + 1, 0, name)
        self.layers.append((index, colour, fill))
        return index

    def box(self, layer, left, bottom, right, top):
        self.top.shapes(layer).insert(db.DBox(left, bottom, right, top))

    def line(self, layer, points, width=1.0):
        self.top.shapes(layer).insert(db.DPath([db.DPoint(x, y) for x, y in points], width))

    def text(self, layer, string, x, y, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignBottom):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.halign = halign
        text.valign = valign
        self.top.shapes(layer).insert(text)

    def save(self, path):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-color", "#000000")
        index = view.show_layout(self.layout, False)
        view.active_cellview_index = index
        view.clear_layers()
        for layer, colour, fill in self.layers:
            properties = lay.LayerPropertiesNode()
            info = self.layout.get_info(layer)
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0 if fill else 1
            properties.name = info.name
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        view.zoom_box(db.DBox(0, 0, WIDTH, HEIGHT))
        view.save_image(path, WIDTH, HEIGHT)


def draw(rows, events, png, title):
    drawing = Drawing()
    shade = drawing.layer("dropout", DROPOUT_COLOUR)
    grid = drawing.layer("grid", GRID_COLOUR)
    unaligned = drawing.layer("unaligned", UNALIGNED_COLOUR)
    bands = [drawing.layer(f"lane{lane}_range", colours[1]) for lane, colours in enumerate(LANE_COLOURS)]
    means = [drawing.layer(f"lane{lane}_mean", colours[0]) for lane, colours in enumerate(LANE_COLOURS)]
    unaligned_means = drawing.layer("unaligned_mean", UNALIGNED_MEAN_COLOUR)
    marks = drawing.layer("events", MARK_COLOUR)
    frame = drawing.layer("frame", INK, fill=False)
    ink = drawing.layer("text", INK)

    first_cycle = rows[0][0]
    last_cycle = rows[-1][0] + 1
    span = last_cycle - first_cycle
    plot_width = WIDTH - LEFT - RIGHT
    panel_height = (HEIGHT - TOP - BOTTOM - (LANES - 1) * PANEL_GAP) / LANES

    def x_of(cycle):
        return LEFT + plot_width * (cycle - first_cycle) / span

    # x axis ticks at round numbers of cycles
    step = next(step for step in (1000, 2000, 5000, 10000, 20000) if span / step <= 10)
    ticks = range((first_cycle + step - 1) // step * step, last_cycle + 1, step)

    drop_left = x_of(events["drop"])
    drop_right = x_of(events["alignments"][1])
    for lane in range(LANES):
        bottom = BOTTOM + (LANES - 1 - lane) * (panel_height + PANEL_GAP)
        scale = panel_height / BUFFER_WORDS

        def y_of(value):
            return bottom + value * scale

        drawing.box(shade, drop_left, bottom, drop_right, bottom + panel_height)
        for level in range(0, BUFFER_WORDS + 1, 2):
            drawing.line(grid, [(LEFT, y_of(level)), (LEFT + plot_width, y_of(level))], 0.5)
            drawing.text(ink, str(level), LEFT - 6, y_of(level), db.HAlign.HAlignRight, db.VAlign.VAlignCenter)
        for tick in ticks:
            drawing.line(grid, [(x_of(tick), bottom), (x_of(tick), bottom + panel_height)], 0.5)

        # range and mean of each bin, grey where any cycle of the bin is unaligned
        path = []
        path_aligned = True
        for start in range(first_cycle, last_cycle, BIN_CYCLES):
            chosen = rows[start - first_cycle:start - first_cycle + BIN_CYCLES]
            low, high, mean = statistics([row[2][lane] for row in chosen])
            left, right = x_of(chosen[0][0]), x_of(chosen[-1][0] + 1)
            aligned = all(row[1] for row in chosen)
            drawing.box(bands[lane] if aligned else unaligned, left, y_of(low) - 0.6, right, y_of(high) + 0.6)
            if path and aligned != path_aligned:
                drawing.line(means[lane] if path_aligned else unaligned_means, path, 1.2)
                path = path[-1:]
            path_aligned = aligned
            path.append(((left + right) / 2, y_of(mean)))
        drawing.line(means[lane] if path_aligned else unaligned_means, path, 1.2)

        drawing.line(frame, [(LEFT, bottom), (LEFT + plot_width, bottom), (LEFT + plot_width, bottom + panel_height),
                             (LEFT, bottom + panel_height), (LEFT, bottom)], 1.0)
        drawing.text(ink, f"lane {lane}", LEFT + 6, bottom + panel_height - 4, valign=db.VAlign.VAlignTop)

    # dropout events across every panel
    plot_top = HEIGHT - TOP
    for cycle in (events["drop"], events["lock"], events["usable"], events["alignments"][1]):
        drawing.line(marks, [(x_of(cycle), BOTTOM), (x_of(cycle), plot_top)], 1.0)
    drawing.text(ink, f"red lines: lane {events['lane']} dropout at cycle {events['drop']:,}, lock back {events['lock']:,}, "
                      f"usable {events['usable']:,}, stream realigned {events['alignments'][1]:,}",
                 LEFT, HEIGHT - 50, valign=db.VAlign.VAlignTop)

    for tick in ticks:
        drawing.text(ink, f"{tick:,}", x_of(tick), BOTTOM - 6, db.HAlign.HAlignCenter, db.VAlign.VAlignTop)
    drawing.text(ink, "core cycle", LEFT + plot_width / 2, BOTTOM - 26, db.HAlign.HAlignCenter, db.VAlign.VAlignTop)
    drawing.text(ink, "words", LEFT - 6, plot_top + 4, db.HAlign.HAlignRight)
    drawing.text(ink, title, LEFT, HEIGHT - 14, valign=db.VAlign.VAlignTop)
    drawing.text(ink, f"occupancy per {BIN_CYCLES} cycles: band from lowest to highest, line at the mean, "
                      f"grey where the stream was not aligned", LEFT, HEIGHT - 32, valign=db.VAlign.VAlignTop)
    drawing.save(png)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", help="per-cycle CSV written by the bench")
    parser.add_argument("log", help="simulation log with the LANESIM lines")
    parser.add_argument("--label", default="rtl", help="name of the run in the summary lines")
    parser.add_argument("--png", help="picture to write")
    parser.add_argument("--title", default="Lane buffer occupancy")
    parser.add_argument("--note", default="", help="text chunk stored in the picture")
    arguments = parser.parse_args()

    rows = read_rows(arguments.csv)
    events = read_log(arguments.log)
    if rows[-1][0] != events["cycles"] - 1:
        fail(f"{arguments.csv} ends at cycle {rows[-1][0]}, the run at cycle {events['cycles'] - 1}")
    lines = summary_lines(rows, events, arguments.label)
    if arguments.png:
        draw(rows, events, arguments.png, arguments.title)
        if arguments.note:
            add_text(arguments.png, "Comment", arguments.note)
    for line in lines:
        print(line)
    print(f"OCCUPANCY {arguments.label} PASS: {len(rows)} cycles of {arguments.csv}"
          + (f", picture {arguments.png}" if arguments.png else ""))


if __name__ == "__main__":
    main()
