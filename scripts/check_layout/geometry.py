# ============================================================================
# geometry.py    Utilization, keep-out, pins and Vt share of a layout
# ============================================================================

import argparse
import fnmatch
import json
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SUPPLY = ("POWER", "GROUND")
EPSILON = 1e-3


def config_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def overlaps(box, area):
    return box[0] < area[2] - EPSILON and area[0] < box[2] - EPSILON \
        and box[1] < area[3] - EPSILON and area[1] < box[3] - EPSILON


def wire_enters(wire, area):
    unit = wire.getBlock().getDbUnitsPerMicron()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if overlaps((shape.xMin() / unit, shape.yMin() / unit, shape.xMax() / unit, shape.yMax() / unit), area):
                return True
    return False


def kind_of(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if master.getType() == "CORE_WELLTAP" or name.startswith("TAPCELL"):
        return "tap"
    if name.startswith("FILLER"):
        return "fill"
    if name.startswith("DECAP"):
        return "decap"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--utilisation-target", type=float, required=True)
    parser.add_argument("--utilisation-tolerance", type=float, required=True)
    parser.add_argument("--slvt-limit", type=float, required=True)
    parser.add_argument("--placed", action="store_true")
    arguments = parser.parse_args()

    settings = config_settings(os.path.join(ROOT, "flow", "config.mk"))
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    checks = []

    def microns(box):
        return (box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit)

    def record(name, good, figure, limit, detail):
        checks.append({"check": name, "status": "PASS" if good else "FAIL",
                       "figure": figure, "limit": limit, "detail": detail})

    core = microns(block.getCoreArea())
    die = microns(block.getDieArea())
    keepout_size = float(settings["KEEPOUT_SIZE"])
    keepout = (core[2] - keepout_size, core[3] - keepout_size, core[2], core[3])
    beside_keepout = (keepout[0], keepout[1], die[2], die[3])
    instances = list(block.getInsts())

    # ---- Utilization ------------------------------------------------------------

    area = {"logic": 0.0, "tap": 0.0, "fill": 0.0, "decap": 0.0, "macro": 0.0}
    count = dict.fromkeys(area, 0)
    for inst in instances:
        master = inst.getMaster()
        kind = kind_of(master)
        area[kind] += master.getWidth() * master.getHeight() / unit ** 2
        count[kind] += 1
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free_area = core_area - keepout_size ** 2
    utilisation = 100 * (area["logic"] + area["tap"] + area["macro"]) / free_area
    logic_share = 100 * area["logic"] / (free_area - area["macro"])
    target = arguments.utilisation_target
    tolerance = arguments.utilisation_tolerance
    record("utilisation", abs(utilisation - target) <= tolerance, f"{utilisation:.2f}%",
           f"{target:g} +/- {tolerance:g}%",
           f"cells and taps {area['logic'] + area['tap']:.0f} um2 ({count['logic']} cells, {count['tap']} taps) "
           f"and macros {area['macro']:.0f} um2 over core {core_area:.0f} um2 less keep-out "
           f"{keepout_size ** 2:.0f} um2; fill {count['fill']} and decap {count['decap']} excluded; "
           f"cells alone over the core less keep-out and macros {logic_share:.2f}%")

    # ---- Keep-out -----------------------------------------------------------------

    inside = [inst.getName() for inst in instances if overlaps(microns(inst.getBBox()), keepout)]
    routed = 0
    signal_shapes = []
    for net in block.getNets():
        if net.getSigType() in SUPPLY:
            continue
        wire = net.getWire()
        if wire is not None:
            routed += 1
            if wire_enters(wire, beside_keepout):
                signal_shapes.append(net.getName())
        for swire in net.getSWires():
            if any(overlaps(microns(box), beside_keepout) for box in swire.getWires()):
                signal_shapes.append(net.getName())
    signal_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in SUPPLY
                   and any(overlaps(microns(pin.getBBox()), beside_keepout) for pin in bterm.getBPins())]
    supply_shapes = []
    for net in block.getNets():
        if net.getSigType() not in SUPPLY:
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if overlaps(microns(box), beside_keepout):
                    layer = box.getTechLayer().getName() if not box.isVia() else "via"
                    supply_shapes.append(f"{net.getName()} {layer} "
                                         + "(%.2f %.2f %.2f %.2f)" % microns(box))
    unrouted = routed == 0 and not arguments.placed
    good = not inside and not signal_shapes and not signal_pins and not supply_shapes and not unrouted
    detail = (f"box ({keepout[0]:.2f}, {keepout[1]:.2f})-({keepout[2]:.2f}, {keepout[3]:.2f}) um; "
              f"{len(inside)} instances in it {inside[:3]}; routing to the die edge: "
              f"{len(signal_shapes)} signal nets {signal_shapes[:3]}, {len(signal_pins)} signal pins {signal_pins[:3]}, "
              f"{len(supply_shapes)} supply shapes {supply_shapes[:2]}; {routed} signal nets routed")
    if routed == 0:
        detail += " (routing not checked: no signal net has wires" \
                  + (", accepted with --placed)" if arguments.placed else ", so the database is not routed)")
    record("keepout", good, f"{len(inside) + len(signal_shapes) + len(signal_pins) + len(supply_shapes)} objects",
           "0", detail)

    # ---- Pins -----------------------------------------------------------------------

    core_width = core[2] - core[0]
    fir_end = core[0] + float(settings["FIR_SHARE"]) * core_width
    east_middle = (core[1] + keepout[1]) / 2
    die_height = die[3] - die[1]
    rules = [
        (["frm_data[*]", "frm_valid"], "west", 0.25 * die_height, 0.75 * die_height),
        (["dac_amp[*]"], "east", core[1] + 1, east_middle - 0.5),
        (["dac_phase[*]"], "east", east_middle + 0.5, keepout[1] - 1),
        (["clk_dsp"], "north", keepout[0] - 2, keepout[0] - 1),
        (["rst_dsp_n"], "north", keepout[0] - 6, keepout[0] - 3),
        (["ring_*", "clk_ring", "rst_ring_n"], "north", fir_end - 40, fir_end - 2),
        (["scan_*"], "north", core[0] + 4, fir_end - 44),
    ]

    def side(box):
        if box[0] <= die[0] + EPSILON:
            return "west"
        if box[2] >= die[2] - EPSILON:
            return "east"
        if box[3] >= die[3] - EPSILON:
            return "north"
        if box[1] <= die[1] + EPSILON:
            return "south"
        return "inside"

    wrong = []
    placed_pins = 0
    unmatched = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY:
            continue
        name = bterm.getName().replace("\\", "")
        rule = next((rule for rule in rules if any(fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]"))
                                                     for pattern in rule[0])), None)
        if rule is None:
            unmatched.append(name)
            continue
        boxes = [microns(pin.getBBox()) for pin in bterm.getBPins()]
        if not boxes:
            wrong.append(f"{name} has no pin")
            continue
        placed_pins += 1
        box = boxes[0]
        along = (box[1] + box[3]) / 2 if rule[1] in ("west", "east") else (box[0] + box[2]) / 2
        if side(box) != rule[1] or not rule[2] - EPSILON <= along <= rule[3] + EPSILON:
            wrong.append(f"{name} {side(box)} at ({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f}), "
                         f"wanted {rule[1]} {'y' if rule[1] in ('west', 'east') else 'x'} {rule[2]:.2f}-{rule[3]:.2f}")

    # Macros: each row west to east alternates MY (pins east) and R0 (pins west)
    macros = [inst for inst in instances if inst.getMaster().isBlock()]
    macro_faults = []

    def pin_side(inst):
        box = microns(inst.getBBox())
        centres = [(microns(iterm.getBBox())[0] + microns(iterm.getBBox())[2]) / 2 for iterm in inst.getITerms()
                   if iterm.getSigType() not in SUPPLY and iterm.getMTerm().getMPins()]
        if not centres:
            return "none"
        return "east" if sum(centres) / len(centres) > (box[0] + box[2]) / 2 else "west"

    rows = {}
    for inst in macros:
        box = microns(inst.getBBox())
        rows.setdefault((inst.getMaster().getName(), round(box[1], 2)), []).append(inst)
    for (master, row_y), members in sorted(rows.items()):
        members.sort(key=lambda inst: inst.getBBox().xMin())
        for index, inst in enumerate(members):
            wanted = ("MY", "east") if index % 2 == 0 else ("R0", "west")
            found = (inst.getOrient(), pin_side(inst))
            if found != wanted:
                macro_faults.append(f"{inst.getName()} {found[0]} pins {found[1]}")
        if len(members) % 2:
            macro_faults.append(f"{master} row at {row_y:.2f} um has an odd count {len(members)}")
    tables = [inst for inst in macros if inst.getMaster().getName() == settings["TABLE_MACRO"]]
    delays = [inst for inst in macros if inst.getMaster().getName() == settings["DELAY_MACRO"]]
    south = [inst for inst in macros if abs(microns(inst.getBBox())[1] - core[1]) < EPSILON]
    north = [inst for inst in tables if core[3] - microns(inst.getBBox())[3] < 0.1]
    if len(tables) != 8 or len(delays) != 2:
        macro_faults.append(f"{len(tables)} tables and {len(delays)} delay SRAMs, wanted 8 and 2")
    if not (len([inst for inst in south if inst in tables]) == 4 and len(north) == 4):
        macro_faults.append(f"{len(south)} tables flush south, {len(north)} tables flush north "
                            "(wanted 4 and 4)")

    # The delay pair covers a VDD bump: bumps on a 50 um grid 25 um from the
    # die origin, VDD where the indices add up to an even number
    if delays:
        boxes = [microns(inst.getBBox()) for inst in delays]
        span = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))
        covered = [(25 + 50 * i, 25 + 50 * j) for i in range(int(die[2] // 50) + 1) for j in range(int(die[3] // 50) + 1)
                   if (i + j) % 2 == 0 and span[0] <= 25 + 50 * i <= span[2] and span[1] <= 25 + 50 * j <= span[3]]
        if not covered:
            macro_faults.append("the delay pair (%.1f, %.1f)-(%.1f, %.1f) um covers no VDD bump" % span)
    orientations = sorted(f"{inst.getMaster().getName()}:{inst.getOrient()}" for inst in macros)
    summary = {}
    for entry in orientations:
        summary[entry] = summary.get(entry, 0) + 1
    record("pins", not wrong and not unmatched and not macro_faults and placed_pins > 0,
           f"{len(wrong) + len(unmatched) + len(macro_faults)} faults", "0",
           f"{placed_pins} signal ports on their edge and window, wrong {wrong[:4]}, "
           f"without a rule {unmatched[:4]}; macros {summary}, faults {macro_faults[:4]}")

    # ---- Vt share -----------------------------------------------------------------------

    logic = [inst.getMaster().getName() for inst in instances if kind_of(inst.getMaster()) == "logic"]
    slvt = [name for name in logic if name.endswith("_SL")]
    share = 100 * len(slvt) / len(logic) if logic else 100.0
    slvt_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in instances
                    if kind_of(inst.getMaster()) == "logic" and inst.getMaster().getName().endswith("_SL")) / unit ** 2
    record("slvt_share", bool(logic) and share <= arguments.slvt_limit, f"{share:.2f}%",
           f"<= {arguments.slvt_limit:g}%",
           f"{len(slvt)} SLVT of {len(logic)} standard cells (taps, fill and decap excluded), "
           f"{100 * slvt_area / area['logic'] if area['logic'] else 0:.2f}% of their area")

    # ---- Layout facts for the other checks -------------------------------------------------

    straps = {}
    for rail in ("VDD", "VSS"):
        net = block.findNet(rail)
        straps[rail] = [] if net is None else [
            microns(box) for swire in net.getSWires() for box in swire.getWires()
            if not box.isVia() and box.getTechLayer().getName() == "M9"]
    result = {
        "checks": checks,
        "die": die,
        "core": core,
        "keepout": keepout,
        "macros": [microns(inst.getBBox()) for inst in macros],
        "macro_names": {inst.getName().replace("\\", ""): inst.getMaster().getName() for inst in macros},
        "straps": straps,
        "instances": len(instances),
    }
    with open(arguments.result, "w") as handle:
        json.dump(result, handle)
    print(f"geometry: {len(checks)} checks written to {arguments.result}")


main()
