#!/usr/bin/env python3
# ============================================================================
# congestion_map.py    routing demand by gcell, report and map
# ============================================================================

import argparse
import struct
import sys
import zlib

AREA_GCELLS = 4
# Areas and gcells with less than this share of their tracks free lie mostly under a macro and
# are left out of the worst figures.
LEAST_FREE = 0.33
PIXELS_PER_GCELL = 4


def read_grid(path):
    """Gcell edges in microns and, by layer, rows of capacity and usage pairs."""
    rows = {}
    with open(path) as handle:
        scale = float(handle.readline().split()[1])
        xs = [int(word) / scale for word in handle.readline().split()[1:]]
        ys = [int(word) / scale for word in handle.readline().split()[1:]]
        for line in handle:
            words = line.split()
            rows.setdefault(words[0], {})[int(words[1])] = [round(float(word)) for word in words[2:]]
    return xs, ys, rows


def demand_and_free(routed, empty):
    """Tracks taken by the routes, tracks left free and all tracks, summed over the layers, by gcell."""
    xs, ys, routed_rows = routed
    _, _, empty_rows = empty
    columns, rows = len(xs) - 1, len(ys) - 1
    demand = [[0] * columns for _ in range(rows)]
    free = [[0] * columns for _ in range(rows)]
    tracks = [[0] * columns for _ in range(rows)]
    for layer, layer_rows in routed_rows.items():
        for y, values in layer_rows.items():
            empty_values = empty_rows[layer][y]
            for x in range(columns):
                capacity, usage, blocked = values[2 * x], values[2 * x + 1], empty_values[2 * x + 1]
                demand[y][x] += usage - blocked
                free[y][x] += capacity - blocked
                tracks[y][x] += capacity
    return demand, free, tracks


def gcell_span(edges, low, high):
    """Indices of the gcells whose centres lie within low and high."""
    return [index for index in range(len(edges) - 1) if low <= (edges[index] + edges[index + 1]) / 2 <= high]


def summed(table):
    """Summed-area table with a leading row and column of zeros."""
    total = [[0] * (len(table[0]) + 1)]
    for row in table:
        running = 0
        sums = [0]
        for x, value in enumerate(row):
            running += value
            sums.append(total[-1][x + 1] + running)
        total.append(sums)
    return total


def box_sum(total, x, y, size):
    return total[y + size][x + size] - total[y][x + size] - total[y + size][x] + total[y][x]


def worst_area(sums, share, columns, rows, size):
    """The area of size x size gcells with the highest demand against fill, within the spans."""
    demand_sums, free_sums, track_sums = sums
    best = None
    for y in rows[:len(rows) - size + 1]:
        for x in columns[:len(columns) - size + 1]:
            room = box_sum(free_sums, x, y, size)
            if room <= 0 or room < LEAST_FREE * box_sum(track_sums, x, y, size):
                continue
            taken = box_sum(demand_sums, x, y, size)
            figure = taken / (share * room)
            if best is None or figure > best[0]:
                best = (figure, x, y, taken, room)
    return best


def line(label, xs, ys, result, size):
    figure, x, y, taken, room = result
    return (f"{label:<24} {xs[x]:8.1f} {ys[y]:8.1f} {xs[x + size]:8.1f} {ys[y + size]:8.1f}"
            f" {taken:8d} {room:8d} {100 * figure:7.0f} %")


# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

# Blue to green to red up to 120 % of fill, dark grey where no track is free
def colour(figure):
    if figure is None:
        return (64, 64, 64)
    level = min(max(figure / 1.2, 0.0), 1.0)
    if level < 0.5:
        return (0, int(510 * level), int(255 * (1 - 2 * level)))
    return (int(510 * (level - 0.5)), int(255 * (2 - 2 * level)), 0)


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw(path, demand, free, share, columns, rows, box_columns, box_rows):
    scale = PIXELS_PER_GCELL
    pixels = []
    for y in reversed(rows):
        row = []
        for x in columns:
            figure = demand[y][x] / (share * free[y][x]) if free[y][x] > 0 else None
            row.extend([colour(figure)] * scale)
        pixels.extend([list(row) for _ in range(scale)])

    # White frame round the corner's gcells
    left = (box_columns[0] - columns[0]) * scale
    right = (box_columns[-1] - columns[0] + 1) * scale - 1
    top = (rows[-1] - box_rows[-1]) * scale
    bottom = (rows[-1] - box_rows[0] + 1) * scale - 1
    for x in range(left, right + 1):
        pixels[top][x] = pixels[bottom][x] = (255, 255, 255)
    for y in range(top, bottom + 1):
        pixels[y][left] = pixels[y][right] = (255, 255, 255)

    # Scale bar under the map, 0 to 120 %
    width = len(pixels[0])
    pixels.extend([[(255, 255, 255)] * width for _ in range(2)])
    bar = [colour(1.2 * x / (width - 1)) for x in range(width)]
    pixels.extend([list(bar) for _ in range(8)])
    write_png(path, pixels)


