# ============================================================================
# check_layout.py    Routed lane against its layout plan
# ============================================================================

import argparse
import glob
import json
import os
import re
import shlex
import shutil
import signal
import struct
import subprocess
import sys
import time
import tomllib
import zlib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HELPERS = os.path.join(ROOT, "scripts", "check_layout")
CHECKS = ["utilisation", "keepout", "pins", "slvt_share", "clock_tree", "port_insertion", "ir_map"]
CORNERS = ["slow", "fast"]
CLOCKS = ["clk_dsp", "clk_ring"]

# Port register insertion by corner: the flow's corner name, the tag of its
# standard cell Liberty and any make setting that the corner needs. The flow
# defines no typical corner, so its list is the platform's TC list with the
# macros' typical views, as for the other two.
PORT_CORNERS = {
    "SS": ("slow", "_SS_", []),
    "TT": ("typical", "_TT_", ["TYPICAL_LIB_FILES=$(TC_NLDM_LIB_FILES) $(MACRO_LIBS)"]),
    "FF": ("fast", "_FF_", []),
}
PORT_GROUPS = ["frm", "dac"]
MACRO_LIBRARIES = ["fakeram7_256x32", "fakeregfile_128x64"]

# Bumps on a 50 um grid from the die's south-west corner, VDD where i + j is
# even; a bump whose centre lies in the keep-out belongs to the PLL
BUMP_PITCH = 50.0
BUMP_OFFSET = 25.0
BUMP_PAD = 16.0

# Clock budgets in ps, as given in the dpc_lane specification, section 5.1
# Clocks. The SRAM window is taken from the register mean, the early window
# is how far the gate's enable registers arrive ahead of that mean.
CLOCK_BUDGETS = {
    ("clk_dsp", "slow"):  {"insertion": 560, "skew": 90, "sram": (-80, 40), "early": (150, 350)},
    ("clk_dsp", "fast"):  {"insertion": 360, "skew": 60, "sram": (-50, 30), "early": (90, 230)},
    ("clk_ring", "slow"): {"insertion": 200, "skew": 30},
    ("clk_ring", "fast"): {"insertion": 130, "skew": 20},
}

# Flow settings for an openroad session with the platform's libraries
DONT_USE = "*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"


class CannotRun(Exception):
    pass


def config_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def run(command, log, timeout, environment=None):
    start = time.time()
    # A session of its own, so that a time-out ends make's openroad as well
    try:
        with open(log, "w") as handle:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                       cwd=os.path.dirname(log), start_new_session=True)
            try:
                process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGTERM)
                process.wait()
                raise CannotRun(f"timed out after {timeout} s, see {log}")
    except OSError as error:
        raise CannotRun(f"{command[0]} did not start ({error})")
    if process.returncode != 0:
        with open(log, errors="replace") as handle:
            errors = [line.strip() for line in handle if "ERROR" in line or "Error" in line]
        raise CannotRun(f"{os.path.basename(command[0])} exited with {process.returncode}"
                        + (f" ({errors[0][:160]})" if errors else "") + f", see {log}")
    return time.time() - start


def read_lines(path, prefix):
    if not os.path.exists(path):
        raise CannotRun(f"{path} was not written")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != "DONE":
        raise CannotRun(f"{path} ends before DONE")
    return [line.split() for line in lines if line.startswith(prefix)]


class Report:
    def __init__(self):
        self.rows = []

    def add(self, check, status, figure, limit, detail):
        self.rows.append((check, status, figure, limit, detail))
        print(f"{status:<5} {check:<28} {figure:>14}  limit {limit:<16} {detail}", flush=True)


# ---- Geometry -------------------------------------------------------------------


def geometry(arguments, report, settings):
    result = os.path.join(arguments.out, "geometry.json")
    command = ["openroad", "-python", "-exit", "-no_splash", "-threads", str(arguments.threads),
               os.path.join(HELPERS, "geometry.py"), "--database", arguments.database, "--result", result,
               "--utilisation-target", settings["TARGET_UTILIZATION"],
               "--utilisation-tolerance", str(arguments.utilisation_tolerance),
               "--slvt-limit", str(arguments.slvt_limit)] + (["--placed"] if arguments.placed else [])
    seconds = run(command, os.path.join(arguments.out, "geometry.log"), 900)
    with open(result) as handle:
        facts = json.load(handle)
    found = {entry["check"]: entry for entry in facts["checks"]}
    for name in ["utilisation", "keepout", "pins", "slvt_share"]:
        if name not in found:
            raise CannotRun(f"geometry.json holds no {name} result")
        if name in arguments.checks:
            entry = found[name]
            report.add(name, entry["status"], entry["figure"], entry["limit"], entry["detail"])
    print(f"      geometry               {seconds:.0f} s", flush=True)
    return facts


