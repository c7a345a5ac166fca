#!/usr/bin/env python3
# Chain placement picture

import argparse
import json
import struct
import sys
import zlib
from pathlib import Path

PALETTE = [(230, 25, 75), (60, 180, 75), (0, 130, 200), (245, 130, 48), (145, 30, 180),
           (70, 240, 240), (240, 50, 230), (170, 110, 40), (0, 128, 128), (128, 0, 0),
           (128, 128, 0), (0, 0, 128), (255, 200, 0), (100, 100, 255), (0, 200, 120),
           (200, 80, 120)]
WHITE = (255, 255, 255)
MACRO = (190, 190, 190)
HALO = (150, 150, 150)
CORE = (120, 120, 120)
LEFT_OFF = (0, 0, 0)


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [bytearray(WHITE * width) for _ in range(height)]

    def dot(self, x, y, colour, radius=0):
        for row in range(y - radius, y + radius + 1):
            for column in range(x - radius, x + radius + 1):
                if 0 <= column < self.width and 0 <= row < self.height:
                    self.pixels[row][3 * column:3 * column + 3] = bytes(colour)

    def line(self, start, end, colour):
        (x0, y0), (x1, y1) = start, end
        dx, dy = abs(x1 - x0), -abs(y1 - y0)
        step_x = 1 if x0 < x1 else -1
        step_y = 1 if y0 < y1 else -1
        error = dx + dy
        while True:
            self.dot(x0, y0, colour)
            if x0 == x1 and y0 == y1:
                return
            doubled = 2 * error
            if doubled >= dy:
                error += dy
                x0 += step_x
            if doubled <= dx:
                error += dx
                y0 += step_y

    def box(self, corner, opposite, colour, filled):
        (x0, y0), (x1, y1) = corner, opposite
        x0, x1 = sorted((x0, x1))
        y0, y1 = sorted((y0, y1))
        if filled:
            for row in range(max(y0, 0), min(y1, self.height - 1) + 1):
                for column in range(max(x0, 0), min(x1, self.width - 1) + 1):
                    self.pixels[row][3 * column:3 * column + 3] = bytes(colour)
            return
        for a, b in (((x0, y0), (x1, y0)), ((x1, y0), (x1, y1)), ((x1, y1), (x0, y1)),
                     ((x0, y1), (x0, y0))):
            self.line(a, b, colour)

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff))
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                               + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the scan chains over the placement.")
    parser.add_argument("--snapshot", required=True, help="snapshot.json of the stitch pass")
    parser.add_argument("--chains", required=True, help="chain file of the stitch pass")
    parser.add_argument("--report", required=True, help="report JSON of the stitch pass")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    args = parser.parse_args()

    snapshot = json.loads(Path(args.snapshot).read_text())
    chains = json.loads(Path(args.chains).read_text())
    report = json.loads(Path(args.report).read_text())
    x_min, y_min, x_max, y_max = snapshot["die"]
    scale = (args.width - 1) / (x_max - x_min)
    height = int((y_max - y_min) * scale) + 1
    canvas = Canvas(args.width, height)

    def pixel(point):
        return (int((point[0] - x_min) * scale), height - 1 - int((point[1] - y_min) * scale))

    # Draw the core and the macros with their halos
    core = snapshot["core"]
    canvas.box(pixel(core[:2]), pixel(core[2:]), CORE, False)
    for macro in snapshot["macros"]:
        left, bottom, right, top = macro["bbox"]
        halo_left, halo_bottom, halo_right, halo_top = macro.get("halo") or [0, 0, 0, 0]
        canvas.box(pixel((left - halo_left, bottom - halo_bottom)),
                   pixel((right + halo_right, top + halo_top)), HALO, False)
        canvas.box(pixel((left, bottom)), pixel((right, top)), MACRO, True)

    # Draw each chain from its scan-in port to its scan-out port
    locations = {item["name"]: item["location"] for item in snapshot["instances"]}
    ports = {item["name"]: item.get("location") for item in snapshot["ports"]}
    drawn = 0
    for index, chain in enumerate(chains["chains"]):
        colour = PALETTE[index % len(PALETTE)]
        points = [ports.get(chain["scan_in"])]
        for cell in chain["cells"]:
            points.append(locations.get(cell["inst"]))
        points.append(ports.get(chain["scan_out"]))
        points = [pixel(point) for point in points if point]
        for start, end in zip(points, points[1:]):
            canvas.line(start, end, colour)
        for point in points[1:-1]:
            canvas.dot(*point, colour, radius=1)
        drawn += len(points)
        print(f"picture: {chain['name']} drawn with {len(chain['cells'])} cells", flush=True)

    # Mark the registers left off
    for entry in report.get("left_off", []):
        if entry["inst"] in locations:
            x, y = pixel(locations[entry["inst"]])
            canvas.line((x - 2, y - 2), (x + 2, y + 2), LEFT_OFF)
            canvas.line((x - 2, y + 2), (x + 2, y - 2), LEFT_OFF)

    canvas.write(args.out)
    print(f"picture: wrote {args.out} ({args.width} x {height} pixels, {drawn} points)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
