# ============================================================================
# ir_segments.py    Static IR drop split by grid segment
# ============================================================================

import argparse
import csv
import math
import os
import re
import subprocess
import sys
import tomllib

# Relaunch inside openroad, whose Python holds the database API
try:
    import odb
except ImportError:
    command = ["openroad", "-python", "-exit", "-no_splash", "-threads", "4",
               os.path.abspath(__file__)] + sys.argv[1:]
    threads = dict(os.environ, OMP_NUM_THREADS="4", OPENBLAS_NUM_THREADS="4")
    sys.exit(subprocess.run(command, env=threads).returncode)

import numpy as np

RAILS = ["VDD", "VSS"]
UPPER_LAYERS = ["M4", "M5", "M6", "M7", "M8", "M9"]

# Bump lattice
BUMP_PITCH = 50.0
BUMP_OFFSET = 25.0
BUMP_SIZE = 16.0

SOLVE_TOLERANCE = 1e-10
SHARE_TOLERANCE = 1e-6
SOLVER_ITERATIONS = 200000
CURRENT_FLOOR = 0.01
MATCH_LIMIT = 0.05
SPLIT_TOLERANCE = 1e-3
TIE_OHMS = 0.001
ARRAY_MARGIN_UM = 2.0

SEGMENTS = [
    "Bump square: M9 from the feed points to the square's edge",
    "M9 and M8 mesh with V8",
    "Via stacks V7, V6 and V5 (M8 down to M5)",
    "M7, M6 and M5 straps",
    "SRAM pins (V4 and M4), or stack and M1/M2 rails to the cell",
]

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def fail(message):
    sys.exit(f"ir_segments: {message}")


# ---- Run files ----------------------------------------------------------------

def open_csv(path, header):
    try:
        file = open(path, newline="")
    except OSError as error:
        fail(str(error))
    reader = csv.reader(file)
    first = next(reader, None)
    if first != header:
        fail(f"{path}: header {first} is not {header}")
    return file, reader


def layer_level(path, number, name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        fail(f"{path}:{number}: unknown layer '{name}'")
    return int(match.group(1))


def number_of(path, number, text):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        fail(f"{path}:{number}: '{text}' is not a number")
    return value


def read_voltages(path, dbu):
    file, reader = open_csv(path, VOLTAGE_HEADER)
    pins = {}
    with file:
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                fail(f"{path}:{number}: {len(row)} fields, not 6")
            layer_level(path, number, row[2])
            x, y, volts = (number_of(path, number, text) for text in row[3:6])
            pins[row[0].replace("\\", "")] = (round(x * dbu), round(y * dbu), volts)
    if not pins:
        fail(f"{path}: no pin")
    return pins


def read_currents(path, dbu):
    # Every line is checked, but only the grid from M3 up is kept: the solve
    # stops at M4, and the M3-M4 cuts give the current each stack draws
    file, reader = open_csv(path, CURRENT_HEADER)
    edges = []
    counts = {}
    with file:
        for number, row in enumerate(reader, start=2):
            if len(row) != 7:
                fail(f"{path}:{number}: {len(row)} fields, not 7")
            level0 = layer_level(path, number, row[0])
            level1 = layer_level(path, number, row[3])
            x0, y0, x1, y1 = (round(number_of(path, number, text) * dbu) for text in row[1:3] + row[4:6])
            amps = number_of(path, number, row[6])
            if amps < 0 or abs(level0 - level1) > 1:
                fail(f"{path}:{number}: not a segment of one layer or one cut")
            counts[level0] = counts.get(level0, 0) + 1
            counts[level1] = counts.get(level1, 0) + 1
            if min(level0, level1) >= 3:
                edges.append((level0, x0, y0, level1, x1, y1, amps))
    for name in ["M3"] + UPPER_LAYERS:
        if counts.get(int(name[1:]), 0) == 0:
            fail(f"{path}: no node on {name}")
    return edges


def read_run_script(path):
    # Layer resistances and the supply are taken from the run's own analysis
    # script, because sign-off uses the kit's values and not set_layer_rc's
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(str(error))
    match = re.search(r"^set ::so::ohms \[list ((?:\"[^\"]*\" ?)+)\]$", text, re.M)
    if not match:
        fail(f"{path}: no layer resistance list")
    values = re.findall(r"\"([^\"]*)\"", match.group(1))
    ohms = {}
    for name, value in zip(values[0::2], values[1::2]):
        ohms[name] = number_of(path, "ohms", value)
    for name in UPPER_LAYERS + ["V4", "V5", "V6", "V7", "V8"]:
        if ohms.get(name, 0.0) <= 0.0:
            fail(f"{path}: no resistance for {name}")
    match = re.search(r"^set ::so::volts \"([^\"]*)\"$", text, re.M)
    if not match:
        fail(f"{path}: no supply voltage")
    return ohms, number_of(path, "volts", match.group(1))


def read_sources(path, rail):
    try:
        with open(path, "rb") as file:
            data = tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path}: {error}")
    points = data.get("power", {}).get("sources", {}).get(rail)
    if not points:
        fail(f"{path}: no sources.{rail}")
    for point in points:
        if len(point) != 3 or point[0] != "M9":
            fail(f"{path}: feed point {point} is not [\"M9\", x, y]")
    return [(float(x), float(y)) for _, x, y in points]


