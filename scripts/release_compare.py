#!/usr/bin/env python3
"""One release against the next, for one revision, as an RST table of clock, port, sign-off and cell figures."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

from check_clock import read_report
from design_files import ROOT, Def, InputError, flow_settings, read_lefs, SPARE_PREFIX

NUMBER = r"-?[\d.]+(?:[eE][+-]?\d+)?"
FLOW_ARRIVAL = re.compile(rf"(\w+) (\w+) (registers|memories) (\d+) late arrival "
                          rf"(?:mean ({NUMBER}) min ({NUMBER}) max ({NUMBER}) skew ({NUMBER})|none) unclocked (\d+)")
FLOW_ALL = re.compile(rf"(\w+) (\w+) all late arrival mean ({NUMBER}) min ({NUMBER}) max ({NUMBER}) skew ({NUMBER})")
FLOW_GATE = re.compile(rf"(\w+) (\w+) clock gate stage at most ({NUMBER}) \((\S+)\)")
PORT_HEADER = re.compile(r"class\s+registers\s+setup SS\s+hold FF\s+SS min\.\.max\s+FF min\.\.max\s+pin \(um\)")
PORT_ROW = re.compile(rf"(\w+)\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}\.\.{NUMBER}\s+{NUMBER}\.\.{NUMBER}\s+{NUMBER}")
SUMMARY_LINE = re.compile(rf"(\w+) ({NUMBER})")
SLACK_ITEM = re.compile(r"(setup|output_setup|hold|output_hold)/(\w+)/(\w+)")
SLACK_TEXT = re.compile(rf"({NUMBER}) ns \(")
IR_TEXT = re.compile(rf"({NUMBER}) % \(at most {NUMBER}\), ({NUMBER}) mV at ")
CLOCK_VERDICT = re.compile(r"CLOCK (PASS|FAIL)")
LEAKAGE_TEXT = re.compile(rf"leakage ({NUMBER}) mW")
CORNERS = ("ss", "ff")
SIGNOFF_FIGURES = [
    ("setup_slack_ns", "sign-off worst setup slack (ps)", 1000.0, 1),
    ("hold_slack_ns", "sign-off worst hold slack (ps)", 1000.0, 1),
    ("power_mw", "power (mW)", 1.0, 1),
    ("placed_cells", "placed cells", 1.0, 0),
    ("cell_area_um2", "cell area (um2)", 1.0, 1),
]
FROZEN_FIGURES = ["cells_added", "cells_removed", "cells_moved", "cells_resized", "nets_rerouted"]
# Kept items of the frozen check, each reported as its number of changes
FROZEN_KEPT = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Kept by some releases only
FROZEN_KEPT_OPTIONAL = ["logic", "base_layers"]
KEPT_TEXT = re.compile(r"(\d+) changes?")


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing file {path}")
    return path.read_text()


# Readers, one for each kind of report

def check_clock_figures(folder):
    """core_clk at SS and FF from the clock tree check's reports, with the check's verdict."""
    folder = Path(folder)
    figures = {}
    period_ns = next(clock["period_ns"] for clock in json.loads((ROOT / "design.json").read_text())["clocks"]
                     if clock["port"] == "core_clk")
    for corner in CORNERS:
        report = read_report(folder / f"{corner}.rpt")
        if report["corner"][0] != corner:
            raise InputError(f"{folder / f'{corner}.rpt'}: corner {report['corner'][0]}, not {corner}")
        if report["clock"][0] != "core_clk":
            raise InputError(f"{folder / f'{corner}.rpt'}: clock {report['clock'][0]}, not core_clk")
        if report["parasitics"][0] != "extracted":
            raise InputError(f"{folder / f'{corner}.rpt'}: parasitics {report['parasitics'][0]}, not extracted")

        # The period tells whether the report is in ns or ps.
        period = float(report["clock"][1])
        scale = 1000.0 if abs(period - period_ns) < 1e-3 else 1.0
        if abs(period * scale - period_ns * 1000.0) > 0.1:
            raise InputError(f"{folder / f'{corner}.rpt'}: core_clk period {period} is neither {period_ns} ns nor its ps")
        mean, low, high = (value * scale for value in report["arrival"]["all"])
        figures[corner] = {"mean": mean, "max": high, "skew": high - low}
    log = read_text(folder / "verdict.txt")
    verdicts = [found.group(1) for found in map(CLOCK_VERDICT.fullmatch, log.splitlines()) if found]
    if not verdicts:
        raise InputError(f"{folder / 'verdict.txt'}: no CLOCK PASS or CLOCK FAIL line")
    figures["verdict"] = verdicts[-1]
    return figures


def flow_clock_figures(path):
    """Every clock at every corner from the flow's clock_tree.rpt."""
    figures = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        found = FLOW_ALL.fullmatch(line)
        if found:
            mean, low, high, skew = (float(value) for value in found.groups()[2:])
            figures[(found.group(1), found.group(2))] = {"mean": mean, "max": high, "skew": skew}
        elif not (FLOW_ARRIVAL.fullmatch(line) or FLOW_GATE.fullmatch(line)):
            raise InputError(f"{path}:{number}: can't read '{line}'")
    return figures