# ---- Clock tree ---------------------------------------------------------------------


def orfs_session(arguments, corner, script, stem, environment, settings=()):
    command = ["make", "--no-print-directory", "-C", os.environ["FLOW_HOME"],
               f"DESIGN_CONFIG={ROOT}/flow/config.mk", f"WORK_HOME={arguments.out}/orfs",
               f"BUILD={arguments.out}",
               f"NUM_CORES={arguments.threads}",
               "VERILOG_FILES=" + " ".join(sorted(glob.glob(os.path.join(ROOT, "rtl", "*.sv")))),
               f"DONT_USE_CELLS={DONT_USE}", f"CORNERS={corner}", *settings, "run",
               f"RUN_SCRIPT={HELPERS}/{script}", f"RUN_LOG_NAME_STEM={stem}"]
    log = os.path.join(arguments.out, f"{stem}.log")
    return run(command, log, arguments.timeout, environment), log


def clock_tree(arguments, report):
    spef = arguments.spef or ""
    if spef and not os.path.exists(spef):
        raise CannotRun(f"{spef} does not exist")
    if shutil.which("make") is None or not os.path.isdir(os.environ.get("FLOW_HOME", "")):
        raise CannotRun("make or FLOW_HOME is missing")
    for corner in CORNERS:
        result = os.path.join(arguments.out, f"clock_{corner}.txt")
        if os.path.exists(result):
            os.remove(result)
        environment = dict(os.environ, LAYOUT_CHECK_DATABASE=arguments.database, LAYOUT_CHECK_SPEF=spef,
                           LAYOUT_CHECK_RESULT=result)
        seconds, log = orfs_session(arguments, corner, "clock_tree.tcl", f"clock_{corner}", environment)
        with open(log) as handle:
            text = handle.read()
        if spef and re.search(r"WARNING.*(spef|SPEF)|\.spef line \d+", text):
            raise CannotRun(f"the parasitics do not fit the database, see {log}")
        lines = read_lines(result, ("CLOCK", "SINKS", "UNTIMED", "PARASITICS", "ANNOTATION", "GATE"))
        untimed = [line for line in lines if line[0] == "UNTIMED"]
        parasitics = " ".join(next(line for line in lines if line[0] == "PARASITICS")[1:])
        gate = next((line for line in lines if line[0] == "GATE"), None)
        if gate is None:
            raise CannotRun(f"{result} does not say where the data path clock gate is")
        gate_net = gate[3] if gate[2] == "net" else None
        unannotated = 0
        if spef:
            counts = [int(line[2]) for line in lines if line[0] == "ANNOTATION" and line[1] == "Found"]
            if len(counts) != 2:
                raise CannotRun(f"{result} has no parasitic annotation counts")
            unannotated = sum(counts)
            parasitics += f", {unannotated} drivers without full parasitics"
        for clock in CLOCKS:
            head = next((line for line in lines if line[:2] == ["CLOCK", clock]), None)
            sinks = {line[2]: line for line in lines if line[:2] == ["SINKS", clock]}
            if head is None or any(kind not in sinks for kind in ("registers", "early", "srams")):
                raise CannotRun(f"{result} has no arrivals of {clock}")
            fields = dict(zip(head[2::2], head[3::2]))
            registers = sinks["registers"]
            if int(registers[3]) == 0:
                raise CannotRun(f"no register of {clock} is timed at {corner}")
            budget = CLOCK_BUDGETS[(clock, corner)]
            origin = float(fields["port_arrival"])
            low, mean, high = (float(value) - origin for value in registers[4:7])
            skew = high - low
            problems = []
            if fields["propagated"] != "1":
                problems.append("clock not propagated")
            if int(fields["buffers"]) == 0:
                problems.append("no clock tree in the database")
            if untimed:
                problems.append(f"{len(untimed)} sinks untimed")
            if unannotated > arguments.unannotated:
                problems.append(f"{unannotated} drivers lack parasitics")

            # Registers
            if high > budget["insertion"]:
                problems.append(f"insertion {high:.1f} ps over {budget['insertion']} ps")
            if skew > budget["skew"]:
                problems.append(f"skew {skew:.1f} ps over {budget['skew']} ps")
            limits = [f"insertion <= {budget['insertion']}", f"skew <= {budget['skew']}"]
            text = (f"registers {registers[3]}: insertion {low:.1f}/{mean:.1f}/{high:.1f} ps (min/mean/max), "
                    f"skew {skew:.1f} ps, {float(registers[10]) - float(registers[9]):.1f} ps between the 1st "
                    f"and 99th percentile")

            # Early registers, ahead of the register mean
            early = sinks["early"]
            if int(early[3]) > 0:
                early_low, early_mean, early_high = (float(value) - origin for value in early[4:7])
                ahead = (mean - early_high, mean - early_low)
                text += (f"; early registers {early[3]} from the clock gate's net {gate_net}: "
                         f"{early_low:.1f}/{early_mean:.1f}/{early_high:.1f} ps, {ahead[0]:.1f} to {ahead[1]:.1f} "
                         f"ps ahead of the register mean ({early[7]}, {early[8]})")
                if "early" not in budget:
                    problems.append(f"{early[3]} early registers without a budget")
                elif ahead[0] < budget["early"][0] or ahead[1] > budget["early"][1]:
                    problems.append(f"early registers {ahead[0]:.1f} to {ahead[1]:.1f} ps ahead, outside "
                                    f"{budget['early'][0]} to {budget['early'][1]} ps")
            elif "early" in budget:
                problems.append("no early register found" + (f" on the clock gate's net {gate_net}" if gate_net
                                                             else f", clock gate {' '.join(gate[1:])}"))
            if "early" in budget:
                limits.append(f"early {budget['early'][0]} to {budget['early'][1]} ahead")

            # SRAM clock pins, from the register mean
            sram = sinks["srams"]
            if int(sram[3]) > 0:
                sram_low, sram_mean, sram_high = (float(value) - origin for value in sram[4:7])
                sram_offset = (sram_low - mean, sram_high - mean)
                text += (f"; SRAM clock pins {sram[3]}: {sram_low:.1f}/{sram_mean:.1f}/{sram_high:.1f} ps, "
                         f"{sram_offset[0]:+.1f} to {sram_offset[1]:+.1f} ps from the register mean, "
                         f"spread with registers {max(high, sram_high) - min(low, sram_low):.1f} ps")
                if "sram" not in budget:
                    problems.append(f"{sram[3]} SRAM clock pins without a budget")
                elif sram_offset[0] < budget["sram"][0] or sram_offset[1] > budget["sram"][1]:
                    problems.append(f"SRAM clock pins {sram_offset[0]:+.1f} to {sram_offset[1]:+.1f} ps from the "
                                    f"register mean, outside {budget['sram'][0]:+d} to {budget['sram'][1]:+d} ps")
            elif "sram" in budget:
                problems.append("no SRAM clock pin timed")
            if "sram" in budget:
                limits.append(f"SRAM {budget['sram'][0]:+d} to {budget['sram'][1]:+d}")

            text += (f"; tree {fields['buffers']} buffers in {fields['levels']} levels, root fanout "
                     f"{fields['root_fanout']}; earliest {registers[7]}, latest {registers[8]}; {parasitics}")
            if problems:
                text = "; ".join(problems) + "; " + text
            report.add(f"clock_tree {corner} {clock}", "FAIL" if problems else "PASS",
                       f"{skew:.1f} ps skew", ", ".join(limits) + " ps", text)
        print(f"      clock tree {corner:<11} {seconds:.0f} s", flush=True)


