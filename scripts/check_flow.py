#!/usr/bin/env python3
"""Hold the flow's checks and its final summary to zero faults, except those in signoff/pending."""

import argparse
import re
import sys
from pathlib import Path

# Each fault and the pending keys that may list it. A key with a colon is one of sign-off's.
FAULTS = {
    "unmatched_constraints": ["flow-constraints", "stereo_occ:exceptions*", "stereo_occ:sdc*"],
    "unconstrained_endpoints": ["flow-constraints", "stereo_occ:constrained*"],
    "memory_faults": ["flow-memories", "stereo_occ:macros*"],
    "supply_faults": ["flow-supplies", "stereo_occ:grid*"],
    "unrouted_nets": ["flow-routing", "stereo_occ:routing*"],
    "router_markers": ["flow-routing", "stereo_occ:routing*"],
    "global_route_overflow": ["flow-routing", "stereo_occ:routing*"],
    "setup_wns_ps": ["flow-setup", "stereo_occ:slack*"],
    "hold_wns_ps": ["flow-hold", "stereo_occ:slack*"],
}

MODE_KEYS = ["unmatched_constraints", "unconstrained_endpoints"]
LAYOUT_KEYS = ["memory_faults", "supply_faults", "unrouted_nets"]
SUMMARY_KEYS = ["router_markers", "global_route_overflow"]


def read_pending(path):
    keys = []
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(fault, pending):
    for pattern in FAULTS[fault]:
        for key in pending:
            if pattern.endswith("*") and key.startswith(pattern[:-1]) or key == pattern:
                return key
    return None


def read_check_report(path, wanted, errors):
    """Counts of a report of the flow checks, with the first objects under each."""
    counts = {}
    objects = {}
    name = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        found = re.fullmatch(r"(\w+) (\d+)", line)
        if found:
            name = found.group(1)
            counts[name] = int(found.group(2))
            objects[name] = []
        elif line.startswith("  ") and name:
            objects[name].append(line.strip())
        else:
            errors.append(f"{path}:{number}: can't read '{line}'")
    for key in wanted:
        if key not in counts:
            errors.append(f"{path}: no count of {key}")
    return counts, objects


def read_summary(path, corners, errors):
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        found = re.fullmatch(r"(\w+) (-?[\d.]+)", line)
        if not found:
            errors.append(f"{path}:{number}: can't read '{line}'")
            continue
        values[found.group(1)] = float(found.group(2))
    wanted = SUMMARY_KEYS + [f"{corner}_{kind}" for corner in corners for kind in ("setup_wns_ps", "hold_wns_ps")]
    for key in wanted:
        if key not in values:
            errors.append(f"{path}: no figure for {key}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", action="append", default=[], metavar="REPORT",
                        help="report of the flow checks in one mode")
    parser.add_argument("--layout", required=True, metavar="REPORT",
                        help="report of the flow checks that includes the layout checks")
    parser.add_argument("--summary", required=True, help="summary of the final stage")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    errors = []
    faults = []
    for path in [Path(name) for name in args.mode + [args.layout] + [args.summary]]:
        if not path.exists():
            errors.append(f"missing {path}")
    if errors:
        print("\n".join(errors))
        print("FLOW CHECK ERROR")
        return 2

    for name in args.mode + [args.layout]:
        wanted = MODE_KEYS + (LAYOUT_KEYS if name == args.layout else [])
        counts, objects = read_check_report(Path(name), wanted, errors)
        for key in wanted:
            if counts.get(key, 0) > 0:
                shown = ", ".join(objects[key][:5])
                faults.append((key, f"{name}: {key} {counts[key]} ({shown})"))

    summary = read_summary(Path(args.summary), args.corners, errors)
    for key in SUMMARY_KEYS:
        if summary.get(key, 0) > 0:
            faults.append((key, f"{args.summary}: {key} {summary[key]:g}"))
    for corner in args.corners:
        for kind in ("setup_wns_ps", "hold_wns_ps"):
            value = summary.get(f"{corner}_{kind}", 0.0)
            if value < 0:
                faults.append((kind, f"{args.summary}: {corner} {kind} {value:g}"))

    pending = read_pending(Path(args.pending))
    failed = bool(errors)
    for line in errors:
        print(line)
    for fault, text in faults:
        key = listed(fault, pending)
        if key:
            print(f"pending ({key}): {text}")
        else:
            print(f"FAULT: {text}")
            failed = True

    if errors:
        print("FLOW CHECK ERROR")
        return 2
    if failed:
        print("FLOW CHECK FAIL")
        return 1
    print("FLOW CHECK PASS" if not faults else "FLOW CHECK PASS, with pending faults")
    return 0


if __name__ == "__main__":
    sys.exit(main())
