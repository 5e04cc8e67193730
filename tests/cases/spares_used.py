#!/usr/bin/env python3
"""A copy of a release 1.2 layout (DEF) or netlist (Verilog) whose spare cells are used as an ECO's
table assigns them, for the checks of release 1.3, with or without one fault."""

import argparse
import itertools
import sys
from pathlib import Path

from spares_faults import edit_def, edit_verilog, read, verilog_token
from design_files import InputError, flow_settings, read_assignment, spare_group, trace_chains, SPARE_TIE_PIN

GATE_OUTPUT = "Y"


def wiring(netlist, entries, after, settings, fault):
    """The net of every pin that the copy changes. The used flops join the chain of the flop after,
    in the table's order, with its clock and scan enable. A gate takes the previous gate's output on
    its first input and the D nets of that chain's flops on the others, but a NOR keeps its last
    input tied, and a flop takes the previous gate's output on D."""
    scan_flop = settings["SCAN_FLOP"]
    chains = trace_chains(netlist, scan_flop, int(settings["SCAN_CORE_CHAINS"]) + 1)
    chain = next((chain for chain in chains if after in chain.flops), None)
    if chain is None:
        raise InputError(f"{after} is on no chain")
    index = chain.flops.index(after)
    stitch = netlist.pins[after].get("QN")
    following = chain.flops[index + 1] if index + 1 < len(chain.flops) else None
    if following is None or netlist.pins[following].get("SI") != stitch:
        raise InputError(f"{after} does not drive the next flop's SI directly")
    sources = itertools.cycle([netlist.pins[flop]["D"] for flop in chain.flops[index:] if "D" in netlist.pins[flop]])

    nets = {}
    flops = []
    previous = None
    for entry in entries:
        master = netlist.masters.get(entry.spare)
        parts = spare_group(entry.spare)
        if master is None or parts is None:
            raise InputError(f"no spare cell {entry.spare}")
        tie_net = netlist.pins.get(f"{parts[0]}_tie", {}).get(SPARE_TIE_PIN)
        if master == scan_flop:
            flops.append(entry.spare)
            nets[(entry.spare, "D")] = previous or next(sources)
            nets[(entry.spare, "CLK")] = netlist.pins[after]["CLK"]
            nets[(entry.spare, "SE")] = netlist.pins[after]["SE"]
            continue
        tied = [pin for pin, net in netlist.pins[entry.spare].items() if net == tie_net]
        for position, pin in enumerate(tied):
            if position == 0 and previous:
                nets[(entry.spare, pin)] = previous
            elif not (master.startswith("NOR") and position == len(tied) - 1):
                nets[(entry.spare, pin)] = next(sources)
        previous = f"{entry.spare}_y"
        nets[(entry.spare, GATE_OUTPUT)] = previous
    if not flops:
        raise InputError("the table uses no spare flop")

    stitched = flops[:-1] if fault == "unchained" else flops
    for flop in stitched:
        nets[(flop, "SI")] = stitch
        stitch = f"{flop}_qn"
        nets[(flop, "QN")] = stitch
    nets[(following, "SI")] = stitch

    # Faults on the last used flop
    if fault == "unchained":
        nets[(flops[-1], "SI")] = next(sources)
    elif fault == "tied":
        del nets[(flops[-1], "CLK")]
    return nets, flops, chain.index


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="assignment table (cell,type,spare,distance_a_um,distance_b_um)")
    parser.add_argument("layout", help="DEF or Verilog netlist of release 1.2")
    parser.add_argument("output")
    parser.add_argument("--after", required=True, metavar="FLOP", help="the chain flop that the used flops follow")
    parser.add_argument("--fault", choices=["tied", "unchained"],
                        help="leave the last used flop's CLK on its tie net, or that flop off the chain")
    args = parser.parse_args()

    try:
        settings = flow_settings(["SCAN_FLOP", "SCAN_CORE_CHAINS"])
        entries = read_assignment(args.table)
        netlist, kind = read(args.layout)
        nets, flops, chain = wiring(netlist, entries, args.after, settings, args.fault)
        added = sorted({net for net in nets.values() if net not in netlist.nets})
        text = Path(args.layout).read_text()
        if kind == "def":
            removed, moved, new = {}, {}, {}
            for (instance, pin), net in nets.items():
                old = netlist.pins[instance].get(pin)
                if old == net:
                    continue
                if old is not None:
                    removed.setdefault(old, []).append((instance, pin))
                (new if net in added else moved).setdefault(net, []).append((instance, pin))
            text = edit_def(text, removed, moved, new_nets=new)
        else:
            for (instance, pin), net in nets.items():
                text = edit_verilog(text, instance, pin, net, add=True)
            wires = "".join(f" wire {verilog_token(net)};\n" for net in added)
            if "\n wire " not in text:
                raise InputError(f"{args.layout} declares no wire")
            text = text.replace("\n wire ", "\n" + wires + " wire ", 1)
        Path(args.output).write_text(text)
    except (InputError, OSError) as error:
        print(f"error: {error}")
        return 1
    print(f"{args.output}: {len(entries)} spare cells used, flops {' '.join(flops)} after {args.after} on chain "
          f"{chain}, {len(nets)} pins connected, {len(added)} nets added"
          + (f", fault {args.fault}" if args.fault else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