# ---- Port register insertion ------------------------------------------------------------


def port_measure(arguments, label):
    corner, tag, settings = PORT_CORNERS[label]
    result = os.path.join(arguments.out, f"port_insertion_{corner}.txt")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ, LAYOUT_CHECK_DATABASE=arguments.database, LAYOUT_CHECK_SPEF=arguments.spef,
                       LAYOUT_CHECK_RESULT=result)
    seconds, log = orfs_session(arguments, corner, "port_insertion.tcl", f"port_insertion_{corner}", environment,
                                settings)
    with open(log) as handle:
        text = handle.read()
    if re.search(r"WARNING.*(spef|SPEF)|\.spef line \d+", text):
        raise CannotRun(f"the parasitics do not fit the database, see {log}")
    lines = read_lines(result, ("CORNER", "LIBRARIES", "ANNOTATION", "CLOCK", "UNTIMED", "GROUP"))
    found = {line[0]: line for line in lines}
    if any(key not in found for key in ("CORNER", "LIBRARIES", "ANNOTATION", "CLOCK")):
        raise CannotRun(f"{result} lacks a CORNER, LIBRARIES, ANNOTATION or CLOCK line")
    if found["CORNER"][1:] != [corner]:
        raise CannotRun(f"{result} was timed at {' '.join(found['CORNER'][1:])}, not {corner}")

    # Standard cells of this corner only, and both SRAMs
    libraries = found["LIBRARIES"][1:]
    cells = [name for name in libraries if name.startswith("asap7sc7p5t")]
    foreign = [name for name in cells if tag not in name]
    missing = [name for name in MACRO_LIBRARIES if name not in libraries]
    if not cells or foreign or missing:
        raise CannotRun(f"{label} read {len(cells)} standard cell libraries, {len(foreign)} of another corner "
                        f"{foreign[:2]}, and lacks the SRAM libraries {missing}, see {log}")

    clock = dict(zip(found["CLOCK"][2::2], found["CLOCK"][3::2]))
    groups = {}
    for line in lines:
        if line[0] != "GROUP":
            continue
        fields = dict(zip(line[2::2], line[3::2]))
        groups[line[1]] = {"ports": int(fields["ports"]), "registers": int(fields["registers"]),
                           "other": int(fields["other_clocks"]), "outside": int(fields["outside_flow"]),
                           "mean": float(fields["mean"]), "min": float(fields["min"]), "max": float(fields["max"]),
                           "earliest": fields["earliest"], "latest": fields["latest"],
                           "untimed": sum(1 for other in lines if other[:2] == ["UNTIMED", line[1]])}
    if sorted(groups) != sorted(PORT_GROUPS):
        raise CannotRun(f"{result} holds the groups {sorted(groups)}, not {PORT_GROUPS}")
    return seconds, {"propagated": clock["propagated"] == "1", "unannotated": int(found["ANNOTATION"][1]),
                     "groups": groups}


