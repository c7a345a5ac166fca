# Placement picture

import os
import struct
import sys
import zlib

import odb

COLORS = {
    "macro": (90, 90, 90),
    "halo": (200, 200, 200),
    "logic": (176, 196, 222),
    "clk_core rise": (31, 119, 180),
    "clk_tx rise": (44, 160, 44),
    "clk_rx rise": (214, 39, 40),
    "clk_rx fall": (255, 127, 14),
    "dont_touch": (0, 0, 0),
    "gate": (148, 103, 189),
    "no_twin": (140, 86, 75),
}

# Colours for the clocks of other blocks, in order of first sight
PALETTE = [(31, 119, 180), (44, 160, 44), (214, 39, 40), (255, 127, 14), (23, 190, 207), (188, 189, 34)]


def colour(kind):
    if kind not in COLORS and kind.endswith((" rise", " fall")):
        used = [COLORS[name] for name in COLORS if name.endswith((" rise", " fall"))]
        free = [entry for entry in PALETTE if entry not in used] or PALETTE
        COLORS[kind] = free[0]
    return COLORS.get(kind, COLORS["no_twin"])


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def clock_of(inst):
    """Trace the clock pin back through buffers, inverters and clock gates to a port."""
    edge = "fall" if inst.getMaster().getName().startswith(("DFFL", "SDFL")) else "rise"
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return f"{bterm.getName()} {edge}"
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        master = driver.getMaster().getName()
        if master.startswith(("INV", "CKINV")):
            edge = "rise" if edge == "fall" else "fall"
        if master.startswith(("BUF", "HB", "INV", "CKINV")):
            inputs = [iterm for iterm in driver.getITerms() if iterm.isInputSignal()]
            net = inputs[0].getNet()
        elif master.startswith("ICG"):
            net = driver.findITerm("CLK").getNet()
        else:
            return None
    return None


def main():
    odb_path, png_path = sys.argv[1], sys.argv[2]
    scale = float(sys.argv[3]) if len(sys.argv) > 3 else 4.0
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.dx() / dbu * scale) + 1
    height = int(die.dy() / dbu * scale) + 1
    pixels = bytearray([255] * (width * height * 3))
    print(f"Drawing {block.getName()} from {odb_path}: {width} x {height} pixels")

    def fill(box, color, margin=0.0):
        x0 = max(0, int((box.xMin() / dbu - margin) * scale))
        x1 = min(width, int((box.xMax() / dbu + margin) * scale) + 1)
        y0 = max(0, int((box.yMin() / dbu - margin) * scale))
        y1 = min(height, int((box.yMax() / dbu + margin) * scale) + 1)
        for y in range(y0, y1):
            row = (height - 1 - y) * width * 3
            for x in range(x0, x1):
                pixels[row + 3 * x:row + 3 * x + 3] = bytes(color)

    # Draw macros with their halos, then the cells
    halo = float(os.environ.get("MACRO_ROWS_HALO_X", "2"))
    counts = {}
    registers = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            fill(inst.getBBox(), COLORS["halo"], halo)
            fill(inst.getBBox(), COLORS["macro"])
        elif master.getName().startswith(("DFF", "SDF")):
            registers.append(inst)
        elif master.getName().startswith("ICG"):
            counts["gate"] = counts.get("gate", 0) + 1
        elif not master.isEndCap() and "WELLTAP" not in master.getType():
            fill(inst.getBBox(), COLORS["logic"])
    for inst in registers:
        master = inst.getMaster().getName()
        if inst.isDoNotTouch():
            kind = "dont_touch"
        elif master.startswith(("DFFASR", "DFFHQx4", "DFFLQx4")):
            kind = "no_twin"
        else:
            kind = clock_of(inst) or "no_twin"
        counts[kind] = counts.get(kind, 0) + 1
        fill(inst.getBBox(), colour(kind))
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("ICG"):
            fill(inst.getBBox(), COLORS["gate"], 0.3)

    write_png(png_path, width, height, pixels)
    for kind in sorted(counts):
        print(f"  {kind:14s} {counts[kind]:7d}  colour {colour(kind)}")
    print(f"Wrote {png_path}")


main()
