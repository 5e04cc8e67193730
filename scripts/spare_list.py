#!/usr/bin/env python3
"""Table of the spare cells of a stereo_occ layout, one line for each cell, for the chip team."""

import argparse
import csv
import sys

from design_files import Def, InputError, Netlist, assignment_faults, flow_settings, read_assignment, spare_cells, \
    spare_group, SPARE_PREFIX, SPARE_TIE_PIN

COLUMNS = ["group", "cell", "instance", "master", "x_um", "y_um", "orientation", "tie_net"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="layout DEF")
    parser.add_argument("output", help="CSV to write")
    parser.add_argument("--used", metavar="CSV", help="an ECO's table of the spare cells it uses "
                                                      "(cell,type,spare,distance_a_um,distance_b_um), "
                                                      "for a column used_by with each used cell's patch cell")
    args = parser.parse_args()

    try:
        order = list(spare_cells(flow_settings(["SPARE_CELLS"])["SPARE_CELLS"]))
        layout = Def(args.def_file)
        netlist = Netlist.from_def(layout)
        entries = []
        for name, component in layout.components.items():
            if not name.startswith(SPARE_PREFIX):
                continue
            parts = spare_group(name)
            if parts is None:
                raise InputError(f"{name} fits no spare group name")
            entries.append((*parts, component))
        if not entries:
            raise InputError(f"{args.def_file} holds no spare cell")

        groups = sorted({group for group, _, _ in entries})
        tie_nets = {group: netlist.pins.get(f"{group}_tie", {}).get(SPARE_TIE_PIN) for group in groups}
        untied = [group for group in groups if tie_nets[group] is None]
        if untied:
            raise InputError(f"{len(untied)} groups have no tie net, such as {untied[0]}")
        unplaced = [component.name for _, _, component in entries if component.status not in ("PLACED", "FIXED")]
        if unplaced:
            raise InputError(f"{len(unplaced)} spare cells are not placed, such as {unplaced[0]}")

        used_by = {}
        if args.used:
            assignment = read_assignment(args.used)
            faults = assignment_faults(assignment,
                                       {name: component.master for name, component in layout.components.items()})
            if faults:
                raise InputError(f"{args.used}: " + "; ".join(faults[:6]))
            used_by = {entry.spare: entry.cell for entry in assignment}

        rank = {suffix: index for index, suffix in enumerate(order)}
        entries.sort(key=lambda entry: (entry[0], rank.get(entry[1], len(rank)), entry[1]))
        with open(args.output, "w", newline="") as handle:
            table = csv.writer(handle)
            table.writerow(COLUMNS + (["used_by"] if args.used else []))
            for group, suffix, component in entries:
                row = [group, suffix, component.name, component.master, f"{component.x:.3f}",
                       f"{component.y:.3f}", component.orient, tie_nets[group]]
                table.writerow(row + ([used_by.get(component.name, "")] if args.used else []))
    except (InputError, OSError) as error:
        print(f"error: {error}")
        return 1
    print(f"wrote {args.output}: {len(entries)} spare cells in {len(groups)} groups"
          + (f", {len(used_by)} used" if args.used else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
