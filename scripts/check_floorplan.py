# ============================================================================
# check_floorplan.py    Placed lane against its floorplan rules
# ============================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Relaunch inside openroad, whose Python holds the database API
try:
    import odb
except ImportError:
    command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
    sys.exit(subprocess.run(command).returncode)


def config_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def check(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'}  {name:<22} {detail}")
        if good:
            self.passes += 1
        else:
            self.failures += 1


def overlaps(box, area):
    return box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]


def main():
    parser = argparse.ArgumentParser(description="Check the placed lane against its floorplan rules")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "dpc_lane"))
    parser.add_argument("--database", help="database to check (default: BUILD/4_place.odb)")
    parser.add_argument("--global-placement", action="store_true",
                        help="the database is not legalized: a cell is in the keep-out when its centre is")
    parser.add_argument("--tolerance", type=float, default=2.0,
                        help="points of utilization allowed above the target")
    arguments = parser.parse_args()

    settings = config_settings(os.path.join(ROOT, "flow", "config.mk"))
    with open(os.path.join(ROOT, "signoff", "dpc_lane.limits.toml"), "rb") as handle:
        limits = tomllib.load(handle)

    database_path = arguments.database or os.path.join(arguments.build, "4_place.odb")
    if not os.path.exists(database_path):
        print(f"FAIL  database               {database_path} does not exist")
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    tech = database.getTech()
    unit = block.getDbUnitsPerMicron()
    report = Report()

    def microns(box):
        return (box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit)

    core = microns(block.getCoreArea())
    die = microns(block.getDieArea())
    keepout_size = float(settings["KEEPOUT_SIZE"])
    keepout = (core[2] - keepout_size, core[3] - keepout_size, core[2], core[3])
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    print(f"      outline                core {core_width:.3f} x {core_height:.3f} um, "
          f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    # ---- Outline ----------------------------------------------------------------

    # The integrator sees the die, which must be 3:2 to the database unit
    die_width = round((die[2] - die[0]) * unit)
    die_height = round((die[3] - die[1]) * unit)
    report.check("outline", die_width * 2 == die_height * 3,
                 f"die {die_width / unit:.3f} x {die_height / unit:.3f} um, aspect {die_width / die_height:.4f}, "
                 f"wanted exactly {settings['CORE_ASPECT']}")

    # ---- Utilization --------------------------------------------------------------

    cell_area = 0.0
    macro_area = 0.0
    placed = 0
    instances = list(block.getInsts())
    for inst in instances:
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / unit ** 2
        if master.isBlock():
            macro_area += area
        else:
            cell_area += area
            if not master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
                placed += 1
    utilization = 100 * (cell_area + macro_area) / (core_width * core_height - keepout_size ** 2)
    target = float(settings["TARGET_UTILIZATION"])
    report.check("utilization", utilization <= target + arguments.tolerance,
                 f"{utilization:.1f}% of the core less the keep-out (target {target:g}%), "
                 f"{placed} placed cells, {cell_area:.0f} um2 of cells and taps, {macro_area:.0f} um2 of macros")
    unplaced = [inst.getName() for inst in instances if not inst.isPlaced()]
    report.check("placed", not unplaced, f"{len(unplaced)} instances unplaced {unplaced[:3]}")

    # ---- Keep-out -----------------------------------------------------------------

    # Global placement may leave a cell across the blockage's edge, which
    # legalization resolves, so there only a cell's centre counts
    def in_keepout(inst):
        box = microns(inst.getBBox())
        if arguments.global_placement and not inst.getMaster().isBlock():
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            return keepout[0] < x < keepout[2] and keepout[1] < y < keepout[3]
        return overlaps(box, keepout)

    inside = [inst.getName() for inst in instances if in_keepout(inst)]
    report.check("keep-out cells", not inside, f"{len(inside)} instances in the keep-out {inside[:3]}")
    blocked = any(microns(blockage.getBBox()) [0] <= keepout[0] + 1e-3 and microns(blockage.getBBox())[1] <= keepout[1] + 1e-3
                  and microns(blockage.getBBox())[2] >= keepout[2] - 1e-3 and microns(blockage.getBBox())[3] >= keepout[3] - 1e-3
                  for blockage in block.getBlockages())
    report.check("keep-out placement", blocked, "placement blockage covers the keep-out")
    layers = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        area = microns(box)
        if area[0] <= keepout[0] + 1e-3 and area[1] <= keepout[1] + 1e-3 \
                and area[2] >= keepout[2] - 1e-3 and area[3] >= keepout[3] - 1e-3:
            layers.add(box.getTechLayer().getName())
    wanted = {f"M{n}" for n in range(1, 10)}
    report.check("keep-out routing", wanted <= layers, f"routing blockages on {sorted(wanted & layers)}"
                 + (f", missing {sorted(wanted - layers)}" if wanted - layers else ""))
    grid_inside = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if overlaps(microns(shape), keepout):
                    grid_inside += 1
    report.check("keep-out grid", grid_inside == 0, f"{grid_inside} grid shapes in the keep-out")

    # ---- Pins -----------------------------------------------------------------------

    pins = {}
    for bterm in block.getBTerms():
        boxes = [microns(pin.getBBox()) for pin in bterm.getBPins()]
        if boxes:
            pins[bterm.getName()] = boxes[0]

    def side(box):
        if box[0] <= die[0] + 1e-3:
            return "west"
        if box[2] >= die[2] - 1e-3:
            return "east"
        if box[3] >= die[3] - 1e-3:
            return "north"
        if box[1] <= die[1] + 1e-3:
            return "south"
        return "inside"

    def centre(box):
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    rules = [("frm_*", "west"), ("dac_*", "east"), ("ring_*", "north"), ("scan_*", "north"),
             ("clk_*", "north"), ("rst_*", "north")]
    for pattern, wanted_side in rules:
        names = [name for name in pins if fnmatch.fnmatch(name, pattern)]
        wrong = [name for name in names if side(pins[name]) != wanted_side]
        report.check(f"pins {pattern}", names and not wrong,
                     f"{len(names)} on the {wanted_side} edge" + (f", wrong: {wrong[:4]}" if wrong else ""))
    signal_pins = [name for name in pins if not name.startswith(("VDD", "VSS"))]
    in_keepout = [name for name in signal_pins
                  if overlaps(pins[name], (keepout[0], keepout[1], die[2], die[3]))]
    report.check("pins keep-out", not in_keepout, f"{len(in_keepout)} pins beside the keep-out {in_keepout[:4]}")
    amp = [centre(pins[name])[1] for name in pins if name.startswith("dac_amp")]
    phase = [centre(pins[name])[1] for name in pins if name.startswith("dac_phase")]
    middle = (core[1] + keepout[1]) / 2
    report.check("pins dac order", amp and phase and max(amp) < middle < min(phase) and max(phase) < keepout[1],
                 f"dac_amp {min(amp, default=0):.1f}-{max(amp, default=0):.1f} um, dac_phase "
                 f"{min(phase, default=0):.1f}-{max(phase, default=0):.1f} um, split at {middle:.1f}, keep-out from {keepout[1]:.1f}")
    north = sorted((centre(pins[name])[0], name) for name in signal_pins if side(pins[name]) == "north")
    nearest = north[-1] if north else (0, "none")
    report.check("pins clk_dsp", nearest[1] == "clk_dsp" and keepout[0] - nearest[0] < 5,
                 f"{nearest[1]} is the north pin next to the keep-out, {keepout[0] - nearest[0]:.2f} um from it")

    # ---- Macros -----------------------------------------------------------------------

    def macros_of(name):
        return sorted((inst for inst in instances if inst.getMaster().getName() == name), key=lambda inst: inst.getName())

    def pairs(macros, kind):
        found = []
        for left in macros:
            if left.getOrient() != "MY":
                continue
            box = microns(left.getBBox())
            partners = [right for right in macros if right.getOrient() == "R0"
                        and abs(microns(right.getBBox())[1] - box[1]) < 1e-3 and microns(right.getBBox())[0] > box[2]]
            if partners:
                right = min(partners, key=lambda inst: microns(inst.getBBox())[0])
                found.append((box, microns(right.getBBox())))
        orientations = sorted(inst.getOrient() for inst in macros)
        good = len(found) * 2 == len(macros)
        report.check(f"macros {kind} pairs", good,
                     f"{len(found)} MY and R0 pairs facing a channel of "
                     + ", ".join(f"{right[0] - left[2]:.2f}" for left, right in found)
                     + f" um; orientations {orientations}")
        return found

    tables = macros_of(settings["TABLE_MACRO"])
    delays = macros_of(settings["DELAY_MACRO"])
    report.check("macros count", len(tables) == 8 and len(delays) == 2,
                 f"{len(tables)} {settings['TABLE_MACRO']}, {len(delays)} {settings['DELAY_MACRO']}")
    table_pairs = pairs(tables, "table")
    delay_pairs = pairs(delays, "delay")
    south = [pair for pair in table_pairs if abs(pair[0][1] - core[1]) < 1e-3]
    north_rows = [pair for pair in table_pairs if core[3] - pair[0][3] < 0.1]
    report.check("macros table rows", len(south) == 2 and len(north_rows) == 2,
                 f"{len(south)} pairs flush with the south edge, {len(north_rows)} with the north edge")
    fir_end = core[0] + float(settings["FIR_SHARE"]) * core_width
    table_span = (min((pair[0][0] for pair in table_pairs), default=0), max((pair[1][2] for pair in table_pairs), default=0))
    delay_span = (min((pair[0][0] for pair in delay_pairs), default=0), max((pair[1][2] for pair in delay_pairs), default=0))
    # The delay pair must cover a VDD bump: bumps on a 50 um grid 25 um from the
    # die origin, VDD where the indices add up to an even number
    delay_box = (delay_span[0], min((pair[0][1] for pair in delay_pairs), default=0),
                 delay_span[1], max((pair[1][3] for pair in delay_pairs), default=0))
    vdd_bumps = [(25 + 50 * i, 25 + 50 * j) for i in range(int(die[2] // 50) + 1) for j in range(int(die[3] // 50) + 1)
                 if (i + j) % 2 == 0 and 25 + 50 * i < die[2] and 25 + 50 * j < die[3]]
    covered = [bump for bump in vdd_bumps
               if delay_box[0] <= bump[0] <= delay_box[2] and delay_box[1] <= bump[1] <= delay_box[3]]
    report.check("macros regions", bool(table_pairs and delay_pairs and fir_end <= table_span[0]
                 and table_span[1] <= delay_span[0] and covered),
                 f"FIR to {fir_end:.1f} um, tables {table_span[0]:.1f}-{table_span[1]:.1f} um, "
                 f"delay pair ({delay_box[0]:.1f}, {delay_box[1]:.1f})-({delay_box[2]:.1f}, {delay_box[3]:.1f}) um "
                 f"over the VDD bumps {covered}")
    outside = [inst.getName() for inst in tables + delays
               if not (core[0] - 1e-3 <= microns(inst.getBBox())[0] and microns(inst.getBBox())[2] <= core[2] + 1e-3
                       and core[1] - 1e-3 <= microns(inst.getBBox())[1] and microns(inst.getBBox())[3] <= core[3] + 1e-3)]
    report.check("macros in core", not outside, f"{len(outside)} outside the core {outside[:2]}")

    # ---- Routing layers --------------------------------------------------------------------

    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    level = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getRoutingLevel() > 0}
    flow_top = settings.get("MAX_ROUTING_LAYER", "M7")
    report.check("layers flow", level.get(flow_top, 99) <= level[top_layer],
                 f"flow routes signals up to {flow_top}, limit {top_layer}")
    high_signal = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        box = wire.getBBox()
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        high = False
        while not high and paths.getNextPath(path):
            item = odb.dbWirePathShape()
            while paths.getNextShape(item):
                layer = item.shape.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > level[top_layer]:
                    high = True
                    break
        if high:
            high_signal.append(net.getName())
    pin_layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                pin_layers.add(box.getTechLayer().getName())
    high_pins = [layer for layer in pin_layers if level.get(layer, 0) > level[top_layer]]
    report.check("layers signals", not high_signal and not high_pins,
                 f"signal pins on {sorted(pin_layers)}, {len(high_signal)} signal nets above {top_layer}")
    coverage = {}
    foreign = []
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    continue
                name = shape.getTechLayer().getName()
                if level.get(name, 0) <= level[top_layer]:
                    continue
                if net.getSigType() not in ("POWER", "GROUND"):
                    foreign.append(net.getName())
                area = microns(shape)
                coverage[(net.getName(), name)] = coverage.get((net.getName(), name), 0.0) \
                    + (area[2] - area[0]) * (area[3] - area[1])
    upper = [name for name, number in level.items() if level[top_layer] < number <= level[supply_layer]]
    shares = {key: 100 * value / (core_width * core_height - keepout_size ** 2) for key, value in coverage.items()}
    thin = [f"{net} {layer} {share:.1f}%" for (net, layer), share in shares.items() if share < 30]
    missing = [f"{net} {layer}" for net in ("VDD", "VSS") for layer in upper if (net, layer) not in shares]
    report.check("layers supply", not foreign and not thin and not missing,
                 "; ".join(f"{net} {layer} {share:.1f}%" for (net, layer), share in sorted(shares.items()))
                 + " of the core less the keep-out"
                 + (f"; signal shapes above {top_layer}: {foreign[:3]}" if foreign else "")
                 + (f"; missing {missing}" if missing else ""))

    print(f"{report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


sys.exit(main())
