#!/usr/bin/env python3
"""Average a layout screenshot down by a whole factor and store it with a small palette.

usage: shrink_png.py IN.png OUT.png [FACTOR]

Placed cells drawn one by one make a noisy picture that PNG packs badly; the
average turns them into a density shade, which packs to a few tens of kB.
"""

import struct
import sys
import zlib

import numpy as np


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"{path}: not a PNG file")
    position = 8
    idat = b""
    header = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            idat += body
        position += 12 + length
    width, height, depth, color, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(color)
    if depth != 8 or channels is None or interlace:
        raise SystemExit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    raw = np.frombuffer(zlib.decompress(idat), dtype=np.uint8)
    stride = width * channels
    rows = raw.reshape(height, stride + 1)
    image = np.zeros((height, stride), dtype=np.int32)
    previous = np.zeros(stride, dtype=np.int32)
    for y in range(height):
        kind = rows[y, 0]
        line = rows[y, 1:].astype(np.int32)
        if kind == 0:
            out = line
        elif kind == 2:
            out = (line + previous) & 0xFF
        else:
            out = np.zeros(stride, dtype=np.int32)
            for x in range(stride):
                left = out[x - channels] if x >= channels else 0
                up = previous[x]
                corner = previous[x - channels] if x >= channels else 0
                if kind == 1:
                    value = left
                elif kind == 3:
                    value = (left + up) // 2
                else:
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    value = (left, up, corner)[distances.index(min(distances))]
                out[x] = (line[x] + value) & 0xFF
        image[y] = out
        previous = out
    return image.reshape(height, width, channels)[:, :, :3]


def write_palette_png(path, image):
    height, width, _ = image.shape
    levels = (image // 32).astype(np.int32)
    keys = levels[:, :, 0] * 64 + levels[:, :, 1] * 8 + levels[:, :, 2]
    used, index = np.unique(keys, return_inverse=True)
    index = index.reshape(height, width)
    if len(used) > 256:
        raise SystemExit("more than 256 colors after quantizing")
    palette = bytearray()
    for key in used:
        for shift in (6, 3, 0):
            palette.append(min(255, ((int(key) >> shift) & 7) * 32 + 16))
    raw = b"".join(b"\x00" + bytes(index[y].astype(np.uint8)) for y in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", bytes(palette)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__.strip().splitlines()[2])
    factor = int(sys.argv[3]) if len(sys.argv) == 4 else 2
    image = read_png(sys.argv[1])
    height = image.shape[0] // factor * factor
    width = image.shape[1] // factor * factor
    image = image[:height, :width].reshape(height // factor, factor, width // factor, factor, 3).mean(axis=(1, 3))
    write_palette_png(sys.argv[2], image.astype(np.int32))


if __name__ == "__main__":
    main()
