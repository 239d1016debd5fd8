# ============================================================================
# integration_top.py    Top netlist and placement of eight lane copies
# ============================================================================

import argparse
import os
import re
import sys

BUMP_PITCH = 50.0
BUMP_OFFSET = 25.0
MARGIN = 50.0

# DEF orientation: lane axes as seen in the chip (x sign, y sign)
ORIENTATIONS = {"N": (1, 1), "FS": (1, -1), "FN": (-1, 1), "S": (-1, -1)}

SHARED_PORTS = re.compile(r"^(clk_\w+|rst_\w+_n)$")


def fail(message):
    sys.exit(f"integration_top: {message}")


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO dpc_lane\n(.*?)^END dpc_lane", text, re.S | re.M)
    if not macro:
        fail(f"{path} holds no macro dpc_lane")
    size = re.search(r"^\s+SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    if not size:
        fail(f"{path} gives dpc_lane no size")
    pins = {}
    supplies = set()
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro.group(1), re.S | re.M):
        direction = re.search(r"DIRECTION (\w+) ;", body)
        use = re.search(r"USE (\w+) ;", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
            continue
        if not direction or direction.group(1) not in ("INPUT", "OUTPUT"):
            fail(f"{path}: pin {name} is neither input nor output")
        pins[name] = direction.group(1).lower()
    if supplies != {"VDD", "VSS"}:
        fail(f"{path}: supply pins {sorted(supplies)}, expected VDD and VSS")
    return float(size.group(1)), float(size.group(2)), pins


def read_pin_centres(path):
    """Centre of each signal pin's shapes, in um in the lane's own R0 frame."""
    text = open(path).read()
    macro = re.search(r"^MACRO dpc_lane\n(.*?)^END dpc_lane", text, re.S | re.M)
    centres = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro.group(1), re.S | re.M):
        rects = [tuple(map(float, rect)) for rect in
                 re.findall(r"RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)]
        if rects:
            centres[name] = ((min(r[0] for r in rects) + max(r[2] for r in rects)) / 2,
                             (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2)
    return centres


def read_liberty(path):
    text = open(path).read()
    cell = re.search(r'\bcell\s*\(\s*"?dpc_lane"?\s*\)', text)
    if not cell:
        fail(f"{path} holds no cell dpc_lane")
    pins = {}
    for name, direction in re.findall(r'(?<!pg_)\bpin\s*\(\s*"([^"]+)"\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;',
                                      text[cell.end():]):
        pins[name] = direction
    if not pins:
        fail(f"{path}: no pins in cell dpc_lane")
    return pins


def group_ports(pins):
    """Bits to ports: {name: (direction, msb, lsb)}, scalars with msb None."""
    ports = {}
    bits = {}
    for name, direction in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            bits.setdefault(match.group(1), []).append((int(match.group(2)), direction))
        else:
            ports[name] = (direction, None, None)
    for name, members in bits.items():
        indices = sorted(index for index, _ in members)
        directions = {direction for _, direction in members}
        if indices != list(range(indices[0], indices[-1] + 1)) or len(directions) != 1:
            fail(f"bus {name} has gaps or mixed directions")
        ports[name] = (directions.pop(), indices[-1], indices[0])
    return ports


def width(port):
    _, msb, lsb = port
    return 1 if msb is None else msb - lsb + 1


def declaration(port):
    _, msb, lsb = port
    return "" if msb is None else f"[{msb}:{lsb}] "


def rail_at(x, y):
    """Rail of the chip bump centred at (x, y), None off the grid."""
    i = (x - BUMP_OFFSET) / BUMP_PITCH
    j = (y - BUMP_OFFSET) / BUMP_PITCH
    if abs(i - round(i)) > 1e-6 or abs(j - round(j)) > 1e-6:
        return None
    return "VDD" if (round(i) + round(j)) % 2 == 0 else "VSS"


def lane_rail(origin, orientation):
    """Rail of the chip bump under the lane's own VDD bump at (25, 25)."""
    sign_x, sign_y = ORIENTATIONS[orientation]
    return rail_at(origin[0] + sign_x * BUMP_OFFSET, origin[1] + sign_y * BUMP_OFFSET)


def placement_point(origin, orientation, lane_width, lane_height):
    sign_x, sign_y = ORIENTATIONS[orientation]
    return (origin[0] - (lane_width if sign_x < 0 else 0.0),
            origin[1] - (lane_height if sign_y < 0 else 0.0))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--output", required=True, help="folder of the netlist and placement")
    parser.add_argument("--lanes", type=int, default=8)
    # R0 copies six pitches apart keep their rails and leave about 75 um
    # between the dies for the DAC and framer buses. Five pitches (250 um)
    # would swap VDD and VSS.
    parser.add_argument("--orientation", choices=sorted(ORIENTATIONS), default="N")
    parser.add_argument("--step", type=float, nargs=2, default=[300.0, 0.0], metavar=("X", "Y"),
                        help="origin to origin, in um")
    parser.add_argument("--top", default="dpc_integration_top")
    parser.add_argument("--wires", help="also write the top's nets, each bit with its pins and wire length")
    args = parser.parse_args()

    lane_width, lane_height, lef_pins = read_lef(args.lef)
    for path in args.liberty:
        if read_liberty(path) != lef_pins:
            fail(f"the pins of {path} differ from those of {args.lef}")
    ports = group_ports(lef_pins)

    ring_inputs = sorted(name for name in ports if name.startswith("ring_in_"))
    if not ring_inputs:
        fail("the lane has no ring_in_* port")
    ring_pairs = []
    for name in ring_inputs:
        partner = "ring_out_" + name[len("ring_in_"):]
        if partner not in ports or width(ports[partner]) != width(ports[name]) \
                or ports[name][0] != "input" or ports[partner][0] != "output":
            fail(f"{name} has no matching output {partner}")
        ring_pairs.append((name, partner))
    ring_ports = {name for pair in ring_pairs for name in pair}

    # ---- Placement ------------------------------------------------------------

    # Lane 0 takes the first origin on the grid whose box clears the margin
    # and whose own (25, 25) bump meets a chip VDD bump
    first = None
    for a in range(0, 40):
        for b in range(0, 40):
            origin = (BUMP_PITCH * a, BUMP_PITCH * b)
            x, y = placement_point(origin, args.orientation, lane_width, lane_height)
            if x >= MARGIN - 1e-6 and y >= MARGIN - 1e-6 and lane_rail(origin, args.orientation) == "VDD":
                if first is None or (origin[1], origin[0]) < (first[1], first[0]):
                    first = origin
    if first is None:
        fail("no origin on the bump grid")

    copies = []
    for lane in range(args.lanes):
        origin = (first[0] + lane * args.step[0], first[1] + lane * args.step[1])
        rail = lane_rail(origin, args.orientation)
        if rail != "VDD":
            where = "off the bump grid" if rail is None else "on a VSS bump of the chip"
            fail(f"lane {lane} at origin ({origin[0]:g}, {origin[1]:g}) in {args.orientation} puts its "
                 f"VDD bump {where}, so the step ({args.step[0]:g}, {args.step[1]:g}) um does not keep the rails")
        copies.append((lane, origin, placement_point(origin, args.orientation, lane_width, lane_height)))

    boxes = [(x, y, x + lane_width, y + lane_height) for _, _, (x, y) in copies]
    for (x1, y1, x2, y2), (u1, v1, u2, v2) in zip(boxes, boxes[1:]):
        if x1 < u2 and u1 < x2 and y1 < v2 and v1 < y2:
            fail("the step is too short, two lane copies overlap")
    die_x2 = BUMP_PITCH * -(-(max(box[2] for box in boxes) + MARGIN) // BUMP_PITCH)
    die_y2 = BUMP_PITCH * -(-(max(box[3] for box in boxes) + MARGIN) // BUMP_PITCH)

    # ---- Netlist ----------------------------------------------------------------

    top_ports = []
    for name in sorted(ports):
        if SHARED_PORTS.match(name):
            top_ports.append((name, ports[name]))
    for input_name, output_name in ring_pairs:
        top_ports.append((input_name, ports[input_name]))
        top_ports.append((output_name, ports[output_name]))
    for lane in range(args.lanes):
        for name in sorted(ports):
            if not SHARED_PORTS.match(name) and name not in ring_ports:
                top_ports.append((f"lane{lane}_{name}", ports[name]))

    lines = [
        "// " + "=" * 76,
        f"// {args.top}.v    dpc_lane copies on one control ring",
        "// " + "=" * 76,
        "",
        "// Generated by scripts/integration_top.py from the lane's abstract and",
        "// timing models. Edit the generator, not this file.",
        *[f"//   {path}" for path in [args.lef] + args.liberty],
        "",
        f"module {args.top} (",
    ]
    entries = [f"  {port[0]:<6} {declaration(port):<8}{name}" for name, port in top_ports]
    lines.append(",\n".join(entries))
    lines.append(");")
    lines.append("")

    # Link k carries the ring from lane k - 1 to lane k
    lines.append("  // Ring links")
    for lane in range(1, args.lanes):
        for input_name, _ in ring_pairs:
            suffix = input_name[len("ring_in_"):]
            lines.append(f"  wire {declaration(ports[input_name]):<8}ring_link{lane}_{suffix};")
    lines.append("")

    for lane in range(args.lanes):
        connections = []
        for name in sorted(ports):
            if SHARED_PORTS.match(name):
                net = name
            elif name in ring_ports:
                incoming = name.startswith("ring_in_")
                suffix = name[len("ring_in_"):] if incoming else name[len("ring_out_"):]
                if incoming:
                    net = name if lane == 0 else f"ring_link{lane}_{suffix}"
                else:
                    net = name if lane == args.lanes - 1 else f"ring_link{lane + 1}_{suffix}"
            else:
                net = f"lane{lane}_{name}"
            connections.append(f"    .{name}({net})")
        lines.append(f"  dpc_lane u_lane{lane} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")
    lines.append("endmodule")

    os.makedirs(args.output, exist_ok=True)
    with open(os.path.join(args.output, f"{args.top}.v"), "w") as file:
        file.write("\n".join(lines) + "\n")

    # ---- Placement file -------------------------------------------------------

    place = [
        "# " + "=" * 76,
        f"# {args.top}.place    Lane copies on the chip bump grid",
        "# " + "=" * 76,
        "",
        "# Generated by scripts/integration_top.py from the lane's abstract.",
        "# Edit the generator, not this file.",
        f"#   {args.lef}",
        "#",
        f"# Bumps at ({BUMP_OFFSET:g} + {BUMP_PITCH:g}i, {BUMP_OFFSET:g} + {BUMP_PITCH:g}j) um in chip coordinates,"
        " VDD where i + j is even.",
        f"# Lane {lane_width:.3f} x {lane_height:.3f} um, orientation {args.orientation},"
        f" origin step ({args.step[0]:g}, {args.step[1]:g}) um.",
        "# Placement point (x, y) is the lower-left corner of the copy's box, origin the",
        "# lane's own (0, 0), both in um.",
        "",
        f"die  {0.0:9.3f} {0.0:9.3f} {die_x2:9.3f} {die_y2:9.3f}",
        "",
        "#     instance  orient         x         y  origin_x  origin_y",
    ]
    for lane, origin, (x, y) in copies:
        place.append(f"lane  {'u_lane' + str(lane):<9} {args.orientation:<6} {x:9.3f} {y:9.3f} "
                     f"{origin[0]:9.3f} {origin[1]:9.3f}")
    with open(os.path.join(args.output, f"{args.top}.place"), "w") as file:
        file.write("\n".join(place) + "\n")

    # ---- Top nets ---------------------------------------------------------------

    # One line a bit: net, Manhattan length between the pin centres of a ring
    # link (0 for a net to a top port), then its pins with the driver first
    if args.wires:
        centres = read_pin_centres(args.lef)
        points = {f"u_lane{lane}": (x, y) for lane, _, (x, y) in copies}

        def chip_pin(instance, pin):
            if pin not in centres:
                fail(f"{args.lef}: pin {pin} has no shape")
            sign_x, sign_y = ORIENTATIONS[args.orientation]
            x, y = centres[pin]
            origin_x, origin_y = points[instance]
            return (origin_x + (x if sign_x > 0 else lane_width - x),
                    origin_y + (y if sign_y > 0 else lane_height - y))

        def bits(name):
            port = ports[name]
            if port[1] is None:
                return [("", name)]
            return [(f"[{index}]", f"{name}[{index}]") for index in range(port[2], port[1] + 1)]

        wires = [
            "# " + "=" * 76,
            f"# {args.top}.wires    Top nets with their pins and wire lengths",
            "# " + "=" * 76,
            "",
            "# Generated by scripts/integration_top.py from the lane's abstract.",
            "# Edit the generator, not this file.",
            f"#   {args.lef}",
            "#",
            "# Length in um, Manhattan between pin centres, 0 for a net to a top port.",
            "# The driver comes first among the pins.",
            "",
        ]
        for name, port in top_ports:
            lane_name = name
            match = re.fullmatch(r"lane(\d+)_(\w+)", name)
            lanes = range(args.lanes)
            if match and not SHARED_PORTS.match(name):
                lanes = [int(match.group(1))]
                lane_name = match.group(2)
            elif name.startswith("ring_in_"):
                lanes = [0]
            elif name.startswith("ring_out_"):
                lanes = [args.lanes - 1]
            for index, bit in bits(lane_name):
                lane_pins = [f"u_lane{lane}/{bit}" for lane in lanes]
                pins = [name + index] + lane_pins if port[0] == "input" else lane_pins + [name + index]
                wires.append(f"{name + index:<24} {0.0:8.3f}  {' '.join(pins)}")
        for lane in range(1, args.lanes):
            for input_name, output_name in ring_pairs:
                suffix = input_name[len("ring_in_"):]
                for index, _ in bits(input_name):
                    driver = (f"u_lane{lane - 1}", output_name + index)
                    receiver = (f"u_lane{lane}", input_name + index)
                    (x1, y1), (x2, y2) = chip_pin(*driver), chip_pin(*receiver)
                    wires.append(f"{f'ring_link{lane}_{suffix}{index}':<24} {abs(x1 - x2) + abs(y1 - y2):8.3f}  "
                                 f"{'/'.join(driver)} {'/'.join(receiver)}")
        with open(args.wires, "w") as file:
            file.write("\n".join(wires) + "\n")

    print(f"integration_top: {args.lanes} copies of dpc_lane ({lane_width:.3f} x {lane_height:.3f} um) "
          f"in {args.orientation}, origins from ({first[0]:g}, {first[1]:g}) um in steps of "
          f"({args.step[0]:g}, {args.step[1]:g}) um, die {die_x2:g} x {die_y2:g} um, "
          f"{len(top_ports)} top ports")


if __name__ == "__main__":
    main()
