#!/usr/bin/env python3
"""Readback of the hand-off views: a wrapper around the block's abstract and timing model, the
comparison of its port slacks with the routed block's own, and the core period of the views."""

import argparse
import re
import sys
from pathlib import Path

# Port classes of the specification, in report order, with the clock of their budgets. Every
# port of a class that has a path in the block must have one in the model.
PORT_CLASSES = [
    ("pixel in", r"pix_left\[\d+\]|pix_right\[\d+\]|pix_valid", "core_clk"),
    ("frame_sync", r"frame_sync", "core_clk"),
    ("res_ready", r"res_ready", "core_clk"),
    ("AHB-Lite in", r"hresetn|hsel|haddr\[\d+\]|htrans\[\d+\]|hwrite|hsize\[\d+\]|hwdata\[\d+\]|hready", "hclk"),
    ("pix_ready", r"pix_ready", "core_clk"),
    ("results", r"res_(left|right)_(disp|class)\[\d+\]|res_sof|res_eol|res_valid", "core_clk"),
    ("AHB-Lite out and irq", r"hrdata\[\d+\]|hreadyout|hresp|irq", "hclk"),
]

# Ports outside the budgets. Their figures are printed, but not bounded.
OTHER_CLASSES = [
    ("scan", r"scan_in\[\d+\]|scan_out\[\d+\]|scan_en|test_mode", None),
    ("core_rst_n", r"core_rst_n", None),
]


def fail(message):
    print(f"READBACK FAIL: {message}")
    sys.exit(1)