def main():
    parser = argparse.ArgumentParser(description="routing demand against fill, by gcell")
    parser.add_argument("--routed", required=True, help="gcell table of the final route")
    parser.add_argument("--empty", required=True, help="gcell table of a route without nets")
    parser.add_argument("--share", type=float, required=True, help="share of the free tracks that fills")
    parser.add_argument("--box", type=float, nargs=4, required=True, help="corner x1 y1 x2 y2 (um)")
    parser.add_argument("--view", type=float, nargs=4, required=True, help="map x1 y1 x2 y2 (um)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--gcells", help="table of every gcell in the box")
    args = parser.parse_args()

    routed = read_grid(args.routed)
    empty = read_grid(args.empty)
    xs, ys, _ = routed
    demand, free, tracks = demand_and_free(routed, empty)
    size = AREA_GCELLS

    box_columns = gcell_span(xs, args.box[0], args.box[2])
    box_rows = gcell_span(ys, args.box[1], args.box[3])
    if len(box_columns) < size or len(box_rows) < size:
        sys.exit("congestion_map: the corner box holds fewer gcells than one area")
    sums = (summed(demand), summed(free), summed(tracks))
    corner = worst_area(sums, args.share, box_columns, box_rows, size)
    die = worst_area(sums, args.share, list(range(len(xs) - 1)), list(range(len(ys) - 1)), size)

    # Worst single gcell of the corner
    cell = max(((demand[y][x] / (args.share * free[y][x]), x, y) for y in box_rows for x in box_columns
                if free[y][x] > 0 and free[y][x] >= LEAST_FREE * tracks[y][x]), default=None)
    if corner is None or cell is None:
        sys.exit("congestion_map: no free track in the corner box")
    figure, x, y = cell

    lines = [
        f"Routing demand against fill, gcells of {xs[1] - xs[0]:.1f} um, fill {args.share:.2f} of the free tracks",
        f"corner box {args.box[0]:.1f} {args.box[1]:.1f} {args.box[2]:.1f} {args.box[3]:.1f} um, "
        f"{len(box_columns)} x {len(box_rows)} gcells",
        "",
        f"{'area':<24} {'x1':>8} {'y1':>8} {'x2':>8} {'y2':>8} {'demand':>8} {'free':>8} {'figure':>9}",
        line("corner, worst 4 x 4", xs, ys, corner, size),
        line("corner, worst gcell", xs, ys, (figure, x, y, demand[y][x], free[y][x]), 1),
        line("die, worst 4 x 4", xs, ys, die, size),
    ]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"congestion: corner {100 * corner[0]:.0f} % of fill at ({xs[corner[1]]:.1f}, {ys[corner[2]]:.1f}), "
          f"worst gcell {100 * figure:.0f} %, die {100 * die[0]:.0f} % at ({xs[die[1]]:.1f}, {ys[die[2]]:.1f})")

    if args.gcells:
        with open(args.gcells, "w") as handle:
            handle.write(f"{'x1':>8} {'y1':>8} {'x2':>8} {'y2':>8} {'demand':>8} {'free':>8} {'tracks':>8} {'figure':>9}\n")
            for y in reversed(box_rows):
                for x in box_columns:
                    figure = f"{100 * demand[y][x] / (args.share * free[y][x]):7.0f} %" if free[y][x] > 0 else "      - "
                    handle.write(f"{xs[x]:8.1f} {ys[y]:8.1f} {xs[x + 1]:8.1f} {ys[y + 1]:8.1f} {demand[y][x]:8d} "
                                 f"{free[y][x]:8d} {tracks[y][x]:8d} {figure}\n")

    view_columns = gcell_span(xs, args.view[0], args.view[2])
    view_rows = gcell_span(ys, args.view[1], args.view[3])
    draw(args.picture, demand, free, args.share, view_columns, view_rows, box_columns, box_rows)


if __name__ == "__main__":
    main()
