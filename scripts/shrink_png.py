#!/usr/bin/env python3
# =====================================================================
# shrink_png.py   Halve a PNG picture for the documents
# =====================================================================

"""Usage: shrink_png.py IN.png OUT.png [FACTOR]

The layout viewer draws no cell under one pixel, so the picture is saved
large and reduced here by averaging FACTOR x FACTOR blocks.
"""

import struct
import sys
import zlib


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"{path}: not a PNG file")
    position = 8
    idat = b""
    width = height = channels = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", body)
            if depth != 8 or interlace or colour not in (2, 6):
                raise SystemExit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
            channels = 3 if colour == 2 else 4
        elif kind == b"IDAT":
            idat += body
        elif kind == b"IEND":
            break
    raw = zlib.decompress(idat)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 255
            elif kind == 2:
                line[index] = (line[index] + up) & 255
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                best = left if distances[0] <= distances[1] and distances[0] <= distances[2] else (
                    up if distances[1] <= distances[2] else corner)
                line[index] = (line[index] + best) & 255
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    factor = int(sys.argv[3]) if len(sys.argv) == 4 else 2
    width, height, channels, rows = read_png(sys.argv[1])
    out_width, out_height = width // factor, height // factor
    out_rows = []
    for out_row in range(out_height):
        line = bytearray(out_width * 3)
        for out_column in range(out_width):
            for colour in range(3):
                total = 0
                for row in range(out_row * factor, out_row * factor + factor):
                    source = rows[row]
                    for column in range(out_column * factor, out_column * factor + factor):
                        total += source[column * channels + colour]
                # Four levels a step keep the file small on the noisy cell area.
                line[out_column * 3 + colour] = (total // (factor * factor)) & 0xFC
        out_rows.append(line)
    write_png(sys.argv[2], out_width, out_height, out_rows)


if __name__ == "__main__":
    main()
