#!/usr/bin/env python3
# ============================================================================
# palette_png.py : BMP screenshot to a small palette PNG
# ============================================================================

import struct
import sys
import zlib
from pathlib import Path

import numpy as np

LEVELS = 6


def read_bmp(path):
    data = Path(path).read_bytes()
    if data[:2] != b"BM":
        raise ValueError(f"{path} is not a BMP file")
    offset, = struct.unpack_from("<I", data, 10)
    width, height, _, bits, compression = struct.unpack_from("<iiHHI", data, 18)
    if bits not in (24, 32) or compression not in (0, 3):
        raise ValueError(f"{path}: {bits}-bit BMP with compression {compression} is not handled")
    channels = bits // 8
    stride = (width * channels + 3) // 4 * 4
    rows = np.frombuffer(data, dtype=np.uint8, count=stride * abs(height), offset=offset)
    pixels = rows.reshape(abs(height), stride)[:, :width * channels].reshape(abs(height), width, channels)
    if height > 0:
        pixels = pixels[::-1]
    return pixels[:, :, 2::-1]


def write_palette_png(path, rgb):
    # A screenshot holds blended layer colours, far more than a palette takes,
    # so every channel is rounded to one of LEVELS steps
    steps = np.rint(rgb.astype(float) * (LEVELS - 1) / 255).astype(np.uint8)
    index = (steps[:, :, 0] * LEVELS + steps[:, :, 1]) * LEVELS + steps[:, :, 2]
    values = np.rint(np.arange(LEVELS) * 255 / (LEVELS - 1)).astype(np.uint8)
    palette = bytes(np.array([(r, g, b) for r in values for g in values for b in values], dtype=np.uint8).ravel())
    height, width = index.shape
    raw = b"".join(b"\x00" + index[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n"
                           + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
                           + chunk(b"PLTE", palette)
                           + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))
    return width, height


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: palette_png.py SCREENSHOT.bmp PICTURE.png")
        sys.exit(1)
    width, height = write_palette_png(sys.argv[2], read_bmp(sys.argv[1]))
    print(f"palette_png: {sys.argv[2]}, {width} x {height}, {Path(sys.argv[2]).stat().st_size} bytes")
