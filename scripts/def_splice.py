#!/usr/bin/env python3
"""Routed nets of an ECO spliced into the patched DEF, whose other nets keep their wires."""
import argparse
import re
import sys


def section(lines, name):
    """Start and end line of a DEF section, and its entries by name."""
    start = next((i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line)), None)
    if start is None:
        sys.exit(f"def_splice: no {name} section")
    end = next((i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}")), None)
    if end is None:
        sys.exit(f"def_splice: {name} section has no end")
    entries = {}
    order = []
    current = None
    for i in range(start + 1, end):
        match = re.match(r"\s*- (\S+)", lines[i])
        if match:
            current = match.group(1)
            if current in entries:
                sys.exit(f"def_splice: {name} entry {current} appears twice")
            entries[current] = [lines[i]]
            order.append(current)
        elif current is None:
            sys.exit(f"def_splice: unparsed line {i + 1} in {name}: {lines[i].rstrip()}")
        else:
            entries[current].append(lines[i])
    for entry, body in entries.items():
        if not body[-1].rstrip().endswith(";"):
            sys.exit(f"def_splice: {name} entry {entry} does not end with ';'")
    return start, end, entries, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("nets", help="names of the nets that were routed again, one a line")
    parser.add_argument("output")
    args = parser.parse_args()

    patched = open(args.patched).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    wanted = [name for name in open(args.nets).read().split("\n") if name]

    _, _, routed_nets, routed_order = section(routed, "NETS")
    escaped = {re.sub(r"([\[\]])", r"\\\1", name) for name in wanted} | set(wanted)
    missing = [name for name in wanted if name not in routed_nets and re.sub(r"([\[\]])", r"\\\1", name) not in routed_nets]
    if missing:
        sys.exit(f"def_splice: {len(missing)} nets not routed, first {missing[0]}")
    extra = [name for name in routed_order if name not in escaped]
    if extra:
        sys.exit(f"def_splice: {len(extra)} nets routed that are not on the list, first {extra[0]}")
    for name in routed_order:
        if not any("ROUTED" in line for line in routed_nets[name]):
            sys.exit(f"def_splice: net {name} has no wires in the routed DEF")

    # Vias that the router defined
    via_start, via_end, patched_vias, _ = section(patched, "VIAS")
    _, _, routed_vias, routed_via_order = section(routed, "VIAS")
    new_vias = []
    added_vias = 0
    for name in routed_via_order:
        if name in patched_vias:
            if patched_vias[name] != routed_vias[name]:
                sys.exit(f"def_splice: via {name} differs between the DEFs")
        else:
            new_vias.extend(routed_vias[name])
            added_vias += 1

    net_start, net_end, patched_nets, patched_order = section(patched, "NETS")
    for name in routed_order:
        if name not in patched_nets:
            sys.exit(f"def_splice: net {name} is not in the patched DEF")
        if any("ROUTED" in line for line in patched_nets[name]):
            sys.exit(f"def_splice: net {name} still has wires in the patched DEF")

    output = patched[:via_start]
    output.append(f"VIAS {len(patched_vias) + added_vias} ;\n")
    output.extend(patched[via_start + 1:via_end])
    output.extend(new_vias)
    output.extend(patched[via_end:net_start + 1])
    for name in patched_order:
        output.extend(routed_nets[name] if name in routed_nets else patched_nets[name])
    output.extend(patched[net_end:])
    with open(args.output, "w") as file:
        file.writelines(output)
    print(f"def_splice: {len(routed_order)} nets and {added_vias} vias taken from {args.routed}")


if __name__ == "__main__":
    main()
