#!/usr/bin/env python3

import argparse
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="the hand-off netlist")
parser.add_argument("spef", help="the hand-off parasitics")
parser.add_argument("--signoff", required=True, help="the sign-off run's folder, whose layout/final.v its gate simulation read")
parser.add_argument("--config", default="signoff/dmr_top.toml")
parser.add_argument("--def-file", required=True, help="the routed DEF that the views were written beside")
options = parser.parse_args()


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    """Instances with their masters and pin connections, and every net and port."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    nets = set()
    for kind, high, low, names in re.findall(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in re.split(r",\s*", names):
            if high:
                nets.update(f"{plain(name)}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
            else:
                nets.add(plain(name))
    instances = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+ |\w\S*)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        connections = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        instances[plain(name)] = (master, connections)
    return instances, nets


faults = []

# SIGN-OFF INPUTS
# The views must come from the database whose DEF sign-off reads, and the netlist must be the one that
# sign-off wrote from that DEF for its gate simulation.
with open(options.config, "rb") as stream:
    named = tomllib.load(stream)["files"].get("def")
if named != options.def_file:
    faults.append(f"{options.config} reads {named}, the views stand beside {options.def_file}")

views, nets = read_netlist(options.netlist)
reference, _ = read_netlist(f"{options.signoff}/layout/final.v")
# Antenna diodes have no function, and sign-off's simulation netlist leaves them out; the hand-off netlist
# keeps them for the chip's LVS. They are counted apart, on both sides.
DIODES = re.compile(r"^sg13g2_antenna")
diodes = {name for name, (master, _) in views.items() if DIODES.match(master)}
reference_diodes = {name for name, (master, _) in reference.items() if DIODES.match(master)}
print(f"netlist: {len(views)} instances in {options.netlist}, {len(reference)} in {options.signoff}/layout/final.v; "
      f"antenna diodes {len(diodes)} and {len(reference_diodes)}, compared apart")
for name in sorted((set(views) - diodes) ^ (set(reference) - reference_diodes))[:10]:
    faults.append(f"instance {name} is only in {options.netlist if name in views else 'the sign-off netlist'}")
differing = [name for name in views if name in reference and views[name] != reference[name]]
for name in differing[:10]:
    faults.append(f"instance {name} differs: {views[name][0]} against {reference[name][0]}, or its connections")
if len(differing) > 10:
    faults.append(f"and {len(differing) - 10} more instances differ")

# PARASITICS
text = open(options.spef).read()
names = dict(re.findall(r"^(\*\d+) (\S+)", text.split("*NAME_MAP", 1)[1].split("*PORTS", 1)[0], re.M)) if "*NAME_MAP" in text else {}
annotated = {plain(names.get(net, net).replace("\\", "")) for net in re.findall(r"^\*D_NET (\S+)", text, re.M)}
# A net with a single pin and no port has no load to annotate. The router leaves a few such drivers.
pins = {}
for _, connections in views.values():
    for net in connections.values():
        pins[net] = pins.get(net, 0) + 1
ports = set(re.findall(r"^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+);", open(options.netlist).read(), re.M))
expected = {net for net in nets if pins.get(net, 0) > 1 or net.split("[")[0] in ports}
dangling = sorted(net for net in nets if pins.get(net, 0) == 1 and net.split("[")[0] not in ports)
missing = sorted(expected - annotated)
print(f"parasitics: {len(annotated)} nets in {options.spef}, {len(expected)} loaded nets in the netlist, "
      f"{len(missing)} without parasitics; {len(dangling)} nets with a driver alone ({', '.join(dangling[:6])})")
for net in missing[:10]:
    faults.append(f"net {net} has no D_NET in {options.spef}")
if len(missing) > 10:
    faults.append(f"and {len(missing) - 10} more nets have no parasitics")

for fault in faults:
    print(f"netlist: FAULT {fault}")
print("NETLIST FAIL" if faults else "NETLIST PASS")
sys.exit(1 if faults else 0)
