"""Read-back of the hand-off GDS in KLayout: top cell, outline, routing shapes."""

import re
import sys
from pathlib import Path

import klayout.db as kdb


def fail(text):
    print(f"HANDOFF FAIL: {text}")
    sys.exit(1)


def config_setting(config, key):
    values = re.findall(rf"^\s*export\s+{key}\s*\??=\s*(\S+)", config, re.MULTILINE)
    if not values:
        fail(f"no {key} in flow/config.mk")
    return float(values[-1])


def main():
    if len(sys.argv) != 4:
        fail("usage: handoff_read_gds.py GDS LAYER_TECH_FILE FLOW_CONFIG")
    gds, tech, config_path = (Path(name) for name in sys.argv[1:])
    for path in (gds, tech, config_path):
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"no file at {path}")

    config = config_path.read_text()
    margin = config_setting(config, "DIE_MARGIN")
    die = (config_setting(config, "CORE_WIDTH") + 2 * margin,
           config_setting(config, "CORE_HEIGHT") + 2 * margin)

    # signal routing layers M2 to M7, as numbered in the platform's layer map
    layer_map = dict(re.findall(r"'(M\d) : (\d+/\d+)'", tech.read_text()))
    routing = [f"M{index}" for index in range(2, 8)]
    missing = [name for name in routing if name not in layer_map]
    if missing:
        fail(f"{tech} maps no GDS layer for {' '.join(missing)}")

    layout = kdb.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        fail(f"can't read {gds}: {error}")

    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["rupert_trg"]:
        fail(f"{gds} has the top cells {tops}, rupert_trg alone expected")
    top = layout.top_cell()

    box = top.dbbox()
    size = (round(box.width(), 3), round(box.height(), 3))
    if box.left != 0 or box.bottom != 0 or size != (round(die[0], 3), round(die[1], 3)):
        fail(f"rupert_trg spans {box}, the die is 0,0 to {die[0]:.3f},{die[1]:.3f}")

    # routing is flat in the top cell
    counts = {}
    for name in routing:
        number, datatype = (int(value) for value in layer_map[name].split("/"))
        index = layout.find_layer(number, datatype)
        counts[name] = 0 if index is None else top.shapes(index).size()
    empty = [name for name, count in counts.items() if count == 0]
    if empty:
        fail(f"rupert_trg has no shapes on {' '.join(empty)}")

    shapes = ", ".join(f"{name} {count}" for name, count in counts.items())
    print(f"HANDOFF GDS {gds}: {len(list(layout.each_cell()))} cells, shapes in the top cell: {shapes}")
    print(f"HANDOFF PASS: {gds}, top cell rupert_trg, {size[0]:.3f} x {size[1]:.3f} um")


main()
