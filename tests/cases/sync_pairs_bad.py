#!/usr/bin/env python3
"""Broken copies of a routed level for the synchronizer pair check.

sync_pairs_bad.py DEF NETLIST RTL_JSON OUT_DIR writes one folder per case,
each with final.def, 6_final.v and expect, the fault that the check must
report, and rtl.json where the case changes the RTL. The pair that is broken
is the first bit of the first Gray pointer synchronizer in the DEF.
"""

import json

import re
import sys
from pathlib import Path

FIRST = re.compile(r"^    - (\S+\.sync_meta\\\[0\\\]\$_DFF_P_) (\S+) \+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+) ;$", re.M)


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\", "")


def counted(text, section, change):
    found = re.search(rf"^{section} (\d+) ;$", text, re.M)
    return text[:found.start(1)] + str(int(found.group(1)) + change) + text[found.end(1):]


def before_end(text, section, lines):
    end = text.index(f"\nEND {section}\n")
    return text[:end] + "\n" + "\n".join(lines) + text[end:]


def netlist_instance(netlist, name):
    found = re.search(rf"^ \S+ \\{re.escape(name)}  \(.*?\);\n", netlist, re.M | re.S)
    if not found:
        sys.exit(f"no instance {name} in the netlist")
    return found


def main():
    def_path, netlist_path, rtl_path, out = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3]), Path(sys.argv[4])
    layout = Path(def_path).read_text()
    netlist = netlist_path.read_text()

    found = FIRST.search(layout)
    if not found:
        sys.exit(f"no Gray pointer synchronizer in {def_path}")
    first = found.group(1)
    second = first.replace(".sync_meta\\[0\\]", ".q\\[0\\]")
    second_line = re.search(rf"^    - {re.escape(second)} (\S+) \+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+) ;$", layout, re.M)
    stage_line = re.search(rf"^    - (\S+) \( {re.escape(second)} D \) \( {re.escape(first)} Q \) (.*)$", layout, re.M)
    if not second_line or not stage_line:
        sys.exit(f"the pair of {first} is not as the case generator expects")
    stage_net = stage_line.group(1)
    x, y, orient = second_line.group(2), second_line.group(3), second_line.group(4)
    label = plain(first).replace("$_DFF_P_", "")
    cases = {}

    # A buffer between the stages
    buffered = layout.replace(f"( {second} D ) ( {first} Q )", f"( sync_test_buffer A ) ( {first} Q )")
    buffered = before_end(counted(buffered, "NETS", 1), "NETS",
                          [f"    - sync_test_net ( sync_test_buffer Y ) ( {second} D ) + USE SIGNAL ;"])
    buffered = before_end(counted(buffered, "COMPONENTS", 1), "COMPONENTS",
                          [f"    - sync_test_buffer BUFx2_ASAP7_75t_R + PLACED ( {x} {y} ) {orient} ;"])
    block = netlist_instance(netlist, plain(second))
    edited = block.group(0).replace(f".D({stage_net})", ".D(sync_test_net)")
    buffered_netlist = netlist[:block.start()] + edited + netlist[block.end():]
    buffered_netlist = buffered_netlist.replace(
        "\nendmodule", f"\n BUFx2_ASAP7_75t_R sync_test_buffer (.A({stage_net}),\n    .Y(sync_test_net));\nendmodule")
    cases["buffer_between"] = (buffered, buffered_netlist,
                               f"{re.escape(label)}: between the stages BUFx2_ASAP7_75t_R sync_test_buffer")

    # The second stage 20 um off
    moved = layout.replace(second_line.group(0),
                           second_line.group(0).replace(f"( {x} {y} )", f"( {int(x) + 20000} {y} )"))
    cases["moved_apart"] = (moved, netlist, f"{re.escape(label)}: stages [0-9.]+ um apart, over")

    # Another load on the stage net
    loaded = layout.replace(f"( {second} D ) ( {first} Q )", f"( {second} D ) ( {first} Q ) ( sync_test_load A )")
    loaded = before_end(counted(loaded, "COMPONENTS", 1), "COMPONENTS",
                        [f"    - sync_test_load INVx1_ASAP7_75t_R + PLACED ( {x} {y} ) {orient} ;"])
    loaded_netlist = netlist.replace("\nendmodule", f"\n INVx1_ASAP7_75t_R sync_test_load (.A({stage_net}));\nendmodule")
    cases["extra_load"] = (loaded, loaded_netlist,
                           f"{re.escape(label)}: on the stage net also INVx1_ASAP7_75t_R sync_test_load/A")

    # The first stage renamed, and the pair lost
    renamed_first = first.replace("sync_meta", "sync_mata")
    cases["renamed"] = (layout.replace(first, renamed_first),
                        netlist.replace(plain(first), plain(renamed_first)),
                        f"{re.escape(label)}: in the RTL, but no such first stage in the layout")
    lost = layout
    lost_netlist = netlist
    for name in (first, second):
        lost = re.sub(rf"^    - {re.escape(name)} .*\n", "", lost, flags=re.M)
        lost = re.sub(rf" \( {re.escape(name)} \w+ \)", "", lost)
        lost = counted(lost, "COMPONENTS", -1)
        block = netlist_instance(lost_netlist, plain(name))
        lost_netlist = lost_netlist[:block.start()] + lost_netlist[block.end():]
    cases["lost"] = (lost, lost_netlist, "pairs in the RTL, [0-9]+ in the layout")

    # The first-stage register renamed in the RTL
    design = json.loads(Path(rtl_path).read_text())
    register = label.split("[")[0]
    nets = design["modules"]["edc_channel"]["netnames"]
    if register not in nets:
        sys.exit(f"no register {register} in {rtl_path}")
    nets[register.replace("sync_meta", "sync_mata")] = nets.pop(register)
    instance = register.rpartition(".")[0]
    cases["rtl_renamed"] = (layout, netlist,
                            f"RTL: {re.escape(instance)} \\(sync_2ff\\) has no first-stage register sync_meta",
                            json.dumps(design))

    # Missing and unreadable inputs
    cases["missing_def"] = (None, netlist, "cannot read .*final.def")
    garbage = layout.replace(f"\n{found.group(0)}", f"\n    {label} GARBAGE ;\n{found.group(0)}")
    cases["unparsed_def"] = (garbage, netlist, "where a statement of COMPONENTS must begin")
    cases["unparsed_netlist"] = (layout, netlist.replace("\nendmodule", "\n garbage;\nendmodule"),
                                 "6_final.v: '\\(' expected")

    for name, (case_layout, case_netlist, expect, *rtl) in cases.items():
        folder = out / name
        folder.mkdir(parents=True, exist_ok=True)
        if case_layout is not None:
            (folder / "final.def").write_text(case_layout)
        (folder / "6_final.v").write_text(case_netlist)
        if rtl:
            (folder / "rtl.json").write_text(rtl[0])
        (folder / "expect").write_text(expect + "\n")
        print(f"{name}: must fail with '{expect}'")


if __name__ == "__main__":
    main()