def read_port_reference(path):
    """Reference means by corner and group; every line but comments must read."""
    if not os.path.exists(path):
        raise CannotRun(f"the reference {path} does not exist")
    reference = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            try:
                if len(fields) != 6 or fields[0] not in PORT_CORNERS or fields[1] not in PORT_GROUPS:
                    raise ValueError
                entry = {"registers": int(fields[2]), "mean": float(fields[3]), "min": float(fields[4]),
                         "max": float(fields[5])}
            except ValueError:
                raise CannotRun(f"{path} line {number} is not understood: {line.strip()[:80]}")
            if (fields[0], fields[1]) in reference:
                raise CannotRun(f"{path} line {number} repeats {fields[0]} {fields[1]}")
            reference[(fields[0], fields[1])] = entry
    lacking = [f"{label} {group}" for label in PORT_CORNERS for group in PORT_GROUPS
               if (label, group) not in reference]
    if lacking:
        raise CannotRun(f"the reference {path} has no line for {', '.join(lacking)}")
    return reference


def write_port_reference(path, arguments, measured):
    command = " ".join(["python3", "scripts/check_layout.py"] + [shlex.quote(word) for word in sys.argv[1:]])
    with open(path, "w") as handle:
        handle.write(f"# Clock arrival (ps) at the clk_dsp port registers of {arguments.port_insertion_source}\n")
        handle.write(f"# Generated by {command}; do not edit.\n")
        handle.write("# corner group registers mean min max\n")
        for label in PORT_CORNERS:
            for group in PORT_GROUPS:
                figures = measured[label]["groups"][group]
                handle.write(f"{label} {group} {figures['registers']} {figures['mean']:.3f} {figures['min']:.3f} "
                             f"{figures['max']:.3f}\n")


def port_problems(arguments, timing, group):
    figures = timing["groups"][group]
    problems = []
    if not timing["propagated"]:
        problems.append("clock not propagated")
    if timing["unannotated"] > arguments.unannotated:
        problems.append(f"{timing['unannotated']} drivers lack parasitics")
    if figures["ports"] == 0:
        problems.append(f"no {group}_* port")
    if figures["registers"] == 0:
        problems.append(f"no {group} port register of clk_dsp timed")
    if figures["untimed"]:
        problems.append(f"{figures['untimed']} clock pins untimed")
    if figures["outside"]:
        problems.append(f"{figures['outside']} registers that the flow does not count as port registers")
    return problems


