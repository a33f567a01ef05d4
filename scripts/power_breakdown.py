#!/usr/bin/env python3
"""Power of one sign-off run split by unit, kind, clock domain and threshold voltage."""

import argparse
import collections
import csv
import gzip
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
VT = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    """Nets of a DEF as {net: [(instance, pin)]}, ports as instance 'PIN'."""
    opener = gzip.open if path.endswith(".gz") else open
    nets = {}
    with opener(path, "rt") as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    if start < 0:
        fail(f"{path} has no NETS section")
    end = text.find("\nEND NETS", start)
    if end < 0:
        fail(f"{path} has an unterminated NETS section")
    body = text[start:end]
    for statement in body.split(";")[1:] if body.startswith("\nNETS") else body.split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        head = statement.split("+", 1)[0]
        tokens = head.split()
        if len(tokens) < 2:
            continue
        name = tokens[1]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[name.replace("\\", "")] = [(instance.replace("\\", ""), pin) for instance, pin in pins]
    if not nets:
        fail(f"{path}: no net read")
    return nets


def unit_of(instance, cell):
    if instance.startswith(("FILLER", "TAP_", "PHY_EDGE")):
        return "filler and taps"
    if instance.startswith("spare"):
        return "spare cells"
    if instance.startswith(("clkbuf", "clkload", "clknet", "delaybuf", "cts")):
        return "clock tree"
    if instance.startswith(("input", "output")):
        return "port buffers"
    if instance.startswith(("hold", "rebuffer", "load_slew", "max_length", "split", "wire")):
        return "repair buffers"
    match = re.match(r"^((?:u|g)_[A-Za-z0-9_]+(?:\[\d+\])?)\.", instance)
    if match:
        return re.sub(r"\[\d+\]", "[*]", match.group(1))
    return "top-level registers and logic"


def kind_of(instance, cell, is_macro):
    if is_macro:
        return "macro"
    if cell.startswith("ICG"):
        return "clock gate"
    if FLOP.match(cell):
        return "flop"
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "filler"
    if instance.startswith(("clkbuf", "clkload", "delaybuf")):
        return "clock buffer"
    if cell.startswith(("TIE")):
        return "tie"
    return "logic"


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return VT[match.group(1)] if match else "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("def_file", help="the final DEF that the run judged")
    parser.add_argument("--clock", action="append", default=[], help="clock port name")
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()

    nets = read_def(args.def_file)
    driver = {}
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                driver.setdefault(net, ("PIN", pin))
            elif pin in OUTPUT_PINS:
                driver[net] = (instance, pin)

    with open(args.instances) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        fail(f"{args.instances}: no instance rows")
    cells = {row["instance"]: row["cell"] for row in rows}

    def domain_of(instance):
        """Root port of a clock pin, with the clock gates passed on the way."""
        net = pin_net.get((instance, "CLK"))
        gates = []
        for _ in range(64):
            if net is None:
                return "unconnected", gates
            source = driver.get(net)
            if source is None:
                return "undriven", gates
            if source[0] == "PIN":
                return source[1], gates
            cell = cells.get(source[0], "")
            if cell.startswith("ICG"):
                gates.append(source[0])
                net = pin_net.get((source[0], "CLK"))
            elif cell.startswith(("BUF", "INV", "HB")):
                net = pin_net.get((source[0], "A"))
            elif cell.startswith("TIE"):
                return "tied", gates
            else:
                return f"from {source[0]}", gates
        return "loop", gates

    total = 0.0
    by = {name: collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0]) for name in
          ("unit", "kind", "domain", "vt", "unit_kind", "tree")}
    items = []
    for row in rows:
        instance = row["instance"]
        cell = row["cell"]
        try:
            internal = float(row["internal_w"]) * 1e3
            switching = float(row["switching_w"]) * 1e3
            leakage = float(row["leakage_w"]) * 1e3
            power = float(row["total_w"]) * 1e3
        except ValueError:
            fail(f"unparsed row for {instance}")
        total += power
        is_macro = not cell.endswith(("_R", "_L", "_SL")) and not cell.startswith(("FILLER", "DECAP", "TAPCELL"))
        unit = unit_of(instance, cell)
        kind = kind_of(instance, cell, is_macro)
        if kind in ("flop", "clock gate"):
            root, gates = domain_of(instance)
            gated = "gated" if gates else "ungated"
            domain = f"{root} {gated}"
        elif kind == "clock buffer":
            domain = "clock tree"
        else:
            domain = "no clock pin"
        keys = {"unit": unit, "kind": kind, "domain": domain, "vt": vt_of(cell) if not is_macro else "macro",
                "unit_kind": f"{unit} / {kind}"}
        if kind == "clock buffer" or instance.startswith("clk_trunk"):
            # the tree builder names a buffer after the net that it starts from
            keys["tree"] = re.sub(r"^clkbuf_(leaf_\d+_|\d+_\d+_(\d+_)*(_f_)?|\d+_)", "", instance)
        for name, key in keys.items():
            entry = by[name][key]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry[4] += power
        items.append((power, instance, cell))

    def table(title, data, limit=None):
        print(f"\n{title}\n")
        print(f"{'group':48s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} {'share':>6s}")
        ordered = sorted(data.items(), key=lambda entry: -entry[1][4])
        for key, (count, internal, switching, leakage, power) in ordered[:limit]:
            share = 100.0 * power / total if total else 0.0
            print(f"{key:48s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:8.3f} {power:8.3f} {share:5.1f}%")

    print(f"total {total:.3f} mW over {len(rows)} instances (mW below)")
    table("By unit", by["unit"])
    table("By kind", by["kind"])
    table("Flops and clock gates by clock root", by["domain"])
    table("By threshold voltage", by["vt"])
    table("Clock buffers by the net that their tree starts from", by["tree"], args.top)
    table(f"Largest {args.top} unit and kind groups", by["unit_kind"], args.top)
    print(f"\nLargest {args.top} instances\n")
    for power, instance, cell in sorted(items, reverse=True)[:args.top]:
        print(f"{instance:60s} {cell:28s} {power:8.4f}")


if __name__ == "__main__":
    main()
