#!/usr/bin/env python3
"""Scan chains of two stitched netlists: the same flops in the same order, length and polarity."""

import argparse
import sys

from design_files import InputError, Netlist, flow_settings, trace_chains


def chains_of(path, scan_flop, count):
    chains = trace_chains(Netlist.from_verilog(path), scan_flop, count)
    broken = [f"chain {chain.index} {chain.error}" for chain in chains if chain.error]
    if broken:
        raise InputError(f"{path}: " + "; ".join(broken))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("other")
    args = parser.parse_args()

    settings = flow_settings(["SCAN_FLOP", "SCAN_CORE_CHAINS"])
    count = int(settings["SCAN_CORE_CHAINS"]) + 1
    try:
        reference = chains_of(args.reference, settings["SCAN_FLOP"], count)
        other = chains_of(args.other, settings["SCAN_FLOP"], count)
    except InputError as error:
        sys.exit(f"chains: {error}")

    faults = 0
    print(f"{'chain':>5} {'flops':>6} {'inverted':>8}")
    for first, second in zip(reference, other):
        polarity = "yes" if first.inverted else "no"
        print(f"{first.index:>5} {len(first.flops):>6} {polarity:>8}")
        if first.flops != second.flops:
            at = next((i for i, (a, b) in enumerate(zip(first.flops, second.flops)) if a != b),
                      min(len(first.flops), len(second.flops)))
            print(f"chain {first.index} differs at position {at}: {len(first.flops)} flops in {args.reference}, "
                  f"{len(second.flops)} in {args.other}")
            faults += 1
        elif first.inverted != second.inverted or first.end != second.end:
            print(f"chain {first.index} ends differently: {first.end} inverted {first.inverted} against "
                  f"{second.end} inverted {second.inverted}")
            faults += 1
    if faults:
        sys.exit(f"chains: {faults} of {count} chains differ")
    print(f"chains: all {count} chains equal in {args.reference} and {args.other}")


if __name__ == "__main__":
    main()
