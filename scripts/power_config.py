#!/usr/bin/env python3
"""Write the power settings of one level's sign-off configuration as Tcl."""

import sys
import tomllib
from pathlib import Path

CORNERS = {"tt": "TT", "typical": "TT", "ss": "SS", "slow": "SS", "ff": "FF", "fast": "FF"}


def load(path, seen):
    if path in seen:
        sys.exit(f"power_config: {path} is included twice")
    seen.add(path)
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    merged = {}
    include = data.pop("include", None)
    if include:
        merged = load(Path(include), seen)
    for key, value in data.items():
        if isinstance(value, dict) and isinstance(merged.get(key), dict):
            merged[key] = {**merged[key], **value}
        elif isinstance(value, list) and isinstance(merged.get(key), list):
            merged[key] = merged[key] + value
        else:
            merged[key] = value
    return merged


def tcl_list(items):
    return "{" + " ".join(str(item) for item in items) + "}"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_config.py CONFIGURATION.toml OUT.tcl")
    config = load(Path(sys.argv[1]), set())
    power = config.get("power", {})

    limit = config.get("limits", {}).get("ir_drop_pct")
    if limit is None:
        sys.exit("power_config: no [limits] ir_drop_pct")

    modes = config.get("mode", [])
    if not modes:
        sys.exit("power_config: no [[mode]]")
    mode_name = power.get("mode", modes[0]["name"])
    mode = next((entry for entry in modes if entry["name"] == mode_name), None)
    if mode is None:
        sys.exit(f"power_config: [power] mode {mode_name} is not a [[mode]]")

    # The command's default power corner is the typical one.
    corner_name = power.get("corner", "typical")
    corner = next((value for key, value in CORNERS.items() if key in corner_name.lower()), None)
    if corner is None:
        sys.exit(f"power_config: corner {corner_name} is not one of TT, SS or FF")

    if power.get("volts"):
        sys.exit("power_config: [power] volts (a second rail) is not handled")

    # Every mode with its SDC and the variables that the SDC reads, such as the
    # build's folder (EDC_BUILD = "build/l8" for the eight-lane derivative)
    mode_entries = []
    for entry in modes:
        sdc_vars = [f"{name} {tcl_list([value])}" for name, value in entry.get("vars", {}).items()]
        mode_entries.append(f"{entry['name']} {{sdc {tcl_list(entry['sdc'])} vars {tcl_list(sdc_vars)}}}")

    lines = [
        f"set ir_limit_pct {limit}",
        f"set power_mode {mode_name}",
        f"set power_modes {tcl_list(mode_entries)}",
        f"set power_corner {corner}",
    ]

    # Feed points by net: layer, x and y in microns
    sources = []
    for net, points in power.get("sources", {}).items():
        flat = [tcl_list([layer, x, y]) for layer, x, y in points]
        sources.append(f"{net} {tcl_list(flat)}")
    lines.append(f"set power_sources {tcl_list(sources)}")

    macro_mw = [f"{name} {value}" for name, value in power.get("macro_mw", {}).items()]
    lines.append(f"set macro_power_mw {tcl_list(macro_mw)}")

    # Hardened blocks are the macros with a layout and timing views of their own.
    blocks = [macro["name"] for macro in config.get("macro", []) if "lef" in macro and "lib" in macro]
    lines.append(f"set hardened_blocks {tcl_list(blocks)}")

    Path(sys.argv[2]).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