def port_figures(path):
    """Registers, setup slack at SS and hold slack at FF of each port class."""
    lines = read_text(path).splitlines()
    if not lines or not lines[0].startswith("Port classes, function mode."):
        raise InputError(f"{path}: not a port class report")
    start = next((index for index, line in enumerate(lines) if PORT_HEADER.fullmatch(line.strip())), None)
    if start is None:
        raise InputError(f"{path}: no table of port classes")
    classes = {}
    for number, line in enumerate(lines[start + 1:], start + 2):
        if not line.strip():
            break
        found = PORT_ROW.fullmatch(line.strip())
        if not found:
            raise InputError(f"{path}:{number}: can't read '{line}'")
        classes[found.group(1)] = {"registers": int(found.group(2)), "setup": float(found.group(3)),
                                   "hold": float(found.group(4))}
    if not classes:
        raise InputError(f"{path}: the table of port classes is empty")
    return classes


def summary_figures(path):
    figures = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        found = SUMMARY_LINE.fullmatch(line.strip())
        if not found:
            raise InputError(f"{path}:{number}: can't read '{line}'")
        figures[found.group(1)] = float(found.group(2))
    if "cells" not in figures:
        raise InputError(f"{path}: no cells line")
    return figures


def signoff_check(report, path, name):
    check = report.get("checks", {}).get(name)
    if name in report.get("not_run", []) or check is None:
        raise InputError(f"{path}: no {name} check")
    return check


def signoff_figures(path):
    """Worst slacks by mode and corner, the main figures and IR drop by supply net of a sign-off run."""
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}") from error
    figures = {"name": report.get("name", "?"), "verdict": report.get("verdict", "?")}

    # Slack items, setup with output setup and hold with output hold
    slack = signoff_check(report, path, "slack")
    worst = {}
    for item in slack.get("items", []):
        found = SLACK_ITEM.fullmatch(item.get("name", ""))
        if not found:
            continue
        text = SLACK_TEXT.match(item.get("text", ""))
        if not text:
            raise InputError(f"{path}: slack item {item['name']} can't be read: '{item.get('text', '')}'")
        kind = found.group(1).replace("output_", "")
        key = (kind, found.group(2), found.group(3))
        worst[key] = min(worst.get(key, float("inf")), float(text.group(1)) * 1000.0)
    if not worst:
        raise InputError(f"{path}: the slack check has no setup or hold items")
    scenes = {key[1:] for key in worst}
    for mode, corner in sorted(scenes):
        for kind in ("setup", "hold"):
            if (kind, mode, corner) not in worst:
                raise InputError(f"{path}: no {kind} item for mode {mode} at {corner}")
    figures["slack"] = worst

    # Main figures
    main = report.get("figures", {})
    for name, _, scale, _ in SIGNOFF_FIGURES:
        if not isinstance(main.get(name), (int, float)):
            raise InputError(f"{path}: no figure {name}")
        figures[name] = main[name] * scale

    # IR drop by supply net
    drops = {}
    for item in signoff_check(report, path, "ir").get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        found = IR_TEXT.match(item.get("text", ""))
        if not found:
            raise InputError(f"{path}: ir item {item['name']} can't be read: '{item.get('text', '')}'")
        drops[item["name"].split("/", 1)[1]] = (float(found.group(1)), float(found.group(2)))
    if not drops:
        raise InputError(f"{path}: the ir check has no drop items")
    figures["ir"] = drops
    for name in ("core_area_um2", "utilisation_pct"):
        if not isinstance(main.get(name), (int, float)):
            raise InputError(f"{path}: no figure {name}")
        figures[name] = main[name]
    leakage = leakage_mw(signoff_check(report, path, "power"))
    if leakage is not None:
        figures["leakage_mw"] = leakage

    frozen = signoff_check(report, path, "frozen")
    if frozen.get("status") == "n/a":
        figures["frozen"] = "; ".join(frozen.get("notes", [])) or "n/a"
    else:
        values = {}
        for name in FROZEN_FIGURES:
            value = frozen.get("figures", {}).get(name, {}).get("value")
            if not isinstance(value, (int, float)):
                raise InputError(f"{path}: the frozen check has no figure {name}")
            values[name] = value
        items = {item.get("name"): item for item in frozen.get("items", [])}
        for name in FROZEN_KEPT + FROZEN_KEPT_OPTIONAL:
            if name not in items:
                continue
            found = KEPT_TEXT.match(items[name].get("text", ""))
            if not found:
                raise InputError(f"{path}: frozen item {name} can't be read: '{items[name].get('text', '')}'")
            values[f"kept {name}"] = int(found.group(1))
        figures["frozen"] = values
    return figures


