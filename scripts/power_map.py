# ============================================================================
# power_map.py    Power by unit, density and switched capacitance map
# ============================================================================

import argparse
import math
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
    command = ["openroad", "-python", "-exit", "-no_splash", "-threads", "1",
               os.path.abspath(__file__)] + sys.argv[1:]
    threads = dict(os.environ, OMP_NUM_THREADS="1", OPENBLAS_NUM_THREADS="1")
    sys.exit(subprocess.run(command, env=threads).returncode)

import numpy as np

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
# The analysis rounds each figure to single precision
SUM_TOLERANCE = 1e-6

# Units in table order, and the RTL instances of dpc_lane that make them up
UNITS = ["FIR", "polar", "unwrap", "delay and Farrow", "output", "control",
         "SRAMs", "clock tree", "shared", "fill, decap and taps"]
MODULES = {
    "u_input": "FIR",
    "u_fir": "FIR",
    "u_polar": "polar",
    "u_unwrap": "unwrap",
    "u_delay_line": "delay and Farrow",
    "u_farrow": "delay and Farrow",
    "u_output": "output",
    "u_config": "control",
    "u_handshake": "control",
    "u_ring_node": "control",
    "u_mbist": "control",
    "u_reset_dsp": "control",
    "u_reset_ring": "control",
    "u_tap_bank": "control",
    "u_path_gate": "control",
}
PORTS = [("dac_", "output"), ("ring_out_", "control"), ("scan_out", "control")]
CLOCK_NAMES = re.compile(r"^(clkbuf_|delaybuf_|sram_clkbuf_|enable_clkbuf|clkload)")

# Floorplan
FIR_SHARE = 0.33
KEEPOUT_SIZE = 30.0
BUMP_PITCH = 50.0
BUMP_OFFSET = 25.0
FEED_SQUARE = 16.0

# Picture
SCALE_COLOURS = [(255, 255, 204), (254, 217, 118), (253, 141, 60), (227, 26, 28), (128, 0, 38)]
VDD_COLOUR = (0, 90, 255)
VSS_COLOUR = (0, 0, 0)
MACRO_COLOUR = (90, 90, 90)
KEEPOUT_COLOUR = (150, 150, 150)
PAGE_COLOUR = (255, 255, 255)
TEXT_COLOUR = (0, 0, 0)
EMPTY_COLOUR = (235, 235, 235)

# 5 x 7 glyphs, one hex number a row, top row first
GLYPHS = {
    "0": "0E 11 13 15 19 11 0E", "1": "04 0C 04 04 04 04 0E", "2": "0E 11 01 02 04 08 1F",
    "3": "1F 02 04 02 01 11 0E", "4": "02 06 0A 12 1F 02 02", "5": "1F 10 1E 01 01 11 0E",
    "6": "06 08 10 1E 11 11 0E", "7": "1F 01 02 04 08 08 08", "8": "0E 11 11 0E 11 11 0E",
    "9": "0E 11 11 0F 01 02 0C", "A": "0E 11 11 11 1F 11 11", "B": "1E 11 11 1E 11 11 1E",
    "C": "0E 11 10 10 10 11 0E", "D": "1C 12 11 11 11 12 1C", "E": "1F 10 10 1E 10 10 1F",
    "F": "1F 10 10 1E 10 10 10", "I": "0E 04 04 04 04 04 0E", "K": "11 12 14 18 14 12 11",
    "L": "10 10 10 10 10 10 1F", "M": "11 1B 15 15 11 11 11", "N": "11 11 19 15 13 11 11",
    "O": "0E 11 11 11 11 11 0E", "P": "1E 11 11 1E 10 10 10", "R": "1E 11 11 1E 14 12 11",
    "S": "0F 10 10 0E 01 01 1E", "T": "1F 04 04 04 04 04 04", "U": "11 11 11 11 11 11 0E",
    "V": "11 11 11 11 11 0A 04", "W": "11 11 11 15 15 15 0A", "Y": "11 11 0A 04 04 04 04",
    "m": "00 00 1A 15 15 11 11", "u": "00 00 11 11 11 13 0D", "x": "00 00 11 0A 04 0A 11",
    "/": "00 01 02 04 08 10 00", "-": "00 00 00 1F 00 00 00", ".": "00 00 00 00 00 0C 0C",
    ",": "00 00 00 00 0C 04 08", " ": "00 00 00 00 00 00 00",
}


def fail(message):
    sys.exit(f"power_map: {message}")


# ---- Power table ------------------------------------------------------------------

