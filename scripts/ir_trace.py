#!/usr/bin/env python3
"""Trace of the top's static IR drop from a sign-off run: worst pins, the current around them, a map and the rail ends."""

import argparse
import csv
import math
import os
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# A build's layouts lie under its own folder: build, or build/l8 for the
# eight-lane derivative (EDC_BUILD, which make exports).
BUILD_ROOT = os.environ.get("EDC_BUILD") or "build"
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
RADII_UM = (6.0, 20.0)
KINDS = ("SRAM", "partition", "clock buffer", "repair/port buffer", "flop", "spare cell", "other logic",
         "physical")
LEVELS = " .:-=+*#%@"
FLOP = re.compile(r"(SDF|DFF|DH|DL)")
BUFFER = re.compile(r"(BUF|HB)")


def fail(message):
    sys.exit(f"ir_trace: {message}")


def plain(name):
    return name.replace("\\", "")


def stamp(path):
    return time.strftime("%Y-%m-%d %H:%M", time.gmtime(path.stat().st_mtime)) + " UTC"


# LEF masters and sites
def read_lef(path, masters, sites, source):
    if not path.is_file():
        fail(f"LEF {path} cannot be read")
    macro = pin = site = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) >= 2:
            macro = {"size": None, "class": "", "outputs": set(), "signals": 0, "source": source}
            masters[words[1]] = macro
            name = words[1]
        elif words[0] == "SITE" and len(words) >= 2 and macro is None:
            site = words[1]
        elif macro is not None and pin is None and words[0] == "SIZE":
            try:
                macro["size"] = (float(words[1]), float(words[3]))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: SIZE not understood: {line.strip()}")
        elif macro is not None and pin is None and words[0] == "CLASS":
            macro["class"] = " ".join(words[1:]).rstrip(" ;")
        elif macro is not None and words[0] == "PIN" and len(words) >= 2:
            pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[:2] == ["END", pin["name"]]:
            if pin["use"] not in ("POWER", "GROUND"):
                macro["signals"] += 1
                if pin["direction"] == "OUTPUT":
                    macro["outputs"].add(pin["name"])
            pin = None
        elif macro is not None and pin is None and words[:2] == ["END", name]:
            if macro["size"] is None:
                fail(f"{path}: macro {name} has no SIZE")
            macro = None
        elif site is not None and words[0] == "SIZE":
            sites[site] = float(words[3])
        elif site is not None and words[:2] == ["END", site]:
            site = None
    if not any(entry["source"] == source for entry in masters.values()):
        fail(f"LEF {path} defines no macro")


