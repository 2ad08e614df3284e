#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3])
                    for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


# Blue for no drop through green and yellow to red at the largest drop of the map.
def colour(fraction):
    stops = ((0.0, (40, 60, 200)), (0.33, (40, 190, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30)))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return [round(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb)]
    return list(stops[-1][1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of a sign-off IR run")
    parser.add_argument("picture")
    parser.add_argument("--supply", type=float, required=True, help="nominal voltage of the net (0 for VSS)")
    parser.add_argument("--vdd", type=float, default=0.7, help="supply voltage that the drop is a share of")
    parser.add_argument("--bin", type=float, default=2.0, help="um per pixel")
    args = parser.parse_args()

    # Worst drop in each bin, over the cells' supply pins.
    worst = {}
    width_um = height_um = 0.0
    with open(args.voltages) as handle:
        for row in csv.DictReader(handle):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                drop = abs(args.supply - float(row["Voltage"]))
            except (KeyError, TypeError, ValueError):
                sys.exit(f"ir_map: unparsed row {row}")
            key = (int(x / args.bin), int(y / args.bin))
            worst[key] = max(worst.get(key, 0.0), drop)
            width_um = max(width_um, x)
            height_um = max(height_um, y)
    if not worst:
        sys.exit(f"ir_map: {args.voltages} has no rows")

    width = int(width_um / args.bin) + 1
    height = int(height_um / args.bin) + 1
    largest = max(worst.values())
    pixels = [255] * (width * height * 3)
    for (column, row), drop in worst.items():
        offset = ((height - 1 - row) * width + column) * 3
        pixels[offset:offset + 3] = colour(drop / largest if largest > 0 else 0.0)
    write_png(args.picture, pixels, width, height)
    print(f"ir_map: {args.picture}, {width} x {height} pixels, largest drop {largest * 1e3:.2f} mV "
          f"({100 * largest / args.vdd:.2f}% of {args.vdd} V)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
