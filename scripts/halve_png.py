#!/usr/bin/env python3
import struct
import sys
import zlib

import numpy


def read_png(path):
    data = open(path, "rb").read()
    position = 8
    header, compressed = None, b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        raise SystemExit("%s: only 8-bit RGB or RGBA without interlace" % path)
    channels = 3 if colour == 2 else 4
    raw = numpy.frombuffer(zlib.decompress(compressed), dtype=numpy.uint8)
    stride = width * channels
    rows = raw.reshape(height, stride + 1)
    image = numpy.zeros((height, stride), dtype=numpy.int32)
    for y in range(height):
        kind, line = rows[y, 0], rows[y, 1:].astype(numpy.int32)
        above = image[y - 1] if y else numpy.zeros(stride, dtype=numpy.int32)
        if kind == 0:
            image[y] = line
        elif kind == 2:
            image[y] = (line + above) & 255
        else:
            current = numpy.zeros(stride, dtype=numpy.int32)
            for x in range(stride):
                left = current[x - channels] if x >= channels else 0
                upper_left = above[x - channels] if x >= channels else 0
                if kind == 1:
                    guess = left
                elif kind == 3:
                    guess = (left + above[x]) // 2
                else:
                    estimate = left + above[x] - upper_left
                    distances = (abs(estimate - left), abs(estimate - above[x]), abs(estimate - upper_left))
                    guess = (left, above[x], upper_left)[distances.index(min(distances))]
                current[x] = (line[x] + guess) & 255
            image[y] = current
    return image.reshape(height, width, channels)[:, :, :3]


def write_png(path, image):
    height, width, _ = image.shape
    rows = numpy.hstack([numpy.zeros((height, 1), dtype=numpy.uint8), image.reshape(height, width * 3).astype(numpy.uint8)])

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        png.write(chunk(b"IEND", b""))


image = read_png(sys.argv[1])
height, width = (image.shape[0] // 2) * 2, (image.shape[1] // 2) * 2
image = image[:height, :width].reshape(height // 2, 2, width // 2, 2, 3).mean(axis=(1, 3))
# Grey levels are rounded to steps of 16, so that the halved picture compresses well.
write_png(sys.argv[2], (numpy.round(image / 16) * 16).clip(0, 255))
