#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from netlist import Netlist

TIES = re.compile(r"^sg13g2_tie(lo|hi)$")

parser = argparse.ArgumentParser(description="Share of flops behind clock gates, by unit and gating level")
parser.add_argument("netlist")
parser.add_argument("--target", type=float, default=90.0, help="least share behind a gate, in percent")
options = parser.parse_args()

design = Netlist(options.netlist)


# CLOCK PATHS
# A flop's clock is followed back through buffers, inverters and gates to its port, and the number of
# gates passed on the way is its level. A clock from a tie cell never toggles, so it counts as ungated
# whatever gates lie on the way.
def clock_path(net):
    gates = []
    while True:
        instance, pin, _ = design.source(net)
        if instance is None:
            return "undriven", gates
        if instance == "port":
            return pin, gates
        if TIES.match(design.cells[instance]):
            return "(tie)", []
        if design.kind(instance) != "gate":
            return instance, gates
        gates.append(instance)
        net = design.pins[instance].get("CLK")


def in_use(name):
    """A spare that a metal-only fix uses drives a net."""
    return any(pin in ("Q", "GCLK") for pin in design.pins[name])


def unit_of(name):
    if name.startswith("spare_"):
        return "spare in use" if in_use(name) else "spare"
    head = name.split(".")[0]
    return head if head.startswith("u_") and head != name else "(top)"


counts = collections.defaultdict(collections.Counter)
roots = collections.Counter()
gate_levels = collections.Counter()
faults = []
skipped = 0
for name, master in design.cells.items():
    kind = design.kind(name)
    if kind == "gate":
        # Spare gates drive nothing until an ECO uses them.
        if "GCLK" not in design.pins[name]:
            if name.startswith("spare_"):
                skipped += 1
            else:
                faults.append("clock gate %s drives nothing" % name)
            continue
        _, gates = clock_path(design.pins[name]["GCLK"])
        gate_levels[len(gates)] += 1
    if kind != "flop":
        continue
    root, gates = clock_path(design.pins[name]["CLK"])
    roots[root] += 1
    level = min(len(gates), 2)
    counts[unit_of(name)][level] += 1
    if name.startswith("spare_") and gates and not in_use(name):
        faults.append("spare flop %s is behind the clock gate %s" % (name, gates[0]))

# REPORT
print("%-14s %7s %8s %8s %8s %8s" % ("unit", "flops", "ungated", "level 1", "level 2", "gated %"))
total = collections.Counter()
for unit in sorted(counts):
    row = counts[unit]
    flops = sum(row.values())
    total.update(row)
    print("%-14s %7d %8d %8d %8d %8.1f" % (unit, flops, row[0], row[1], row[2], 100.0 * (row[1] + row[2]) / flops))
flops = sum(total.values())
share = 100.0 * (total[1] + total[2]) / flops
print("%-14s %7d %8d %8d %8d %8.1f" % ("all", flops, total[0], total[1], total[2], share))
print()
print("gating: %.1f%% of %d flops behind at least one gate (target at least %.0f%%)" % (share, flops, options.target))
print("gating: %.1f%% behind a level-1 gate only, %.1f%% behind two levels or more" %
      (100.0 * total[1] / flops, 100.0 * total[2] / flops))
print("gating: gates by level " + ", ".join("%d at level %d" % (count, level) for level, count in sorted(gate_levels.items())))
print("gating: flops by clock " + ", ".join("%s %d" % (root, count) for root, count in sorted(roots.items())))
print("gating: %d spare flops counted ungated, %d spare gates driving nothing left out" % (counts["spare"][0], skipped))
for fault in faults:
    print("gating: FAULT " + fault)
if share < options.target:
    print("gating: FAIL, below the target")
if faults or share < options.target:
    sys.exit(1)