# ---- Database -----------------------------------------------------------------

def effective_cuts(layer, dx, dy):
    for rule in layer.getTechLayerCutClassRules():
        if not rule.isCutsValid():
            continue
        width, length = rule.getWidth(), rule.getLength()
        any_length = not rule.isLengthValid()
        if dx == width and (any_length or dy == length):
            return rule.getNumCuts()
        if dy == width and (any_length or dx == length):
            return rule.getNumCuts()
    return 1


def read_database(path):
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        fail(f"{path}: {error}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path}: no block")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()

    grid = {}
    for rail in RAILS:
        net = block.findNet(rail)
        if net is None:
            fail(f"{path}: no net {rail}")
        rects = {name: [] for name in UPPER_LAYERS}
        vias = {}

        # Straps and block pins
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() in rects:
                    rects[box.getTechLayer().getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for port in net.getBTerms():
            for pin in port.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer().getName() in rects:
                        rects[box.getTechLayer().getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

        # Cuts of each via from M4 up
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    continue
                via = box.getTechVia() or box.getBlockVia()
                bottom = via.getBottomLayer().getName()
                if bottom not in UPPER_LAYERS[:-1]:
                    continue
                origin_x, origin_y = box.getViaXY()
                cuts = []
                for shape in via.getBoxes():
                    layer = shape.getTechLayer()
                    if layer.getRoutingLevel() == 0:
                        cuts.append(((shape.xMin() + shape.xMax()) // 2 + origin_x,
                                     (shape.yMin() + shape.yMax()) // 2 + origin_y,
                                     effective_cuts(layer, shape.getDX(), shape.getDY())))
                vias.setdefault(bottom, []).append(
                    ((box.xMin(), box.yMin(), box.xMax(), box.yMax()), np.array(cuts, dtype=np.int64)))

        # Macro supply pins on M4
        macros = {}
        for inst in block.getInsts():
            if not inst.getMaster().isBlock():
                continue
            transform = inst.getTransform()
            pins = []
            for iterm in inst.getITerms():
                if iterm.getNet() is None or iterm.getNet().getName() != rail:
                    continue
                for mpin in iterm.getMTerm().getMPins():
                    for shape in mpin.getGeometry():
                        if shape.getTechLayer() is None or shape.getTechLayer().getName() != "M4":
                            continue
                        low = odb.Point(shape.xMin(), shape.yMin())
                        high = odb.Point(shape.xMax(), shape.yMax())
                        transform.apply(low)
                        transform.apply(high)
                        pins.append((min(low.x(), high.x()), min(low.y(), high.y()),
                                     max(low.x(), high.x()), max(low.y(), high.y())))
            if pins:
                macros[inst.getName().replace("\\", "")] = pins
                rects["M4"].extend(pins)

        for name in UPPER_LAYERS:
            if not rects[name]:
                fail(f"{path}: {rail} has no shape on {name}")
        grid[rail] = {
            "rects": {name: np.array(boxes, dtype=np.int64) for name, boxes in rects.items()},
            "vias": vias,
            "macros": macros,
            "ground": net.getSigType() == "GROUND",
        }
    return dbu, grid


# ---- Network ------------------------------------------------------------------

class Network:
    def __init__(self, edges):
        self.keys = {}
        layer, x, y = [], [], []
        first, second, amps = [], [], []
        for level0, x0, y0, level1, x1, y1, current in edges:
            for level, px, py, ends in ((level0, x0, y0, first), (level1, x1, y1, second)):
                key = (level, px, py)
                if key not in self.keys:
                    self.keys[key] = len(layer)
                    layer.append(level)
                    x.append(px)
                    y.append(py)
                ends.append(self.keys[key])
            amps.append(current)
        self.layer = np.array(layer)
        self.x = np.array(x, dtype=np.int64)
        self.y = np.array(y, dtype=np.int64)
        self.first = np.array(first)
        self.second = np.array(second)
        self.amps = np.array(amps)
        self.size = len(layer)


def layer_conductance(network, index, ohms, rects, name):
    # The solver's rule: the length is the larger offset between the two
    # nodes, the width the extent of their shape across it
    first, second = network.first[index], network.second[index]
    x0, y0 = network.x[first], network.y[first]
    x1, y1 = network.x[second], network.y[second]
    dx, dy = np.abs(x1 - x0), np.abs(y1 - y0)
    low_x, high_x = np.minimum(x0, x1), np.maximum(x0, x1)
    low_y, high_y = np.minimum(y0, y1), np.maximum(y0, y1)
    width = np.zeros(len(index))
    area = np.zeros(len(index))
    for x_min, y_min, x_max, y_max in rects:
        inside = (low_x >= x_min) & (high_x <= x_max) & (low_y >= y_min) & (high_y <= y_max)
        larger = inside & ((x_max - x_min) * (y_max - y_min) > area)
        width[larger] = np.where(dx[larger] > dy[larger], y_max - y_min, x_max - x_min)
        area[larger] = (x_max - x_min) * (y_max - y_min)
    if np.any(width == 0):
        missing = first[width == 0][0]
        fail(f"{name} segment at ({network.x[missing]}, {network.y[missing]}) dbu lies on no shape of the database")
    length = np.maximum(dx, dy)
    if np.any(length == 0):
        fail(f"{name} segment of zero length")
    return width / (ohms * length)


def via_conductance(network, index, ohms, vias, name, dbu):
    # The solver splits a wide array over several node pairs and merges
    # nodes, so each drawn cut is given to the pair nearest to it. A pair
    # left with no cut gets half of one, and its array is scaled back to
    # the drawn count.
    first, second = network.first[index], network.second[index]
    upward = network.layer[first] < network.layer[second]
    low = np.where(upward, first, second)
    high = np.where(upward, second, first)
    cuts = np.zeros(len(index))
    given = np.full(len(index), -1)
    nearest = np.full(len(index), -1)
    nearest_distance = np.full(len(index), np.inf)
    drawn = np.zeros(len(vias))
    margin = ARRAY_MARGIN_UM * dbu
    for number, ((x_min, y_min, x_max, y_max), shapes) in enumerate(vias):
        near = np.nonzero((network.x[low] >= x_min - margin) & (network.x[low] <= x_max + margin)
                          & (network.y[low] >= y_min - margin) & (network.y[low] <= y_max + margin))[0]
        if len(near) == 0:
            fail(f"{name} array at ({x_min}, {y_min}) dbu has no cut segment in the current file")
        for cut_x, cut_y, count in shapes:
            distance = (np.abs(network.x[low[near]] - cut_x) + np.abs(network.y[low[near]] - cut_y)
                        + np.abs(network.x[high[near]] - cut_x) + np.abs(network.y[high[near]] - cut_y))
            pick = near[np.argmin(distance)]
            cuts[pick] += count
            if given[pick] == -1:
                given[pick] = number
        distance = (np.abs(network.x[low[near]] - (x_min + x_max) // 2)
                    + np.abs(network.y[low[near]] - (y_min + y_max) // 2))
        closer = distance < nearest_distance[near]
        nearest[near[closer]] = number
        nearest_distance[near[closer]] = distance[closer]
        drawn[number] = shapes[:, 2].sum()
    group = np.where(given >= 0, given, nearest)
    if np.any(group == -1):
        missing = low[group == -1][0]
        fail(f"{name} segment at ({network.x[missing]}, {network.y[missing]}) dbu is near no via of the database")
    empty = np.sum(cuts == 0)
    cuts = np.maximum(cuts, 0.5)
    cuts *= drawn[group] / np.bincount(group, cuts, len(vias))[group]
    print(f"{name}: {len(index)} cut segments, {int(drawn.sum())} cuts drawn, {empty} segments given half a cut")
    return cuts / ohms


def check_connected(network, fixed):
    parent = np.arange(network.size)

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in zip(network.first.tolist(), network.second.tolist()):
        ra, rb = root(a), root(b)
        if ra != rb:
            parent[ra] = rb
    roots = np.array([root(node) for node in range(network.size)])
    loose = ~np.isin(roots, roots[fixed])
    if np.any(loose):
        node = np.nonzero(loose)[0][0]
        fail(f"{loose.sum()} grid nodes reach no feed, e.g. M{network.layer[node]} "
             f"({network.x[node]}, {network.y[node]}) dbu")


def solve(first, second, conductance, size, fixed, fixed_drop, sink, tolerance):
    # Conjugate gradients with a diagonal preconditioner, on the drop below
    # the supply, with the held nodes at their given drop
    diagonal = np.bincount(first, conductance, size) + np.bincount(second, conductance, size)

    def apply(vector):
        return (diagonal * vector
                - np.bincount(first, conductance * vector[second], size)
                - np.bincount(second, conductance * vector[first], size))

    free = ~fixed
    drop = np.where(fixed, fixed_drop, 0.0)
    residual = np.where(free, sink - apply(drop), 0.0)
    scale = np.linalg.norm(residual)
    if scale == 0:
        fail("no current reaches the grid")
    inverse = np.where(free, 1.0 / np.maximum(diagonal, 1e-30), 0.0)
    direction = inverse * residual
    product = residual @ direction
    for iteration in range(SOLVER_ITERATIONS):
        image = np.where(free, apply(direction), 0.0)
        alpha = product / (direction @ image)
        drop += alpha * direction
        residual -= alpha * image
        if np.linalg.norm(residual) < tolerance * scale:
            return drop, iteration + 1
        step = inverse * residual
        product, previous = residual @ step, product
        direction = step + (product / previous) * direction
    fail(f"the grid solve did not converge in {SOLVER_ITERATIONS} iterations")


# ---- Segments -----------------------------------------------------------------

def segment_of(network, squares):
    # A segment goes by the layers of its two nodes. An M9 segment with both
    # nodes in the bump square of one of the rail's feed points is segment 1.
    level0 = network.layer[network.first]
    level1 = network.layer[network.second]
    low = np.minimum(level0, level1)
    wire = level0 == level1
    segment = np.where(wire, np.select([low >= 8, low >= 5], [1, 3], 4),
                       np.select([low == 8, low >= 5], [1, 2], 4))
    for x_min, y_min, x_max, y_max in squares:
        inside = wire & (low == 9)
        for end in (network.first, network.second):
            inside &= ((network.x[end] >= x_min) & (network.x[end] <= x_max)
                       & (network.y[end] >= y_min) & (network.y[end] <= y_max))
        segment[inside] = 0
    return segment


def trace(network, drop, neighbours, feed, start):
    # Walk up the largest current among the segments whose far end sits
    # closer to the supply, until a feed point is reached
    nodes, edges = [start], []
    node = start
    while not feed[node]:
        best = None
        for other, edge in neighbours[node]:
            if drop[other] < drop[node] and (best is None or network.amps[edge] > network.amps[best[1]]):
                best = (other, edge)
        if best is None:
            fail(f"the trace stalls at M{network.layer[node]} ({network.x[node]}, {network.y[node]}) dbu")
        node = best[0]
        nodes.append(node)
        edges.append(best[1])
        if len(nodes) > network.size:
            fail("the trace loops")
    return nodes[::-1], edges[::-1]


def bump_square(x, y, dbu):
    centre_x = BUMP_OFFSET + BUMP_PITCH * round((x / dbu - BUMP_OFFSET) / BUMP_PITCH)
    centre_y = BUMP_OFFSET + BUMP_PITCH * round((y / dbu - BUMP_OFFSET) / BUMP_PITCH)
    half = BUMP_SIZE / 2
    return tuple(round(value * dbu) for value in
                 (centre_x - half, centre_y - half, centre_x + half, centre_y + half))


# ---- Rail ---------------------------------------------------------------------

def analyse_rail(args, rail, dbu, grid, extra):
    ohms, supply = read_run_script(os.path.join(args.ir, f"{rail}.tcl"))
    pins = read_voltages(os.path.join(args.ir, f"{rail}.voltage.csv"), dbu)
    edges = read_currents(os.path.join(args.ir, f"{rail}.current.csv"), dbu)
    feeds = read_sources(args.sources, rail)

    def drop_of(volts):
        return volts if grid["ground"] else supply - volts

    # Grid from M4 up; each stack's M3-M4 cut becomes a sink on its M4 node
    network = Network([edge for edge in edges if min(edge[0], edge[3]) >= 4])
    stacks = [edge for edge in edges if min(edge[0], edge[3]) == 3]
    sink = np.zeros(network.size)
    stack_node = np.zeros(network.size, dtype=bool)
    for level0, x0, y0, level1, x1, y1, amps in stacks:
        key = (4, x0, y0) if level0 == 4 else (4, x1, y1)
        if key not in network.keys:
            fail(f"{rail}: stack cut at ({key[1]}, {key[2]}) dbu has no M4 node above it")
        sink[network.keys[key]] += amps
        stack_node[network.keys[key]] = True

    # Conductance of every segment
    conductance = np.zeros(len(network.amps))
    level0 = network.layer[network.first]
    level1 = network.layer[network.second]
    for level in range(4, 10):
        index = np.nonzero((level0 == level) & (level1 == level))[0]
        if len(index):
            conductance[index] = layer_conductance(network, index, ohms[f"M{level}"],
                                                   grid["rects"][f"M{level}"], f"{rail} M{level}")
    for level in range(4, 9):
        index = np.nonzero((np.minimum(level0, level1) == level) & (level0 != level1))[0]
        if len(index) == 0:
            fail(f"{rail}: no V{level} segment in the current file")
        conductance[index] = via_conductance(network, index, ohms[f"V{level}"],
                                             grid["vias"].get(f"M{level}", []), f"{rail} V{level}", dbu)

    # Feed points: M9 nodes under a strap-wide square at each point
    feed = np.zeros(network.size, dtype=bool)
    squares = set()
    straps = grid["rects"]["M9"]
    for x, y in feeds:
        px, py = round(x * dbu), round(y * dbu)
        under = straps[(straps[:, 0] <= px) & (straps[:, 2] >= px) & (straps[:, 1] <= py) & (straps[:, 3] >= py)]
        if len(under) == 0:
            fail(f"{rail}: feed point ({x}, {y}) is on no M9 strap")
        half = int(min(under[:, 2] - under[:, 0])) // 2
        hit = (network.layer == 9) & (np.abs(network.x - px) <= half) & (np.abs(network.y - py) <= half)
        if not np.any(hit):
            fail(f"{rail}: feed point ({x}, {y}) covers no M9 node")
        squares.add(bump_square(px, py, dbu))
        feed |= hit
    fixed = feed.copy()
    fixed_drop = np.zeros(network.size)

    # Macro pins are held at the macro's own voltage, because the solver
    # ties every pin of a macro to one node through 1 mOhm
    terminals = {}
    pin_owner = np.full(network.size, "", dtype=object)
    for name, boxes in grid["macros"].items():
        if name not in pins:
            fail(f"{rail}: macro {name} is not in the voltage file")
        held = []
        for x_min, y_min, x_max, y_max in boxes:
            key = (4, (x_min + x_max) // 2, (y_min + y_max) // 2)
            if key in network.keys:
                held.append(network.keys[key])
            inside = ((network.layer == 4) & (network.x >= x_min) & (network.x <= x_max)
                      & (network.y >= y_min) & (network.y <= y_max))
            pin_owner[inside] = name
        if not held:
            fail(f"{rail}: no M4 node at the centre of any pin of {name}")
        terminals[name] = np.array(held)
        fixed[terminals[name]] = True
        fixed_drop[terminals[name]] = drop_of(pins[name][2])
    loose = (network.layer == 4) & ~stack_node & (pin_owner == "")
    if np.any(loose):
        node = np.nonzero(loose)[0][0]
        fail(f"{rail}: M4 node ({network.x[node]}, {network.y[node]}) dbu is on no stack or macro pin")

    check_connected(network, fixed)
    drop, iterations = solve(network.first, network.second, conductance, network.size, fixed, fixed_drop, sink,
                             SOLVE_TOLERANCE)
    print(f"{rail}: {network.size} nodes and {len(network.amps)} segments from M4 up, "
          f"{len(stacks)} stacks, {iterations} solver iterations")

    # Model currents against the run's. Only strap runs of 1 um or more and
    # the single-pair vias count: inside a V7 or V8 array the current
    # circulates between node pairs that the solver chose.
    model = conductance * np.abs(drop[network.first] - drop[network.second])
    loaded = network.amps > CURRENT_FLOOR * network.amps.max()
    length = np.maximum(np.abs(network.x[network.first] - network.x[network.second]),
                        np.abs(network.y[network.first] - network.y[network.second]))
    kinds = [(f"M{level}", (level0 == level) & (level1 == level) & (length >= dbu)) for level in range(4, 10)]
    kinds += [(f"V{level}", (np.minimum(level0, level1) == level) & (level0 != level1)) for level in range(4, 7)]
    worst_error = 0.0
    print(f"{rail}: {'kind':<6} {'segments':>8} {'median error':>13} {'95th percentile':>16}")
    for kind, pick in kinds:
        pick &= loaded
        if not np.any(pick):
            fail(f"{rail}: no loaded {kind} segment to compare")
        error = np.abs(model[pick] / network.amps[pick] - 1)
        worst_error = max(worst_error, np.median(error))
        print(f"{rail}: {kind:<6} {pick.sum():>8} {np.median(error):>13.2%} {np.percentile(error, 95):>16.2%}")
    if worst_error > MATCH_LIMIT:
        fail(f"{rail}: the model's currents are {worst_error:.1%} off the run's on one kind of segment")

    arrays = (np.minimum(level0, level1) >= 7) & (level0 != level1)
    segment = segment_of(network, squares)
    by_layer = [(f"M{level}", (level0 == level) & (level1 == level)) for level in range(9, 3, -1)]
    by_layer += [(f"V{level}", (np.minimum(level0, level1) == level) & (level0 != level1)) for level in range(8, 3, -1)]
    outflow = (np.bincount(network.first, conductance * (drop[network.first] - drop[network.second]), network.size)
               + np.bincount(network.second, conductance * (drop[network.second] - drop[network.first]), network.size))

    # Macro currents over the V4 cuts onto their pins
    currents = {}
    for name in grid["macros"]:
        first_on = pin_owner[network.first] == name
        second_on = pin_owner[network.second] == name
        onto = (first_on ^ second_on) & (level0 != level1)
        currents[name] = (network.amps[onto].sum(), outflow[terminals[name]].sum())

    # For the split, every pin of a macro is tied to one node of its own
    # through 1 mOhm, as in the solver, and the macro pins are let go
    tie_first = np.concatenate([terminals[name] for name in terminals])
    tie_second = np.concatenate([np.full(len(terminals[name]), network.size + number)
                                 for number, name in enumerate(terminals)])
    tied_first = np.concatenate([network.first, tie_first])
    tied_second = np.concatenate([network.second, tie_second])
    tied_conductance = np.concatenate([conductance, np.full(len(tie_first), 1.0 / TIE_OHMS)])
    tied_size = network.size + len(terminals)
    tied_fixed = np.concatenate([feed, np.zeros(len(terminals), dtype=bool)])
    base = {name: network.size + number for number, name in enumerate(terminals)}

    neighbours = [[] for _ in range(network.size)]
    for edge, (a, b) in enumerate(zip(network.first.tolist(), network.second.tolist())):
        neighbours[a].append((b, edge))
        neighbours[b].append((a, edge))

    def split_node(name):
        x, y, volts = pins[name]
        total = drop_of(volts)
        if name in terminals:
            entry = base[name]
            below = 0.0
        else:
            # Of the two stacks either side of the cell on its rail, the one
            # nearer the supply feeds it
            on_rail = np.nonzero(stack_node & (network.y == y))[0]
            left = on_rail[network.x[on_rail] <= x]
            right = on_rail[network.x[on_rail] >= x]
            sides = [side[np.argmin(np.abs(network.x[side] - x))] for side in (left, right) if len(side)]
            if not sides:
                fail(f"{rail}: no stack on the rail of {name} at y = {y / dbu} um")
            entry = min(sides, key=lambda node: drop[node])
            below = total - drop[entry]
            if below < 0:
                fail(f"{rail}: {name} sits {-below * 1e3:.2f} mV above the stacks of its rail")

        # Drop of every segment weighted by the share of the node's own
        # current that flows through it, from 1 A drawn at the node alone.
        # The shares add up to the node's drop exactly.
        unit = np.zeros(tied_size)
        unit[entry] = 1.0
        response, _ = solve(tied_first, tied_second, tied_conductance, tied_size, tied_fixed,
                            np.zeros(tied_size), unit, SHARE_TOLERANCE)
        share = conductance * (response[network.first] - response[network.second])
        across = drop[network.first] - drop[network.second]
        parts = np.bincount(segment, share * across, len(SEGMENTS))
        layers = {name: np.sum((share * across)[pick]) for name, pick in by_layer}
        parts[4] += below
        if abs(parts.sum() - total) > SPLIT_TOLERANCE * total:
            fail(f"{rail}: segments of {name} add up to {parts.sum() * 1e3:.3f} mV, not {total * 1e3:.3f} mV")

        # Same from the run's currents through the model's resistances,
        # except across V7 and V8 arrays
        run_across = np.where(arrays, across, np.sign(across) * network.amps / conductance)
        recount = np.bincount(segment, share * run_across, len(SEGMENTS))
        recount[4] += below
        gap = np.max(np.abs(parts - recount))
        if gap > MATCH_LIMIT * total:
            fail(f"{rail}: a segment of {name} differs by {gap * 1e3:.2f} mV between the solve "
                 f"and the run's currents")

        # Path of the largest current, for the log
        start = entry
        if name in terminals:
            start = terminals[name][np.argmax(outflow[terminals[name]])]
        nodes, path = trace(network, drop, neighbours, feed, start)
        along = np.bincount(segment[path], drop[nodes[1:]] - drop[nodes[:-1]], len(SEGMENTS))
        along[4] += total - drop[start]
        return {"name": name, "drop": total, "parts": parts, "recount": recount, "along": along, "layers": layers,
                "nodes": nodes, "x": x, "y": y}

    if grid["ground"]:
        worst_name = max(pins, key=lambda name: pins[name][2])
    else:
        worst_name = min(pins, key=lambda name: pins[name][2])
    worst = split_node(worst_name)
    others = {}
    for name in extra:
        if name not in pins:
            fail(f"{rail}: {name} is not in the voltage file")
        others[name] = split_node(name)

    # Log of the worst node
    for label, key in (("split", "parts"), ("split from run currents", "recount"), ("largest-current path", "along")):
        print(f"{rail}: {label:<24} " + " ".join(f"{part * 1e3:7.3f}" for part in worst[key]) + " mV")
    print(f"{rail}: split by layer " + ", ".join(f"{name} {value * 1e3:.3f}" for name, value in worst["layers"].items())
          + f", below M4 and ties {(worst['drop'] - sum(worst['layers'].values())) * 1e3:.3f} mV")
    for level in range(9, 3, -1):
        on_layer = np.nonzero(network.layer == level)[0]
        node = on_layer[np.argmin(np.abs(network.x[on_layer] - worst["x"]) + np.abs(network.y[on_layer] - worst["y"]))]
        print(f"{rail}: nearest M{level} node ({network.x[node] / dbu:8.3f}, {network.y[node] / dbu:8.3f}) um, "
              f"drop {drop[node] * 1e3:7.3f} mV")
    for result in [worst] + [other for name, other in others.items() if name != worst["name"]]:
        nodes = result["nodes"]
        turns = [node for index, node in enumerate(nodes)
                 if index in (0, len(nodes) - 1) or network.layer[nodes[index + 1]] != network.layer[node]
                 or network.layer[nodes[index - 1]] != network.layer[node]]
        print(f"{rail}: trace to {result['name']}, layer (x, y) um and drop mV from the feed: "
              + ", ".join(f"M{network.layer[node]} ({network.x[node] / dbu:.2f}, {network.y[node] / dbu:.2f}) "
                          f"{drop[node] * 1e3:.2f}" for node in turns))
    for name, (run_amps, model_amps) in currents.items():
        print(f"{rail}: {name} takes {run_amps * 1e3:.3f} mA on its V4 cuts in the run, "
              f"{model_amps * 1e3:.3f} mA in the solve")
    return {"worst": worst, "others": others, "supply": supply, "currents": currents}


# ---- Report -------------------------------------------------------------------

def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1",
             "   :widths: " + " ".join(str(width) for width in widths), ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="ir folder of the sign-off run")
    parser.add_argument("--database", required=True, help="routed database of that run")
    parser.add_argument("--sources", default="signoff/dpc_lane.sources.toml")
    parser.add_argument("--run", default="the run", help="name of the run, for the table titles")
    parser.add_argument("--macros", action="store_true", help="also split the node of every macro")
    parser.add_argument("--instance", action="append", default=[], help="also split the node of this instance")
    parser.add_argument("--output", help="also write the tables to this file")
    args = parser.parse_args()

    inputs = [args.database, args.sources] + [os.path.join(args.ir, f"{rail}.{kind}") for rail in RAILS
                                              for kind in ("tcl", "voltage.csv", "current.csv")]
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"{path}: no such file")

    dbu, grid = read_database(args.database)
    extra = (list(grid["VDD"]["macros"]) if args.macros else []) + args.instance
    results = {rail: analyse_rail(args, rail, dbu, grid[rail], extra) for rail in RAILS}
    supply = results["VDD"]["supply"]

    # Worst node of each rail
    rows = []
    for index, name in enumerate(SEGMENTS + ["Total at the worst node"]):
        row = [f"{index + 1}. {name}" if index < len(SEGMENTS) else name]
        for rail in RAILS:
            worst = results[rail]["worst"]
            value = worst["parts"][index] if index < len(SEGMENTS) else worst["drop"]
            row += [f"{value * 1e3:.2f}", f"{100 * value / supply:.2f}"]
        rows.append(row)
    names = {results[rail]["worst"]["name"] for rail in RAILS}
    if len(names) == 1:
        where = f"at {names.pop()} on both rails"
    else:
        where = ", ".join(f"{rail} at {results[rail]['worst']['name']}" for rail in RAILS)
    text = list_table(f"Static drop of {args.run} by segment, worst node {where}, percent of {supply:g} V",
                      ["Segment", "VDD (mV)", "VDD (%)", "VSS (mV)", "VSS (%)"], rows, [52, 12, 12, 12, 12])

    # Other nodes
    if extra:
        rows = []
        for name in extra:
            for rail in RAILS:
                result = results[rail]["others"][name]
                current = results[rail]["currents"].get(name)
                rows.append([name, rail, f"{current[0] * 1e3:.2f}" if current else "-"]
                            + [f"{part * 1e3:.2f}" for part in result["parts"]]
                            + [f"{result['drop'] * 1e3:.2f}"])
        text += "\n" + list_table(f"Static drop of {args.run} by segment (mV) at other nodes, "
                                  f"with a macro's current on its V4 cuts (mA)",
                                  ["Instance", "Rail", "Current", "1", "2", "3", "4", "5", "Total"],
                                  rows, [40, 6, 8, 6, 6, 6, 6, 6, 8])

    print(text, end="")
    if args.output:
        try:
            with open(args.output, "w") as file:
                file.write(text)
        except OSError as error:
            fail(str(error))


if __name__ == "__main__":
    main()
