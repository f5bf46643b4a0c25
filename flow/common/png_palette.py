#!/usr/bin/env python3
"""Rewrite a layout picture as an 8-bit palette PNG, to keep committed pictures small."""

import struct
import sys
import zlib


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"{path}: not a PNG file")
    position = 8
    header = None
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(colour)
    if depth != 8 or channels is None or interlace:
        raise SystemExit(f"{path}: only 8-bit RGB or RGBA without interlace is handled")
    raw = zlib.decompress(compressed)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    offset = 0
    for _ in range(height):
        kind = raw[offset]
        line = bytearray(raw[offset + 1:offset + 1 + stride])
        offset += 1 + stride
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 0xFF
            elif kind == 2:
                line[index] = (line[index] + up) & 0xFF
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 0xFF
            elif kind == 4:
                guess = left + up - corner
                pick = min((abs(guess - left), 0, left), (abs(guess - up), 1, up),
                           (abs(guess - corner), 2, corner))[2]
                line[index] = (line[index] + pick) & 0xFF
        rows.append(bytes(line))
        previous = line
    return width, height, channels, rows


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: png_palette.py PICTURE.png")
    path = sys.argv[1]
    width, height, channels, rows = read_png(path)

    # Map each colour to a palette entry, merging the faintest shades once there are too many
    shift = 0
    while True:
        palette = {}
        indexed = bytearray()
        for row in rows:
            indexed.append(0)
            for start in range(0, len(row), channels):
                colour = tuple((value >> shift) << shift for value in row[start:start + 3])
                entry = palette.setdefault(colour, len(palette))
                if entry > 255:
                    break
                indexed.append(entry)
            else:
                continue
            break
        else:
            break
        shift += 1

    entries = sorted(palette, key=palette.get)
    output = b"\x89PNG\r\n\x1a\n"
    output += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    output += chunk(b"PLTE", b"".join(bytes(colour) for colour in entries))
    output += chunk(b"IDAT", zlib.compress(bytes(indexed), 9))
    output += chunk(b"IEND", b"")
    open(path, "wb").write(output)
    print(f"picture: {path} rewritten with {len(entries)} colours, {len(output)} bytes")


if __name__ == "__main__":
    main()
