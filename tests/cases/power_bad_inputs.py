#!/usr/bin/env python3
"""Bad inputs for the power and IR-drop check."""

import argparse
import gzip
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def special_net_span(lines, net):
    """First and last line of one net's entry in SPECIALNETS."""
    inside = False
    start = None
    for index, line in enumerate(lines):
        if line.startswith("SPECIALNETS"):
            inside = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif inside and re.match(rf"\s*-\s+{re.escape(net)}\s", line):
            start = index
        elif start is not None and line.rstrip().endswith(";"):
            return start, index
    sys.exit(f"power_bad_inputs: no special net {net}")


def cut_wiring(lines, net, keep):
    """Drop the wire and via lines of a net for which keep() is false."""
    start, end = special_net_span(lines, net)
    wires = []
    for line in lines[start + 1:end + 1]:
        body = line.strip().rstrip(";").strip()
        body = re.sub(r"^\+\s*ROUTED\s+|^NEW\s+", "", body)
        if body:
            wires.append(body)
    kept = [wire for wire in wires if keep(wire)]
    if len(kept) == len(wires):
        sys.exit("power_bad_inputs: the cut removed nothing")
    rewritten = [f"      + ROUTED {kept[0]}\n"]
    rewritten += [f"      NEW {wire}\n" for wire in kept[1:]]
    rewritten[-1] = rewritten[-1].rstrip("\n") + " ;\n"
    print(f"removed {len(wires) - len(kept)} of {len(wires)} pieces of {net}")
    return lines[:start + 1] + rewritten + lines[end + 1:]


def pin_span(lines, net):
    """First and last line of a supply pin's entry in PINS."""
    start = None
    for index, line in enumerate(lines):
        if re.match(rf"\s*-\s+{re.escape(net)}\s+\+\s+NET\s+{re.escape(net)}\b", line):
            start = index
        if start is not None and line.rstrip().endswith(";"):
            return start, index
    sys.exit(f"power_bad_inputs: no pin {net}")


def cut_pin_shapes(lines, net, keep_shape):
    """Drop the shapes of a supply pin for which keep_shape(x0, x1, y0, y1) is false."""
    start, end = pin_span(lines, net)
    block = lines[start:end + 1]
    origin = re.search(r"\+\s*(FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", "".join(block))
    if origin is None or origin.group(4) != "N":
        sys.exit(f"power_bad_inputs: pin {net} has no placement in orientation N")
    x_origin, y_origin = int(origin.group(2)), int(origin.group(3))
    kept = []
    removed = 0
    for line in block:
        if line.strip().startswith("+ LAYER"):
            (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in POINT.findall(line)]
            if not keep_shape(x_origin + x0, x_origin + x1, y_origin + y0, y_origin + y1):
                removed += 1
                continue
        kept.append(line)
    print(f"removed {removed} shapes of pin {net}")
    return lines[:start] + kept + lines[end + 1:]


def drop_pin(lines, net):
    """Remove a supply pin, which leaves the net no way in."""
    start, end = pin_span(lines, net)
    lines = lines[:start] + lines[end + 1:]
    for index, line in enumerate(lines):
        if line.startswith("PINS"):
            lines[index] = f"PINS {int(line.split()[1]) - 1} ;\n"
            break
    return [line.replace(f"( PIN {net} ) ", "") for line in lines]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["cut-straps", "cut-rails", "drop-pin", "strip-power", "thin-spef"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--from-um", type=float, default=40.0)
    parser.add_argument("--to-um", type=float, default=110.0)
    parser.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()
    low = args.from_um * args.dbu
    high = args.to_um * args.dbu

    if args.case == "strip-power":
        # A view with no power at all: no internal power groups and no leakage.
        text = read_text(args.source)
        text, groups = re.subn(r"internal_power\s*\(\s*\)\s*\{(?:[^{}]|\{[^{}]*\})*\}", "", text)
        text = re.sub(r"cell_leakage_power\s*:\s*[\d.]+\s*;", "cell_leakage_power : 0;", text)
        if groups == 0:
            sys.exit("power_bad_inputs: no internal power in the view")
        print(f"removed {groups} internal power groups")
        with open(args.target, "w") as handle:
            handle.write(text)
        return

    lines = read_text(args.source).splitlines(keepends=True)

    if args.case == "thin-spef":
        # Every tenth net loses its parasitics.
        output = []
        dropping = False
        nets = 0
        for line in lines:
            if line.startswith("*D_NET"):
                nets += 1
                dropping = nets % 10 == 0
            if not dropping:
                output.append(line)
            if line.startswith("*END"):
                dropping = False
        print(f"removed {nets // 10} of {nets} nets")
        with open(args.target, "w") as handle:
            handle.writelines(output)
        return

    if args.case == "cut-straps":
        # Remove every strap, pad and via that lies wholly between low and
        # high in x. The rails and the straps that run along them stay.
        def keep(wire):
            points = [(int(x), int(y)) for x, y in POINT.findall(wire)]
            inside = all(low <= x <= high for x, _ in points)
            return "FOLLOWPIN" in wire or not inside
        lines = cut_wiring(lines, args.net, keep)
        lines = cut_pin_shapes(lines, args.net, lambda x0, x1, y0, y1: not (low <= x0 and x1 <= high))
    elif args.case == "cut-rails":
        # Cell rails between low and high in y, with their vias
        def keep(wire):
            points = [(int(x), int(y)) for x, y in POINT.findall(wire)]
            inside = all(low <= y <= high for _, y in points)
            return not (inside and "FOLLOWPIN" in wire)
        lines = cut_wiring(lines, args.net, keep)
    else:
        lines = drop_pin(lines, args.net)

    with open(args.target, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
