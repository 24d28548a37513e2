#!/usr/bin/env python3
"""Occupancy table and summary lines of a lane simulation run, as reStructuredText."""
import argparse
import csv
import sys

WINDOW = 2000
COLUMNS = ["cycle", "aligned", "valid", "usable", "loss",
           "occ0", "occ1", "occ2", "occ3", "exc0", "exc1", "exc2", "exc3"]


def fail(message):
    print(f"LANESIM FAIL report: {message}")
    sys.exit(1)


def read_rows(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    rows = []
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path}: header {header} is not {COLUMNS}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                fail(f"{path} line {number}: {len(fields)} fields")
            try:
                row = {
                    "cycle": int(fields[0]),
                    "aligned": int(fields[1]),
                    "valid": int(fields[2]),
                    "usable": int(fields[3], 16),
                    "loss": int(fields[4]),
                    "occupancy": [int(value) for value in fields[5:9]],
                    "excursion": [int(value) if value else None for value in fields[9:13]],
                }
            except ValueError:
                fail(f"{path} line {number}: cannot parse {fields}")
            if rows and row["cycle"] != rows[-1]["cycle"] + 1:
                fail(f"{path} line {number}: cycle {row['cycle']} after {rows[-1]['cycle']}")
            rows.append(row)
    if not rows:
        fail(f"{path}: no cycles")
    return rows


def read_summary(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    summary = [line for line in lines if line.startswith("LANESIM")]
    if not any(line.startswith(("LANESIM PASS", "LANESIM FAIL")) for line in summary):
        fail(f"{path}: no LANESIM PASS or LANESIM FAIL line")
    return summary + [line.lstrip("- ") for line in lines if "walltime" in line]


def span(values):
    if not values:
        return "none"
    low, high = min(values), max(values)
    return f"{low}" if low == high else f"{low} to {high}"


def window_row(start, rows):
    aligned = [row for row in rows if row["aligned"]]
    unaligned = [row for row in rows if not row["aligned"]]
    cells = [f"{start:,} to {start + WINDOW - 1:,}", f"{len(aligned):,}",
             f"{sum(row['valid'] for row in rows):,}"]
    for lane in range(4):
        cell = span([row["occupancy"][lane] for row in aligned])
        if unaligned:
            cell += f" ({span([row['occupancy'][lane] for row in unaligned])})"
        cells.append(cell)
    widest = None
    for row in aligned:
        for lane, value in enumerate(row["excursion"]):
            if value is not None and (widest is None or abs(value) > abs(widest[1])):
                widest = (lane, value)
    cells.append("none" if widest is None else f"{widest[1]:+,} (lane {widest[0]})")
    losses = rows[-1]["loss"] - rows[0]["loss"]
    cells.append(f"{rows[-1]['loss']}" + (f" (+{losses})" if losses else ""))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", help="per-cycle CSV written by the testbench")
    parser.add_argument("log", help="simulation log with the LANESIM lines")
    arguments = parser.parse_args()

    rows = read_rows(arguments.csv)
    summary = read_summary(arguments.log)

    headers = ["core cycles", "aligned", "blocks", "lane 0", "lane 1",
               "lane 2", "lane 3", "widest wander (ps)", "loss_count"]
    table = [headers]
    last_cycle = rows[-1]["cycle"]
    for start in range(0, last_cycle + 1, WINDOW):
        window = [row for row in rows if start <= row["cycle"] < start + WINDOW]
        if window:
            table.append(window_row(start, window))
    widths = [max(len(line[column]) for line in table) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip())
    print(rule)
    for line in table[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    print(rule)
    print()
    print("::")
    print()
    for line in summary:
        print("  " + line)


if __name__ == "__main__":
    main()
