"""Draw cells by unit, the SRAMs and the global router's overflowing gcells as a PNG."""
import argparse
import re
import struct
import zlib

import numpy as np

UNIT_COLOURS = {
    "u_lane0/u_score": (0, 90, 200), "u_lane1/u_score": (0, 160, 255),
    "u_lane0/u_select": (120, 0, 160), "u_lane1/u_select": (200, 80, 255),
    "u_lane0/u_window": (0, 130, 0), "u_lane1/u_window": (90, 200, 90),
    "u_lane0": (0, 60, 0), "u_lane1": (60, 120, 60),
    "u_finder_row0": (230, 140, 0), "u_finder_row1": (180, 100, 0), "u_mask": (150, 75, 0),
    "u_delay_line": (230, 0, 230), "u_config": (0, 200, 200), "u_ahb_slave": (0, 120, 120),
}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dump", required=True, help="output of congestion_dump.tcl")
    parser.add_argument("--report", help="global_route -congestion_report_file output")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="um per pixel")
    args = parser.parse_args()

    records = [line.split() for line in open(args.dump)]
    die = next(words for words in records if words[0] == "die")
    corners = np.array([int(value) for value in die[1:]], dtype=float).reshape(-1, 2) / 1000.0
    width = int(corners[:, 0].max() / args.scale) + 1
    height = int(corners[:, 1].max() / args.scale) + 1
    image = np.full((height, width, 3), 40, np.uint8)

    # Die outline as a filled polygon, row by row
    for row in range(height):
        y = (height - 1 - row + 0.5) * args.scale
        crossings = []
        for (x0, y0), (x1, y1) in zip(corners, np.roll(corners, -1, axis=0)):
            if (y0 <= y < y1) or (y1 <= y < y0):
                crossings.append(x0 + (y - y0) * (x1 - x0) / (y1 - y0))
        crossings.sort()
        for left, right in zip(crossings[0::2], crossings[1::2]):
            image[row, int(left / args.scale):int(right / args.scale)] = 255

    def pixel(x_dbu, y_dbu):
        return height - 1 - int(int(y_dbu) / 1000.0 / args.scale), int(int(x_dbu) / 1000.0 / args.scale)

    for words in records:
        if words[0] == "macro":
            top, left = pixel(words[1], words[4])
            bottom, right = pixel(words[3], words[2])
            image[top:bottom + 1, left:right + 1] = (190, 190, 190)
    for words in records:
        if words[0] == "cell":
            row, column = pixel(words[1], words[2])
            image[row, column] = UNIT_COLOURS.get(words[3], (80, 80, 80))

    if args.report:
        text = open(args.report).read()
        pattern = r"overflow:\d+\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
        for match in re.finditer(pattern, text):
            x0, y0, x1, y1 = (float(value) / args.scale for value in match.groups())
            image[height - 1 - int(y1):height - int(y0), int(x0):int(x1) + 1] = (255, 0, 0)

    write_png(args.out, image)


if __name__ == "__main__":
    main()
