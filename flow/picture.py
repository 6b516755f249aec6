# Layout picture
import os
import struct
import subprocess
import sys
import tempfile
import zlib

import numpy

# Draw macros and cells by unit from an OpenROAD database into a PNG
UNIT_COLOURS = {
    "u_input": (70, 130, 180), "u_sum": (100, 149, 237), "u_filter": (46, 139, 87),
    "u_s1_peak": (154, 205, 50), "u_s2_peak": (107, 142, 35), "u_ring": (218, 165, 32),
    "u_s2_queue": (210, 105, 30), "u_search": (255, 140, 0), "u_lane[0]": (220, 20, 60),
    "u_lane[1]": (199, 21, 133), "u_lane[2]": (186, 85, 211), "u_lane[3]": (148, 0, 211),
    "u_reduce": (0, 139, 139), "u_out": (0, 128, 128), "u_apb": (112, 128, 144),
    "u_regs": (119, 136, 153),
}
OTHER = (160, 160, 160)
MACRO = (60, 60, 60)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                     chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    database, png_file = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 480
    with tempfile.TemporaryDirectory() as scratch:
        dump = os.path.join(scratch, "instances.txt")
        environment = dict(os.environ, PICTURE_DB=database, PICTURE_DUMP=dump)
        here = os.path.dirname(os.path.abspath(__file__))
        print(f"picture: reading {database}")
        subprocess.run(["openroad", "-no_init", "-exit", os.path.join(here, "picture.tcl")],
                       env=environment, check=True, stdout=subprocess.DEVNULL)
        with open(dump) as handle:
            lines = [line.split() for line in handle]

    # Scale the die to the picture
    x0, y0, x1, y1 = (int(value) for value in lines[0][1:5])
    scale = width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def paint(box, colour):
        left = int((box[0] - x0) * scale)
        right = max(left + 1, int((box[2] - x0) * scale))
        top = height - max(1, int((box[3] - y0) * scale))
        bottom = height - int((box[1] - y0) * scale)
        image[max(top, 0):bottom, max(left, 0):right] = colour

    # Draw macros first, then cells over them
    for kind, unit, *box in lines[1:]:
        if kind == "macro":
            paint([int(value) for value in box], MACRO)
    for kind, unit, *box in lines[1:]:
        if kind == "cell":
            paint([int(value) for value in box], UNIT_COLOURS.get(unit, OTHER))
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = 0
    write_png(png_file, image)
    print(f"picture: wrote {png_file} ({width} x {height})")


if __name__ == "__main__":
    main()
