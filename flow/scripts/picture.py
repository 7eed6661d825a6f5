"""Small PNG of a placed database: macros, standard cells by density, pins and the die."""

import argparse
import struct
import zlib

import odb

BACKGROUND = (255, 255, 255)
ROWS = (236, 240, 244)
CELLS_LIGHT = (168, 200, 232)
CELLS_DENSE = (24, 72, 160)
MACRO = (200, 120, 60)
MACRO_EDGE = (110, 55, 20)
PIN_EDGE = (220, 30, 30)
PORT = (0, 150, 0)
OUTLINE = (0, 0, 0)
BIN = 4


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = args.width / die.dx()
    width = args.width
    height = max(1, int(die.dy() * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def to_pixel(x, y):
        px = int((x - die.xMin()) * scale)
        py = height - 1 - int((y - die.yMin()) * scale)
        return min(max(px, 0), width - 1), min(max(py, 0), height - 1)

    def fill(box, colour):
        x0, y1 = to_pixel(box.xMin(), box.yMin())
        x1, y0 = to_pixel(box.xMax(), box.yMax())
        for y in range(y0, y1 + 1):
            start = (y * width + x0) * 3
            pixels[start:start + (x1 - x0 + 1) * 3] = bytes(colour) * (x1 - x0 + 1)

    def frame(box, colour):
        x0, y1 = to_pixel(box.xMin(), box.yMin())
        x1, y0 = to_pixel(box.xMax(), box.yMax())
        for x in range(x0, x1 + 1):
            for y in (y0, y1):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)
        for y in range(y0, y1 + 1):
            for x in (x0, x1):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    for row in block.getRows():
        fill(row.getBBox(), ROWS)

    # cell area per bin of BIN x BIN pixels, shaded from light to dense
    bins_x = (width + BIN - 1) // BIN
    bins_y = (height + BIN - 1) // BIN
    area = [0.0] * (bins_x * bins_y)
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        px, py = to_pixel((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        area[(py // BIN) * bins_x + px // BIN] += box.getDX() * box.getDY()
    bin_area = (BIN / scale) ** 2
    for index, used in enumerate(area):
        if not used:
            continue
        share = min(1.0, used / bin_area)
        colour = bytes(int(l + (d - l) * share) for l, d in zip(CELLS_LIGHT, CELLS_DENSE))
        bx, by = index % bins_x, index // bins_x
        for y in range(by * BIN, min((by + 1) * BIN, height)):
            x0, x1 = bx * BIN, min((bx + 1) * BIN, width)
            pixels[(y * width + x0) * 3:(y * width + x1) * 3] = colour * (x1 - x0)

    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        fill(box, MACRO)
        frame(box, MACRO_EDGE)
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getBBox()
            px, py = to_pixel((pin.xMin() + pin.xMax()) // 2, (pin.yMin() + pin.yMax()) // 2)
            pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(PIN_EDGE)

    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                px, py = to_pixel((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
                for dx in (-1, 0, 1):
                    for dy in (-1, 0, 1):
                        x = min(max(px + dx, 0), width - 1)
                        y = min(max(py + dy, 0), height - 1)
                        pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(PORT)

    frame(die, OUTLINE)
    write_png(args.png, width, height, pixels)


if __name__ == "__main__":
    main()
