#!/usr/bin/env python3
"""Shrinks a binary PPM picture by a whole factor, averaging each block of pixels, and writes it as PNG."""

import argparse
import struct
import sys
import zlib

import numpy


def read_ppm(path):
    with open(path, "rb") as handle:
        data = handle.read()
    fields = []
    position = 0
    while len(fields) < 4:
        while data[position:position + 1].isspace():
            position += 1
        if data[position:position + 1] == b"#":
            position = data.index(b"\n", position) + 1
            continue
        end = position
        while not data[end:end + 1].isspace():
            end += 1
        fields.append(data[position:end])
        position = end
    if fields[0] != b"P6" or int(fields[3]) != 255:
        raise ValueError(f"{path} is not an 8-bit binary PPM")
    width, height = int(fields[1]), int(fields[2])
    pixels = numpy.frombuffer(data, numpy.uint8, width * height * 3, position + 1)
    return pixels.reshape(height, width, 3)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = numpy.zeros((height, width * 3 + 1), numpy.uint8)
    rows[:, 1:] = pixels.reshape(height, width * 3)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ppm")
    parser.add_argument("png")
    parser.add_argument("--factor", type=int, required=True)
    args = parser.parse_args()

    pixels = read_ppm(args.ppm)
    height = pixels.shape[0] // args.factor * args.factor
    width = pixels.shape[1] // args.factor * args.factor
    blocks = pixels[:height, :width].reshape(height // args.factor, args.factor, width // args.factor, args.factor, 3)
    write_png(args.png, numpy.rint(blocks.mean(axis=(1, 3))).astype(numpy.uint8))
    print(f"wrote {args.png}: {width // args.factor} x {height // args.factor} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
