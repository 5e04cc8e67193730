#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or a DEF."""

import argparse
import re
import sys

from design_files import Def, InputError, Netlist, flow_settings, read_lefs

SLVT_LIMIT = 32.0
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
FLAVOUR_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
# Taps, fillers and decaps are physical only, so they would dilute the share.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters(path):
    if path.endswith(".def"):
        return [component.master for component in Def(path).components.values()]
    return list(Netlist.from_verilog(path).masters.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="flat Verilog netlists or DEF files")
    args = parser.parse_args()

    failed = False
    try:
        settings = flow_settings(["MACRO_LEFS"])
        memories = set(read_lefs(settings["MACRO_LEFS"].split()).macros)
        for path in args.files:
            counts = {name: 0 for name in FLAVOUR_NAMES.values()}
            unknown = set()
            macros = physical = 0
            # A missing or unreadable file fails, and the files after it are still counted
            try:
                found_masters = masters(path)
            except (InputError, OSError) as error:
                print(f"{path}: error: {error}")
                failed = True
                continue
            for master in found_masters:
                found = FLAVOUR.search(master)
                if master in memories:
                    macros += 1
                elif found and PHYSICAL_ONLY.match(master):
                    physical += 1
                elif found:
                    counts[FLAVOUR_NAMES[found.group(1)]] += 1
                else:
                    unknown.add(master)
            total = sum(counts.values())
            if unknown or total == 0:
                print(f"{path}: no flavour for {', '.join(sorted(unknown)[:5]) or 'any cell'}")
                failed = True
                continue
            share = 100.0 * counts["SLVT"] / total
            print(f"{path}: {total} standard cells, SLVT {counts['SLVT']} ({share:.2f}%), LVT {counts['LVT']}, "
                  f"RVT {counts['RVT']}, SRAM {counts['SRAM']}; {macros} memories and {physical} physical-only "
                  f"cells left out")
            if share > SLVT_LIMIT:
                print(f"{path}: SLVT share {share:.2f}% is above {SLVT_LIMIT:.0f}%")
                failed = True
    except (InputError, OSError) as error:
        print(f"error: {error}")
        failed = True
    print("VT FAIL" if failed else "VT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