def leakage_mw(check):
    """The leakage part of the power check, where its items or figures give one."""
    for name, figure in check.get("figures", {}).items():
        if "leakage" in name and isinstance(figure.get("value"), (int, float)):
            return figure["value"] * (1000.0 if name.endswith("_w") else 1.0)
    for item in check.get("items", []):
        found = LEAKAGE_TEXT.search(item.get("text", ""))
        if found:
            return float(found.group(1))
    return None


def spare_figures(path):
    """Count and LEF area of the spare cells in a DEF."""
    settings = flow_settings(["TECH_LEF", "SC_LEF", "MACRO_LEFS"])
    lef = read_lefs([settings["TECH_LEF"], *settings["SC_LEF"].split(), *settings["MACRO_LEFS"].split()])
    layout = Def(path)
    spares = [component for name, component in layout.components.items() if name.startswith(SPARE_PREFIX)]
    if not spares:
        raise InputError("no spare cell")
    missing = sorted({component.master for component in spares if component.master not in lef.macros})
    if missing:
        raise InputError(f"no LEF size for {', '.join(missing)}")
    return len(spares), sum(lef.macros[component.master].area() for component in spares)


# Table

class Table:
    def __init__(self, threshold, releases):
        self.releases = releases
        self.rows = []
        self.notes = []
        self.moved = []
        self.threshold = threshold

    def note(self, text):
        self.notes.append(text)
        return len(self.notes)

    def figure(self, label, note, old, new, digits=1, unit_ps=False):
        difference = round(new - old, digits) + 0.0
        self.rows.append((f"{label} [{note}]_", f"{old:.{digits}f}", f"{new:.{digits}f}", f"{difference:+.{digits}f}"))
        if unit_ps and abs(difference) > self.threshold:
            self.moved.append(f"{label} ({difference:+.1f} ps)")

    def text(self, label, note, old, new, difference):
        self.rows.append((f"{label} [{note}]_", old, new, difference))

    def render(self, title):
        header = ("Figure", f"Release {self.releases[0]}", f"Release {self.releases[1]}", "Difference")
        widths = [max(len(row[column]) for row in [header, *self.rows]) for column in range(4)]
        rule = "  ".join("=" * width for width in widths)
        line = lambda row: "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
        output = [title, "=" * len(title), "", rule, line(header), rule, *map(line, self.rows), rule, ""]
        output += [f".. [{number}] {text}" for number, text in enumerate(self.notes, 1)]
        output.append("")
        if self.moved:
            output.append(f"Moved by more than {self.threshold:g} ps: " + ", ".join(self.moved) + ".")
        else:
            output.append(f"No figure in ps moved by more than {self.threshold:g} ps.")
        # Paths name the build folder as build/, not the folder that it links to
        build = str((ROOT / "build").resolve()) + "/"
        return "\n".join(output).replace(build, "build/") + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", required=True, choices=["a", "b"])
    parser.add_argument("--releases", nargs=2, default=["1.0", "1.1"], metavar=("OLD", "NEW"))
    parser.add_argument("--spares", metavar="DEF", help="the new release's DEF, whose spare cells are counted apart")
    parser.add_argument("--used", metavar="TABLE", help="the spare assignment of the new release, whose cells count as used")
    pair = {"nargs": 2, "required": True, "metavar": ("OLD", "NEW")}
    parser.add_argument("--clock", **pair, help="folders of the clock tree check (ss.rpt, ff.rpt, verdict.txt)")
    parser.add_argument("--flow-clock", **pair, help="the flow's clock_tree.rpt")
    parser.add_argument("--ports", **pair, help="the flow's port_classes.rpt")
    parser.add_argument("--summary", **pair, help="the flow's summary.rpt")
    parser.add_argument("--signoff", **pair, help="report.json of each sign-off run")
    parser.add_argument("--threshold", type=float, default=3.0, help="ps beyond which a move is listed")
    args = parser.parse_args()

    readers = {"clock": check_clock_figures, "flow_clock": flow_clock_figures, "ports": port_figures,
               "summary": summary_figures, "signoff": signoff_figures}
    read = {}
    errors = []
    for name, reader in readers.items():
        for path in getattr(args, name):
            try:
                read.setdefault(name, []).append(reader(path))
            except (InputError, OSError, KeyError, StopIteration, ValueError) as error:
                errors.append(f"{path}: {error}" if str(path) not in str(error) else str(error))

    if args.used:
        try:
            with open(args.used) as handle:
                read["used"] = [row["spare"] for row in csv.DictReader(line for line in handle if not line.startswith("#"))]
        except (OSError, KeyError) as error:
            errors.append(f"{args.used}: {error}")
    if args.spares:
        try:
            read["spares"] = spare_figures(args.spares)
        except (InputError, OSError, KeyError) as error:
            errors.append(f"{args.spares}: {error}" if args.spares not in str(error) else str(error))
    table = Table(args.threshold, args.releases)
    if not errors:
        try:
            fill(table, args, read)
        except InputError as error:
            errors.append(str(error))
    if errors:
        for error in errors:
            print(f"error: {error}", file=sys.stderr)
        return 1
    old, new = args.releases
    sys.stdout.write(table.render(f"Revision {args.revision.upper()}: release {old} against release {new}"))
    return 0


