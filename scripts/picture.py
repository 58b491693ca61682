# Picture helpers

import struct
import zlib


def lef_sizes(lef_files, dbu, box_type):
    """Each macro's size from its LEF, since the views carry no drawn outline."""
    sizes = {}
    for lef in lef_files:
        with open(lef) as stream:
            name = None
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = box_type(0, 0, int(float(words[1]) / dbu), int(float(words[3]) / dbu))
    return sizes


def write_png(path, image):
    """Write an RGB array of rows as an 8-bit PNG."""
    height, width = image.shape[0], image.shape[1]
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    chunks = [
        (b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
        (b"IDAT", zlib.compress(rows, 9)),
        (b"IEND", b""),
    ]
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        for tag, data in chunks:
            stream.write(struct.pack(">I", len(data)) + tag + data)
            stream.write(struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF))
