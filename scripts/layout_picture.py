# ============================================================================
# layout_picture.py    Placement picture coloured by unit
# ============================================================================

import argparse
import os
import struct
import subprocess
import sys
import zlib

# Relaunch inside openroad, whose Python holds the database API
try:
    import odb
except ImportError:
    command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
    sys.exit(subprocess.run(command).returncode)

# Unit colours, by instance name prefix
UNITS = [
    ("u_fir.", (70, 130, 220)),
    ("u_tap_bank.", (40, 80, 170)),
    ("u_input.", (120, 190, 255)),
    ("u_polar.", (60, 170, 80)),
    ("u_unwrap.", (230, 150, 40)),
    ("u_delay_line.", (200, 80, 200)),
    ("u_farrow.", (150, 60, 160)),
    ("u_output.", (240, 220, 60)),
    ("u_ring_node.", (230, 60, 60)),
    ("u_handshake.", (230, 60, 60)),
    ("u_config.", (230, 60, 60)),
    ("u_mbist.", (180, 40, 40)),
]
OTHER = (150, 150, 150)
MACRO = (90, 90, 90)
BACKGROUND = (20, 20, 20)
CORE = (45, 45, 45)
KEEPOUT = (255, 255, 255)
HIGHLIGHT = (0, 240, 240)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("picture")
    parser.add_argument("--keepout", type=float, default=30.0)
    parser.add_argument("--pixels-per-um", type=float, default=3.0)
    parser.add_argument("--highlight", action="append", default=[],
                        help="file of instance names, one a line, drawn in cyan and widened by 0.5 um")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    scale = arguments.pixels_per_um / dbu
    width = int(die.xMax() * scale) + 1
    height = int(die.yMax() * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x1, y1, x2, y2, colour):
        left = max(0, int(x1 * scale))
        right = min(width, max(left + 1, int(x2 * scale)))
        top = max(0, height - int(y2 * scale))
        bottom = min(height, max(top + 1, height - int(y1 * scale)))
        for row in range(top, bottom):
            start = (row * width + left) * 3
            pixels[start:(row * width + right) * 3] = bytes(colour) * (right - left)

    fill(core.xMin(), core.yMin(), core.xMax(), core.yMax(), CORE)

    # Cells, then macros on top
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
            continue
        box = inst.getBBox()
        name = inst.getName()
        colour = next((rgb for prefix, rgb in UNITS if name.startswith(prefix)), OTHER)
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colour)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), MACRO)

    # Highlighted cells (an ECO's), widened so that each shows
    names = set()
    for path in arguments.highlight:
        with open(path) as handle:
            names.update(line.strip() for line in handle if line.strip())
    margin = int(0.5 * dbu)
    for name in sorted(names):
        inst = block.findInst(name)
        if inst is None:
            sys.exit(f"layout_picture: no instance {name} in {arguments.database}")
        box = inst.getBBox()
        fill(box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin, HIGHLIGHT)

    # Keep-out outline
    size = int(arguments.keepout * dbu)
    x1, y1, x2, y2 = core.xMax() - size, core.yMax() - size, core.xMax(), core.yMax()
    line = int(dbu / arguments.pixels_per_um)
    fill(x1, y1, x2, y1 + line, KEEPOUT)
    fill(x1, y1, x1 + line, y2, KEEPOUT)

    write_png(arguments.picture, width, height, pixels)
    print(f"{arguments.picture}: {width} x {height} pixels")


main()
