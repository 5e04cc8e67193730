#!/usr/bin/env python3
"""Insertion delay, skew and clock gate stages of core_clk and hclk at every corner, from the clock tree reports."""

import argparse
import re
import sys
from pathlib import Path

from design_files import ROOT, InputError, flow_settings

INSERTION_LIMIT_PS = 380.0
SKEW_LIMIT_PS = 60.0
GATE_STAGE_LIMIT_PS = 50.0
CLOCKS = ("core_clk", "hclk")
PERIOD_LINES = {"core_clk": re.compile(r"set core_period ([\d.]+)"), "hclk": re.compile(r"set fabric_period ([\d.]+)")}

LINES = {
    "corner": re.compile(r"corner (\w+)"),
    "libraries": re.compile(r"libraries (.+)"),
    "clock": re.compile(r"clock (\w+) period ([\d.eE+-]+)"),
    "parasitics": re.compile(r"parasitics (placement|extracted)"),
    "tree": re.compile(r"tree buffers (\d+) gates (\d+)"),
    "sinks": re.compile(r"sinks registers (\d+) memories (\d+) unreached (\d+)"),
    "arrival": re.compile(r"arrival (all|registers|memories) mean ([\d.eE+-]+) min ([\d.eE+-]+) max ([\d.eE+-]+)"),
    "gate": re.compile(r"gate stage max ([\d.eE+-]+) (\S+)"),
    "earliest": re.compile(r"earliest (\S+) ([\d.eE+-]+)"),
    "latest": re.compile(r"latest (\S+) ([\d.eE+-]+)"),
    "unreached": re.compile(r"unreached (\S+)"),
}


def read_report(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing report {path}")
    report = {"arrival": {}, "unreached": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key = line.split(" ", 1)[0]
        found = LINES[key].fullmatch(line) if key in LINES else None
        if not found:
            raise InputError(f"{path}:{number}: can't read '{line}'")
        if key == "arrival":
            report["arrival"][found.group(1)] = [float(value) for value in found.groups()[1:]]
        elif key == "unreached":
            report["unreached"].append(found.group(1))
        else:
            report[key] = found.groups()
    for key in ("corner", "libraries", "clock", "parasitics", "tree", "sinks", "gate", "earliest", "latest"):
        if key not in report:
            raise InputError(f"{path}: no '{key}' line")
    if set(report["arrival"]) != {"all", "registers", "memories"}:
        raise InputError(f"{path}: arrival lines missing")
    return report


def sdc_periods(path):
    """Periods in ps of both clocks, as the function-mode SDC sets them."""
    text = Path(path).read_text()
    periods = {}
    for clock, line in PERIOD_LINES.items():
        found = line.findall(text)
        if len(found) != 1:
            raise InputError(f"{path}: the period of {clock} is not set exactly once")
        periods[clock] = float(found[0])
    return periods


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="one report of the clock tree script per corner")
    args = parser.parse_args()

    failures = []
    try:
        corners = flow_settings(["TIMING_CORNERS"])["TIMING_CORNERS"].split()
        variables = {corner: f"{corner.upper()}_LIB_FILES" for corner in corners}
        settings = flow_settings(["FUNC_SDC"], optional=list(variables.values()))
        periods_ps = sdc_periods(ROOT / settings["FUNC_SDC"])
        reports = {}
        for path in args.reports:
            try:
                report = read_report(path)
            except InputError as error:
                failures.append(f"error: {error}")
                continue
            reports[(report["clock"][0], report["corner"][0])] = report
        if not {"ss", "ff"} <= set(corners):
            failures.append(f"the flow's TIMING_CORNERS ({' '.join(corners)}) lack the SS or the FF corner")
        for clock, corner in [(clock, corner) for clock in CLOCKS for corner in corners]:
            variable = variables[corner]
            tag = f"_{corner.upper()}_"
            libraries = settings.get(variable, "").split()
            label = corner if clock == "core_clk" else f"{corner} {clock}"
            if not libraries:
                failures.append(f"{label}: the flow's settings give no {variable}")
                continue
            report = reports.get((clock, corner))
            if report is None:
                failures.append(f"{label}: no report")
                continue
            read = set(report["libraries"][0].split())
            wanted = {Path(library).name for library in libraries}
            if not wanted <= read:
                failures.append(f"{label}: the report read other libraries than {variable}")
            if any(tag not in name for name in wanted):
                failures.append(f"{label}: {variable} holds libraries without {tag}")

            # The clock period tells the time unit of the report.
            period = float(report["clock"][1])
            period_ps = periods_ps[clock]
            scale = 1000.0 if abs(period * 1000.0 - period_ps) < 1.0 else 1.0
            if abs(period * scale - period_ps) > 0.1:
                failures.append(f"{label}: {clock} period {period} matches neither {period_ps / 1000.0:g} ns nor its ps")
            mean, low, high = [value * scale for value in report["arrival"]["all"]]
            skew = high - low
            registers, memories, unreached = (int(value) for value in report["sinks"])
            buffers, gates = (int(value) for value in report["tree"])
            estimate = " (placement estimate)" if report["parasitics"][0] == "placement" else ""
            print(f"{label}: {registers} registers and {memories} memories, {buffers} tree buffers, "
                  f"{gates} clock gates{estimate}")
            print(f"{label}: insertion delay mean {mean:.1f} ps, max {high:.1f} ps (at most {INSERTION_LIMIT_PS:.0f}), "
                  f"skew {skew:.1f} ps (at most {SKEW_LIMIT_PS:.0f}), latest {report['latest'][0]}")
            if gates:
                gate_stage = float(report["gate"][0]) * scale
                print(f"{label}: clock gate stage at most {gate_stage:.1f} ps (at most {GATE_STAGE_LIMIT_PS:.0f}), "
                      f"at {report['gate'][1]}")
                if gate_stage > GATE_STAGE_LIMIT_PS:
                    failures.append(f"{label}: clock gate stage {gate_stage:.1f} ps is above {GATE_STAGE_LIMIT_PS:.0f} ps")
            if buffers == 0:
                failures.append(f"{label}: no clock tree, {clock} reaches its sinks unbuffered")
            if unreached or registers == 0 or (clock == "core_clk" and memories == 0):
                failures.append(f"{label}: {unreached} sinks unreached, {registers} registers, {memories} memories")
            if max(mean, high) > INSERTION_LIMIT_PS:
                failures.append(f"{label}: insertion delay {high:.1f} ps is above {INSERTION_LIMIT_PS:.0f} ps")
            if skew > SKEW_LIMIT_PS:
                failures.append(f"{label}: skew {skew:.1f} ps is above {SKEW_LIMIT_PS:.0f} ps")
    except (InputError, OSError, ValueError, KeyError, StopIteration) as error:
        failures.append(f"error: {error}")

    for failure in failures:
        print(failure)
    print("CLOCK FAIL" if failures else "CLOCK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
