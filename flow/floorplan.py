#!/usr/bin/env python3
"""Outline of stereo_occ from the synthesized netlist."""

import argparse
import gzip
import math
import re
import sys
from pathlib import Path

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
PHYSICAL_ONLY = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def liberty_areas(paths):
    areas = {}
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    area_pattern = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
    for path in paths:
        cell = None
        with open_text(path) as text:
            for line in text:
                found = cell_pattern.match(line)
                if found:
                    cell = found.group(1)
                    continue
                found = area_pattern.match(line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
                    cell = None
    return areas


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def netlist_masters(path):
    counts = {}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    skip = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    with open(path) as text:
        for line in text:
            found = instance.match(line)
            if found and found.group(1) not in skip:
                counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    return counts


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


def def_areas(path, lef_paths):
    """Cell and memory area of a layout as the utilization check counts them: every core cell but
    the physical-only ones, and every block."""
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
    from design_files import Def, read_lefs
    lef = read_lefs(lef_paths)
    layout = Def(path)
    cell_area = macro_area = 0.0
    cells = macros = 0
    for component in layout.components.values():
        macro = lef.macros[component.master]
        if macro.kind.startswith("BLOCK"):
            macro_area += macro.area()
            macros += 1
        elif macro.kind.startswith(PHYSICAL_ONLY):
            continue
        elif macro.kind.startswith("CORE"):
            cell_area += macro.area()
            cells += 1
    return cells, cell_area, macros, macro_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--scan-def", default=None,
                        help="the scan netlist as the placement stage writes it (scan.def); its areas size the core")
    parser.add_argument("--lef", nargs="*", default=[], help="technology and cell LEFs, with --scan-def")
    parser.add_argument("--flop", default="DFFHQNx1_ASAP7_75t_L")
    parser.add_argument("--scan-flop", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--revb-utilization", type=float, default=0.57)
    parser.add_argument("--aspect", type=float, default=2.0)
    parser.add_argument("--min-channel", type=float, default=20.0,
                        help="least channel between the north and south rows of memories, um")
    args = parser.parse_args()

    areas = liberty_areas(args.lib)
    sizes = lef_sizes(args.macro_lef)
    masters = netlist_masters(args.netlist)

    cell_area = 0.0
    macro_area = 0.0
    cells = flops = macros = 0
    missing = set()
    for master, count in masters.items():
        if master in sizes:
            width, height = sizes[master]
            macro_area += count * width * height
            macros += count
            continue
        if master not in areas:
            missing.add(master)
            continue
        area = areas[master]
        if master == args.flop:
            flops += count
            area = areas[args.scan_flop]
        cell_area += count * area
        cells += count
    if missing:
        sys.exit("no area for " + " ".join(sorted(missing)))
    print(f"cells            {cells} in the synthesized netlist")
    print(f"flops            {flops} (as {args.scan_flop} after the scan swap)")
    print(f"macros           {macros}")
    print(f"cell area        {cell_area:.1f} um2 with scan flops (estimate from the netlist)")
    print(f"macro area       {macro_area:.1f} um2")

    # The utilization check counts the scan netlist as laid out, taps and fill left out; where its
    # DEF is at hand (flops swapped, chains stitched, ports buffered), its areas size the core.
    if args.scan_def:
        cells, cell_area, macros, macro_area = def_areas(args.scan_def, args.lef + args.macro_lef)
        print(f"scan netlist     {cells} cells, {cell_area:.1f} um2, and {macros} memories, "
              f"{macro_area:.1f} um2 (scan netlist DEF)")
    used = cell_area + macro_area
    core_area = used / args.utilization
    tallest = max(height for width, height in sizes.values())
    height = snap(max(math.sqrt(core_area / args.aspect), 2 * tallest + args.min_channel), ROW_HEIGHT)
    width = snap(core_area / height, SITE_WIDTH)
    revb_width = snap(used / (args.revb_utilization * height), SITE_WIDTH)
    for name, core_width, target in (("rev A", width, args.utilization), ("rev B", revb_width, args.revb_utilization)):
        print(f"{name} core       {core_width:.3f} x {height:.3f} um at {target:.0%}: "
              f"{100 * used / (core_width * height):.2f}%")


if __name__ == "__main__":
    main()
