#!/usr/bin/env python3
"""Ring the cells listed in a marks file (x and y in pixels, then a name) on a layout picture."""

import argparse
import struct
import sys
import zlib

SIGNATURE = b"\x89PNG\r\n\x1a\n"


def fail(text):
    print(f"mark_picture: FAIL, {text}")
    sys.exit(1)


def read_png(path):
    with open(path, "rb") as file:
        data = file.read()
    if not data.startswith(SIGNATURE):
        fail(f"{path} is not a PNG file")
    position = len(SIGNATURE)
    header = None
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        elif kind == b"IEND":
            break
    if header is None:
        fail(f"{path} has no header")
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        fail(f"{path}: only 8-bit RGB or RGBA without interlace is read (depth {depth}, colour {colour})")
    channels = 3 if colour == 2 else 4
    raw = zlib.decompress(compressed)
    stride = width * channels
    if len(raw) != height * (stride + 1):
        fail(f"{path}: {len(raw)} bytes of image data for {width} x {height}")

    # Undo the row filters
    rows = []
    previous = bytearray(stride)
    for row_index in range(height):
        start = row_index * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        if kind == 1:
            for i in range(channels, stride):
                line[i] = (line[i] + line[i - channels]) & 0xFF
        elif kind == 2:
            for i in range(stride):
                line[i] = (line[i] + previous[i]) & 0xFF
        elif kind == 3:
            for i in range(stride):
                left = line[i - channels] if i >= channels else 0
                line[i] = (line[i] + ((left + previous[i]) >> 1)) & 0xFF
        elif kind == 4:
            for i in range(stride):
                left = line[i - channels] if i >= channels else 0
                up = previous[i]
                up_left = previous[i - channels] if i >= channels else 0
                guess = left + up - up_left
                distances = (abs(guess - left), abs(guess - up), abs(guess - up_left))
                choice = (left, up, up_left)[distances.index(min(distances))]
                line[i] = (line[i] + choice) & 0xFF
        elif kind != 0:
            fail(f"{path}: unknown row filter {kind}")
        rows.append(line)
        previous = line
    return width, height, colour, channels, rows


def write_png(path, width, height, colour, rows):
    raw = b"".join(b"\x00" + bytes(line) for line in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, colour, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(SIGNATURE + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--image", required=True)
    parser.add_argument("--marks", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--radius", type=float, default=14.0)
    options = parser.parse_args()

    width, height, colour, channels, rows = read_png(options.image)
    marks = []
    with open(options.marks) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 3:
                fail(f"{options.marks} line {number} has {len(fields)} fields, not 3")
            x, y = float(fields[0]), float(fields[1])
            if not (0 <= x < width and 0 <= y < height):
                fail(f"{fields[2]} at {x:.0f}, {y:.0f} lies outside the {width} x {height} picture")
            marks.append((x, y))

    # A white ring inside a red one, three pixels each, visible on any layer
    for x, y in marks:
        reach = int(options.radius) + 4
        for row in range(max(0, int(y) - reach), min(height, int(y) + reach + 1)):
            for column in range(max(0, int(x) - reach), min(width, int(x) + reach + 1)):
                distance = ((column - x) ** 2 + (row - y) ** 2) ** 0.5
                offset = column * channels
                if options.radius - 3 <= distance < options.radius:
                    rows[row][offset:offset + 3] = b"\xff\xff\xff"
                elif options.radius <= distance < options.radius + 3:
                    rows[row][offset:offset + 3] = b"\xff\x00\x00"
                else:
                    continue
                if channels == 4:
                    rows[row][offset + 3] = 0xFF
    write_png(options.output, width, height, colour, rows)
    print(f"mark_picture: {len(marks)} cells ringed on {options.output}")


if __name__ == "__main__":
    main()
