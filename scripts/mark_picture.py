#!/usr/bin/env python3
# ======================================================================
# mark_picture.py: marks instances of a DEF on its layout picture
# ======================================================================

import argparse
import fnmatch
import re
import struct
import sys
import zlib


class Failure(Exception):
    pass


# ----------------------------------------------------------------------
# PNG, 8-bit RGBA without interlace, as the layout tool writes it
# ----------------------------------------------------------------------
def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise Failure(f"{path} is not a PNG file")
    offset = 8
    header = None
    compressed = b""
    while offset < len(data):
        length, kind = struct.unpack(">I4s", data[offset:offset + 8])
        body = data[offset + 8:offset + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        offset += 12 + length
    if header is None:
        raise Failure(f"{path} has no header")
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour != 6 or interlace != 0:
        raise Failure(f"{path}: only 8-bit RGBA without interlace is read")
    raw = zlib.decompress(compressed)
    stride = width * 4
    rows = []
    previous = bytearray(stride)
    position = 0
    for _ in range(height):
        kind = raw[position]
        line = bytearray(raw[position + 1:position + 1 + stride])
        position += 1 + stride
        for i in range(stride):
            left = line[i - 4] if i >= 4 else 0
            up = previous[i]
            corner = previous[i - 4] if i >= 4 else 0
            if kind == 1:
                line[i] = (line[i] + left) & 0xFF
            elif kind == 2:
                line[i] = (line[i] + up) & 0xFF
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 0xFF
            elif kind == 4:
                guess = left + up - corner
                a, b, c = abs(guess - left), abs(guess - up), abs(guess - corner)
                nearest = left if a <= b and a <= c else (up if b <= c else corner)
                line[i] = (line[i] + nearest) & 0xFF
            elif kind != 0:
                raise Failure(f"{path}: unknown row filter {kind}")
        rows.append(line)
        previous = line
    return width, height, rows


def write_png(path, width, height, rows):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 6, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


# ----------------------------------------------------------------------
# DEF: die and the placed instances
# ----------------------------------------------------------------------
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    units = None
    die = None
    instances = []
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = COMPONENT.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                instances.append((name, int(match.group(3)), int(match.group(4))))
    if units is None or die is None:
        raise Failure(f"{path} gives no units or die area")
    return units, die, instances


def main():
    parser = argparse.ArgumentParser(description="Marks instances of a DEF on its layout picture.")
    parser.add_argument("--png", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--resolution", type=float, required=True, help="um a pixel of the picture")
    parser.add_argument("--mark", nargs=2, action="append", required=True, metavar=("PATTERN", "RRGGBB"),
                        help="instance name pattern and its colour; the first pattern that matches wins")
    parser.add_argument("--size", type=int, default=3, help="side of a mark in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height, rows = read_png(args.png)
    units, die, instances = read_def(args.def_file)
    scale = 1.0 / (args.resolution * units)
    margin_x = (width - (die[2] - die[0]) * scale) / 2
    margin_y = (height - (die[3] - die[1]) * scale) / 2

    counts = [0] * len(args.mark)
    for name, x, y in instances:
        for index, (pattern, colour) in enumerate(args.mark):
            if fnmatch.fnmatchcase(name, pattern):
                red, green, blue = (int(colour[i:i + 2], 16) for i in (0, 2, 4))
                column = int(margin_x + (x - die[0]) * scale)
                row = int(margin_y + (die[3] - y) * scale)
                for r in range(row - args.size + 1, row + 1):
                    for c in range(column, column + args.size):
                        if 0 <= r < height and 0 <= c < width:
                            rows[r][4 * c:4 * c + 4] = bytes((red, green, blue, 255))
                counts[index] += 1
                break
    for (pattern, colour), count in zip(args.mark, counts):
        print(f"mark_picture: {count} instances matching {pattern} in #{colour}")
        if count == 0:
            raise Failure(f"no instance matches {pattern}")
    write_png(args.out, width, height, rows)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"mark_picture: FAIL: {failure}")
        sys.exit(1)
