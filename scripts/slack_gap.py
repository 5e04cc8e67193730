#!/usr/bin/env python3
"""Slack of the same endpoints in the flow's timing and in a sign-off run's, at each corner."""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

LINE = re.compile(r"^(\S+)\s+(?:\([^)]*\)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)$")
CORNERS = {"ss": "SS", "ff": "FF"}


def flow_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        found = LINE.match(line.strip())
        if found:
            name = found.group(1)
            slacks[name] = min(slacks.get(name, float("inf")), float(found.group(4)))
    if not slacks:
        raise ValueError(f"{path} holds no endpoint")
    return slacks


def signoff_slacks(path, side):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == side:
            name = fields[5]
            slacks[name] = min(slacks.get(name, float("inf")), 1000.0 * float(fields[4]))
    if not slacks:
        raise ValueError(f"{path} holds no {side} slack")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow_dir", help="folder of flow/endpoint_slacks.tcl's lists")
    parser.add_argument("signoff_out", help="--out folder of a sign-off run with slack")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--near", type=float, default=20.0, help="ps above the worst sign-off slack")
    args = parser.parse_args()
    try:
        for corner, name in CORNERS.items():
            for side, check in (("max", "setup"), ("min", "hold")):
                flow = flow_slacks(Path(args.flow_dir) / f"{corner}.{side}.txt")
                signoff = signoff_slacks(Path(args.signoff_out) / "timing" / args.mode / name / "sta.tsv", side)
                shared = sorted(set(flow) & set(signoff))
                if not shared:
                    raise ValueError(f"{corner} {check}: no endpoint in both")
                gaps = np.array([flow[name_] - signoff[name_] for name_ in shared])
                worst = min(shared, key=lambda name_: signoff[name_])
                near = np.array([flow[name_] - signoff[name_] for name_ in shared
                                 if signoff[name_] <= signoff[worst] + args.near])
                print(f"{corner} {check}: {len(shared)} endpoints, flow minus sign-off median {np.median(gaps):+.1f} ps, "
                      f"95th percentile {np.percentile(gaps, 95):+.1f}, 99th {np.percentile(gaps, 99):+.1f}; "
                      f"{len(near)} within {args.near:.0f} ps of the worst: at most {near.max():+.1f}; "
                      f"worst in sign-off {signoff[worst]:.1f} ps at {worst} (flow {flow[worst]:.1f})")
    except (OSError, ValueError) as error:
        print(f"error: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