def port_insertion(arguments, report):
    if not arguments.spef or not os.path.exists(arguments.spef):
        raise CannotRun(f"no parasitics ({arguments.spef or 'give --spef'})")
    if shutil.which("make") is None or not os.path.isdir(os.environ.get("FLOW_HOME", "")):
        raise CannotRun("make or FLOW_HOME is missing")
    measured = {}
    for label in PORT_CORNERS:
        seconds, measured[label] = port_measure(arguments, label)
        print(f"      port insertion {label:<7} {seconds:.0f} s", flush=True)
    path = arguments.port_insertion_reference
    if arguments.write_port_insertion:
        path = arguments.write_port_insertion
        faults = [f"{label} {group}: {'; '.join(problems)}" for label in PORT_CORNERS for group in PORT_GROUPS
                  for problems in [port_problems(arguments, measured[label], group)] if problems]
        if faults:
            raise CannotRun(f"{path} not written, {'; '.join(faults)}")
        write_port_reference(path, arguments, measured)
        print(f"      port insertion         reference written to {path}", flush=True)
    try:
        reference, unread = read_port_reference(path), None
    except CannotRun as error:
        reference, unread = {}, str(error)

    for label in PORT_CORNERS:
        timing = measured[label]
        for group in PORT_GROUPS:
            figures = timing["groups"][group]
            problems = port_problems(arguments, timing, group)
            text = (f"{figures['registers']} registers from {figures['ports']} {group}_* ports: "
                    f"{figures['min']:.1f}/{figures['mean']:.1f}/{figures['max']:.1f} ps (min/mean/max)")
            if figures["other"]:
                text += f", {figures['other']} registers of another clock left out"
            limit = f"reference +/- {arguments.port_insertion_tolerance:g} ps"
            if unread:
                problems.append(unread)
            else:
                base = reference[(label, group)]
                difference = figures["mean"] - base["mean"]
                shown = round(difference, 1) + 0.0
                limit = f"{base['mean']:.1f} +/- {arguments.port_insertion_tolerance:g} ps"
                text += (f"; reference {base['min']:.1f}/{base['mean']:.1f}/{base['max']:.1f} ps "
                         f"({base['registers']} registers), mean {figures['mean']:.1f} against {base['mean']:.1f} "
                         f"ps, difference {shown:+.1f} ps")
                if abs(difference) > arguments.port_insertion_tolerance:
                    problems.append(f"mean {shown:+.1f} ps from the reference, over "
                                    f"{arguments.port_insertion_tolerance:g} ps")
            text += (f"; earliest {figures['earliest']}, latest {figures['latest']}; "
                     f"{PORT_CORNERS[label][0]} corner, reference {path}")
            if problems:
                text = "; ".join(problems) + "; " + text
            report.add(f"port_insertion {label} {group}", "FAIL" if problems else "PASS",
                       f"{figures['mean']:.1f} ps mean", limit, text)


# ---- IR map ---------------------------------------------------------------------------


def bumps(facts):
    die, keepout = facts["die"], facts["keepout"]
    found = []
    i = 0
    while BUMP_OFFSET + BUMP_PITCH * i < die[2]:
        j = 0
        while BUMP_OFFSET + BUMP_PITCH * j < die[3]:
            x, y = BUMP_OFFSET + BUMP_PITCH * i, BUMP_OFFSET + BUMP_PITCH * j
            if not (keepout[0] <= x <= keepout[2] and keepout[1] <= y <= keepout[3]):
                found.append(("VDD" if (i + j) % 2 == 0 else "VSS", x, y))
            j += 1
        i += 1
    return found


def read_power(path):
    if not path or not os.path.exists(path):
        raise CannotRun(f"no instance power file ({path or 'give --power'})")
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = [field.strip().lower() for field in lines[0].split("\t")] if lines else []
    if "instance" not in header:
        raise CannotRun(f"{path}: the header names no instance column")
    column = next((name for name in ("total_w", "total_mw", "power_w", "power_mw") if name in header), None)
    if column is None:
        raise CannotRun(f"{path}: the header has none of total_w, total_mw, power_w, power_mw")
    scale = 1e-3 if column.endswith("_mw") else 1.0
    name_at, value_at = header.index("instance"), header.index(column)
    powers = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            powers[fields[name_at].replace("\\", "")] = float(fields[value_at]) * scale
        except (IndexError, ValueError):
            raise CannotRun(f"{path} line {number} is not understood: {line[:80]}")
    if not powers:
        raise CannotRun(f"{path} lists no instance")
    return powers, column


