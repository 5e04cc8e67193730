#!/usr/bin/env python3
"""Revision B's sign-off configuration repeats revision A's modes, memories, scan, allowances and crossings."""

import argparse
import sys
import tomllib

SHARED = ["mode", "macro", "inserted", "allow", "crossing", "retimed", "related_clocks"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("revision_a", nargs="?", default="signoff/stereo_occ.toml")
    parser.add_argument("revision_b", nargs="?", default="signoff/stereo_occ_revb.toml")
    args = parser.parse_args()
    try:
        with open(args.revision_a, "rb") as handle:
            config_a = tomllib.load(handle)
        with open(args.revision_b, "rb") as handle:
            config_b = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"error: {error}")
        print("REVISION B CONFIGURATION FAIL")
        return 1

    faults = []
    if config_a.get("include") != config_b.get("include"):
        faults.append(f"include: {config_a.get('include')} in A, {config_b.get('include')} in B")
    for key in SHARED:
        entries_a = config_a.get(key, [])
        entries_b = config_b.get(key, [])
        if entries_a == entries_b:
            continue
        if not isinstance(entries_a, list) or not isinstance(entries_b, list) or len(entries_a) != len(entries_b):
            faults.append(f"{key}: {len(entries_a)} entries in A, {len(entries_b)} in B")
            continue
        for index, (entry_a, entry_b) in enumerate(zip(entries_a, entries_b)):
            if entry_a != entry_b:
                keys = sorted(name for name in set(entry_a) | set(entry_b) if entry_a.get(name) != entry_b.get(name))
                faults.append(f"{key} {index + 1} differs in {', '.join(keys)}")
    if "frozen" not in config_b:
        faults.append("revision B has no [frozen] table")
    counts = ", ".join(f"{len(config_a.get(key, []))} {key}" for key in SHARED if config_a.get(key))
    print(f"compared {counts}")
    for fault in faults:
        print(fault)
    print("REVISION B CONFIGURATION FAIL" if faults else "REVISION B CONFIGURATION PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
