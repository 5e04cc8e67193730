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


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, type=Path)
parser.add_argument("--stages", required=True, type=Path)
parser.add_argument("--folder", required=True, type=Path)
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--scan", action="store_true", help="the netlist has stitched chains")
parser.add_argument("--wall", type=int, default=1800)
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

inputs = arguments.folder / "in"
if arguments.scan:
    strip_scan_outputs(arguments.netlist, inputs / "net.v")
else:
    shutil.copyfile(arguments.netlist, inputs / "net.v")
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