def fill(table, args, read):
    pair = lambda name: " and ".join(f"release {release} from {path}"
                                     for release, path in zip(args.releases, getattr(args, name)))

    # Clock trees
    old, new = read["clock"]
    note = table.note("The clock tree check (check-clock, scripts/clock_tree.tcl on the database with its "
                      "extracted SPEF), ss.rpt, ff.rpt and verdict.txt of "
                      + " and ".join(f"release {release} in {path}"
                                     for release, path in zip(args.releases, args.clock)) + ".")
    for corner in CORNERS:
        for figure, label in (("mean", "insertion mean"), ("max", "insertion max"), ("skew", "skew")):
            table.figure(f"core_clk {corner.upper()} {label} (ps)", note, old[corner][figure], new[corner][figure],
                         unit_ps=True)
    table.text("clock tree check verdict", note, old["verdict"], new["verdict"],
               "same" if old["verdict"] == new["verdict"] else "changed")
    old, new = read["flow_clock"]
    note = table.note("The clock tree check measures core_clk alone, so hclk comes from the flow's clock "
                      f"report (extracted), {pair('flow_clock')}.")
    for corner in CORNERS:
        for side, path in zip((old, new), args.flow_clock):
            if ("hclk", corner) not in side:
                raise InputError(f"{path}: no hclk {corner} all line")
        for figure, label in (("mean", "insertion mean"), ("max", "insertion max"), ("skew", "skew")):
            table.figure(f"hclk {corner.upper()} {label} (ps)", note, old[("hclk", corner)][figure],
                         new[("hclk", corner)][figure], unit_ps=True)

    # Port classes
    old, new = read["ports"]
    if list(old) != list(new):
        raise InputError(f"port classes differ: {' '.join(old)} in {args.ports[0]}, {' '.join(new)} in {args.ports[1]}")
    note = table.note("Port class table of the flow's extraction on each release's final database, "
                      f"{pair('ports')}.")
    for name in old:
        table.figure(f"port {name} registers", note, old[name]["registers"], new[name]["registers"], digits=0)
        table.figure(f"port {name} setup SS (ps)", note, old[name]["setup"], new[name]["setup"], unit_ps=True)
        table.figure(f"port {name} hold FF (ps)", note, old[name]["hold"], new[name]["hold"], unit_ps=True)

    # Sign-off
    old, new = read["signoff"]
    runs = " and ".join(f"release {release} from {path} (run {figures['name']})"
                        for release, figures, path in zip(args.releases, (old, new), args.signoff))
    note = table.note(f"Worst of the setup and output setup items, and of the hold and output hold items, "
                      f"of the sign-off slack check, {runs}.")
    if set(old["slack"]) != set(new["slack"]):
        raise InputError(f"the slack checks of {args.signoff[0]} and {args.signoff[1]} cover different modes or corners")
    for kind, mode, corner in sorted(old["slack"], key=lambda key: (key[1], "SS TT FF".find(key[2]), key[0] != "setup")):
        table.figure(f"{kind} {mode} {corner} (ps)", note, old["slack"][(kind, mode, corner)],
                     new["slack"][(kind, mode, corner)], unit_ps=True)
    note = table.note(f"Sign-off figures and verdict, {runs}.")
    table.text("sign-off verdict", note, old["verdict"], new["verdict"],
               "same" if old["verdict"] == new["verdict"] else "changed")
    for name, label, _, digits in SIGNOFF_FIGURES:
        table.figure(label, note, old[name], new[name], digits=digits, unit_ps=name.endswith("slack_ns"))
    if "leakage_mw" in old and "leakage_mw" in new:
        table.figure("leakage power (mW)", note, old["leakage_mw"], new["leakage_mw"], digits=4)
    table.figure("utilization (%)", note, old["utilisation_pct"], new["utilisation_pct"], digits=2)
    if "spares" in read:
        count, area = read["spares"]
        # A release that uses spares keeps the older release's spare cells, so both lose them
        both = "used" in read
        spare_note = table.note(f"The spare cells of {args.spares} ({count} cells of {area:.1f} um2 by their LEF "
                                f"sizes) taken out of {'both releases' if both else 'the new release'}' figures.")
        old_count, old_area = (count, area) if both else (0, 0.0)
        table.figure("placed cells without spares", spare_note, old["placed_cells"] - old_count,
                     new["placed_cells"] - count, digits=0)
        table.figure("cell area without spares (um2)", spare_note, old["cell_area_um2"] - old_area,
                     new["cell_area_um2"] - area)
        table.figure("utilization without spares (%)", spare_note,
                     old["utilisation_pct"] - 100 * old_area / old["core_area_um2"],
                     new["utilisation_pct"] - 100 * area / new["core_area_um2"], digits=2)
    if "used" in read:
        used = len(read["used"])
        flops = sum(1 for name in read["used"] if name.endswith("_flop"))
        used_note = table.note(f"Spare cells that the new release uses, from {args.used}, against the spare cells "
                               f"of {args.spares or 'the new release'}.")
        table.text("spare cells used", used_note, "0", f"{used}", f"{used:+d}")
        table.text("spare flops used", used_note, "0", f"{flops}", f"{flops:+d}")
        if "spares" in read:
            count = read["spares"][0]
            table.text("spare cells left", used_note, f"{count}", f"{count - used}", f"{-used:+d}")
    if set(old["ir"]) != set(new["ir"]):
        raise InputError(f"the ir checks of {args.signoff[0]} and {args.signoff[1]} cover different supply nets")
    note = table.note(f"Drop items of the sign-off ir check, {runs}.")
    for net in old["ir"]:
        table.figure(f"IR drop {net} (%)", note, old["ir"][net][0], new["ir"][net][0], digits=3)
        table.figure(f"IR drop {net} (mV)", note, old["ir"][net][1], new["ir"][net][1], digits=2)

    # Cells
    old, new = read["summary"]
    note = table.note(f"The flow's final summary, {pair('summary')}.")
    table.figure("cells, physical cells included", note, old["cells"], new["cells"], digits=0)
    frozen = read["signoff"][1]["frozen"]
    if isinstance(frozen, str):
        note = table.note(f"The frozen check of {args.signoff[1]} (run {read['signoff'][1]['name']}) judged "
                          f"nothing ({frozen}).")
        for name in FROZEN_FIGURES:
            table.text(name.replace("_", " "), note, "n/a", "n/a", "n/a")
    else:
        note = table.note(f"Frozen check of {args.signoff[1]} (run {read['signoff'][1]['name']}), against the "
                          "database that the run starts from.")
        for name in FROZEN_FIGURES:
            table.text(name.replace("_", " "), note, "n/a", f"{frozen[name]:g}", f"{frozen[name]:+g}")
        missing = [name for name in FROZEN_KEPT if f"kept {name}" not in frozen]
        if missing:
            raise InputError(f"{args.signoff[1]}: the frozen check keeps no {', '.join(missing)}")
        for name in FROZEN_KEPT + [name for name in FROZEN_KEPT_OPTIONAL if f"kept {name}" in frozen]:
            changes = frozen[f"kept {name}"]
            table.text(f"kept {name.replace('_', ' ')}, changes", note, "n/a", f"{changes}", f"{changes:+d}")


if __name__ == "__main__":
    sys.exit(main())