def read_file(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing view or result {path}")
    return path.read_text()


def lef_pins(lef_text):
    """Signal pins of the abstract as {name: direction}."""
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", lef_text, re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        if not direction:
            fail(f"abstract pin {name} has no direction")
        pins[name] = direction.group(1).lower()
    if not pins:
        fail("the abstract has no signal pins")
    return pins


def bus_ranges(liberty_text):
    """{bus: (from, to)} from the model's bus types."""
    ranges = {}
    for name, body in re.findall(r'type \("?(\w+)"?\) \{(.*?)\}', liberty_text, re.S):
        first = re.search(r"bit_from : (\d+)", body)
        last = re.search(r"bit_to : (\d+)", body)
        if not first or not last:
            fail(f"can't read the range of bus type {name}")
        ranges[name] = (int(first.group(1)), int(last.group(1)))
    return ranges


def write_wrapper(args):
    pins = lef_pins(read_file(args.lef))
    ranges = bus_ranges(read_file(args.liberty))
    ports = {}
    for name, direction in pins.items():
        found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base = found.group(1) if found else name
        ports.setdefault(base, (direction, []))
        if found:
            ports[base][1].append(int(found.group(2)))
    lines = [f"// Written by scripts/handoff_readback.py from {Path(args.lef).name}",
             f"module {args.top} ({', '.join(sorted(ports))});"]
    for base in sorted(ports):
        direction, bits = ports[base]
        if bits:
            if base not in ranges:
                fail(f"bus {base} of the abstract has no type in the timing model")
            first, last = ranges[base]
            if sorted(bits) != list(range(min(first, last), max(first, last) + 1)):
                fail(f"bus {base}: the abstract's bits differ from the model's {first} to {last}")
            lines.append(f"  {direction} [{first}:{last}] {base};")
        else:
            lines.append(f"  {direction} {base};")
    connections = ",\n    ".join(f".{base}({base})" for base in sorted(ports))
    lines.append(f"  {args.block} u_block (\n    {connections});")
    lines.append("endmodule")
    Path(args.verilog).write_text("\n".join(lines) + "\n")


def read_latencies(path, corner):
    """{clock: (early, late)} of the reference pins at one corner."""
    latencies = {}
    for line in read_file(path).splitlines():
        words = line.split()
        if len(words) != 4:
            fail(f"can't read latency line '{line}'")
        if words[1] == corner:
            latencies[words[0]] = (float(words[2]), float(words[3]))
    if not latencies:
        fail(f"no latencies for corner {corner} in {path}")
    return latencies


def write_top_sdc(args):
    """The delivered SDC for the wrapper: each reference pin becomes a virtual clock whose source
    latency is that pin's arrival at this corner, and derates and inner objects are dropped."""
    latencies = read_latencies(args.latency, args.corner)
    lines = read_file(args.sdc).splitlines()
    output = [f"# Written by scripts/handoff_readback.py from {Path(args.sdc).name} for the {args.corner} model"]
    replaced = set()
    for line in lines:
        clock_line = re.match(r"\s*create_clock -name (\S+) -period (\S+)", line)
        reference = re.match(r"\s*set (\w+) \[list -clock (\S+) -reference_pin \[get_pins \{[^}]+\}\]\]\s*$", line)
        if clock_line:
            name, period = clock_line.groups()
            output.append(line)
            if name in latencies:
                early, late = latencies[name]
                output.append(f"create_clock -name {name}_mean -period {period}")
                output.append(f"set_clock_latency -source -early {early:.3f} [get_clocks {name}_mean]")
                output.append(f"set_clock_latency -source -late {late:.3f} [get_clocks {name}_mean]")
        elif reference:
            variable, clock = reference.groups()
            if clock not in latencies:
                fail(f"no latency of {clock}'s reference pin")
            output.append(f"set {variable} [list -clock {clock}_mean]")
            replaced.add(clock)
        elif line.lstrip().startswith("set_clock_uncertainty"):
            output.append(line)
            mapped = re.sub(r"\[get_clocks \{?([^}\]]+)\}?\]",
                            lambda found: "[get_clocks {" + " ".join(f"{name}_mean" for name in found.group(1).split()
                                                                     if name in latencies) + "}]", line)
            if mapped != line and "{}" not in mapped:
                output.append(mapped)
        elif line.lstrip().startswith("set_timing_derate"):
            continue
        elif re.search(r"get_pins|get_cells|get_lib_cells", line):
            continue
        else:
            output.append(line)
    if replaced != set(latencies):
        fail(f"reference pins of {sorted(set(latencies) - replaced)} not found in {args.sdc}")
    Path(args.output).write_text("\n".join(output) + "\n")


def read_slacks(path):
    """{(port, corner, side): slack or None}."""
    slacks = {}
    for line in read_file(path).splitlines():
        words = line.split()
        if len(words) != 4 or words[2] not in ("max", "min"):
            fail(f"can't read slack line '{line}' of {path}")
        slacks[tuple(words[:3])] = None if words[3] == "none" else float(words[3])
    return slacks


def compare_sdc(args):
    committed = read_slacks(args.committed)
    delivered = read_slacks(args.delivered)
    if set(committed) != set(delivered):
        fail(f"{args.delivered} and {args.committed} time different ports")
    differences = []
    for key, slack in sorted(committed.items()):
        other = delivered[key]
        if (slack is None) != (other is None) or (slack is not None and abs(slack - other) > args.bound):
            differences.append(f"{' '.join(key)}: committed {slack}, delivered {other}")
    for line in differences[:20]:
        print(f"  {line}")
    if differences:
        fail(f"{len(differences)} port slacks of {args.delivered} differ from the committed SDC's by more than {args.bound} ps")
    timed = sum(slack is not None for slack in committed.values())
    print(f"sdc {Path(args.delivered).name}: {timed} port slacks equal to the committed SDC's, within {args.bound} ps")


def port_class(port):
    for name, pattern, _ in PORT_CLASSES + OTHER_CLASSES:
        if re.fullmatch(pattern, port):
            return name
    return None


def compare_models(args):
    flat = read_slacks(args.flat)
    models = {}
    for path in args.model:
        models.update(read_slacks(path))
    corners = sorted({key[1] for key in models}, reverse=True)
    clocks = {name: clock for name, _, clock in PORT_CLASSES}
    bounded = list(clocks)
    # Flat timing credits the clock paths that a port's register shares with the reference pin
    # (reconvergence pessimism), which a model can't, so the model may be more pessimistic by up
    # to the reference pin's early to late spread. It may never be more optimistic than the bound.
    spread = {}
    for line in read_file(args.latency).splitlines():
        clock, corner, early, late = line.split()
        spread[(clock, corner)] = float(late) - float(early)
    faults = []
    rows = {}
    untimed = set()
    for key, slack in sorted(flat.items()):
        port, corner, side = key
        if corner not in corners:
            continue
        name = port_class(port)
        if name is None:
            faults.append(f"{port} is in no port class")
            continue
        if key not in models:
            faults.append(f"{port} is not a port of the wrapper at {corner}")
            continue
        model = models[key]
        if (slack is None) != (model is None) and name in bounded:
            faults.append(f"{port} {corner} {side}: can't be timed in the {'model' if model is None else 'flat block'}, "
                          f"only in the {'flat block' if model is None else 'model'}")
            continue
        if slack is None or model is None:
            untimed.add(port)
            continue
        row = rows.setdefault((name, corner, side), {"flat": slack, "model": model, "worst": 0.0, "port": port})
        row["flat"] = min(row["flat"], slack)
        row["model"] = min(row["model"], model)
        if abs(model - slack) > abs(row["worst"]):
            row["worst"] = model - slack
            row["port"] = port
    extra = set(models) - set(flat)
    if extra:
        faults.append(f"{len(extra)} port checks of the model are not in the flat results, such as {sorted(extra)[0]}")

    lines = ["class corner side flat_ps model_ps difference_ps at_port allowed_ps"]
    for name, _, _ in PORT_CLASSES + OTHER_CLASSES:
        for corner in corners:
            for side in ("max", "min"):
                row = rows.get((name, corner, side))
                if row is None:
                    if name in bounded:
                        faults.append(f"class {name}: no {side} check at {corner}")
                    continue
                label = name.replace(" ", "_")
                allowed = "-"
                if name in bounded:
                    if (clocks[name], corner) not in spread:
                        fail(f"no reference pin latency of {clocks[name]} at {corner}")
                    low = -(spread[(clocks[name], corner)] + args.bound)
                    allowed = f"{low:.1f}..+{args.bound:.1f}"
                    if not low <= row["worst"] <= args.bound:
                        faults.append(f"class {name} {corner} {side}: the model differs by {row['worst']:+.1f} ps at "
                                      f"{row['port']}, outside {allowed} ps")
                lines.append(f"{label} {corner} {'setup' if side == 'max' else 'hold'} {row['flat']:.1f} {row['model']:.1f} "
                             f"{row['worst']:+.1f} {row['port']} {allowed}")
    if untimed:
        lines.append(f"no path in the block or the model: {' '.join(sorted(untimed))}")
    report = "\n".join(lines) + "\n"
    Path(args.report).write_text(report)
    print(report, end="")
    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        fail(f"{len(faults)} faults, see above")
    print(f"READBACK PASS: every budgeted port of the model within its bound of the routed block at {', '.join(corners)}")


NUMBER = r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?"


def sdc_periods(path):
    """{clock: period} of an SDC's create_clock commands, with the numeric variables they use."""
    variables = {}
    periods = {}
    for number, line in enumerate(read_file(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "set" and len(words) >= 2:
            numeric = len(words) == 3 and re.fullmatch(NUMBER, words[2])
            variables[words[1]] = float(words[2]) if numeric else None
        elif words[0] == "create_clock":
            name, period = (words[words.index(flag) + 1] if flag in words[1:-1] else None for flag in ("-name", "-period"))
            if name is None or period is None:
                fail(f"{path}:{number}: can't read the name and period of '{line.strip()}'")
            if period.startswith("$"):
                period = variables.get(period[1:])
            elif re.fullmatch(NUMBER, period):
                period = float(period)
            else:
                period = None
            if period is None:
                fail(f"{path}:{number}: can't read the period of {name} in '{line.strip()}'")
            periods[name] = period
    return periods


def liberty_minimum_period(path, clock):
    """The largest minimum_period constraint on the clock pin of a timing model, in ps."""
    text = read_file(path)
    unit = re.search(r'time_unit : "1(ps|ns)"', text)
    if not unit:
        fail(f"{path}: no time unit of 1ps or 1ns")
    scale = 1000.0 if unit.group(1) == "ns" else 1.0
    start = re.search(r'\bpin\s*\(\s*"?' + re.escape(clock) + r'"?\s*\)\s*\{', text)
    if not start:
        fail(f"{path}: the model has no pin {clock}")
    depth = 0
    for index in range(start.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                break
    else:
        fail(f"{path}: pin {clock} has no end")
    body = text[start.end():index]
    values = []
    for group in re.split(r"\btiming\s*\(\s*\)", body)[1:]:
        if re.search(r"timing_type : minimum_period\b", group):
            found = re.findall(r'values\s*\(\s*"([^"]*)"', group)
            values += [float(value) for entry in found for value in entry.split(",")]
    if not values:
        fail(f"{path}: pin {clock} has no minimum_period")
    return max(values) * scale


def check_period(args):
    """The clock's period in each SDC equals the release's, and no timing model needs a longer one."""
    faults = []
    for path in args.sdc:
        periods = sdc_periods(path)
        if args.clock not in periods:
            faults.append(f"{Path(path).name}: no create_clock of {args.clock}")
        elif abs(periods[args.clock] - args.period) > args.tolerance:
            faults.append(f"{Path(path).name}: {args.clock} has a period of {periods[args.clock]:g} ps, "
                          f"not {args.period:g} ps")
        else:
            print(f"period {Path(path).name}: {args.clock} at {periods[args.clock]:g} ps")
    # A model keeps no period of its own. Its minimum_period is the period less the worst setup
    # slack of the clock's paths inside the block, which tells whether the block fits the
    # release's period but not at which period the model was written.
    for path in args.liberty:
        minimum = liberty_minimum_period(path, args.clock)
        if minimum > args.period + args.tolerance:
            faults.append(f"{Path(path).name}: the model's minimum period of {args.clock} is {minimum:.1f} ps, "
                          f"longer than {args.period:g} ps")
        else:
            print(f"period {Path(path).name}: {args.clock} may run at {minimum:.1f} ps, within {args.period:g} ps")
    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        fail(f"the views are not at a {args.clock} period of {args.period:g} ps ({args.period / 1000:g} ns), "
             f"{len(faults)} faults")
    print(f"READBACK PASS: {args.clock} at {args.period:g} ps ({args.period / 1000:g} ns) in "
          f"{len(args.sdc)} SDCs and {len(args.liberty)} models")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="top netlist with the block as a macro")
    wrapper.add_argument("--lef", required=True)
    wrapper.add_argument("--liberty", required=True)
    wrapper.add_argument("--block", default="stereo_occ")
    wrapper.add_argument("--top", default="stereo_occ_wrapper")
    wrapper.add_argument("--verilog", required=True)
    top = commands.add_parser("top-sdc", help="the delivered SDC for the wrapper at one corner")
    top.add_argument("--sdc", required=True)
    top.add_argument("--latency", required=True)
    top.add_argument("--corner", required=True)
    top.add_argument("--output", required=True)
    sdc = commands.add_parser("sdc", help="port slacks of the delivered against the committed SDC")
    sdc.add_argument("--committed", required=True)
    sdc.add_argument("--delivered", required=True)
    sdc.add_argument("--bound", type=float, default=0.001)
    models = commands.add_parser("models", help="port slacks of the models against the flat block")
    models.add_argument("--flat", required=True)
    models.add_argument("--model", action="append", required=True)
    models.add_argument("--bound", type=float, required=True)
    models.add_argument("--latency", required=True)
    models.add_argument("--report", required=True)
    period = commands.add_parser("period", help="the clock's period in the SDCs and timing models")
    period.add_argument("--clock", required=True)
    period.add_argument("--period", type=float, required=True, help="ps")
    period.add_argument("--sdc", action="append", required=True)
    period.add_argument("--liberty", action="append", required=True)
    period.add_argument("--tolerance", type=float, default=0.001, help="ps")
    args = parser.parse_args()
    {"wrapper": write_wrapper, "top-sdc": write_top_sdc, "sdc": compare_sdc, "models": compare_models,
     "period": check_period}[args.command](args)


if __name__ == "__main__":
    main()
