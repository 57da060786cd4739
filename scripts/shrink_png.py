#!/usr/bin/env python3
"""Shrinks an 8-bit RGB or RGBA PNG by a whole factor, averaging each block of pixels.

shrink_png.py IN.png OUT.png FACTOR
OpenROAD draws no standard cells in a picture of the whole die at 1,000 pixels, so
the picture is drawn larger and shrunk here.
"""

import struct
import sys
import zlib

import numpy


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"shrink_png: {path} is no PNG")
    position = 8
    chunks = []
    header = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
        position += 12 + length
    width, height, depth, color, _, _, interlace = header
    if depth != 8 or color not in (2, 6) or interlace:
        sys.exit(f"shrink_png: {path} is not 8-bit RGB or RGBA without interlace")
    channels = 3 if color == 2 else 4
    raw = numpy.frombuffer(zlib.decompress(b"".join(chunks)), dtype=numpy.uint8)
    stride = width * channels
    rows = raw.reshape(height, stride + 1)
    image = numpy.zeros((height, stride), dtype=numpy.uint8)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for y in range(height):
        kind = rows[y, 0]
        line = rows[y, 1:].astype(numpy.int32)
        if kind == 1:
            line = line.reshape(width, channels).cumsum(axis=0).reshape(stride) % 256
        elif kind == 2:
            line = (line + previous) % 256
        elif kind in (3, 4):
            line = unfilter_slow(kind, line, previous, channels)
        image[y] = line
        previous = line.astype(numpy.int32)
    return image.reshape(height, width, channels)


def unfilter_slow(kind, line, previous, channels):
    out = line.copy()
    for x in range(len(out)):
        left = out[x - channels] if x >= channels else 0
        up = previous[x]
        if kind == 3:
            out[x] = (out[x] + (left + up) // 2) % 256
        else:
            corner = previous[x - channels] if x >= channels else 0
            guess = left + up - corner
            near = min((abs(guess - left), 0, left), (abs(guess - up), 1, up), (abs(guess - corner), 2, corner))
            out[x] = (out[x] + near[2]) % 256
    return out


def write_png(path, image):
    height, width, channels = image.shape
    rows = numpy.zeros((height, width * channels + 1), dtype=numpy.uint8)
    rows[:, 1:] = image.reshape(height, width * channels)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    color = 2 if channels == 3 else 6
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, color, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        output.write(chunk(b"IEND", b""))


def main(source, target, factor):
    image = read_png(source).astype(numpy.float32)
    height = image.shape[0] // factor * factor
    width = image.shape[1] // factor * factor
    blocks = image[:height, :width].reshape(height // factor, factor, width // factor, factor, image.shape[2])
    write_png(target, blocks.mean(axis=(1, 3)).round().astype(numpy.uint8))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]))
