# Layout picture encoding

import re
import struct
import sys
import zlib

import numpy as np


# Read the GUI's render
def read_ppm(path):
    with open(path, "rb") as stream:
        data = stream.read()
    header = re.match(rb"P6\s+(\d+)\s+(\d+)\s+255\s", data)
    if not header:
        sys.exit(f"picture: error: {path} is not an 8-bit binary PPM")
    width, height = int(header[1]), int(header[2])
    pixels = np.frombuffer(data, dtype=np.uint8, count=width * height * 3, offset=header.end())
    return pixels.reshape(height, width, 3).astype(np.int32)


# Paint pixel boxes by lightening, so that outlines and labels stay readable over the fill
def paint_rectangles(image, path):
    with open(path) as stream:
        for line in stream:
            left, top, right, bottom, red, green, blue = (int(value) for value in line.split())
            region = image[max(top, 0):bottom, max(left, 0):right]
            np.maximum(region, np.array([red, green, blue]), out=region)


# Build a palette of a six-level colour cube and 40 greys
def palette():
    levels = np.array([0, 51, 102, 153, 204, 255])
    cube = np.array([(red, green, blue) for red in levels for green in levels for blue in levels])
    greys = np.rint(np.linspace(0, 255, 40)).astype(int)
    return np.concatenate([cube, np.stack([greys] * 3, axis=1)]).astype(np.int32)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


# Write an indexed PNG, because the antialiased RGB render is several times larger than a README picture should be
def write_png(image, path):
    height, width, _ = image.shape
    colours = palette()

    # Map each distinct colour to its nearest palette entry
    unique, inverse = np.unique(image.reshape(-1, 3), axis=0, return_inverse=True)
    nearest = np.empty(len(unique), dtype=np.uint8)
    for start in range(0, len(unique), 4096):
        block = unique[start:start + 4096]
        nearest[start:start + 4096] = ((block[:, None, :] - colours[None, :, :]) ** 2).sum(axis=2).argmin(axis=1)
    index = nearest[inverse.ravel()].reshape(height, width)

    # Store every row unfiltered
    rows = b"".join(b"\x00" + row.tobytes() for row in index)
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"PLTE", colours.astype(np.uint8).tobytes()))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: picture.py RENDER.ppm OUTPUT.png [RECTANGLES]")
    image = read_ppm(sys.argv[1])
    if len(sys.argv) == 4:
        paint_rectangles(image, sys.argv[3])
    write_png(image, sys.argv[2])
    print(f"picture: wrote {sys.argv[2]} ({image.shape[1]} x {image.shape[0]} pixels)")


if __name__ == "__main__":
    main()
