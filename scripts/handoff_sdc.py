#!/usr/bin/env python3
"""Hand-off SDC of a level and mode that reads no file, and its slack check."""

import argparse
import re
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
CORNER_BLOCK = """if {[info exists ::env(SIGNOFF_CORNER)]} {
  set corner $::env(SIGNOFF_CORNER)
} else {
  set corner SS
}
"""
ESTIMATE_START = "if {[info exists ::env(PHY_LATENCY_ESTIMATE)]"
HELPER = "source /opt/signoff/sdc.tcl\n"
AT_MEAN = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]$")
# Nothing of this may stand outside a comment of the hand-off copy.
FORBIDDEN = re.compile(r"at_mean_arrival|mean_clock_arrival|(?<![-\w])source\b|::env|"
                       r"\b(file|open|glob|read_\w+)\b|build/")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def commit():
    root = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if root.returncode != 0:
        fail("git rev-parse: " + root.stderr.strip())
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if status.returncode != 0:
        fail("git status: " + status.stderr.strip())
    return root.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def read_resolved(files):
    """{corner: {"reference": {clock: pattern}, "latency": {device: ps}}}"""
    resolved = {}
    for corner, path in zip(CORNERS, files):
        figures = {"reference": {}, "latency": {}}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3 or fields[0] not in figures:
                    fail(f"{path}:{number}: unparsed line")
                kind, key, value = fields
                if key in figures[kind] and figures[kind][key] != value:
                    fail(f"{path}:{number}: {key} resolves to two values")
                figures[kind][key] = value
        resolved[corner] = figures
    for kind in ("reference", "latency"):
        keys = {corner: sorted(resolved[corner][kind]) for corner in CORNERS}
        if len({tuple(value) for value in keys.values()}) != 1:
            fail(f"the corners resolve different {kind} sets: {keys}")
    for corner in CORNERS:
        for device, value in resolved[corner]["latency"].items():
            try:
                float(value)
            except ValueError:
                fail(f"latency of device {device} at {corner} is not a number: {value}")
    return resolved


def table(name, rows):
    lines = [f"set {name} [dict get {{"]
    for corner in CORNERS:
        lines.append(f"  {corner} {{{rows[corner]}}}")
    lines.append("} $corner]")
    return "\n".join(lines) + "\n"


def compose(arguments):
    with open(arguments.source) as handle:
        text = handle.read()
    resolved = read_resolved(arguments.resolved)
    title, _, body = text.partition("\n")
    if not title.startswith("#"):
        fail(f"{arguments.source} has no title line")

    clocks = sorted(resolved["SS"]["reference"])
    latencies = resolved["SS"]["latency"]

    # PHY clock latency, at the top only
    if latencies:
        if body.count(CORNER_BLOCK) != 1:
            fail(f"{arguments.source}: the corner choice is not found once")
        body = body.replace(CORNER_BLOCK, "")
        lines = body.splitlines(keepends=True)
        starts = [index for index, line in enumerate(lines) if line.startswith(ESTIMATE_START)]
        if len(starts) != 1:
            fail(f"{arguments.source}: the PHY latency block is not found once")
        start = starts[0]
        end = next((index for index in range(start, len(lines)) if lines[index] == "}\n"), None)
        if end is None:
            fail(f"{arguments.source}: the PHY latency block has no end")
        rows = {corner: " ".join(f"{device} {resolved[corner]['latency'][device]}"
                                 for device in sorted(latencies)) for corner in CORNERS}
        lines[start:end + 1] = [
            "# Figures of make phy-latency on the routed layout (ps)\n",
            table("latencies", rows),
            "array set rck_phy_latency $latencies\n"]
        body = "".join(lines)
    elif ESTIMATE_START in body:
        fail(f"{arguments.source} has a PHY latency block, but no latency was resolved")

    # Port budget references
    if body.count(HELPER) != 1:
        fail(f"{arguments.source}: the helper is not sourced exactly once")
    rows = {corner: "\n" + "".join(f"    {clock} {{{resolved[corner]['reference'][clock]}}}\n"
                                   for clock in clocks) + "  " for corner in CORNERS}
    body = body.replace(HELPER, "# Registers nearest the mean arrival of each clock on the routed layout,\n"
                        "# which the port budgets count from\n" + table("reference_pins", rows))
    lines = []
    used = set()
    for line in body.splitlines(keepends=True):
        match = AT_MEAN.match(line.rstrip("\n"))
        if match:
            variable, clock = match.groups()
            if clock not in clocks:
                fail(f"{arguments.source}: no reference was resolved for {clock}")
            used.add(clock)
            line = (f"set {variable} [list -clock {clock} -reference_pin "
                    f"[get_pins [dict get $reference_pins {clock}]]]\n")
        lines.append(line)
    if used != set(clocks):
        fail(f"{arguments.source}: references resolved for clocks it does not ask for")
    body = "".join(lines)

    for number, line in enumerate(body.splitlines(), 2):
        if line.lstrip().startswith("#"):
            continue
        found = FORBIDDEN.search(line)
        if found:
            fail(f"{arguments.source}: '{found.group(0)}' is left in: {line.strip()}")

    header = (f"{title}\n"
              f"# Generated by scripts/handoff_sdc.py (make handoff-sdc) from {arguments.source}\n"
              f"# at commit {commit()}, with the figures of the routed layout at each corner.\n"
              "# It reads no file. Set corner to SS, TT or FF before reading it.\n"
              "\n"
              "if {![info exists corner]} {\n"
              "  set corner SS\n"
              "}\n"
              "if {$corner ni {SS TT FF}} {\n"
              "  error \"corner is $corner, and this file has figures for SS, TT and FF only\"\n"
              "}\n"
              f"puts \"{arguments.output.rsplit('/', 1)[-1]}: figures of the $corner corner\"\n")
    with open(arguments.output, "w") as handle:
        handle.write(header + body)


