#!/usr/bin/env python3
"""Writes a copy of a routed netlist with one scan fault, for scan-shift-test.

Usage: tests/cases/scan_bad_netlist.py FAULT NETLIST OUT
FAULT is one of:
  si_swap   the SI nets of the 100th and 2000th scan flops are exchanged
  si_tied   the SI pin of the 300th scan flop is tied low
  se_tied   the SE pin of the 500th scan flop is tied low
  out_sync  the cell that drives scan_out[7] takes the output of a
            synchronizer's first stage in place of the chain's last flop
  spare_si  the first spare flop's SI takes the SI net of the 100th scan flop
"""

import re
import sys

INSTANCE = re.compile(r"(SDFH\w+\s+\\?\S+\s*\()([^;]*?)(\);)", re.S)


def pin_net(body, pin):
    match = re.search(rf"\.{pin}\(([^()]*)\)", body)
    if match is None:
        sys.exit(f"no pin {pin} in {body[:80]}")
    return match.group(1)


def set_pin(body, pin, net):
    return re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({net})", body, count=1)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    fault, source, target = sys.argv[1:]
    text = open(source).read()
    flops = list(INSTANCE.finditer(text))
    if len(flops) < 2001:
        sys.exit(f"{source} has only {len(flops)} scan flops")
    edits = {}

    if fault == "si_swap":
        first, second = flops[100], flops[2000]
        first_si, second_si = pin_net(first.group(2), "SI"), pin_net(second.group(2), "SI")
        edits[first] = set_pin(first.group(2), "SI", second_si)
        edits[second] = set_pin(second.group(2), "SI", first_si)
    elif fault == "si_tied":
        edits[flops[300]] = set_pin(flops[300].group(2), "SI", "1'b0")
    elif fault == "se_tied":
        edits[flops[500]] = set_pin(flops[500].group(2), "SE", "1'b0")
    elif fault == "out_sync":
        stage = re.search(r"DFF\w+\s+\\\S*sync_meta\S*\s*\(([^;]*?)\);", text, re.S)
        driver = re.search(r"(\w+\s+\\?\S+\s*\()\.A\(([^()]*)\),(\s*)\.Y\(scan_out\[7\]\)\);", text)
        if stage is None or driver is None:
            sys.exit("no synchronizer first stage or no buffer on scan_out[7]")
        # A first stage drives its partner from Q where the layout rebuilt
        # it with a true output, and from QN otherwise
        output = "Q" if re.search(r"\.Q\(", stage.group(1)) else "QN"
        stage_net = pin_net(stage.group(1), output)
        start, end = driver.span(2)
        text = text[:start] + stage_net + text[end:]
    elif fault == "spare_si":
        spares = [m for m in flops if re.match(r"SDFH\w+\s+spare[0-9]+_SDFH_", m.group(1))]
        if not spares:
            sys.exit(f"{source} has no spare flop")
        edits[spares[0]] = set_pin(spares[0].group(2), "SI", pin_net(flops[100].group(2), "SI"))
    else:
        sys.exit(f"unknown fault {fault}")

    for match in sorted(edits, key=lambda m: m.start(), reverse=True):
        text = text[:match.start(2)] + edits[match] + text[match.end(2):]
    with open(target, "w") as out:
        out.write(f"// {fault} copy of {source}, written by tests/cases/scan_bad_netlist.py\n")
        out.write(text)


if __name__ == "__main__":
    main()
