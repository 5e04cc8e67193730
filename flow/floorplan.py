#!/usr/bin/env python3
"""Outline of stereo_occ from the synthesized netlist."""

import argparse
import gzip
import math
import re
import sys

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--flop", default="DFFHQNx1_ASAP7_75t_L")
    parser.add_argument("--scan-flop", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--revb-utilization", type=float, default=0.57)
    parser.add_argument("--aspect", type=float, default=2.0)
    parser.add_argument("--min-channel", type=float, default=20.0,
                        help="least channel between the north and south rows of memories, um")
    parser.add_argument("--tap-share", type=float, default=0.01,
                        help="tap and end cap area as a share of the core")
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

    # Utilization counts taps, so they take their share of the core first.
    used = cell_area + macro_area
    core_area = used / (args.utilization - args.tap_share)
    tallest = max(height for width, height in sizes.values())
    height = snap(max(math.sqrt(core_area / args.aspect), 2 * tallest + args.min_channel), ROW_HEIGHT)
    width = snap(core_area / height, SITE_WIDTH)
    revb_width = snap(used / ((args.revb_utilization - args.tap_share) * height), SITE_WIDTH)

    print(f"cells            {cells}")
    print(f"flops            {flops} (as {args.scan_flop} after the scan swap)")
    print(f"macros           {macros}")
    print(f"cell area        {cell_area:.1f} um2 with scan flops")
    print(f"macro area       {macro_area:.1f} um2")
    print(f"core at {args.utilization:.0%}      {width:.3f} x {height:.3f} um")
    print(f"rev B core       {revb_width:.3f} x {height:.3f} um at {args.revb_utilization:.0%}")


if __name__ == "__main__":
    main()
