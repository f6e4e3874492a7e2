#!/usr/bin/env python3
# Static drop map of one rail

import argparse
import csv
import re
import struct
import sys
import zlib

BACKGROUND = (236, 236, 236)
OUTLINE = (40, 40, 40)
LOW = (255, 245, 200)
HIGH = (140, 0, 0)


def fail(message):
    print(f'drop_map: {message}')
    print('drop_map: FAIL')
    sys.exit(1)


def read_def(path):
    """Return the die box and the boxes of the macros, in um."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    if not units or not die:
        fail(f'{path} has no UNITS or DIEAREA')
    scale = float(units.group(1))
    die_box = tuple(float(value) / scale for value in die.groups())
    macros = []
    for name, x, y, orient in re.findall(r'- (\S+) RM_IHPSG13_1P_512x64_c2_bm_bist .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)', text):
        x0, y0 = float(x) / scale, float(y) / scale
        width, height = (191.34, 784.48) if orient in ('E', 'W', 'FE', 'FW') else (784.48, 191.34)
        macros.append((x0, y0, x0 + width, y0 + height))
    if len(macros) != 12:
        fail(f'{path} places {len(macros)} macros, not 12')
    return die_box, macros


def read_drops(path, supply):
    """Return (x, y, drop in V) of every supply pin in the analysis' pin table."""
    drops = []
    try:
        handle = open(path, newline='')
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != ['Instance', 'Terminal', 'Layer', 'X location',
                                                                   'Y location', 'Voltage']:
            fail(f'{path}: unexpected header {header}')
        for row in reader:
            try:
                drops.append((float(row[3]), float(row[4]), abs(supply - float(row[5]))))
            except (IndexError, ValueError):
                fail(f'{path}:{reader.line_num}: unparsed line {",".join(row)[:100]}')
    if not drops:
        fail(f'{path} holds no pin')
    return drops


def colour(fraction):
    return tuple(round(low + (high - low) * fraction) for low, high in zip(LOW, HIGH))


def write_png(path, pixels, width, height):
    raw = b''.join(b'\x00' + bytes(value for pixel in pixels[row] for value in pixel) for row in range(height))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n')
        handle.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        handle.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser(description='Static drop map of one rail')
    parser.add_argument('--voltage', required=True, help="the drop analysis' pin table, NET.voltage.csv")
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--supply', type=float, required=True, help='the rail voltage, 0 for ground')
    parser.add_argument('--bin', type=float, default=10.0, help='pixel size in um')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    # Bin the worst drop of the pins in each pixel
    (die_x0, die_y0, die_x1, die_y1), macros = read_def(args.def_file)
    drops = read_drops(args.voltage, args.supply)
    width = int((die_x1 - die_x0) / args.bin) + 1
    height = int((die_y1 - die_y0) / args.bin) + 1
    worst = max(drops, key=lambda item: item[2])
    binned = {}
    for x, y, drop in drops:
        key = (int((x - die_x0) / args.bin), int((y - die_y0) / args.bin))
        binned[key] = max(binned.get(key, 0.0), drop)
    print(f'drop_map: {len(drops)} pins, worst {worst[2] * 1e3:.2f} mV at ({worst[0]:.1f}, {worst[1]:.1f})')

    # Draw the pixels, north up, then the macros' outlines and a scale bar below
    bar = 12
    pixels = [[BACKGROUND] * width for _ in range(height + 2 * bar)]
    for (column, row), drop in binned.items():
        if 0 <= column < width and 0 <= row < height:
            pixels[height - 1 - row][column] = colour(drop / worst[2])
    for x0, y0, x1, y1 in macros:
        c0, c1 = int((x0 - die_x0) / args.bin), min(width - 1, int((x1 - die_x0) / args.bin))
        r0, r1 = height - 1 - min(height - 1, int((y1 - die_y0) / args.bin)), height - 1 - int((y0 - die_y0) / args.bin)
        for column in range(c0, c1 + 1):
            pixels[r0][column] = OUTLINE
            pixels[r1][column] = OUTLINE
        for row in range(r0, r1 + 1):
            pixels[row][c0] = OUTLINE
            pixels[row][c1] = OUTLINE
    for row in range(height + bar // 2, height + bar + bar // 2):
        for column in range(width):
            pixels[row][column] = colour(column / (width - 1))
    write_png(args.out, pixels, width, height + 2 * bar)
    print(f'drop_map: wrote {args.out}, {width} x {height + 2 * bar} px, scale 0 to {worst[2] * 1e3:.2f} mV')


if __name__ == '__main__':
    main()
