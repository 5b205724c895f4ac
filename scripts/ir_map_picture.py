# -----------------------------------------------------------------------------
# ir_map_picture.py: static IR drop map from a voltage CSV
# -----------------------------------------------------------------------------
# Run as: python3 scripts/ir_map_picture.py NET.voltage.csv OUT.png --supply 0.63
#                 [--ground] [--scale-mv 12.5] [--bin 0.54] [--zoom 2]

# Each pixel block shows the worst drop of the grid nodes inside one bin.
# Bins without a node (SRAMs, halos, the core margin) stay grey. The worst
# node is ringed. Before and after pictures need the same --scale-mv to be
# compared by eye.

import argparse
import csv
import struct
import zlib

import numpy

# 3x5 glyphs, one row of three bits per digit, top row first
GLYPHS = {
    "0": "75557", "1": "26227", "2": "71747", "3": "71717", "4": "55711",
    "5": "74717", "6": "74757", "7": "71111", "8": "75757", "9": "75717",
    ".": "00002", ",": "00024", "-": "00700", "%": "51245", "(": "12221",
    ")": "42224", ":": "02020", " ": "00000",
    "A": "25755", "B": "65656", "C": "34443", "D": "65556", "E": "74647",
    "F": "74644", "G": "34553", "H": "55755", "I": "72227", "J": "11153",
    "K": "55655", "L": "44447", "M": "57555", "N": "65555", "O": "25552",
    "P": "65644", "Q": "25573", "R": "65655", "S": "34216", "T": "72222",
    "U": "55557", "V": "55552", "W": "55575", "X": "55255", "Y": "55222",
    "Z": "71247",
}

# White through yellow and orange to dark red
RAMP = numpy.array([
    [255, 255, 229], [255, 247, 188], [254, 227, 145], [254, 196, 79],
    [254, 153, 41], [236, 112, 20], [204, 76, 2], [140, 45, 4], [90, 20, 10],
], dtype=float)
EMPTY = (205, 205, 205)
MARK = (0, 90, 200)
TEXT = (0, 0, 0)


def colour(share):
    position = numpy.clip(share, 0.0, 1.0) * (len(RAMP) - 1)
    low = numpy.floor(position).astype(int)
    high = numpy.minimum(low + 1, len(RAMP) - 1)
    weight = (position - low)[..., None]
    return (RAMP[low] * (1 - weight) + RAMP[high] * weight).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def draw_text(image, x, y, text, size=3):
    for char in text.upper():
        rows = GLYPHS.get(char, GLYPHS[" "])
        for row, bits in enumerate(rows):
            for column in range(3):
                if int(bits) >> (2 - column) & 1:
                    top = y + row * size
                    left = x + column * size
                    image[top:top + size, left:left + size] = TEXT
        x += 4 * size


def read_nodes(path):
    xs, ys, volts = [], [], []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            volts.append(float(row["Voltage"]))
    if not volts:
        raise SystemExit(f"ir_map_picture: {path} lists no node")
    return numpy.array(xs), numpy.array(ys), numpy.array(volts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--ground", action="store_true")
    parser.add_argument("--net", default=None)
    parser.add_argument("--scale-mv", type=float, default=None)
    parser.add_argument("--bin", type=float, default=0.54)
    parser.add_argument("--zoom", type=int, default=2)
    options = parser.parse_args()

    xs, ys, volts = read_nodes(options.csv)
    drop = volts if options.ground else options.supply - volts
    drop_mv = drop * 1000.0
    worst = int(numpy.argmax(drop_mv))
    scale = options.scale_mv or drop_mv[worst]
    net = options.net or ("VSS" if options.ground else "VDD")

    # Worst drop per bin, rows counted from the top. Bins are centred on
    # multiples of the bin size so that each rail falls into a single row.
    columns = int(numpy.ceil(xs.max() / options.bin)) + 2
    rows = int(numpy.ceil(ys.max() / options.bin)) + 2
    column = numpy.rint(xs / options.bin).astype(int)
    row = rows - 1 - numpy.rint(ys / options.bin).astype(int)
    grid = numpy.full((rows, columns), -1.0)
    numpy.maximum.at(grid, (row, column), drop_mv)

    tiles = numpy.empty((rows, columns, 3), dtype=numpy.uint8)
    tiles[:] = EMPTY
    filled = grid >= 0
    tiles[filled] = colour(grid[filled] / scale)
    tiles = tiles.repeat(options.zoom, axis=0).repeat(options.zoom, axis=1)

    # Page with a title, the map and a scale bar
    margin = 12
    title_height = 30
    bar_height = 14
    label_height = 26
    width = tiles.shape[1] + 2 * margin
    height = title_height + tiles.shape[0] + margin + bar_height + label_height
    page = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    top = title_height
    page[top:top + tiles.shape[0], margin:margin + tiles.shape[1]] = tiles

    mark_x = margin + int(column[worst] * options.zoom + options.zoom // 2)
    mark_y = top + int(row[worst] * options.zoom + options.zoom // 2)
    for radius in (7, 8):
        for angle in numpy.linspace(0, 2 * numpy.pi, 120):
            px = mark_x + int(round(radius * numpy.cos(angle)))
            py = mark_y + int(round(radius * numpy.sin(angle)))
            if 0 <= px < width and 0 <= py < height:
                page[py, px] = MARK

    percent = 100.0 * drop_mv[worst] / (options.supply * 1000.0)
    draw_text(page, margin, 8,
              f"{net} static IR drop, worst {drop_mv[worst]:.2f} mV ({percent:.2f}%) "
              f"at {xs[worst]:.1f}, {ys[worst]:.1f} um")

    bar_top = top + tiles.shape[0] + margin
    bar_width = min(600, tiles.shape[1])
    shares = numpy.linspace(0.0, 1.0, bar_width)
    page[bar_top:bar_top + bar_height, margin:margin + bar_width] = colour(shares)[None, :, :]
    for share in (0.0, 0.25, 0.5, 0.75, 1.0):
        x = margin + int(share * (bar_width - 1))
        page[bar_top + bar_height:bar_top + bar_height + 4, x] = TEXT
        label = f"{share * scale:.1f}"
        draw_text(page, max(margin, x - 6 * len(label)), bar_top + bar_height + 7, label)
    draw_text(page, margin + bar_width + 16, bar_top + 1, "mV, grey: no node")

    write_png(options.png, page)


if __name__ == "__main__":
    main()