def read_instances(path):
    try:
        file = open(path)
    except OSError as error:
        fail(str(error))
    rows = {}
    with file:
        header = file.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            fail(f"{path}:1: no column {', '.join(missing)} in the header")
        where = [header.index(name) for name in COLUMNS]
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            name, cell, *texts = (fields[index] for index in where)
            if not name or not cell:
                fail(f"{path}:{number}: empty instance or cell name")
            values = []
            for text in texts:
                try:
                    value = float(text)
                except ValueError:
                    value = math.nan
                if not math.isfinite(value):
                    fail(f"{path}:{number}: '{text}' is not a number")
                values.append(value)
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > SUM_TOLERANCE * abs(total) + 1e-18:
                fail(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            if name in rows:
                fail(f"{path}:{number}: {name} is listed twice")
            rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        fail(f"{path}: no instance")
    return rows


def rtl_instances(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    names = set(re.findall(r"^\s*(?:\w+\s+|\)\s*)(u_\w+)\s*\(", text, re.MULTILINE))
    if not names:
        fail(f"{path}: no instance found")
    return names


def module_unit(name):
    module = name.split(".")[0]
    if module not in MODULES:
        fail(f"{name}: module {module} belongs to no unit")
    return MODULES[module]


# ---- Database ---------------------------------------------------------------------

def read_layout(path, rows):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None:
        fail(f"{path}: no chip")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()

    instances = list(block.getInsts())
    names = [inst.getName().replace("\\", "") for inst in instances]
    index = {name: number for number, name in enumerate(names)}
    absent = [name for name in rows if name not in index]
    if absent:
        fail(f"{len(absent)} instances of the power table are not in {path}, first {absent[0]}")
    unlisted = [name for name in names if name not in rows]
    if unlisted:
        fail(f"{len(unlisted)} instances of {path} are not in the power table, first {unlisted[0]}")

    count = len(instances)
    boxes = np.zeros((count, 4))
    macro = np.zeros(count, dtype=bool)
    clock = np.zeros(count, dtype=bool)
    physical = np.zeros(count, dtype=bool)
    sequential = np.zeros(count, dtype=bool)
    sinks = [None] * count
    port_units = [set() for _ in range(count)]
    for number, inst in enumerate(instances):
        box = inst.getBBox()
        boxes[number] = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
        macro[number] = inst.getMaster().isBlock()
        sequential[number] = inst.getMaster().isSequential()
        outputs = [term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet()]
        inputs = [term.getNet() for term in inst.getITerms() if term.isInputSignal() and term.getNet()]
        # A cell that drives a clock net, or a dummy load that hangs on one, is clock tree
        if not macro[number]:
            clock[number] = (any(net.getSigType() == "CLOCK" for net in outputs)
                             or (not outputs and any(net.getSigType() == "CLOCK" for net in inputs)))
        physical[number] = not macro[number] and not outputs and not inputs
        if macro[number] or names[number].startswith("u_") or clock[number] or physical[number]:
            continue
        targets = []
        for net in outputs:
            targets += [index[term.getInst().getName().replace("\\", "")]
                        for term in net.getITerms() if term.isInputSignal()]
            for bterm in net.getBTerms():
                if bterm.getIoType() != "OUTPUT":
                    continue
                unit = next((unit for prefix, unit in PORTS if bterm.getName().startswith(prefix)), None)
                if unit is None:
                    fail(f"output port {bterm.getName()} belongs to no unit")
                port_units[number].add(unit)
        sinks[number] = targets

    die = block.getDieArea()
    core = block.getCoreArea()
    rows_of_block = list(block.getRows())
    if not rows_of_block:
        fail(f"{path}: no placement row")
    layout = {
        "names": names,
        "boxes": boxes,
        "macro": macro,
        "clock": clock,
        "physical": physical,
        "sequential": sequential,
        "sinks": sinks,
        "port_units": port_units,
        "die": (die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu),
        "core": (core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu),
        "site": rows_of_block[0].getSite().getWidth() / dbu,
        "straps": straps_of(block, dbu),
    }
    return layout


def straps_of(block, dbu):
    straps = []
    for rail in ("VDD", "VSS"):
        net = block.findNet(rail)
        if net is None:
            fail(f"no net {rail}")
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() not in ("M8", "M9"):
                    continue
                straps.append((rail, box.getTechLayer().getName(), box.xMin() / dbu, box.yMin() / dbu,
                               box.xMax() / dbu, box.yMax() / dbu))
    for rail in ("VDD", "VSS"):
        for layer in ("M8", "M9"):
            if not any(strap[0] == rail and strap[1] == layer for strap in straps):
                fail(f"{rail} has no {layer} strap")
    return straps


# ---- Units ----------------------------------------------------------------------

def assign_units(layout):
    # A cell without a module name goes to the unit of everything in its fan-out,
    # traced through other such cells to registers, macros, clock cells and ports
    names = layout["names"]
    sinks = layout["sinks"]
    count = len(names)
    bit = {unit: 1 << number for number, unit in enumerate(UNITS)}

    end_mask = [0] * count
    for number, name in enumerate(names):
        if sinks[number] is not None:
            continue
        # A clock cell may carry a unit's name (the tree stage's gate unit
        # buffers, u_tap_bank_gates_clkbuf and the like) and is clock tree
        if layout["clock"][number]:
            end_mask[number] = bit["clock tree"]
        elif name.startswith("u_"):
            end_mask[number] = bit[module_unit(name)]
        elif not layout["physical"][number]:
            fail(f"{name}: a macro without a module name")

    mask = [None] * count
    visiting = [False] * count
    for start in range(count):
        if sinks[start] is None or mask[start] is not None:
            continue
        stack = [(start, False)]
        while stack:
            node, expanded = stack.pop()
            if mask[node] is not None:
                continue
            if expanded:
                value = 0
                for unit in layout["port_units"][node]:
                    value |= bit[unit]
                for sink in sinks[node]:
                    value |= end_mask[sink] if sinks[sink] is None else mask[sink]
                mask[node] = value
                continue
            if visiting[node]:
                fail(f"combinational loop through {names[node]}")
            visiting[node] = True
            stack.append((node, True))
            for sink in sinks[node]:
                if sinks[sink] is not None and mask[sink] is None:
                    stack.append((sink, False))

    units = []
    unreached = []
    for number, name in enumerate(names):
        if layout["macro"][number]:
            units.append("SRAMs")
        elif layout["clock"][number]:
            units.append("clock tree")
        elif layout["physical"][number]:
            units.append("fill, decap and taps")
        elif name.startswith("u_"):
            units.append(module_unit(name))
        else:
            value = mask[number]
            reached = [unit for unit in UNITS if value & bit[unit]]
            if len(reached) == 1:
                units.append(reached[0])
            else:
                units.append("shared")
                if not reached:
                    unreached.append(number)
    return units, unreached


def check_clock_names(layout, rows):
    by_name = {number for number, name in enumerate(layout["names"])
               if CLOCK_NAMES.match(name) or rows[name][0].startswith("ICG")}
    by_net = set(np.flatnonzero(layout["clock"]))
    stray = sorted(by_name - by_net)
    if stray:
        fail(f"{len(stray)} clock cells by name drive no clock net, first {layout['names'][stray[0]]}")
    return [layout["names"][number] for number in sorted(by_net - by_name)]


def unit_table(rows, layout, units):
    names = layout["names"]
    table = {unit: np.zeros(5) for unit in UNITS}
    for number, name in enumerate(names):
        cell, internal, switching, leakage, total = rows[name]
        table[units[number]] += (internal, switching, leakage, total, 1)
    return table


# ---- Cell classes -----------------------------------------------------------------

# Classes in table order. Clock cells are split by their builder's names
# (chain buffers of the balance, dummy loads, the rest of the tree), hold
# buffers by the repair's name, and the other logic by drive strength, read
# from the cell name (xp33 to xp67 below x1).
CLASSES = ["SRAMs", "clock buffers and inverters", "clock balance chain", "clock dummy loads",
           "clock gates", "registers", "hold buffers", "logic buffers and inverters, below x1",
           "logic buffers and inverters, x1 to x2", "logic buffers and inverters, x3 and up",
           "logic gates, below x1", "logic gates, x1", "logic gates, x2", "logic gates, x3 and up",
           "fill, decap and taps"]
DRIVE = re.compile(r"^[A-Za-z0-9]+?x(p?)(\d+)f?_ASAP7")
BUFFER_CELLS = re.compile(r"^(BUF|INV|HB)")


def drive_of(cell):
    match = DRIVE.match(cell)
    if not match:
        fail(f"cell {cell}: no drive strength in its name")
    return 0.5 if match.group(1) else float(match.group(2))


def cell_class(name, cell, layout, number):
    if layout["macro"][number]:
        return "SRAMs"
    if layout["physical"][number]:
        return "fill, decap and taps"
    if cell.startswith("ICG"):
        return "clock gates"
    if layout["clock"][number]:
        if name.startswith("delaybuf_"):
            return "clock balance chain"
        if name.startswith("clkload"):
            return "clock dummy loads"
        return "clock buffers and inverters"
    if layout["sequential"][number]:
        return "registers"
    if name.startswith("hold"):
        return "hold buffers"
    drive = drive_of(cell)
    kind = "logic buffers and inverters" if BUFFER_CELLS.match(cell) else "logic gates"
    if drive < 1:
        return f"{kind}, below x1"
    if kind == "logic gates":
        return f"{kind}, x1" if drive == 1 else f"{kind}, x2" if drive == 2 else f"{kind}, x3 and up"
    return f"{kind}, x1 to x2" if drive <= 2 else f"{kind}, x3 and up"


def class_table(rows, layout, units):
    table = {kind: np.zeros(6) for kind in CLASSES}
    by_unit = {kind: {unit: 0.0 for unit in UNITS} for kind in CLASSES}
    for number, name in enumerate(layout["names"]):
        cell, internal, switching, leakage, total = rows[name]
        kind = cell_class(name, cell, layout, number)
        x1, y1, x2, y2 = layout["boxes"][number]
        table[kind] += (internal, switching, leakage, total, 1, (x2 - x1) * (y2 - y1))
        by_unit[kind][units[number]] += total
    return table, by_unit


# ---- Regions and bins -------------------------------------------------------------

def regions_of(layout):
    core_x1, core_y1, core_x2, core_y2 = layout["core"]
    site = layout["site"]
    fir_end = round((core_x1 + FIR_SHARE * (core_x2 - core_x1)) / site) * site

    # Each polar column is centred on its table pair
    tables = [number for number, name in enumerate(layout["names"])
              if layout["macro"][number] and name.startswith("u_polar.")]
    if len(tables) != 8:
        fail(f"expected 8 table SRAMs, found {len(tables)}")
    centres = sorted((layout["boxes"][number][0] + layout["boxes"][number][2]) / 2 for number in tables)
    west_pair = (min(centres[:4]) + max(centres[:4])) / 2
    east_pair = (min(centres[4:]) + max(centres[4:])) / 2
    column = round((east_pair - west_pair) / site) * site
    polar_end = fir_end + 2 * column
    return [
        ("FIR", core_x1, fir_end),
        ("polar, west column", fir_end, fir_end + column),
        ("polar, east column", fir_end + column, polar_end),
        ("delay, Farrow and outputs", polar_end, core_x2),
    ]


def bin_edges(layout, regions, size):
    core_x1, core_y1, core_x2, core_y2 = layout["core"]
    x_edges = [core_x1]
    for _, x1, x2 in regions:
        count = max(1, round((x2 - x1) / size))
        x_edges += list(np.linspace(x1, x2, count + 1)[1:])
    count = max(1, round((core_y2 - core_y1) / size))
    return np.array(x_edges), np.linspace(core_y1, core_y2, count + 1)


def overlap(low, high, edges):
    return np.clip(np.minimum(high, edges[1:]) - np.maximum(low, edges[:-1]), 0, None)


def keepout_of(layout):
    core_x1, core_y1, core_x2, core_y2 = layout["core"]
    return (core_x2 - KEEPOUT_SIZE, core_y2 - KEEPOUT_SIZE, core_x2, core_y2)


def bin_maps(rows, layout, x_edges, y_edges):
    # Cells land on the bin of their centre, and a macro is spread over its area
    names = layout["names"]
    boxes = layout["boxes"]
    macro = layout["macro"]
    total = np.array([rows[name][4] for name in names])
    dynamic = np.array([rows[name][1] + rows[name][2] for name in names])
    cells = ~macro
    centre_x = (boxes[:, 0] + boxes[:, 2]) / 2
    centre_y = (boxes[:, 1] + boxes[:, 3]) / 2
    maps = {}
    for key, values in (("total", total), ("dynamic", dynamic)):
        logic, _, _ = np.histogram2d(centre_x[cells], centre_y[cells], bins=(x_edges, y_edges),
                                     weights=values[cells])
        spread = np.zeros_like(logic)
        for number in np.flatnonzero(macro):
            x1, y1, x2, y2 = boxes[number]
            share = np.outer(overlap(x1, x2, x_edges), overlap(y1, y2, y_edges)) / ((x2 - x1) * (y2 - y1))
            spread += values[number] * share
        maps[key] = logic + spread
        maps[key + "_logic"] = logic
    inside = ((centre_x[cells] >= x_edges[0]) & (centre_x[cells] <= x_edges[-1])
              & (centre_y[cells] >= y_edges[0]) & (centre_y[cells] <= y_edges[-1]))
    if not inside.all():
        fail(f"{int((~inside).sum())} cells lie outside the core")
    if abs(maps["total"].sum() - total.sum()) > 1e-6 * total.sum():
        fail("the map does not hold the whole power")

    areas = np.outer(np.diff(x_edges), np.diff(y_edges))
    kx1, ky1, kx2, ky2 = keepout_of(layout)
    areas -= np.outer(overlap(kx1, kx2, x_edges), overlap(ky1, ky2, y_edges))
    maps["area"] = areas
    maps["area_logic"] = areas.copy()
    for number in np.flatnonzero(macro):
        x1, y1, x2, y2 = boxes[number]
        maps["area_logic"] -= np.outer(overlap(x1, x2, x_edges), overlap(y1, y2, y_edges))
    return maps


def per_area(power, area, full, scale):
    usable = area > 0.5 * full
    return np.where(usable, power / np.where(usable, area, 1) * scale, np.nan)


def bin_units(rows, layout, units, box):
    x1, y1, x2, y2 = box
    boxes = layout["boxes"]
    shares = {}
    for number in np.flatnonzero(~layout["macro"]):
        centre_x = (boxes[number][0] + boxes[number][2]) / 2
        centre_y = (boxes[number][1] + boxes[number][3]) / 2
        if x1 <= centre_x < x2 and y1 <= centre_y < y2:
            shares[units[number]] = shares.get(units[number], 0.0) + rows[layout["names"][number]][4]
    for number in np.flatnonzero(layout["macro"]):
        mx1, my1, mx2, my2 = boxes[number]
        part = max(0.0, min(x2, mx2) - max(x1, mx1)) * max(0.0, min(y2, my2) - max(y1, my1))
        if part > 0:
            power = rows[layout["names"][number]][4] * part / ((mx2 - mx1) * (my2 - my1))
            shares["SRAMs"] = shares.get("SRAMs", 0.0) + power
    ranked = sorted(shares.items(), key=lambda item: -item[1])[:2]
    return ", ".join(f"{unit} {power * 1e3:.3f}" for unit, power in ranked)


# ---- Bumps ------------------------------------------------------------------------

def bumps_of(layout):
    die_x1, die_y1, die_x2, die_y2 = layout["die"]
    kx1, ky1, kx2, ky2 = keepout_of(layout)
    bumps = []
    i = 0
    while BUMP_OFFSET + BUMP_PITCH * i < die_x2:
        j = 0
        while BUMP_OFFSET + BUMP_PITCH * j < die_y2:
            x, y = BUMP_OFFSET + BUMP_PITCH * i, BUMP_OFFSET + BUMP_PITCH * j
            if not (kx1 <= x <= kx2 and ky1 <= y <= ky2):
                bumps.append(("VDD" if (i + j) % 2 == 0 else "VSS", x, y))
            j += 1
        i += 1
    return bumps


def nearest_bump(bumps, rail, x, y):
    distance, bx, by = min((math.hypot(bx - x, by - y), bx, by) for r, bx, by in bumps if r == rail)
    return f"({bx:.0f}, {by:.0f}) at {distance:.0f} um"


# ---- Picture ----------------------------------------------------------------------

class Picture:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = np.full((height, width, 3), PAGE_COLOUR, dtype=np.uint8)

    def fill(self, left, top, right, bottom, colour):
        left, right = max(0, int(left)), min(self.width, int(right))
        top, bottom = max(0, int(top)), min(self.height, int(bottom))
        if right > left and bottom > top:
            self.pixels[top:bottom, left:right] = colour

    def frame(self, left, top, right, bottom, colour, thickness=1):
        self.fill(left, top, right, top + thickness, colour)
        self.fill(left, bottom - thickness, right, bottom, colour)
        self.fill(left, top, left + thickness, bottom, colour)
        self.fill(right - thickness, top, right, bottom, colour)

    def text(self, left, top, words, colour=TEXT_COLOUR, size=2):
        for character in words:
            if character not in GLYPHS:
                fail(f"no glyph for '{character}'")
            for row, code in enumerate(GLYPHS[character].split()):
                bits = int(code, 16)
                for column in range(5):
                    if bits & (0x10 >> column):
                        x, y = left + column * size, top + row * size
                        self.fill(x, y, x + size, y + size, colour)
            left += 6 * size
        return left

    def write(self, path):
        rows = b"".join(b"\x00" + self.pixels[row].tobytes() for row in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        try:
            with open(path, "wb") as handle:
                handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                             + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
        except OSError as error:
            fail(str(error))


def scale_colour(fraction):
    fraction = min(1.0, max(0.0, fraction)) * (len(SCALE_COLOURS) - 1)
    low = min(int(fraction), len(SCALE_COLOURS) - 2)
    part = fraction - low
    return tuple(round(a + (b - a) * part) for a, b in zip(SCALE_COLOURS[low], SCALE_COLOURS[low + 1]))


def nice_top(value):
    step = 10 ** math.floor(math.log10(value))
    return next(factor * step for factor in (1, 2, 2.5, 5, 10) if factor * step >= value)


# The SRAMs run at several times the logic's density, so the scale is by square
# root to keep the logic's spread readable
def scale_place(value, top):
    return math.sqrt(max(0.0, value) / top)


def scale_ticks(top):
    candidates = sorted({factor * 10 ** power for power in range(0, 8) for factor in (1, 2, 5)
                         if factor * 10 ** power < top})
    ticks = [0.0]
    for value in candidates:
        if scale_place(value, top) - scale_place(ticks[-1], top) >= 0.09 and scale_place(value, top) <= 0.92:
            ticks.append(value)
    return ticks + [top]


def draw(path, layout, x_edges, y_edges, density, bumps, label, pixels_per_um):
    die_x1, die_y1, die_x2, die_y2 = layout["die"]
    left_margin, top_margin, right_margin, bottom_margin = 60, 56, 190, 72
    width = int(left_margin + die_x2 * pixels_per_um + right_margin)
    height = int(top_margin + die_y2 * pixels_per_um + bottom_margin)
    picture = Picture(width, height)

    def px(x):
        return left_margin + x * pixels_per_um

    def py(y):
        return top_margin + (die_y2 - y) * pixels_per_um

    top = nice_top(np.nanmax(density))
    picture.fill(px(die_x1), py(die_y2), px(die_x2), py(die_y1), EMPTY_COLOUR)

    # Density bins
    for column in range(len(x_edges) - 1):
        for row in range(len(y_edges) - 1):
            value = density[column, row]
            if math.isnan(value):
                continue
            picture.fill(px(x_edges[column]), py(y_edges[row + 1]), px(x_edges[column + 1]),
                         py(y_edges[row]), scale_colour(scale_place(value, top)))

    # Keep-out, hatched
    kx1, ky1, kx2, ky2 = keepout_of(layout)
    picture.fill(px(kx1), py(ky2), px(kx2), py(ky1), PAGE_COLOUR)
    for row in range(int(py(ky2)), int(py(ky1))):
        for column in range(int(px(kx1)), int(px(kx2))):
            if (column + row) % 8 == 0:
                picture.pixels[row, column] = KEEPOUT_COLOUR
    picture.frame(px(kx1), py(ky2), px(kx2) + 1, py(ky1) + 1, KEEPOUT_COLOUR, 2)

    # Macros
    for number in np.flatnonzero(layout["macro"]):
        x1, y1, x2, y2 = layout["boxes"][number]
        picture.frame(px(x1), py(y2), px(x2) + 1, py(y1) + 1, MACRO_COLOUR, 2)

    # Strap ticks, M9 above the die and M8 left of it
    for rail, layer, x1, y1, x2, y2 in layout["straps"]:
        colour = VDD_COLOUR if rail == "VDD" else VSS_COLOUR
        if layer == "M9" and x2 - x1 < y2 - y1:
            picture.fill(px(x1), py(die_y2) - 10, px(x2), py(die_y2) - 3, colour)
        elif layer == "M8" and y2 - y1 < x2 - x1:
            picture.fill(px(die_x1) - 10, py(y2), px(die_x1) - 3, py(y1), colour)
    picture.text(px(die_x2) + 4, py(die_y2) - 14, "M9")
    picture.text(px(die_x1) - 34, py(die_y2) - 14, "M8")

    # Bumps and their feed squares
    half = FEED_SQUARE / 2
    for rail, x, y in bumps:
        colour = VDD_COLOUR if rail == "VDD" else VSS_COLOUR
        picture.frame(px(x - half), py(y + half), px(x + half), py(y - half), colour, 3)
        picture.fill(px(x) - 3, py(y) - 3, px(x) + 3, py(y) + 3, colour)

    picture.frame(px(die_x1), py(die_y2), px(die_x2) + 1, py(die_y1) + 1, TEXT_COLOUR, 1)

    # Axes in um
    for tick in range(0, int(die_x2) + 1, 50):
        picture.fill(px(tick), py(die_y1), px(tick) + 1, py(die_y1) + 6, TEXT_COLOUR)
        picture.text(px(tick) - 6 * len(str(tick)), py(die_y1) + 10, str(tick))
    for tick in range(0, int(die_y2) + 1, 50):
        picture.fill(px(die_x1) - 16, py(tick), px(die_x1) - 12, py(tick) + 1, TEXT_COLOUR)
        picture.text(px(die_x1) - 18 - 12 * len(str(tick)), py(tick) - 7, str(tick))
    picture.text(px(die_x2) + 8, py(die_y1) + 10, "um")
    picture.text(left_margin, 12, label)

    # Colour scale
    bar_left = px(die_x2) + 40
    bar_top, bar_bottom = py(die_y2), py(die_y1)
    for row in range(int(bar_top), int(bar_bottom)):
        picture.fill(bar_left, row, bar_left + 20, row + 1, scale_colour((bar_bottom - row) / (bar_bottom - bar_top)))
    picture.frame(bar_left, bar_top, bar_left + 20, bar_bottom, TEXT_COLOUR, 1)
    for tick in scale_ticks(top):
        y = bar_bottom - (bar_bottom - bar_top) * scale_place(tick, top)
        picture.fill(bar_left + 20, y, bar_left + 26, y + 1, TEXT_COLOUR)
        picture.text(bar_left + 30, y - 7, f"{tick:,.0f}")
    picture.text(bar_left - 4, bar_top - 24, "mW/mm2")

    # Legend
    legend_top = bar_bottom + 40
    picture.frame(px(die_x1) + 0, legend_top, px(die_x1) + 14, legend_top + 14, VDD_COLOUR, 3)
    picture.text(px(die_x1) + 22, legend_top, "VDD")
    picture.frame(px(die_x1) + 80, legend_top, px(die_x1) + 94, legend_top + 14, VSS_COLOUR, 3)
    picture.text(px(die_x1) + 102, legend_top, "VSS")
    picture.frame(px(die_x1) + 160, legend_top, px(die_x1) + 174, legend_top + 14, MACRO_COLOUR, 2)
    picture.text(px(die_x1) + 182, legend_top, "SRAM")
    for step in range(0, 14, 4):
        picture.fill(px(die_x1) + 252 + step, legend_top, px(die_x1) + 254 + step, legend_top + 14, KEEPOUT_COLOUR)
    picture.frame(px(die_x1) + 252, legend_top, px(die_x1) + 266, legend_top + 14, KEEPOUT_COLOUR, 2)
    picture.text(px(die_x1) + 274, legend_top, "KEEP-OUT")
    picture.write(path)
    return width, height


# ---- Tables -----------------------------------------------------------------------

def list_table(title_line, header, body, widths):
    lines = [title_line, "", ".. list-table::", "   :header-rows: 1",
             "   :widths: " + " ".join(str(width) for width in widths), ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="instances.tsv of the sign-off power analysis")
    parser.add_argument("database", help="routed database of the same run")
    parser.add_argument("--picture", required=True)
    parser.add_argument("--tables", required=True)
    parser.add_argument("--run", required=True, help="run name printed on the picture and in the tables")
    parser.add_argument("--rtl", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "rtl", "dpc_lane.sv"))
    parser.add_argument("--bin", type=float, default=10.0, help="bin size in um")
    parser.add_argument("--voltage", type=float, default=0.7)
    parser.add_argument("--frequency", type=float, default=1.0625e9)
    parser.add_argument("--pixels-per-um", type=float, default=4.0)
    args = parser.parse_args()

    rows = read_instances(args.instances)
    file_sums = np.sum([values[1:] for values in rows.values()], axis=0)

    rtl = rtl_instances(args.rtl)
    if rtl != set(MODULES):
        fail(f"the units name {sorted(set(MODULES) - rtl)} beyond the RTL, "
             f"and the RTL has {sorted(rtl - set(MODULES))} in no unit")

    layout = read_layout(args.database, rows)
    for name in check_clock_names(layout, rows):
        print(f"{name} ({rows[name][0]}) drives a clock net and is counted as clock tree")
    units, unreached = assign_units(layout)
    powered = [layout["names"][number] for number in unreached if rows[layout["names"][number]][4] > 0]
    table = unit_table(rows, layout, units)

    # Every line once, in exactly one unit
    unit_sums = np.sum([table[unit][:4] for unit in UNITS], axis=0)
    if np.any(np.abs(unit_sums - file_sums) > 1e-9 * file_sums[3]) or sum(table[u][4] for u in UNITS) != len(rows):
        fail("the units do not add up to the file")
    print(f"file total {file_sums[3] * 1e3:.3f} mW (internal {file_sums[0] * 1e3:.3f}, switching "
          f"{file_sums[1] * 1e3:.3f}, leakage {file_sums[2] * 1e3:.3f}), units add up to {unit_sums[3] * 1e3:.3f} mW")

    to_farads = 1.0 / (args.voltage ** 2 * args.frequency)
    areas = {unit: 0.0 for unit in UNITS}
    for number, name in enumerate(layout["names"]):
        x1, y1, x2, y2 = layout["boxes"][number]
        if rows[name][4] > 0:
            areas[units[number]] += (x2 - x1) * (y2 - y1)

    # Map
    regions = regions_of(layout)
    x_edges, y_edges = bin_edges(layout, regions, args.bin)
    maps = bin_maps(rows, layout, x_edges, y_edges)
    full = np.outer(np.diff(x_edges), np.diff(y_edges))
    density = per_area(maps["total"], maps["area"], full, 1e9)
    density_logic = per_area(maps["total_logic"], maps["area_logic"], full, 1e9)
    capacitance = per_area(maps["dynamic"] * to_farads, maps["area"], full, 1e15)
    capacitance_logic = per_area(maps["dynamic_logic"] * to_farads, maps["area_logic"], full, 1e15)
    centres_x = (x_edges[:-1] + x_edges[1:]) / 2
    bumps = bumps_of(layout)

    # Tables
    output = [f".. Generated by scripts/power_map.py from the sign-off power analysis of run {args.run}; "
              f"do not edit.\n"]
    body = []
    for unit in UNITS:
        internal, switching, leakage, total, cells = table[unit]
        body.append([unit, f"{int(cells):,}", f"{internal * 1e3:.3f}", f"{switching * 1e3:.3f}",
                     f"{leakage * 1e3:.3f}", f"{total * 1e3:.3f}", f"{100 * total / file_sums[3]:.1f}"])
    body.append(["total", f"{len(rows):,}", f"{file_sums[0] * 1e3:.3f}", f"{file_sums[1] * 1e3:.3f}",
                 f"{file_sums[2] * 1e3:.3f}", f"{file_sums[3] * 1e3:.3f}", "100.0"])
    output.append(list_table(f"The power of run {args.run} by unit is given below (mW).",
                             ["Unit", "Cells", "Internal", "Switching", "Leakage", "Total", "Share (%)"],
                             body, [26, 12, 12, 12, 12, 12, 14]))

    classes, class_units = class_table(rows, layout, units)
    class_sums = np.sum([classes[kind][:4] for kind in CLASSES], axis=0)
    if np.any(np.abs(class_sums - file_sums) > 1e-9 * file_sums[3]) or sum(classes[k][4] for k in CLASSES) != len(rows):
        fail("the cell classes do not add up to the file")
    body = []
    for kind in CLASSES:
        internal, switching, leakage, total, cells, area = classes[kind]
        if not cells:
            continue
        top = sorted(((power, unit) for unit, power in class_units[kind].items() if power > 0), reverse=True)[:2]
        where = ", ".join(f"{unit} {power * 1e3:.2f}" for power, unit in top) or "none"
        body.append([kind, f"{int(cells):,}", f"{area:,.1f}", f"{internal * 1e3:.3f}", f"{switching * 1e3:.3f}",
                     f"{leakage * 1e3:.3f}", f"{total * 1e3:.3f}", f"{100 * total / file_sums[3]:.1f}", where])
    logic_area = sum(classes[kind][5] for kind in CLASSES if kind not in ("SRAMs", "fill, decap and taps"))
    body.append(["total", f"{len(rows):,}", f"{logic_area:,.1f} (cells)", f"{file_sums[0] * 1e3:.3f}",
                 f"{file_sums[1] * 1e3:.3f}", f"{file_sums[2] * 1e3:.3f}", f"{file_sums[3] * 1e3:.3f}", "100.0", ""])
    output.append(list_table(
        f"The power of run {args.run} by cell class is given below (mW). A driver's switching power holds its "
        f"net's wire and pin loads, so the clock nets' switching lies with the clock buffers. The area column "
        f"is the cells' placed area (um2); the total counts standard cells without fill, decap and taps. "
        f"The last column names the two units that draw most in the class (mW).",
        ["Class", "Cells", "Area (um2)", "Internal", "Switching", "Leakage", "Total", "Share (%)",
         "Largest units (mW)"], body, [24, 8, 9, 8, 8, 8, 8, 7, 20]))

    body = []
    for unit in UNITS:
        if not areas[unit]:
            continue
        internal, switching = table[unit][:2]
        farads = (internal + switching) * to_farads
        body.append([unit, f"{areas[unit]:,.0f}", f"{farads * 1e12:.2f}", f"{farads / areas[unit] * 1e15:.2f}"])
    output.append(list_table(
        f"The switched capacitance of run {args.run} by unit is given below, as (internal + switching) / (V^2 f) "
        f"at {args.voltage} V and {args.frequency / 1e9:g} GHz over the area of the unit's powered cells.",
        ["Unit", "Cell area (um2)", "C (pF)", "C per area (fF/um2)"], body, [34, 22, 20, 24]))

    body = []
    peaks = []
    spans = regions + [("lane", layout["core"][0], layout["core"][2])]
    for name, x1, x2 in spans:
        columns = np.flatnonzero((centres_x > x1) & (centres_x < x2))
        area = maps["area"][columns].sum()
        power = maps["total"][columns].sum()
        dynamic = maps["dynamic"][columns].sum()
        body.append([name, f"{x1:.2f} to {x2:.2f}", f"{area:,.0f}", f"{power * 1e3:.2f}",
                     f"{power / area * 1e9:,.0f}", f"{np.nanmax(density[columns]):,.0f}",
                     f"{np.nanmax(density_logic[columns]):,.0f}",
                     f"{dynamic * to_farads / area * 1e15:.2f}", f"{np.nanmax(capacitance[columns]):.2f}",
                     f"{np.nanmax(capacitance_logic[columns]):.2f}"])
        if name == "lane":
            continue
        kinds = [("all", density, capacitance)]
        if any(x1 <= layout["boxes"][number][0] < x2 for number in np.flatnonzero(layout["macro"])):
            kinds.append(("cells", density_logic, capacitance_logic))
        for kind, values, farads in kinds:
            column, row = np.unravel_index(np.nanargmax(values[columns]), values[columns].shape)
            column = columns[column]
            peaks.append((name, kind, values[column, row], farads[column, row],
                          (x_edges[column], y_edges[row], x_edges[column + 1], y_edges[row + 1])))
    bin_width = np.diff(x_edges)
    output.append(list_table(
        f"The density of run {args.run} by region is given below. A peak is that of one bin, and the bins "
        f"({bin_width.min():.2f} to {bin_width.max():.2f} x {np.diff(y_edges)[0]:.2f} um) tile each region. "
        f"The SRAM power is spread over the macro, the keep-out is left out of the area, and the "
        f"standard-cell peaks divide the cells' power by the bin area outside the macros.",
        ["Region", "x (um)", "Area (um2)", "Power (mW)", "Average (mW/mm2)", "Peak (mW/mm2)",
         "Peak, cells (mW/mm2)", "Average C (fF/um2)", "Peak C (fF/um2)", "Peak C, cells (fF/um2)"],
        body, [18, 14, 8, 8, 9, 9, 9, 8, 8, 9]))

    body = []
    for name, kind, value, farads, box in peaks:
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        body.append([name, "all" if kind == "all" else "cells", f"{value:,.0f}", f"{farads:.2f}",
                     f"({x:.1f}, {y:.1f})", bin_units(rows, layout, units, box),
                     nearest_bump(bumps, "VDD", x, y), nearest_bump(bumps, "VSS", x, y)])
    output.append(list_table(
        f"The peak bins of run {args.run} are given below, with the two units that draw most in the bin "
        f"(mW) and the nearest bump of each rail, centre to centre.",
        ["Region", "Peak of", "Density (mW/mm2)", "C (fF/um2)", "Bin centre (um)", "Largest units (mW)",
         "Nearest VDD bump", "Nearest VSS bump"], body, [16, 7, 10, 8, 12, 21, 13, 13]))

    if powered:
        print(f"{len(powered)} powered cells drive nothing that has a unit, first {powered[0]}; they are in 'shared'")
    try:
        with open(args.tables, "w") as handle:
            handle.write("\n".join(output))
    except OSError as error:
        fail(str(error))

    label = f"{args.run}  POWER DENSITY mW/mm2, BINS {bin_width.mean():.1f} x {np.diff(y_edges)[0]:.1f} um"
    width, height = draw(args.picture, layout, x_edges, y_edges, density, bumps, label, args.pixels_per_um)
    print(f"{args.tables}: {len(UNITS)} units, {len(regions)} regions")
    print(f"{args.picture}: {width} x {height} pixels, {len(x_edges) - 1} x {len(y_edges) - 1} bins")
    for line in output:
        print(line)


main()
