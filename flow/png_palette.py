# ============================================================================
# png_palette.py
# Reduce a layout picture to a small palette PNG
# ============================================================================

import argparse
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--levels", type=int, default=4, help="levels per colour channel")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

data = open(args.input, "rb").read()
if data[:8] != b"\x89PNG\r\n\x1a\n":
    sys.exit(f"png_palette: {args.input} is not a PNG file")

chunks = []
position = 8
while position < len(data):
    length, kind = struct.unpack(">I4s", data[position:position + 8])
    chunks.append((kind, data[position + 8:position + 8 + length]))
    position += 12 + length

header = dict(chunks)[b"IHDR"]
width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", header)
channels = {2: 3, 6: 4}.get(colour)
if depth != 8 or channels is None or interlace:
    sys.exit(f"png_palette: {args.input} is not 8-bit RGB or RGBA without interlace")

raw = zlib.decompress(b"".join(body for kind, body in chunks if kind == b"IDAT"))
stride = width * channels

# ----------------------------------------------------------------------------
# Unfilter
# ----------------------------------------------------------------------------

def paeth(a, b, c):
    estimate = a + b - c
    pa, pb, pc = abs(estimate - a), abs(estimate - b), abs(estimate - c)
    if pa <= pb and pa <= pc:
        return a
    return b if pb <= pc else c

rows = []
previous = bytearray(stride)
for row in range(height):
    start = row * (stride + 1)
    kind = raw[start]
    line = bytearray(raw[start + 1:start + 1 + stride])
    for i in range(stride):
        left = line[i - channels] if i >= channels else 0
        up = previous[i]
        corner = previous[i - channels] if i >= channels else 0
        if kind == 1:
            line[i] = (line[i] + left) & 0xFF
        elif kind == 2:
            line[i] = (line[i] + up) & 0xFF
        elif kind == 3:
            line[i] = (line[i] + (left + up) // 2) & 0xFF
        elif kind == 4:
            line[i] = (line[i] + paeth(left, up, corner)) & 0xFF
    rows.append(line)
    previous = line

# ----------------------------------------------------------------------------
# Quantize and write
# ----------------------------------------------------------------------------

step = 255 / (args.levels - 1)
palette = {}
indexed = bytearray()
for line in rows:
    indexed.append(0)
    for x in range(width):
        pixel = line[x * channels:x * channels + 3]
        key = tuple(round(round(value / step) * step) for value in pixel)
        if key not in palette:
            palette[key] = len(palette)
        indexed.append(palette[key])
if len(palette) > 256:
    sys.exit(f"png_palette: {len(palette)} colours after quantizing, more than 256")

def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

colours = b"".join(bytes(key) for key, _ in sorted(palette.items(), key=lambda item: item[1]))
with open(args.output, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
    output.write(chunk(b"PLTE", colours))
    output.write(chunk(b"IDAT", zlib.compress(bytes(indexed), 9)))
    output.write(chunk(b"IEND", b""))
print(f"png_palette: {args.output}, {width} x {height}, {len(palette)} colours")