# DEF: rows, placed components, supply shapes and clock nets
class Layout:
    def __init__(self):
        self.design = None
        self.scale = None
        self.die = None
        self.net_count = 0
        self.rows = []
        self.cells = {}
        self.supplies = {}
        self.straps = defaultdict(list)
        self.rails = defaultdict(list)
        self.clock_pins = set()


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
ROUTE = re.compile(r"^\s*(?:\+\s*ROUTED|NEW)\s+(\S+)\s+(\d+)\s*(.*)$")
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    if not path.is_file():
        fail(f"DEF {path} cannot be read")
    layout = Layout()
    section = None
    declared = {}
    statement = []
    net = None
    header = False
    for number, line in enumerate(open(path), 1):
        stripped = line.strip()
        if section is None:
            words = stripped.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) >= 2:
                layout.design = words[1]
            elif words[0] == "UNITS":
                layout.scale = float(words[3])
            elif words[0] == "DIEAREA":
                points = [(int(x), int(y)) for x, y in POINT.findall(stripped)]
                layout.die = (points[0][0] / layout.scale, points[0][1] / layout.scale,
                              points[1][0] / layout.scale, points[1][1] / layout.scale)
            elif words[0] == "ROW":
                match = ROW.match(stripped)
                if not match:
                    fail(f"{path}:{number}: row not understood: {stripped}")
                site, x, y, across, up, step_x, step_y = match.groups()
                for index in range(int(up)):
                    x0 = int(x) / layout.scale
                    y0 = (int(y) + index * int(step_y)) / layout.scale
                    layout.rows.append((site, y0, x0, x0 + int(across) * int(step_x) / layout.scale))
            elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS") and len(words) >= 2:
                section = words[0]
                declared[section] = int(words[1])
                statement = []
            continue
        if stripped == f"END {section}":
            section = None
            continue

        if section == "COMPONENTS":
            statement.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(statement)
                statement = []
                match = re.match(r"-\s+(\S+)\s+(\S+)", text)
                place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if not match:
                    fail(f"{path}:{number}: component not understood: {text[:120]}")
                if not place:
                    fail(f"{path}:{number}: component {plain(match.group(1))} has no placement")
                x, y, orient = place.groups()
                layout.cells[plain(match.group(1))] = (match.group(2), int(x) / layout.scale,
                                                       int(y) / layout.scale, orient)

        elif section == "SPECIALNETS":
            head = re.match(r"-\s+(\S+)", stripped)
            if head:
                net = head.group(1)
                layout.supplies.setdefault(net, None)
            use = re.search(r"\+\s*USE\s+(POWER|GROUND)", stripped)
            if use and net:
                layout.supplies[net] = use.group(1)
            route = ROUTE.match(stripped)
            if route:
                add_shape(layout, net, route, path, number)

        elif section == "NETS":
            if stripped.startswith("- "):
                header = True
                net = {"pins": [], "clock": False}
                layout.net_count += 1
            if header:
                before = stripped.split("+", 1)[0]
                net["pins"].extend(CONNECTION.findall(before))
                if re.search(r"\+\s*USE\s+CLOCK", stripped):
                    net["clock"] = True
                if "+ ROUTED" in stripped or stripped.endswith(";"):
                    header = False
                    if net["clock"]:
                        layout.clock_pins.update((plain(inst), pin) for inst, pin in net["pins"]
                                                 if inst != "PIN")

    for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
        if name not in declared:
            fail(f"{path} has no {name} section")
    if layout.scale is None or layout.die is None or not layout.rows:
        fail(f"{path} lacks UNITS, DIEAREA or ROW statements")
    if len(layout.cells) != declared["COMPONENTS"]:
        fail(f"{path}: {len(layout.cells)} components read, {declared['COMPONENTS']} declared")
    if len(layout.supplies) != declared["SPECIALNETS"]:
        fail(f"{path}: {len(layout.supplies)} special nets read, {declared['SPECIALNETS']} declared")
    if layout.net_count != declared["NETS"]:
        fail(f"{path}: {layout.net_count} nets read, {declared['NETS']} declared")
    return layout


# Only M5 stripes and M1 followpins are kept: the straps and the rails.
def add_shape(layout, net, route, path, number):
    layer, width, rest = route.groups()
    width = int(width) / layout.scale
    shape = re.search(r"\+\s*SHAPE\s+(\w+)", rest)
    points = POINT.findall(rest)
    if not points:
        fail(f"{path}:{number}: special wire not understood: {rest[:120]}")
    if width == 0 or len(points) < 2 or layer not in ("M1", "M5"):
        return
    shape = shape.group(1) if shape else ""
    last = None
    coordinates = []
    for x, y in points:
        x = last[0] if x == "*" else int(x) / layout.scale
        y = last[1] if y == "*" else int(y) / layout.scale
        coordinates.append((x, y))
        last = (x, y)
    for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
        if layer == "M5" and x0 == x1 and shape == "STRIPE":
            layout.straps[net].append((x0, min(y0, y1), max(y0, y1)))
        elif layer == "M1" and y0 == y1 and shape == "FOLLOWPIN":
            layout.rails[net].append((y0, min(x0, x1), max(x0, x1)))


