#!/usr/bin/env python3
"""Bad copies of a layout with spare groups (DEF) or of its netlist (Verilog), for make spares-check-cases."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

from design_files import Def, InputError, Netlist, flow_settings, spare_flops, spare_group, trace_chains  # noqa: E402

VERILOG_PLAIN = re.compile(r"[A-Za-z_][\w$]*")


def def_token(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def verilog_token(name):
    return name if VERILOG_PLAIN.fullmatch(name) else f"\\{name} "


def read(path):
    path = Path(path)
    if path.suffix == ".def":
        return Netlist.from_def(Def(path)), "def"
    if path.suffix == ".v":
        return Netlist.from_verilog(path), "v"
    raise InputError(f"{path} is neither a DEF nor a Verilog netlist")


# Edits of the text

def edit_def(text, removed_pins, added_pins, removed_instances=(), removed_nets=(), new_nets=None):
    """Moves pins between nets, adds nets, and drops whole instances and nets, in the text of a DEF."""
    lines = text.splitlines(keepends=True)
    output = []
    section = None
    statement = []
    done = set()
    instance_names = {def_token(name) for name in removed_instances}
    net_names = {def_token(name) for name in removed_nets}
    removed_pins = {def_token(net): pins for net, pins in removed_pins.items()}
    added_pins = {def_token(net): pins for net, pins in added_pins.items()}
    new_nets = new_nets or {}
    for line in lines:
        words = line.split()
        if not statement and words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
            count = int(words[1]) - len(instance_names if section == "COMPONENTS" else net_names)
            if section == "NETS":
                count += len(new_nets)
            output.append(f"{section} {count} ;\n")
            continue
        if not statement and words[:1] == ["END"]:
            if section == "NETS":
                for net, pins in new_nets.items():
                    connections = " ".join(f"( {def_token(instance)} {pin} )" for instance, pin in pins)
                    output.append(f"    - {def_token(net)} {connections} + USE SIGNAL ;\n")
                    done.add(("new", net))
            section = None
        if section is None or not words:
            output.append(line)
            continue
        statement.append(line)
        if words[-1] != ";":
            continue
        entry = "".join(statement)
        statement = []
        name = entry.split()[1]
        if section == "COMPONENTS" and name in instance_names:
            done.add(("instance", name))
            continue
        if section == "NETS":
            if name in net_names:
                done.add(("net", name))
                continue
            for pin in removed_pins.get(name, []):
                entry, found = re.subn(rf" \( {re.escape(def_token(pin[0]))} {pin[1]} \)", "", entry, count=1)
                if found:
                    done.add(("removed", pin))
            for pin in added_pins.get(name, []):
                entry = entry.replace(f"- {name} ", f"- {name} ( {def_token(pin[0])} {pin[1]} ) ", 1)
                done.add(("added", pin))
        output.append(entry)
    wanted = {("instance", name) for name in instance_names} | {("net", name) for name in net_names}
    wanted |= {("removed", pin) for pins in removed_pins.values() for pin in pins}
    wanted |= {("added", pin) for pins in added_pins.values() for pin in pins}
    wanted |= {("new", net) for net in new_nets}
    if wanted - done:
        raise InputError(f"the DEF holds no {sorted(wanted - done)[0]}")
    return "".join(output)


def edit_verilog(text, instance, pin, net, add=False):
    """Puts one pin of one instance on another net (or none) in the text of a netlist, and with add,
    connects a pin that the instance leaves out."""
    start = re.compile(rf"(?m)^\s*\S+\s+{re.escape(verilog_token(instance).strip())}\s*\(")
    found = start.search(text)
    if not found:
        raise InputError(f"the netlist holds no instance {instance}")
    end = text.index(";", found.end())
    body = text[found.end():end]
    new_net = verilog_token(net) if net else ""
    body, count = re.subn(rf"\.{pin}\(\s*(\\\S+\s|[^)\s]*)\s*\)", lambda match: f".{pin}({new_net})", body, count=1)
    if not count and add and net:
        close = body.rindex(")")
        body = body[:close] + f",\n    .{pin}({new_net})" + body[close:]
    elif not count:
        raise InputError(f"{instance} has no pin {pin} in the netlist")
    return text[:found.end()] + body + text[end:]


# Faults

def untie(args):
    """One spare flop's pin moves onto the net of the same pin of a released flop."""
    settings = flow_settings(["SCAN_FLOP"])
    netlist, kind = read(args.layout)
    spares, _ = spare_flops(netlist, settings["SCAN_FLOP"])
    if not spares:
        raise InputError(f"{args.layout} holds no spare flop")
    flop = spares[0]
    donors = [name for name, master in sorted(netlist.masters.items())
              if master == settings["SCAN_FLOP"] and name not in spares and args.pin in netlist.pins.get(name, {})]
    if not donors:
        raise InputError(f"{args.layout} holds no released flop with a net on {args.pin}")
    donor = donors[0]
    old, new = netlist.pins[flop][args.pin], netlist.pins[donor][args.pin]
    text = Path(args.layout).read_text()
    if kind == "def":
        text = edit_def(text, {old: [(flop, args.pin)]}, {new: [(flop, args.pin)]})
    else:
        text = edit_verilog(text, flop, args.pin, new)
    Path(args.output).write_text(text)
    print(f"{flop} {args.pin} moved from {old} onto {new}, the net of {donor} {args.pin}")


