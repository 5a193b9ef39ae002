#!/usr/bin/env python3
import argparse
import collections
import csv
import sys

from netlist import Netlist

parser = argparse.ArgumentParser(description="Workload power by unit, level-1 clock domain and part")
parser.add_argument("netlist")
parser.add_argument("workloads", nargs="+", help="per-cell power files, one per workload (name.csv)")
options = parser.parse_args()

sys.setrecursionlimit(100000)
design = Netlist(options.netlist)


def unit_of(name):
    head = name.split(".")[0]
    return head if head.startswith("u_") and head != name else "(top)"


def outputs(instance):
    return [net for pin, net in design.pins[instance].items() if pin.split("[")[0] in ("Q", "Q_N", "Y", "X", "GCLK")]


# CLOCK NETWORK
# Walk down from the clock ports through buffers, inverters and gates. Every cell met on the way is part
# of the tree, labelled by the level-1 domain above it and by how many gates lie between it and the root.
tree = {}
stack = [(port, "(root)", 0) for port in ("clk", "aclk")]
while stack:
    net, domain, level = stack.pop()
    for instance, pin in design.loads.get(net, []):
        if instance == "port" or instance in tree:
            continue
        kind = design.kind(instance)
        if kind in ("buffer", "inverter"):
            tree[instance] = (domain, "tree above level 1" if level == 0 else
                              "tree behind level 1" if level == 1 else "tree behind level 2")
            for out in outputs(instance):
                stack.append((out, domain, level))
        elif kind == "gate" and pin == "CLK":
            inner = instance if level == 0 else domain
            tree[instance] = (inner, "level-1 gates" if level == 0 else "level-2 gates")
            stack.append((design.pins[instance]["GCLK"], inner, level + 1))
        elif kind == "flop" and pin == "CLK":
            tree[instance] = (domain, "registers, level %d" % min(level, 2))

# UNITS
# A tree cell or logic cell counts to the units of the registers it reaches first.
reach = {}


def reached(instance):
    if instance in reach:
        return reach[instance]
    reach[instance] = frozenset()
    units = set()
    for net in outputs(instance):
        for load, pin in design.loads.get(net, []):
            if load == "port":
                units.add("(port)")
            elif design.kind(load) in ("flop", "macro"):
                units.add(unit_of(load))
            elif load in tree and tree[load][1].startswith("level"):
                units |= reached(load)
            else:
                units |= reached(load)
    reach[instance] = frozenset(units)
    return reach[instance]


def label(instance):
    if design.kind(instance) == "flop":
        return unit_of(instance)
    units = reached(instance)
    if len(units) == 1:
        return next(iter(units))
    if not units:
        return "(none)"
    named = sorted(unit for unit in units if unit.startswith("u_"))
    return named[0] if len(named) == 1 else "(shared)"


# REPORT
tables = {}
for path in options.workloads:
    workload = path.rsplit("/", 1)[-1].removesuffix(".csv")
    by_unit = collections.defaultdict(float)
    by_domain = collections.defaultdict(float)
    total = 0.0
    with open(path) as handle:
        for row in csv.DictReader(handle):
            instance = row["instance"]
            value = 1e3 * float(row["total"])
            total += value
            if instance not in design.cells:
                by_unit[("(not in netlist)", "other")] += value
                continue
            if instance in tree:
                domain, part = tree[instance]
            else:
                domain, part = "-", "logic"
            if part == "logic" and design.kind(instance) == "flop":
                part = "registers, ungated"
            by_unit[(label(instance), part)] += value
            by_domain[(domain, part)] += value
    tables[workload] = (by_unit, by_domain, total)

names = list(tables)
for title, index in (("unit", 0), ("level-1 domain", 1)):
    keys = sorted(set().union(*(tables[name][index].keys() for name in names)))
    print("%-18s %-22s %s" % (title, "part", "".join("%16s" % name for name in names)))
    for key in keys:
        values = [tables[name][index].get(key, 0.0) for name in names]
        if max(values) < 0.01:
            continue
        print("%-18s %-22s %s" % (key[0], key[1], "".join("%16.3f" % value for value in values)))
    sums = collections.defaultdict(lambda: [0.0] * len(names))
    for key in keys:
        for position, name in enumerate(names):
            sums[key[0]][position] += tables[name][index].get(key, 0.0)
    print()
    print("%-41s %s" % (title + " totals", ""))
    for key, values in sorted(sums.items(), key=lambda item: -item[1][0]):
        print("%-41s %s" % (key, "".join("%16.3f" % value for value in values)))
    print()
print("%-41s %s" % ("standard cells", "".join("%16.3f" % tables[name][2] for name in names)))
