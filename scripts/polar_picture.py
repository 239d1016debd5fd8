# ============================================================================
# polar_picture.py    Polar lanes and table nets on a placement
# ============================================================================

import argparse
import os
import re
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

LANE_COLOURS = [
    (230, 60, 60),
    (240, 150, 40),
    (230, 220, 60),
    (90, 200, 70),
    (60, 200, 200),
    (70, 120, 240),
    (170, 90, 230),
    (240, 100, 200),
]
BACKGROUND = (15, 15, 15)
CORE = (40, 40, 40)
CELL = (85, 85, 85)
MACRO = (120, 120, 120)
FIR_EDGE = (255, 255, 255)
LANE_NAME = re.compile(r"^u_polar\.g_lane\\?\[(\d)\\?\]\.")


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def lane_of(name):
    match = LANE_NAME.match(name)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("picture")
    parser.add_argument("--macro", default="fakeram7_256x32")
    parser.add_argument("--fir-end", type=float, default=74.79)
    parser.add_argument("--pixels-per-um", type=float, default=4.0)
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

    def put(column, row, colour):
        if 0 <= column < width and 0 <= row < height:
            start = (row * width + column) * 3
            pixels[start:start + 3] = bytes(colour)

    def fill(x1, y1, x2, y2, colour):
        left = max(0, int(x1 * scale))
        right = min(width, max(left + 1, int(x2 * scale)))
        top = max(0, height - int(y2 * scale))
        bottom = min(height, max(top + 1, height - int(y1 * scale)))
        for row in range(top, bottom):
            start = (row * width + left) * 3
            pixels[start:(row * width + right) * 3] = bytes(colour) * (right - left)

    def line(x1, y1, x2, y2, colour):
        column1, row1 = int(x1 * scale), height - 1 - int(y1 * scale)
        column2, row2 = int(x2 * scale), height - 1 - int(y2 * scale)
        steps = max(abs(column2 - column1), abs(row2 - row1), 1)
        for step in range(steps + 1):
            put(column1 + (column2 - column1) * step // steps, row1 + (row2 - row1) * step // steps, colour)

    fill(core.xMin(), core.yMin(), core.xMax(), core.yMax(), CORE)

    # Other cells grey, lane registers in their lane's colour on top
    tables = []
    registers = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
            continue
        box = inst.getBBox()
        if master.isBlock():
            if master.getName() == arguments.macro:
                tables.append(inst)
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), MACRO)
            continue
        lane = lane_of(inst.getName())
        if lane is None:
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), CELL)
        else:
            registers.append((box, LANE_COLOURS[lane]))
    for box, colour in registers:
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colour)
    lanes = sorted(lane_of(table.getName()) for table in tables if lane_of(table.getName()) is not None)
    if lanes != list(range(8)):
        sys.exit(f"expected the tables of lanes 0 to 7 ({arguments.macro}), found lanes {lanes}")

    # Table in its lane's colour, and a line from each address and read pin
    # to every other pin of its net
    for table in tables:
        lane = lane_of(table.getName())
        colour = LANE_COLOURS[lane]
        box = table.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), tuple(value // 2 for value in colour))
        for iterm in table.getITerms():
            net = iterm.getNet()
            name = iterm.getMTerm().getName()
            if net is None or not (name.startswith("addr_in") or name.startswith("rd_out")):
                continue
            pin = iterm.getBBox()
            pin_x, pin_y = (pin.xMin() + pin.xMax()) / 2, (pin.yMin() + pin.yMax()) / 2
            for other in net.getITerms():
                if other.getInst().getName() == table.getName():
                    continue
                other_box = other.getInst().getBBox()
                line(pin_x, pin_y, (other_box.xMin() + other_box.xMax()) / 2, (other_box.yMin() + other_box.yMax()) / 2, colour)

    fir_x = core.xMin() + arguments.fir_end * dbu - core.xMin()
    fill(fir_x, core.yMin(), fir_x + dbu / arguments.pixels_per_um, core.yMax(), FIR_EDGE)

    write_png(arguments.picture, width, height, pixels)
    print(f"{arguments.picture}: {width} x {height} pixels, {len(registers)} lane registers")


main()