def read_slack(path):
    slack = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in ("setup", "hold"):
                fail(f"{path}:{number}: unparsed line")
            try:
                slack[tuple(fields[:3])] = float(fields[3])
            except ValueError:
                fail(f"{path}:{number}: slack is not a number")
    if not slack:
        fail(f"{path} holds no slack")
    return slack


def compare(arguments):
    """Each pair is NAME SOURCE.tsv HANDOFF.tsv; every endpoint must agree."""
    failures = []
    print(f"{'session':<24} {'check':<6} {'source':>9} {'hand-off':>9} {'difference':>11} "
          f"{'endpoints':>10} {'largest gap':>12}")
    for name, source_path, handoff_path in zip(*[iter(arguments.pairs)] * 3):
        source = read_slack(source_path)
        handoff = read_slack(handoff_path)
        missing = sorted(set(source) ^ set(handoff))
        if missing:
            failures.append(f"{name}: {len(missing)} endpoints timed by one SDC only, first "
                            f"{' '.join(missing[0])}")
        for check in ("setup", "hold"):
            keys = [key for key in source if key[0] == check and key in handoff]
            if not keys:
                failures.append(f"{name}: no {check} endpoint")
                continue
            worst_source = min(source[key] for key in keys)
            worst_handoff = min(handoff[key] for key in keys)
            gap_key = max(keys, key=lambda key: abs(source[key] - handoff[key]))
            gap = abs(source[gap_key] - handoff[gap_key])
            print(f"{name:<24} {check:<6} {worst_source:9.1f} {worst_handoff:9.1f} "
                  f"{worst_handoff - worst_source:11.1f} {len(keys):10d} {gap:12.4f}")
            if gap > arguments.tolerance:
                failures.append(f"{name}: {check} slack differs by {gap:.4f} ps at "
                                f"{gap_key[1]} ({gap_key[2]})")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    composing = commands.add_parser("compose")
    composing.add_argument("source")
    composing.add_argument("output")
    composing.add_argument("resolved", nargs=3, help="resolved figures at SS, TT and FF")
    comparing = commands.add_parser("compare")
    comparing.add_argument("--tolerance", type=float, default=0.001, help="ps")
    comparing.add_argument("pairs", nargs="+", help="NAME SOURCE.tsv HANDOFF.tsv ...")
    arguments = parser.parse_args()
    if arguments.command == "compose":
        compose(arguments)
    else:
        if len(arguments.pairs) % 3:
            fail("compare takes NAME SOURCE.tsv HANDOFF.tsv in threes")
        compare(arguments)


if __name__ == "__main__":
    main()
