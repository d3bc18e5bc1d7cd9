#!/usr/bin/env python3
"""Congestion picture of a level's last global route, as a PNG.

    congestion_picture.py STAGE.def REPORT_OR_NONE OUT.png WIDTH LEF...

Draws the die, the macros (grey, from the LEFs' SIZE), the standard cells' placement density
(blue, darker where fuller) and every gcell edge that the global router's congestion report
lists over capacity (red: horizontal, orange: vertical). REPORT_OR_NONE is the report, or 'none'
where the router wrote none because no edge was over capacity. Prints the count of marked gcells;
exits 1 on a DEF or report it can't parse.
"""
import re
import struct
import sys
import zlib


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                name = words[1]
            elif name and len(words) >= 4 and words[0] == 'SIZE':
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    die = re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', text, re.M)
    section = re.search(r'^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS', text, re.M | re.S)
    if not (units and die and section):
        sys.exit(f'{path}: no UNITS, DIEAREA or COMPONENTS')
    scale = float(units.group(1))
    components = []
    for match in re.finditer(r'^\s*- (\S+) (\S+)(.*?);', section.group(1), re.M | re.S):
        place = re.search(r'\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)', match.group(3))
        if place:
            components.append((match.group(2), int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)))
    return tuple(int(v) / scale for v in die.groups()), components


def read_report(path):
    if path == 'none':
        return []
    text = open(path).read()
    boxes = re.findall(r'violation type: (\w+) congestion.*?bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)', text, re.S)
    if 'violation type' in text and not boxes:
        sys.exit(f'{path}: no marker parsed')
    return [(kind, float(a), float(b), float(c), float(d)) for kind, a, b, c, d in boxes]


def write_png(path, pixels, width, height):
    raw = b''.join(b'\x00' + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)
    with open(path, 'wb') as file:
        file.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0))
                   + chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b''))


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    def_path, report, out, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
    sizes = lef_sizes(sys.argv[5:])
    (x0, y0, x1, y1), components = read_def(def_path)
    markers = read_report(report)
    scale = width / (x1 - x0)
    height = max(1, int(round((y1 - y0) * scale)))
    pixels = bytearray([255] * (width * height * 3))
    density = [0.0] * (width * height)

    def to_px(x, y):
        return int((x - x0) * scale), height - 1 - int((y - y0) * scale)

    def fill(xa, ya, xb, yb, colour, grow=0):
        pa, qa = to_px(xa, yb)
        pb, qb = to_px(xb, ya)
        for q in range(max(0, qa - grow), min(height, qb + 1 + grow)):
            for p in range(max(0, pa - grow), min(width, pb + 1 + grow)):
                pixels[(q * width + p) * 3:(q * width + p) * 3 + 3] = bytes(colour)

    for master, x, y, orient in components:
        if master in sizes:
            w, h = sizes[master]
            if orient in ('E', 'W', 'FE', 'FW'):
                w, h = h, w
            fill(x, y, x + w, y + h, (190, 190, 190))
        elif not master.startswith(('sg13g2_fill', 'sg13g2_decap')):
            p, q = to_px(x, y)
            if 0 <= p < width and 0 <= q < height:
                density[q * width + p] += 1
    top = max(density) or 1.0
    for index, value in enumerate(density):
        if value:
            shade = int(200 * min(1.0, value / top * 2))
            pixels[index * 3:index * 3 + 3] = bytes((230 - shade, 235 - shade, 255))
    for kind, xa, ya, xb, yb in markers:
        fill(xa, ya, xb, yb, (220, 0, 0) if kind == 'Horizontal' else (255, 140, 0), grow=1)
    # die outline
    fill(x0, y0, x1, y0 + 1 / scale, (0, 0, 0))
    fill(x0, y1 - 1 / scale, x1, y1, (0, 0, 0))
    fill(x0, y0, x0 + 1 / scale, y1, (0, 0, 0))
    fill(x1 - 1 / scale, y0, x1, y1, (0, 0, 0))
    write_png(out, pixels, width, height)
    print(f'{out}: {width} x {height} px, {len(markers)} gcells over capacity marked '
          f'({sum(1 for m in markers if m[0] == "Horizontal")} horizontal)')


if __name__ == '__main__':
    main()
