"""Overflow map of a global route, or violation map of a detailed route,
as a PNG and a text grid.

Reads the congestion report that global_route -congestion_report_file
writes (one entry per overflowing routing cell, with its overflow and box),
or the violation report of detailed_route -output_drc (one entry per
violation, counted as 1, with its layer), adds them up in bins over the
die, and writes a heat map: white for none, then yellow to red to black as
the bin's share of the worst bin grows. The text grid goes to standard
output, and for a violation report a count by type and layer before it.

usage: congestion_png.py REPORT PNG DIE_WIDTH DIE_HEIGHT [BINS_X]
"""
import re
import struct
import sys
import zlib

ENTRY = re.compile(r"overflow:(\d+)\s*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
VIOLATION = re.compile(r"violation type: ([^\n]+)\n\s*srcs:[^\n]*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def bins(text, width, height, nx, ny, pattern):
    grid = [[0] * nx for _ in range(ny)]
    total = 0
    for match in pattern.finditer(text):
        overflow = int(match.group(1)) if pattern is ENTRY else 1
        x = (float(match.group(2)) + float(match.group(4))) / 2
        y = (float(match.group(3)) + float(match.group(5))) / 2
        column = min(nx - 1, max(0, int(x / width * nx)))
        row = min(ny - 1, max(0, int(y / height * ny)))
        grid[row][column] += overflow
        total += overflow
    return grid, total


def colour(share):
    if share <= 0:
        return (255, 255, 255)
    # yellow, red, black
    if share < 0.5:
        return (255, int(230 * (1 - 2 * share)), 0)
    return (int(255 * (2 - 2 * share)), 0, 0)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    report, png = sys.argv[1], sys.argv[2]
    width, height = float(sys.argv[3]), float(sys.argv[4])
    nx = int(sys.argv[5]) if len(sys.argv) > 5 else 160
    ny = max(1, round(nx * height / width))
    with open(report) as handle:
        text = handle.read()
    entries = text.count("violation type")
    pattern = ENTRY if "overflow:" in text else VIOLATION
    found = pattern.findall(text)
    if len(found) != entries or not entries:
        sys.exit(f"{report}: {len(found)} of {entries} entries parsed")
    if pattern is VIOLATION:
        counts = {}
        for kind, *_, layer in found:
            counts[(kind, layer)] = counts.get((kind, layer), 0) + 1
        for (kind, layer), count in sorted(counts.items(), key=lambda item: -item[1]):
            print(f"{count:8d}  {kind} on {layer}")
    grid, total = bins(text, width, height, nx, ny, pattern)
    worst = max(max(row) for row in grid)
    scale = 6
    pixels = []
    for row in reversed(grid):
        line = []
        for value in row:
            line.extend([colour(value / worst if worst else 0)] * scale)
        pixels.extend([line] * scale)
    # die outline
    for row in (pixels[0], pixels[-1]):
        row[:] = [(0, 0, 0)] * len(row)
    for row in pixels:
        row[0] = row[-1] = (0, 0, 0)
    write_png(png, pixels, nx * scale, ny * scale)

    marks = " .:-=+*#%@"
    step = max(1, nx // 80)
    what = "overflow" if pattern is ENTRY else "violations"
    print(f"total {what} {total}, worst bin {worst}, bins {nx} x {ny} over {width} x {height} um")
    for row in reversed(grid[:: max(1, step)]):
        cells = [sum(row[i:i + step]) for i in range(0, nx, step)]
        print("|" + "".join(marks[min(9, int(9 * v / (worst * step) + 0.999))] if v else " " for v in cells) + "|")


if __name__ == "__main__":
    main()