def colour(value):
    stops = [(0.0, (30, 40, 120)), (0.33, (30, 150, 200)), (0.66, (240, 220, 40)), (1.0, (220, 40, 30))]
    if value > 1.0:
        return (255, 0, 255)
    value = max(0.0, value)
    for (left, low), (right, high) in zip(stops, stops[1:]):
        if value <= right:
            share = (value - left) / (right - left)
            return tuple(int(a + (b - a) * share) for a, b in zip(low, high))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def drop_map(path, facts, drops, feeds, full_scale):
    """Two panels, VDD then VSS, coloured from 0 to full_scale (mV)."""
    scale = 3
    die = facts["die"]
    panel_width, panel_height = int(die[2] * scale) + 1, int(die[3] * scale) + 1
    gap, bar = 12, 24
    width, height = 2 * panel_width + gap, panel_height + gap + bar
    pixels = bytearray(bytes((15, 15, 15)) * (width * height))

    def fill(left, top, right, bottom, rgb):
        for row in range(max(0, top), min(height, bottom)):
            start = (row * width + max(0, left)) * 3
            end = (row * width + min(width, right)) * 3
            if end > start:
                pixels[start:end] = bytes(rgb) * ((end - start) // 3)

    def outline(offset, box, rgb):
        left, right = offset + int(box[0] * scale), offset + int(box[2] * scale)
        top, bottom = panel_height - int(box[3] * scale), panel_height - int(box[1] * scale)
        fill(left, top, right, top + 1, rgb)
        fill(left, bottom - 1, right, bottom, rgb)
        fill(left, top, left + 1, bottom, rgb)
        fill(right - 1, top, right, bottom, rgb)

    for index, net in enumerate(("VDD", "VSS")):
        offset = index * (panel_width + gap)
        fill(offset, 0, offset + panel_width, panel_height, (45, 45, 45))
        binned = {}
        for x, y, drop in drops[net]:
            key = (int(x), int(y))
            binned[key] = max(binned.get(key, 0.0), drop)
        for (x, y), drop in binned.items():
            fill(offset + x * scale, panel_height - (y + 1) * scale, offset + (x + 1) * scale,
                 panel_height - y * scale, colour(drop * 1e3 / full_scale))
        for box in facts["macros"]:
            outline(offset, box, (160, 160, 160))
        outline(offset, facts["core"], (120, 120, 120))
        outline(offset, facts["keepout"], (255, 255, 255))
        for rail, x, y in feeds:
            if rail == net:
                half = BUMP_PAD / 2
                outline(offset, (x - half, y - half, x + half, y + half), (255, 255, 255))
        for column in range(panel_width):
            fill(offset + column, panel_height + gap, offset + column + 1, height,
                 colour(column / (panel_width - 1)))
    write_png(path, width, height, pixels)


def ir_map(arguments, report, facts):
    if not os.path.exists(os.path.join(ROOT, "signoff", "dpc_lane.limits.toml")):
        raise CannotRun("signoff/dpc_lane.limits.toml is missing")
    with open(os.path.join(ROOT, "signoff", "dpc_lane.limits.toml"), "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    powers, column = read_power(arguments.power)

    # The sign-off power table leaves out the SRAM estimates that it adds
    # for IR, so they are added here, once a macro
    masters = {}
    power_file = os.path.join(arguments.out, "instance_power.tsv")
    macro_names = facts.get("macro_names", {})
    for name, master in macro_names.items():
        if master in macro_mw:
            powers[name] = powers.get(name, 0.0) + macro_mw[master] * 1e-3
            masters[master] = masters.get(master, 0) + 1
    total = sum(powers.values()) * arguments.ir_scale
    with open(power_file, "w") as handle:
        for name, watts in powers.items():
            handle.write(f"{name}\t{watts * arguments.ir_scale:.9g}\n")

    feeds = bumps(facts)
    for net, voltage in (("VDD", arguments.supply), ("VSS", 0.0)):
        chosen = [(x, y) for rail, x, y in feeds if rail == net]
        half = BUMP_PAD / 2
        bare = [(x, y) for x, y in chosen
                if not any(strap[0] < x + half and x - half < strap[2] and strap[1] < y + half and y - half < strap[3]
                           for strap in facts["straps"][net])]
        if not chosen or bare:
            raise CannotRun(f"{net}: {len(chosen)} bumps, {len(bare)} without an M9 strap of the rail under their "
                            f"pad {bare[:3]}")
        with open(os.path.join(arguments.out, f"{net}.vsrc"), "w") as handle:
            handle.write("".join(f"{x:g},{y:g},{BUMP_PAD:g},{voltage:g}\n" for x, y in chosen))
    for stale in ("ir_result.txt", "VDD.voltage.csv", "VSS.voltage.csv", "ir_map.png"):
        if os.path.exists(os.path.join(arguments.out, stale)):
            os.remove(os.path.join(arguments.out, stale))

    environment = dict(os.environ, LAYOUT_CHECK_DATABASE=arguments.database, LAYOUT_CHECK_OUT=arguments.out,
                       LAYOUT_CHECK_POWER=power_file, LAYOUT_CHECK_SUPPLY=str(arguments.supply))
    log = os.path.join(arguments.out, "ir_map.log")
    seconds = run(["openroad", "-exit", "-no_splash", "-threads", str(arguments.threads),
                   os.path.join(HELPERS, "ir_map.tcl")], log, arguments.timeout, environment)
    lines = read_lines(os.path.join(arguments.out, "ir_result.txt"), ("LAYER", "POWER", "UNKNOWN", "ANALYZED"))
    unknown = [line[1] for line in lines if line[0] == "UNKNOWN"]
    if unknown:
        raise CannotRun(f"{len(unknown)} instances of the power file are not in the database {unknown[:3]}")
    zero = [line[1] for line in lines if line[0] == "LAYER" and float(line[2]) <= 0]
    if zero:
        raise CannotRun(f"layers without resistance {zero}")
    resistance = {line[1]: float(line[2]) for line in lines if line[0] == "LAYER"}

    with open(log) as handle:
        text = handle.read()
    results = {}
    for block in re.findall(r"Net\s*:\s*(\w+).*?Total power\s*:\s*(\S+) W.*?Worstcase IR drop\s*:\s*(\S+) V",
                            text, re.S):
        results[block[0]] = (float(block[1]), float(block[2]))
    if set(results) != {"VDD", "VSS"}:
        raise CannotRun(f"no IR report for {sorted({'VDD', 'VSS'} - set(results))} in {log}")

    drops = {}
    reached = {}
    for net in ("VDD", "VSS"):
        path = os.path.join(arguments.out, f"{net}.voltage.csv")
        if not os.path.exists(path):
            raise CannotRun(f"{path} was not written")
        drops[net] = []
        with open(path) as handle:
            next(handle)
            reached[net] = set()
            for line in handle:
                fields = line.rstrip("\n").split(",")
                reached[net].add(fields[0].replace("\\", ""))
                try:
                    volts = float(fields[5])
                    drops[net].append((float(fields[3]), float(fields[4]),
                                       arguments.supply - volts if net == "VDD" else volts))
                except (IndexError, ValueError):
                    raise CannotRun(f"{path}: line not understood: {line[:80]}")
    limit_mv = arguments.ir_limit / 100 * arguments.supply * 1e3
    picture = os.path.join(arguments.out, "ir_map.png")
    drop_map(picture, facts, drops, feeds, limit_mv)

    for net in ("VDD", "VSS"):
        solved_power, worst = results[net]
        problems = []
        if abs(solved_power - total) > 0.01 * total:
            stranded = [name for name, watts in powers.items() if watts > 0 and name not in reached[net]]
            problems.append(f"the solver drew {solved_power * 1e3:.2f} mW of the {total * 1e3:.2f} mW given, "
                            f"{len(stranded)} powered instances have no pin on the grid {stranded[:3]}")
        percent = 100 * worst / arguments.supply
        worst_point = max(drops[net], key=lambda item: item[2]) if drops[net] else (0, 0, 0)
        detail = (f"{worst * 1e3:.2f} mV worst at ({worst_point[0]:.1f}, {worst_point[1]:.1f}) um, "
                  f"{arguments.ir_scale:g} x {total / arguments.ir_scale * 1e3:.2f} mW = {solved_power * 1e3:.2f} mW "
                  f"from {os.path.basename(arguments.power)} ({column}"
                  + (", plus " + ", ".join(f"{count} x {macro_mw[master]:g} mW {master}"
                                           for master, count in masters.items()) if masters else "")
                  + f"), {len([feed for feed in feeds if feed[0] == net])} bumps of {BUMP_PAD:g} um on M9, "
                  f"M8 {resistance['M8']:.3f} and M9 {resistance['M9']:.3f} ohm/sq; map {picture} "
                  f"(VDD left, VSS right, 0 to {limit_mv:.1f} mV blue to red, magenta above)")
        if problems:
            detail = "; ".join(problems) + "; " + detail
        report.add(f"ir_map {net}", "PASS" if percent <= arguments.ir_limit and not problems else "FAIL",
                   f"{percent:.2f}%", f"<= {arguments.ir_limit:g}% of {arguments.supply:g} V", detail)
    print(f"      ir map                 {seconds:.0f} s", flush=True)


# ---- Main ---------------------------------------------------------------------------------


def main():
    build = os.path.join(ROOT, "build", "dpc_lane")
    parser = argparse.ArgumentParser(description="Check the routed lane against its layout plan")
    parser.add_argument("--database", default=os.path.join(build, "final", "6_final.odb"))
    parser.add_argument("--spef", help="parasitics of the database (default: BUILD/final/6_final.spef, "
                                       "none with --placed)")
    parser.add_argument("--out", default=os.path.join(build, "check_layout"))
    parser.add_argument("--power", help="per-instance power on the peak workload (tab-separated, header "
                                        "with instance and total_w or total_mw)")
    parser.add_argument("--checks", default=",".join(CHECKS), help="comma-separated subset of " + ", ".join(CHECKS))
    parser.add_argument("--placed", action="store_true",
                        help="accept a database without signal routing or SPEF (placement estimates)")
    parser.add_argument("--utilisation-tolerance", type=float, default=2.0, help="points either side of the target")
    parser.add_argument("--slvt-limit", type=float, default=25.0, help="percent of standard cells")
    parser.add_argument("--unannotated", type=int, default=0,
                        help="drivers allowed without full parasitics in the SPEF")
    parser.add_argument("--ir-limit", type=float, default=3.0, help="percent of the supply per rail")
    parser.add_argument("--ir-scale", type=float, default=1.25, help="factor on the workload power")
    parser.add_argument("--supply", type=float, default=0.7, help="V")
    parser.add_argument("--port-insertion-reference", default=os.path.join(ROOT, "runs", "r20_port_insertion.txt"),
                        help="mean clock arrival at the port registers by corner and group, as written by "
                             "--write-port-insertion")
    parser.add_argument("--port-insertion-tolerance", type=float, default=10.0, help="ps either side of the "
                                                                                     "reference mean")
    parser.add_argument("--write-port-insertion", metavar="FILE",
                        help="write the port register insertion of this database to FILE and compare with it")
    parser.add_argument("--port-insertion-source", default="the given database",
                        help="with --write-port-insertion, the release and run of the database (a header line)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="s per openroad session")
    arguments = parser.parse_args()
    arguments.checks = [name.strip() for name in arguments.checks.split(",") if name.strip()]
    unknown = [name for name in arguments.checks if name not in CHECKS]
    if unknown:
        parser.error(f"unknown checks {unknown}")
    if arguments.write_port_insertion and "port_insertion" not in arguments.checks:
        parser.error("--write-port-insertion needs the port_insertion check")
    arguments.database = os.path.abspath(arguments.database)
    if arguments.spef is None and not arguments.placed:
        arguments.spef = os.path.join(build, "final", "6_final.spef")
    if arguments.spef:
        arguments.spef = os.path.abspath(arguments.spef)
    arguments.out = os.path.abspath(arguments.out)
    if arguments.power:
        arguments.power = os.path.abspath(arguments.power)
    arguments.port_insertion_reference = os.path.abspath(arguments.port_insertion_reference)
    if arguments.write_port_insertion:
        arguments.write_port_insertion = os.path.abspath(arguments.write_port_insertion)
    os.makedirs(arguments.out, exist_ok=True)

    settings = config_settings(os.path.join(ROOT, "flow", "config.mk"))
    report = Report()
    start = time.time()
    print(f"      database               {arguments.database}")

    def cannot(name, error):
        report.add(name, "FAIL", "-", "-", f"cannot run: {error}")

    facts = None
    if shutil.which("openroad") is None:
        for name in arguments.checks:
            cannot(name, "openroad is not on the path")
    elif not os.path.exists(arguments.database):
        for name in arguments.checks:
            cannot(name, f"{arguments.database} does not exist")
    else:
        result = os.path.join(arguments.out, "geometry.json")
        if os.path.exists(result):
            os.remove(result)
        try:
            facts = geometry(arguments, report, settings)
        except (CannotRun, ValueError, KeyError) as error:
            for name in arguments.checks:
                if name not in ("clock_tree", "port_insertion"):
                    cannot(name, f"geometry: {error}")
        if "clock_tree" in arguments.checks:
            try:
                clock_tree(arguments, report)
            except (CannotRun, ValueError, KeyError, IndexError, StopIteration) as error:
                cannot("clock_tree", error)
        if "port_insertion" in arguments.checks:
            try:
                port_insertion(arguments, report)
            except (CannotRun, ValueError, KeyError, IndexError, OSError) as error:
                cannot("port_insertion", error)
        if "ir_map" in arguments.checks and facts is not None:
            try:
                ir_map(arguments, report, facts)
            except (CannotRun, ValueError, KeyError, IndexError, OSError) as error:
                cannot("ir_map", error)

    # ---- Summary ------------------------------------------------------------------------

    print()
    print(f"{'check':<28} {'status':<8} figure")
    verdict = 0
    for name in CHECKS:
        rows = [row for row in report.rows if row[0] == name or row[0].startswith(name + " ")]
        if name not in arguments.checks:
            print(f"{name:<28} {'not run':<8} left out by --checks")
            continue
        if not rows:
            rows = [(name, "FAIL", "-", "-", "no result")]
            verdict = 1
        for row in rows:
            verdict |= row[1] != "PASS"
            print(f"{row[0]:<28} {row[1]:<8} {row[2]} (limit {row[3]})")
    with open(os.path.join(arguments.out, "summary.tsv"), "w") as handle:
        handle.write("check\tstatus\tfigure\tlimit\tdetail\n")
        handle.writelines("\t".join(row) + "\n" for row in report.rows)
    left_out = [name for name in CHECKS if name not in arguments.checks]
    print(f"{sum(row[1] == 'PASS' for row in report.rows)} passed, {sum(row[1] != 'PASS' for row in report.rows)} "
          f"failed" + (f", {len(left_out)} not run" if left_out else "") + f" in {time.time() - start:.0f} s")
    return 1 if verdict else 0


sys.exit(main())
