"""Writes the equivalence job for eqcheck: the RTL reference against one netlist."""

import argparse
import re
import shutil
from pathlib import Path


def strip_scan_outputs(source, target):
    # The chains exist only in the netlist, so scan_out leaves both sides: the port becomes a wire.
    text = source.read_text()
    text, header = re.subn(r",\s*scan_out\s*\)", ")", text, count=1)
    if header != 1:
        text, header = re.subn(r"\bscan_out\s*,", "", text, count=1)
    text, declared = re.subn(r"^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, count=1,
                             flags=re.M)
    if header != 1 or declared != 1:
        raise SystemExit(f"{source}: scan_out is not a port of the top module")
    target.write_text(text)


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^)\s]+)\s*\)")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")


def merge_gate_copies(text):
    """Joins each copy of a clock gate back to its original, once their inputs are proved the same.

    A copy and its original must see the same clock, enable and test enable, up to buffers: each
    input is followed back through buffers and inverters to the net that drives the first of
    them, and must arrive there with the same polarity. The
    copy's instance and its output wire then go, and its loads hang on the original's output."""
    instances = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name.strip()] = (cell, pins, match.span())
        if BUFFER.match(cell) and "A" in pins and "Y" in pins:
            driver[pins["Y"]] = (pins["A"], 0)
        elif INVERTER.match(cell) and "A" in pins and "Y" in pins:
            driver[pins["Y"]] = (pins["A"], 1)

    def root(net):
        inverted = 0
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            net, inverts = driver[net]
            inverted ^= inverts
        return net, inverted

    copies = {name: entry for name, entry in instances.items()
              if entry[0].startswith("ICG") and re.search(r"_copy_\d+$", name)}
    removals = []
    renames = {}
    for name, (cell, pins, span) in copies.items():
        original = re.sub(r"_copy_\d+$", "", name)
        if original not in instances or instances[original][0] != cell:
            raise SystemExit(f"{name}: no original clock gate {original}")
        original_pins = instances[original][1]
        for pin in ("CLK", "ENA", "SE"):
            copy_root, copy_inverted = root(pins[pin])
            original_root, original_inverted = root(original_pins[pin])
            if (copy_root, copy_inverted) != (original_root, original_inverted):
                raise SystemExit(f"{name}: {pin} is {'inverted ' * copy_inverted}{copy_root}, "
                                 f"the original's is {'inverted ' * original_inverted}{original_root}")
        removals.append(span)
        renames[pins["GCLK"]] = original_pins["GCLK"]
    for start, end in sorted(removals, reverse=True):
        text = text[:start] + text[end:]
    for copy_net, original_net in renames.items():
        text, declared = re.subn(rf"^\s*wire {re.escape(copy_net)};\n", "", text, flags=re.M)
        if declared != 1:
            raise SystemExit(f"{copy_net}: not declared once as a wire")
        text = re.sub(rf"\(\s*{re.escape(copy_net)}\s*\)", f"({original_net})", text)
    print(f"clock gate copies joined to their originals: {len(copies)}")
    return text


def rename_instances(text, pairs):
    """Renames instances, so that the checker pairs a spare flop with the register it stands for."""
    for pair in pairs:
        old, _, new = pair.partition("=")
        if not old or not new:
            raise SystemExit(f"--rename {pair}: give INSTANCE=REGISTER")
        escaped = new if re.fullmatch(r"[A-Za-z_]\w*", new) else f"\\{new} "
        text, count = re.subn(rf"^(\s*\w+\s+){re.escape(old)}(\s*\()", lambda match: match.group(1) + escaped + match.group(2),
                              text, flags=re.M)
        if count != 1:
            raise SystemExit(f"{old}: stands {count} times as an instance, not once")
        print(f"renamed {old} to {new}")
    return text


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, type=Path)
parser.add_argument("--stages", required=True, type=Path)
parser.add_argument("--folder", required=True, type=Path)
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--scan", action="store_true", help="the netlist has stitched chains")
parser.add_argument("--cloned-gates", action="store_true",
                    help="join the copies of clock gates that the clock tree stage made to their originals first")
parser.add_argument("--rename-file", type=Path, metavar="FILE",
                    help="lines of INSTANCE=REGISTER: a spare flop that stands for a register takes its name in the copy")
parser.add_argument("--wall", type=int, default=1800)
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

inputs = arguments.folder / "in"
if arguments.scan:
    strip_scan_outputs(arguments.netlist, inputs / "net.v")
else:
    shutil.copyfile(arguments.netlist, inputs / "net.v")
if arguments.cloned_gates:
    netlist = inputs / "net.v"
    netlist.write_text(merge_gate_copies(netlist.read_text()))
if arguments.rename_file:
    pairs = arguments.rename_file.read_text().split()
    if not pairs:
        raise SystemExit(f"{arguments.rename_file} names no instance")
    netlist = inputs / "net.v"
    netlist.write_text(rename_instances(netlist.read_text(), pairs))
shutil.copytree(arguments.stages, inputs / "st", dirs_exist_ok=True)

libraries = ", ".join(f"'{path}'" for path in arguments.lib)
job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'stereo_occ'
verilog_design2_top: 'stereo_occ'
liberty_files: [{libraries}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'hclk']
control_rule: off
constants: {{scan_en: 0, test_mode: 0}}
hints: ['in/st']
budget_wall_s: {arguments.wall}
threads: {arguments.threads}
report_json: 'report.json'
log_file: 'eqcheck.log'
"""

(arguments.folder / "job.yaml").write_text(job)
