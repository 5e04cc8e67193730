#!/usr/bin/env python3
"""Scan shift testbench for the stitched netlist, and the verdict on its simulation log."""

import argparse
import json
import random
import re
import sys
from pathlib import Path

from design_files import InputError, Netlist, flow_settings, read_assignment, sequential_cells, spare_flops, \
    trace_chains, used_spare_flops

SHIFT_PERIOD_NS = 5.0
CLOCKS = ("core_clk", "hclk")
HELD_HIGH = ("scan_en", "test_mode", "core_rst_n", "hresetn")
# Bits compared at the output of the longest chain, after it has filled
COMPARED_BITS = 100
SEED = 17


def declaration(kind, name, bus):
    width = "" if bus[1] is None else f"[{bus[1]}:{bus[2]}] "
    return f"  {kind} {width}{name};"


def testbench(netlist, chains, cycles, source):
    lines = [f"// Written by scripts/scan_shift.py for {source}", "", "`timescale 1ns/1ps", "",
             "module scan_shift_tb;", ""]
    names = sorted(netlist.buses)
    for name in names:
        bus = netlist.buses[name]
        lines.append(declaration("logic" if bus[0] == "input" else "wire", name, bus))
    lines += ["", f"  {netlist.module} dut (", ",\n".join(f"    .{name}({name})" for name in names), "  );", ""]

    half = SHIFT_PERIOD_NS / 2
    lines += [f"  always #{half} {clock} = ~{clock};" for clock in CLOCKS]
    lines.append("")

    count = len(chains)
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("  int length [CHAINS] = '{" + ", ".join(str(len(chain.flops)) for chain in chains) + "};")
    lines.append("  bit inverted [CHAINS] = '{" + ", ".join(str(int(chain.inverted)) for chain in chains) + "};")
    lines.append("  logic [CYCLES-1:0] pattern [CHAINS];")
    lines.append("  int compared [CHAINS];")
    lines.append("  int mismatches [CHAINS];")
    lines.append("  int unknown [CHAINS];")
    lines.append("")

    # Patterns
    generator = random.Random(SEED)
    lines.append("  initial begin")
    for chain in chains:
        bits = generator.getrandbits(cycles)
        lines.append(f"    pattern[{chain.index}] = {cycles}'h{bits:x};")

    # Shift
    inputs = [name for name in names if netlist.buses[name][0] == "input"]
    for name in inputs:
        value = "1'b1" if name in HELD_HIGH else "'0"
        if name in CLOCKS:
            value = "1'b0"
        if name != "scan_in":
            lines.append(f"    {name} = {value};")
    lines += [
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];",
        "      @(posedge core_clk);",
        "      #1;",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        automatic int position = cycle - length[chain] + 1;",
        "        if (position >= 0) begin",
        "          automatic logic expected = pattern[chain][position] ^ inverted[chain];",
        "          compared[chain]++;",
        "          if ($isunknown(scan_out[chain])) unknown[chain]++;",
        "          else if (scan_out[chain] !== expected) begin",
        "            if (mismatches[chain] < 3)",
        "              $display(\"chain %0d cycle %0d: scan_out %b, expected %b\", chain, cycle, scan_out[chain], expected);",
        "            mismatches[chain]++;",
        "          end",
        "        end",
        "      end",
        "    end",
        "",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      $display(\"chain %0d: %0d flops, %0d bits compared, %0d mismatches, %0d unknown\",",
        "               chain, length[chain], compared[chain], mismatches[chain], unknown[chain]);",
        "    if (mismatches.sum() + unknown.sum() == 0) $display(\"SHIFT BENCH PASS\");",
        "    else $error(\"SHIFT BENCH FAIL\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def polarity(inverted):
    return "inverting" if inverted else "non-inverting"


def generate(args):
    settings = flow_settings(["SCAN_FLOP", "SCAN_CORE_CHAINS"])
    netlist = Netlist.from_verilog(args.netlist)
    for name in (*CLOCKS, *HELD_HIGH, "scan_in", "scan_out"):
        if name not in netlist.buses:
            raise InputError(f"{args.netlist} has no port {name}")
    count = int(settings["SCAN_CORE_CHAINS"]) + 1
    chains = trace_chains(netlist, settings["SCAN_FLOP"], count)
    broken = [f"chain {chain.index} {chain.error}" for chain in chains if chain.error]
    broken += [f"chain {chain.index} ends on {chain.end}" for chain in chains
               if not chain.error and chain.end != f"scan_out[{chain.index}]"]

    # Only the scan flop can be on a chain, so a flop or latch of any other master or flavour is off them
    others = sequential_cells(netlist, (settings["SCAN_FLOP"],))
    broken += [f"sequential cell {name} ({master}) is on no chain" for name, master in others[:6]]
    if len(others) > 6:
        broken.append(f"and {len(others) - 6} more sequential cells on no chain")
    if broken:
        raise InputError("; ".join(broken))

    # Spare flops stay off the chains with every input tied; those that an ECO uses are chain flops
    used, faults = used_spare_flops(netlist, settings["SCAN_FLOP"], read_assignment(args.used) if args.used else [])
    spares, spare_faults = spare_flops(netlist, settings["SCAN_FLOP"], used)
    faults += spare_faults
    chained = {flop for chain in chains for flop in chain.flops}
    faults += [f"spare flop {flop} is on a chain" for flop in spares if flop in chained]
    faults += [f"used spare flop {flop} is on no chain" for flop in used if flop not in chained]
    expected = args.spare_groups - len(used)
    if len(spares) != expected:
        if args.used:
            faults.append(f"{len(spares)} unused spare flops, {expected} expected "
                          f"(one for each of {args.spare_groups} groups, less {len(used)} used)")
        else:
            faults.append(f"{len(spares)} spare flops, {args.spare_groups} expected (one for each group)")

    released = {name for name, master in netlist.masters.items() if master == settings["SCAN_FLOP"]} - set(spares)
    loose = sorted(released - chained - set(used))
    if loose:
        faults.append(f"{len(loose)} of {len(released)} scan flops are on no chain, such as {', '.join(loose[:3])}")
    if faults:
        raise InputError("; ".join(faults[:6]) + (f"; and {len(faults) - 6} more" if len(faults) > 6 else ""))
    if args.used:
        print(f"{args.netlist}: {len(spares)} unused spare flops ({expected} expected), off the chains and tied; "
              f"{len(used)} used")
        for chain in chains:
            positions = [f"{flop} at {position}" for position, flop in enumerate(chain.flops, 1) if flop in used]
            if positions:
                print(f"chain {chain.index}: {len(chain.flops)} flops, {polarity(chain.inverted)}, "
                      f"used spare flops {', '.join(positions)}")
    else:
        print(f"{args.netlist}: {len(spares)} spare flops ({args.spare_groups} expected), off the chains and tied")

    cycles = max(len(chain.flops) for chain in chains) + COMPARED_BITS - 1
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    (output / "scan_shift_tb.sv").write_text(testbench(netlist, chains, cycles, args.netlist))
    summary = [{"chain": chain.index, "flops": len(chain.flops), "inverted": chain.inverted,
                "compared": cycles - len(chain.flops) + 1} for chain in chains]
    (output / "chains.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"{args.netlist}: {len(chains)} chains, {len(chained)} flops, {cycles} shift cycles at {SHIFT_PERIOD_NS} ns")
    print(f"wrote {output / 'scan_shift_tb.sv'}")


def check(args):
    summary = json.loads((Path(args.output) / "chains.json").read_text())
    log = Path(args.log)
    if not log.is_file():
        raise InputError(f"missing simulation log {log}")
    text = log.read_text(errors="replace")
    pattern = re.compile(r"^chain (\d+): (\d+) flops, (\d+) bits compared, (\d+) mismatches, (\d+) unknown$", re.M)
    results = {int(found.group(1)): [int(number) for number in found.groups()[1:]] for found in pattern.finditer(text)}
    failures = []
    for entry in summary:
        result = results.get(entry["chain"])
        if result is None:
            failures.append(f"chain {entry['chain']}: no result in the log")
            continue
        flops, compared, mismatches, unknown = result
        print(f"chain {entry['chain']}: {flops} flops, {polarity(entry['inverted'])}, {compared} bits compared, "
              f"{mismatches} mismatches, {unknown} unknown")
        if flops != entry["flops"] or compared != entry["compared"] or mismatches or unknown:
            failures.append(f"chain {entry['chain']}: {mismatches} mismatches and {unknown} unknown in {compared} bits")
    lines = text.splitlines()
    if "SHIFT BENCH PASS" not in lines:
        failures.append("the testbench did not pass")
    if "simulator exit 0" not in lines:
        failures.append("the simulator did not exit 0")
    for failure in failures:
        print(failure)
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("generate", help="write the testbench for a stitched netlist")
    make.add_argument("netlist")
    make.add_argument("output", help="folder for the testbench")
    make.add_argument("--spare-groups", type=int, default=0, metavar="N",
                      help="spare groups in the layout, each with one flop off the chains")
    make.add_argument("--used", metavar="CSV",
                      help="an ECO's table of the spare cells it uses (cell,type,spare,distance_a_um,distance_b_um), "
                           "whose flops are chain flops")
    verdict = commands.add_parser("check", help="judge the simulation log")
    verdict.add_argument("output", help="folder of the testbench")
    verdict.add_argument("log")
    args = parser.parse_args()

    try:
        if args.command == "generate":
            generate(args)
            return 0
        failures = check(args)
    except (InputError, OSError, ValueError) as error:
        print(f"error: {error}")
        print("SCAN SHIFT FAIL")
        return 1
    print("SCAN SHIFT FAIL" if failures else "SCAN SHIFT PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
