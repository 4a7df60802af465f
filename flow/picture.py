"""Placement picture from the boxes that flow/picture_dump.tcl writes: python3 flow/picture.py BOXES PNG."""
import struct
import sys
import zlib

COLORS = {
    "macro": (150, 150, 150),
    "spine": (200, 60, 40),
    "u_job_setup": (230, 160, 30),
    "u_ingress": (40, 150, 60),
    "u_desc_queue": (40, 150, 60),
    "u_egress": (120, 60, 170),
    "u_leaf_queue": (120, 60, 170),
    "u_map": (20, 20, 20),
    "u_config": (160, 120, 80),
}
LANE_COLORS = [(40, 90, 200), (60, 140, 220), (40, 90, 200), (60, 140, 220)]
SCALE = 5


def color(unit):
    if unit.startswith("lane"):
        return LANE_COLORS[int(unit[4:]) % 4]
    return COLORS.get(unit, (110, 170, 110))


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main(boxes_path, png_path):
    with open(boxes_path) as file:
        lines = [line.split() for line in file]
    _, x0, y0, x1, y1 = lines[0]
    x0, y0, x1, y1 = map(float, (x0, y0, x1, y1))
    width = int((x1 - x0) * SCALE) + 1
    height = int((y1 - y0) * SCALE) + 1
    pixels = [[255] * (3 * width) for _ in range(height)]

    # macros first, cells over them
    ordered = sorted(lines[1:], key=lambda fields: fields[0] != "macro")
    for unit, *box in ordered:
        bx0, by0, bx1, by1 = map(float, box)
        red, green, blue = color(unit)
        left = int((bx0 - x0) * SCALE)
        right = max(left + 1, int((bx1 - x0) * SCALE))
        top = int((y1 - by1) * SCALE)
        bottom = max(top + 1, int((y1 - by0) * SCALE))
        for row in range(max(top, 0), min(bottom, height)):
            line = pixels[row]
            for column in range(max(left, 0), min(right, width)):
                line[3 * column:3 * column + 3] = (red, green, blue)
    write_png(png_path, width, height, pixels)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
