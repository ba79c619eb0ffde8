#!/usr/bin/env python3
"""Worst instances and a picture of sign-off's static IR drop, one file each per rail."""

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "targets"))
from ir_sum import HEADER, Unreadable, supply_volts  # noqa: E402

RAILS = ("VDD", "VSS")

# Fillers, taps and end caps draw no current and share their neighbours'
# node, so the tables leave them out by the names the flow gives them.
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAP|PHY)_")


def worst_terminals(path, supply):
    """{instance: (drop in volts, x, y)} at each instance's worst terminal."""
    found = {}
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != HEADER:
            raise Unreadable(f"{path}: unexpected header {header}")
        ground = path.name.startswith("VSS")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != len(HEADER):
                    raise ValueError
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise Unreadable(f"{path} line {number}: cannot read {','.join(row)!r}") from None
            drop = volts if ground else supply - volts
            name = row[0].replace("\\", "")
            if name not in found or drop > found[name][0]:
                found[name] = (drop, x, y)
    if not found:
        raise Unreadable(f"{path} holds no instance")
    return found


def colour(fraction):
    """Blue through green and yellow to red; above the full scale stays red."""
    stops = numpy.array([[32, 48, 160], [40, 170, 80], [240, 220, 40], [210, 30, 30]], dtype=float)
    position = numpy.clip(fraction, 0, 1) * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    blend = (position - low)[..., None]
    return (stops[low] * (1 - blend) + stops[low + 1] * blend).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def picture(found, path, full_scale, micron_per_pixel):
    """Worst drop in each pixel over the instances' extent, on white, north up."""
    values = numpy.array(list(found.values()))
    drops, xs, ys = values[:, 0], values[:, 1], values[:, 2]
    columns = int(numpy.ceil(xs.max() / micron_per_pixel)) + 1
    rows = int(numpy.ceil(ys.max() / micron_per_pixel)) + 1
    column_index = (xs / micron_per_pixel).astype(int)
    grid = numpy.full((rows, columns), -1.0)
    numpy.maximum.at(grid, (((ys.max() - ys) / micron_per_pixel).astype(int), column_index), drops)
    # Supply terminals lie on the row boundaries, so pixel rows finer than
    # the row pitch fall empty between them; each takes its neighbour's value.
    filled = grid.copy()
    for above, below in ((slice(1, None), slice(None, -1)), (slice(None, -1), slice(1, None))):
        empty = (filled[above] < 0) & (grid[below] >= 0)
        filled[above][empty] = grid[below][empty]
    grid = filled
    pixels = colour(grid / full_scale)
    pixels[grid < 0] = 255
    write_png(path, pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="the level's sign-off folder")
    parser.add_argument("out", type=Path)
    parser.add_argument("--level", required=True)
    parser.add_argument("--count", type=int, default=1000)
    parser.add_argument("--full-scale", type=float, required=True, help="drop in percent drawn red")
    parser.add_argument("--micron-per-pixel", type=float, default=1.0)
    options = parser.parse_args()

    supply = supply_volts(options.signoff / "report.json")
    options.out.mkdir(parents=True, exist_ok=True)
    for rail in RAILS:
        source = options.signoff / "ir" / f"{rail}.voltage.csv"
        if not source.is_file():
            raise Unreadable(f"no {source}")
        found = worst_terminals(source, supply)
        ranked = sorted(((name, entry) for name, entry in found.items() if not PHYSICAL_ONLY.match(name)), key=lambda entry: entry[1][0], reverse=True)[:options.count]
        with open(options.out / f"{options.level}.{rail}.worst.csv", "w", newline="") as stream:
            table = csv.writer(stream)
            table.writerow(["instance", "drop_mv", "drop_pct", "x_um", "y_um"])
            for name, (drop, x, y) in ranked:
                table.writerow([name, f"{1000 * drop:.3f}", f"{100 * drop / supply:.4f}", f"{x:.3f}", f"{y:.3f}"])
        picture(found, options.out / f"{options.level}.{rail}.png", options.full_scale / 100 * supply, options.micron_per_pixel)
        name, (drop, x, y) = ranked[0]
        print(f"{options.level} {rail}: {len(found)} instances, worst {1000 * drop:.2f} mV "
              f"({100 * drop / supply:.3f}% of {supply:.3f} V) at {name} ({x:.1f}, {y:.1f} um)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError, ValueError) as error:
        print(f"ir_map: {error}", file=sys.stderr)
        sys.exit(1)