def bypass(args):
    """One released flop leaves its chain: the next flop's SI takes its SI net, and its own SI is left open."""
    settings = flow_settings(["SCAN_FLOP", "SCAN_CORE_CHAINS"])
    netlist, kind = read(args.layout)
    chains = trace_chains(netlist, settings["SCAN_FLOP"], int(settings["SCAN_CORE_CHAINS"]) + 1)
    for chain in chains:
        for flop, following in zip(chain.flops, chain.flops[1:]):
            if netlist.pins[following].get("SI") == netlist.pins[flop].get("QN"):
                break
        else:
            continue
        break
    else:
        raise InputError(f"{args.layout}: no chain flop drives the next one's SI directly")
    before, after = netlist.pins[flop]["SI"], netlist.pins[flop]["QN"]
    text = Path(args.layout).read_text()
    if kind == "def":
        text = edit_def(text, {before: [(flop, "SI")], after: [(following, "SI")]}, {before: [(following, "SI")]})
    else:
        text = edit_verilog(edit_verilog(text, following, "SI", before), flop, "SI", "")
    Path(args.output).write_text(text)
    print(f"{flop} taken off chain {chain.index}: {following} SI moved onto {before}, {flop} SI left open")


def drop(args):
    """One grid group leaves the layout, its cells and its tie net with it."""
    layout = Def(args.layout)
    netlist = Netlist.from_def(layout)
    groups = {}
    for name, component in layout.components.items():
        parts = spare_group(name)
        if parts:
            groups.setdefault(parts[0], []).append(component)
    grid = [name for name in groups if re.fullmatch(r"spare_\d\d_\d\d", name)]
    if not grid:
        raise InputError(f"{args.layout} holds no grid group")
    middle = ((layout.die[0] + layout.die[2]) / 2, (layout.die[1] + layout.die[3]) / 2)
    group = args.group or min(grid, key=lambda name: min((component.x - middle[0]) ** 2 + (component.y - middle[1]) ** 2
                                                         for component in groups[name]))
    if group not in groups:
        raise InputError(f"{args.layout} holds no group {group}")
    members = {component.name for component in groups[group]}
    nets = {net for member in members for net in netlist.pins.get(member, {}).values()}
    strangers = [connection for net in nets for connection in netlist.nets[net] if connection[0] not in members]
    if strangers:
        raise InputError(f"{group} shares a net with {' '.join(strangers[0])}")
    text = edit_def(Path(args.layout).read_text(), {}, {}, members, nets)
    Path(args.output).write_text(text)
    print(f"{group} dropped: {len(members)} cells and {len(nets)} nets")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    faults = parser.add_subparsers(dest="fault", required=True)
    command = faults.add_parser("untie", help="move a spare flop's pin off its tie net")
    command.add_argument("--pin", default="CLK", choices=["D", "SI", "SE", "CLK"])
    command.set_defaults(run=untie)
    command = faults.add_parser("bypass", help="take a released flop off its chain")
    command.set_defaults(run=bypass)
    command = faults.add_parser("drop", help="take a spare group out (DEF only)")
    command.add_argument("--group", help="the group, by default the grid group nearest the die's middle")
    command.set_defaults(run=drop)
    for command in faults.choices.values():
        command.add_argument("layout", help="DEF or Verilog netlist")
        command.add_argument("output")
    args = parser.parse_args()
    try:
        args.run(args)
    except (InputError, OSError) as error:
        print(f"error: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
