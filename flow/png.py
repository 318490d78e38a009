"""The pictures' common end: a black frame round the image and an eight-bit RGB PNG without filtering, written from
rows of bytearrays (three bytes a pixel). Used by flow/picture.py and flow/change_picture.py."""
import struct
import zlib


def _chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


def frame_and_write(pixels, width, output):
    height = len(pixels)
    for row in (pixels[0], pixels[-1]):
        row[:] = b"\x00" * (3 * width)
    for row in pixels:
        row[0:3] = row[-3:] = b"\x00\x00\x00"
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    with open(output, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(_chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(_chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(_chunk(b"IEND", b""))