def box(layout, masters, name):
    master, x, y, orient = layout.cells[name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


# Sign-off IR output: the solver's log, pin voltages and instance powers
def read_log(path):
    if not path.is_file():
        fail(f"{path} is missing")
    fields = {}
    for line in open(path):
        match = re.match(r"^(Net|Supply voltage|Worstcase IR drop|Total power)\s*:\s*(\S+)", line)
        if match:
            fields[match.group(1)] = match.group(2)
    missing = [key for key in ("Net", "Supply voltage", "Worstcase IR drop", "Total power") if key not in fields]
    if missing:
        fail(f"{path} gives no {', '.join(missing)} (did the solver finish?)")
    try:
        return {"net": fields["Net"], "supply": float(fields["Supply voltage"]),
                "worst": float(fields["Worstcase IR drop"]), "power": float(fields["Total power"])}
    except ValueError:
        fail(f"{path}: a figure of the IR report is not a number")


# The solver's own instance powers sit in its script, and only there do the
# partitions carry the power that the configuration gives them, so they are
# read from it instead of power/instances.tsv.
def read_watts(path):
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    match = re.search(r"^set ::so::watts \[list(.*?)\]$", text, re.M)
    if not match:
        fail(f"{path} sets no instance powers")
    items = re.findall(r'"((?:[^"\\]|\\.)*)"', match.group(1))
    if len(items) % 2 or not items:
        fail(f"{path}: the instance powers are not name and value pairs")
    watts = {}
    for name, value in zip(items[0::2], items[1::2]):
        try:
            watts[plain(name)] = float(value)
        except ValueError:
            fail(f"{path}: power {value!r} of {name} is not a number")
    return watts


def read_voltages(path, net, ground, supply):
    if not path.is_file():
        fail(f"{path} is missing")
    pins = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != VOLTAGE_HEADER:
            fail(f"{path}: the header is not {','.join(VOLTAGE_HEADER)}")
        for row in reader:
            if len(row) != 6 or row[1] != net:
                fail(f"{path}:{reader.line_num}: line not understood: {','.join(row)[:120]}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"{path}:{reader.line_num}: line not understood: {','.join(row)[:120]}")
            drop = volts if ground else supply - volts
            pins.append((drop, plain(row[0]), row[1], row[2], x, y))
    if not pins:
        fail(f"{path} holds no pin")
    return pins


def kind(layout, masters, name):
    master = layout.cells[name][0]
    entry = masters[master]
    if entry["source"] == "sram":
        return "SRAM"
    if entry["source"] == "partition":
        return "partition"
    if entry["signals"] == 0:
        return "physical"
    if name.startswith("spare"):
        return "spare cell"
    if FLOP.match(master):
        return "flop"
    if any((name, pin) in layout.clock_pins for pin in entry["outputs"]):
        return "clock buffer"
    if BUFFER.match(master):
        return "repair/port buffer"
    return "other logic"


def distance(point, rectangle):
    x, y = point
    x0, y0, x1, y1 = rectangle
    return math.hypot(max(x0 - x, 0.0, x - x1), max(y0 - y, 0.0, y - y1))


# Regions: the partition strip runs up to the top of the partitions below
# the SRAMs, the SRAM band up to the SRAMs' top edge.
def regions(layout, masters, kinds):
    srams = [box(layout, masters, name) for name, value in kinds.items() if value == "SRAM"]
    if not srams:
        fail("the DEF places no SRAM of the SRAM LEF")
    sram_bottom = min(item[1] for item in srams)
    sram_top = max(item[3] for item in srams)
    below = [box(layout, masters, name)[3] for name, value in kinds.items()
             if value == "partition" and box(layout, masters, name)[3] <= sram_bottom]
    south = max(below) if below else sram_bottom
    return [("north band", sram_top, layout.die[3]), ("SRAM band", south, sram_top),
            ("strip/partitions", layout.die[1], south)]


def region_of(bands, y):
    for label, low, high in bands:
        if low <= y < high or (high == bands[0][2] and y == high):
            return label
    return "outside"


# Row segments and the M5 straps that cross their rails
def segments(layout, sites):
    by_height = defaultdict(list)
    for site, y, x0, x1 in layout.rows:
        if site not in sites:
            fail(f"row site {site} is in no LEF")
        by_height[round(y, 4)].append((x0, x1, sites[site]))
    found = []
    for y, pieces in by_height.items():
        pieces.sort()
        for index, (x0, x1, height) in enumerate(pieces):
            west = pieces[index - 1][1] if index else layout.die[0]
            east = pieces[index + 1][0] if index + 1 < len(pieces) else layout.die[2]
            found.append({"y": y, "x0": x0, "x1": x1, "height": height, "west": west, "east": east})
    return found


def rail(layout, net, segment):
    for y in (segment["y"], segment["y"] + segment["height"]):
        for rail_y, x0, x1 in layout.rails[net]:
            if abs(rail_y - y) < 1e-3 and x0 <= segment["x0"] + 1e-3 and x1 >= segment["x1"] - 1e-3:
                return y
    return None


def crossing(layout, net, segment, rail_y):
    return sorted(x for x, y0, y1 in layout.straps[net]
                  if segment["x0"] <= x <= segment["x1"] and y0 <= rail_y <= y1)


# The keep-out that ends a segment belongs to the nearest macro in the gap
# beyond the end that comes within the end's own clearance of the row in y.
def beside(segment, side, macros):
    nearest = None
    for label, (x0, y0, x1, y1) in macros:
        if side == "west" and segment["west"] - 1e-3 <= x1 <= segment["x0"] + 1e-3:
            clearance = segment["x0"] - x1
        elif side == "east" and segment["x1"] - 1e-3 <= x0 <= segment["east"] + 1e-3:
            clearance = x0 - segment["x1"]
        else:
            continue
        if y0 - clearance <= segment["y"] + segment["height"] and y1 + clearance >= segment["y"]:
            if nearest is None or clearance < nearest[0]:
                nearest = (clearance, label)
    return nearest[1] if nearest else None


def strap_pitch(layout, net, pieces):
    gaps = Counter()
    for segment in pieces:
        rail_y = rail(layout, net, segment)
        if rail_y is None:
            continue
        xs = crossing(layout, net, segment, rail_y)
        gaps.update(round(right - left, 2) for left, right in zip(xs, xs[1:]))
    if not gaps:
        fail(f"no two {net} M5 straps cross one rail")
    return gaps.most_common(1)[0][0]


def rail_ends(layout, nets, pieces, macros):
    table = defaultdict(lambda: defaultdict(list))
    missing = Counter()
    for segment in pieces:
        for side in ("west", "east"):
            label = beside(segment, side, macros)
            if label is None:
                continue
            key = (label != "SRAM", round(segment["x0"], 2), round(segment["x1"], 2), side)
            for net in nets:
                rail_y = rail(layout, net, segment)
                if rail_y is None:
                    missing[net] += 1
                    continue
                xs = crossing(layout, net, segment, rail_y)
                if not xs:
                    length = segment["x1"] - segment["x0"]
                elif side == "west":
                    length = xs[0] - segment["x0"]
                else:
                    length = segment["x1"] - xs[-1]
                table[key][net].append(length)
    return table, missing


def main():
    parser = argparse.ArgumentParser(description="Trace of the top's static IR drop from a sign-off run.")
    parser.add_argument("signoff", type=Path, help="sign-off output folder of the top (holds ir/)")
    parser.add_argument("--def", dest="def_path", type=Path,
                        help="routed DEF (default $EDC_BUILD/flow/edc_monitor/final.def, or the sign-off "
                             "output's own layout/final.def where that one is missing or newer than the run)")
    parser.add_argument("--lef-dir", type=Path, help="platform LEF folder (default $PLATFORM_DIR/lef)")
    parser.add_argument("--sram-lef", type=Path, action="append", help="default fakeram_256x64.lef of the platform")
    parser.add_argument("--partition-lef", type=Path, action="append",
                        help="default $EDC_BUILD/flow/edc_channel/edc_channel.lef")
    parser.add_argument("--out", type=Path, help="report file (default: standard output only)")
    args = parser.parse_args()
    started = time.time()

    ir = args.signoff / "ir"
    if not ir.is_dir():
        fail(f"{ir} is not a folder")

    # Layout files
    lef_dir = args.lef_dir
    if lef_dir is None:
        platform = os.environ.get("PLATFORM_DIR") or (
            os.environ.get("FLOW_HOME") and os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))
        if not platform:
            fail("no platform LEF folder: set PLATFORM_DIR or FLOW_HOME, or give --lef-dir")
        lef_dir = Path(platform) / "lef"
    cell_lefs = sorted(lef_dir.glob("asap7sc7p5t_*.lef"))
    if not cell_lefs:
        fail(f"no standard cell LEF (asap7sc7p5t_*.lef) in {lef_dir}")
    sram_lefs = args.sram_lef or [lef_dir / "fakeram_256x64.lef"]
    partition_lefs = args.partition_lef or [ROOT / BUILD_ROOT / "flow/edc_channel/edc_channel.lef"]
    masters, sites = {}, {}
    for path in cell_lefs:
        read_lef(path, masters, sites, "cell")
    for path in sram_lefs:
        read_lef(path, masters, sites, "sram")
    for path in partition_lefs:
        read_lef(path, masters, sites, "partition")

    # Layout of the run
    # A DEF written after the IR run may hold another grid even where its
    # cells match the run's, so a newer one is read only from the sign-off
    # output's own copy.
    runs = sorted(ir.glob("*.voltage.csv"))
    if not runs:
        fail(f"{ir} holds no NET.voltage.csv")
    run_time = max(path.stat().st_mtime for path in runs)
    own_def = args.signoff / "layout" / "final.def"
    notes = []
    if args.def_path:
        def_path = args.def_path
        if not def_path.is_file():
            fail(f"DEF {def_path} cannot be read")
        if def_path.resolve() != own_def.resolve() and def_path.stat().st_mtime > run_time:
            fail(f"{def_path} ({stamp(def_path)}) is newer than the IR run ({stamp(runs[0])}); "
                 f"give the DEF that the run read")
    else:
        def_path = ROOT / BUILD_ROOT / "flow/edc_monitor/final.def"
        if not def_path.is_file() or def_path.stat().st_mtime > run_time:
            state = f"newer ({stamp(def_path)}) than the IR run" if def_path.is_file() else "missing"
            if not own_def.is_file():
                fail(f"{def_path} is {state}, and {args.signoff} holds no layout/final.def")
            notes.append(f"The top's DEF {def_path} is {state}, so the sign-off output's own copy is read.")
            def_path = own_def

    layout = read_def(def_path)
    unknown = sorted({master for master, *_ in layout.cells.values() if master not in masters})
    if unknown:
        fail(f"no LEF defines {len(unknown)} masters of the DEF: {', '.join(unknown[:8])}")
    nets = [net for net, use in layout.supplies.items() if use in ("POWER", "GROUND")]
    power_nets = [net for net in nets if layout.supplies[net] == "POWER"]
    if len(power_nets) != 1:
        fail(f"expected one power net in the DEF, found {', '.join(power_nets) or 'none'}")
    voltage_files = [ir / f"{net}.voltage.csv" for net in nets]
    for path in voltage_files:
        if not path.is_file():
            fail(f"{path} is missing")

    logs = {net: read_log(ir / f"{net}.log") for net in nets}
    supply = logs[power_nets[0]]["supply"]
    if supply <= 0:
        fail(f"{power_nets[0]}.log gives a supply of {supply} V")
    powers = {}
    for net in nets:
        powers[net] = read_watts(ir / f"{net}.tcl")
        total = logs[net]["power"]
        if abs(sum(powers[net].values()) - total) > 0.01 * total:
            fail(f"the instance powers of {net}.tcl add up to {sum(powers[net].values()):.4e} W, "
                 f"and {net}.log gives {total:.4e} W")
        strays = [name for name in powers[net] if name not in layout.cells]
        if strays:
            fail(f"{len(strays)} powered instances of {net}.tcl are not in {def_path}: {', '.join(strays[:5])}")

    kinds = {name: kind(layout, masters, name) for name in layout.cells}
    bands = regions(layout, masters, kinds)
    pieces = segments(layout, sites)
    macros = [(value, box(layout, masters, name)) for name, value in kinds.items()
              if value in ("SRAM", "partition")]

    lines = [
        f"IR trace of {layout.design} from sign-off output {args.signoff.resolve()}",
        f"IR run of {stamp(voltage_files[0])}; layout {def_path.resolve()} of {stamp(def_path)}",
        f"Supply {supply:.3f} V ({power_nets[0]}.log); total power {1000 * logs[power_nets[0]]['power']:.2f} mW, "
        f"as the solver drew it",
        "Region edges (um): " + ", ".join(f"{label} {low:.3f} to {high:.3f}" for label, low, high in reversed(bands)),
        "An instance's current is its power over the supply, and a macro counts in full once any part of it "
        "lies within the radius.",
        *notes,
        "",
    ]

    for net in nets:
        ground = layout.supplies[net] == "GROUND"
        pins = read_voltages(ir / f"{net}.voltage.csv", net, ground, supply)

        # Every pin must lie on its instance, so a DEF of another layout is refused.
        outside = []
        for drop, name, _terminal, _layer, x, y in pins:
            if name not in layout.cells:
                outside.append(f"{name} (not in the DEF)")
            elif distance((x, y), box(layout, masters, name)) > 0.5:
                outside.append(name)
        if outside:
            fail(f"pins of {net}.voltage.csv that are not on their instance in {def_path}: "
                 f"{len(outside)} ({', '.join(outside[:5])})")

        worst = max(pins)
        if abs(worst[0] - logs[net]["worst"]) > 0.01 * logs[net]["worst"] + 1e-6:
            fail(f"worst drop in {net}.voltage.csv is {worst[0]:.4e} V, and {net}.log gives {logs[net]['worst']:.4e} V")
        drop, name, terminal, layer, x, y = worst
        master = layout.cells[name][0]
        lines.append(f"== {net}: worst drop {1000 * drop:.3f} mV ({100 * drop / supply:.3f} % of {supply:.2f} V)")
        lines.append(f"   pin {name}/{terminal} ({master}, {kinds[name]}) on {layer} at ({x:.3f}, {y:.3f}), "
                     f"{region_of(bands, y)}")

        # Place on its rail
        _master, cell_x, cell_y, _orient = layout.cells[name]
        row = next((segment for segment in pieces if abs(segment["y"] - cell_y) < 1e-3
                    and segment["x0"] - 1e-3 <= cell_x < segment["x1"]), None)
        if row is None:
            lines.append("   not on a standard cell row")
        else:
            rail_y = rail(layout, net, row)
            xs = crossing(layout, net, row, rail_y) if rail_y is not None else []
            west = [value for value in xs if value <= x]
            east = [value for value in xs if value >= x]
            ends = [f"{beside(row, side, macros)} keep-out on the {side}" for side in ("west", "east")
                    if beside(row, side, macros)]
            lines.append(
                f"   row segment x {row['x0']:.2f} to {row['x1']:.2f} at y {row['y']:.2f}"
                f"{', ends at the ' + ' and the '.join(ends) if ends else ''}; "
                f"nearest {net} M5 strap on its rail: west "
                f"{f'{x - max(west):.2f} um' if west else 'none (rail end)'}, east "
                f"{f'{min(east) - x:.2f} um' if east else 'none (rail end)'}")

        # Current drawn near the worst pin
        near = []
        for other, current in powers[net].items():
            if current > 0:
                reach = distance((x, y), box(layout, masters, other))
                if reach <= max(RADII_UM):
                    near.append((reach, current / supply, other))
        for radius in RADII_UM:
            inside = [(current, other) for reach, current, other in near if reach <= radius]
            total = sum(current for current, _ in inside)
            cells_alone = sum(current for current, other in inside if kinds[other] not in ("SRAM", "partition"))
            lines.append(f"   drawn within {radius:g} um: {1e6 * total:.1f} uA by {len(inside)} instances, "
                         f"{1e6 * cells_alone:.1f} uA of it by standard cells")
            sums = defaultdict(lambda: [0, 0.0])
            for current, other in inside:
                sums[kinds[other]][0] += 1
                sums[kinds[other]][1] += current
            for label in KINDS:
                if label in sums:
                    count, current = sums[label]
                    lines.append(f"     {label:20s} {count:5d} {1e6 * current:10.2f} uA {100 * current / total:5.1f} %")
        lines.append(f"   largest within {RADII_UM[0]:g} um: uA, instance, master, distance")
        largest = sorted(((current, other, reach) for reach, current, other in near if reach <= RADII_UM[0]),
                         reverse=True)[:6]
        for current, other, reach in largest:
            lines.append(f"     {1e6 * current:9.2f} {other:50s} {layout.cells[other][0]:22s} {reach:5.2f} um")

        # Map: worst drop per 10 um column, region by region
        columns = math.ceil((layout.die[2] - layout.die[0]) / 10)
        scale = worst[0]
        lines.append(f"   map of the worst drop per bin, 10 um wide and about 10 um high, north up; "
                     f"each mark is a tenth of the worst, ' ' below {0.1e3 * scale:.2f} mV, '@' from "
                     f"{0.9e3 * scale:.2f} mV")
        lines.append("   " + " " * 26 + "".join(str(index // 10 % 10) if index % 10 == 0 else " "
                                              for index in range(columns)) + "  (x / 100 um)")
        for label, low, high in bands:
            count = max(1, round((high - low) / 10))
            step = (high - low) / count
            grid = [[0.0] * columns for _ in range(count)]
            members = []
            for pin in pins:
                if region_of(bands, pin[5]) != label:
                    continue
                members.append(pin)
                column = min(int((pin[4] - layout.die[0]) // 10), columns - 1)
                band_row = min(int((pin[5] - low) // step), count - 1)
                grid[band_row][column] = max(grid[band_row][column], pin[0])
            for band_row in range(count - 1, -1, -1):
                marks = "".join(LEVELS[min(int(value / scale * 10), 9)] if value > 0 else " "
                                for value in grid[band_row])
                bottom = low + band_row * step
                lines.append(f"   {label if band_row == count - 1 else '':16s} y {bottom:6.1f} |{marks}|")
            if members:
                top = max(members)
                mean = sum(pin[0] for pin in members) / len(members)
                over = sum(pin[0] > scale / 2 for pin in members)
                lines.append(f"   {'':16s} worst {1000 * top[0]:.3f} mV at {top[1]} ({top[4]:.2f}, {top[5]:.2f}), "
                             f"mean {1000 * mean:.3f} mV, {over} of {len(members)} pins above half the worst")
        lines.append("")

    # Rail ends beside the SRAMs
    table, missing = rail_ends(layout, nets, pieces, macros)
    pitches = {net: strap_pitch(layout, net, pieces) for net in nets}
    lines.append("Rail ends at the macros' keep-outs: length of M1/M2 rail from the segment's end to the net's "
                 "first M5 strap, over the segment's rows")
    lines.append("   " + ", ".join(f"{net} strap pitch {pitch:.2f} um, so half a pitch is {pitch / 2:.2f} um"
                                   for net, pitch in pitches.items()))
    lines.append("   beside     segment x (um)      end   rows" + "".join(
        f"  {net + ' longest':>12s} {'shortest':>9s} {'over half':>9s}" for net in nets))
    if not any(key[0] is False for key in table):
        fail("no row segment ends at an SRAM keep-out")
    for (other, x0, x1, side), lengths in sorted(table.items()):
        rows = max(len(values) for values in lengths.values())
        text = f"   {'partition' if other else 'SRAM':9s} {x0:8.2f} to {x1:7.2f}  {side:5s} {rows:4d}"
        for net in nets:
            values = lengths.get(net, [])
            if values:
                over = sum(value > pitches[net] / 2 + 1e-3 for value in values)
                text += f"  {max(values):9.2f} um {min(values):6.2f} um {over:9d}"
            else:
                text += f"  {'no rail':>12s} {'':9s} {'':9s}"
        lines.append(text)
    for net, count in missing.items():
        lines.append(f"   {count} row ends beside a macro have no {net} M1 rail in the DEF")
    lines.append("")
    lines.append(f"Written by scripts/ir_trace.py in {time.time() - started:.0f} s")

    text = "\n".join(lines) + "\n"
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
