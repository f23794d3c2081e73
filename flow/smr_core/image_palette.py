#!/usr/bin/env python3
"""Palette PNG for the documents"""

import struct
import sys
import zlib

import numpy


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"image: {path} is not a PNG")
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
    channels = {2: 3, 6: 4}.get(color)
    if depth != 8 or channels is None or interlace:
        raise SystemExit(f"image: {path} is not an 8-bit RGB or RGBA PNG without interlace")
    raw = numpy.frombuffer(zlib.decompress(b"".join(chunks)), dtype=numpy.uint8)
    stride = width * channels
    rows = raw.reshape(height, stride + 1)
    pixels = numpy.zeros((height, stride), dtype=numpy.int32)

    # undo the row filters
    for row in range(height):
        kind = rows[row, 0]
        line = rows[row, 1:].astype(numpy.int32)
        above = pixels[row - 1] if row > 0 else numpy.zeros(stride, dtype=numpy.int32)
        if kind == 0:
            pixels[row] = line
        elif kind == 2:
            pixels[row] = (line + above) & 255
        else:
            out = numpy.zeros(stride, dtype=numpy.int32)
            for index in range(stride):
                left = out[index - channels] if index >= channels else 0
                corner = above[index - channels] if index >= channels else 0
                if kind == 1:
                    predictor = left
                elif kind == 3:
                    predictor = (left + above[index]) // 2
                else:
                    estimate = left + above[index] - corner
                    distances = (abs(estimate - left), abs(estimate - above[index]), abs(estimate - corner))
                    predictor = (left, above[index], corner)[distances.index(min(distances))]
                out[index] = (line[index] + predictor) & 255
            pixels[row] = out
    return pixels.reshape(height, width, channels)[:, :, :3].astype(numpy.uint8)


def write_palette_png(path, image):
    height, width, _ = image.shape

    # round to 6 levels a channel, which gives at most 216 colours
    levels = (image.astype(numpy.int32) * 5 + 127) // 255
    index = (levels[:, :, 0] * 36 + levels[:, :, 1] * 6 + levels[:, :, 2]).astype(numpy.uint8)
    palette = bytes(int(round(value * 255 / 5)) for code in range(216) for value in (code // 36, code // 6 % 6, code % 6))
    raw = b"".join(b"\x00" + index[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", palette))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: image_palette.py INPUT.png OUTPUT.png")
    write_palette_png(sys.argv[2], read_png(sys.argv[1]))
    print(f"image: written {sys.argv[2]}")
