#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import Netlist

SPARE_INPUTS = {"sg13g2_dfrbpq": ("D", "CLK", "RESET_B"), "sg13g2_sdfrbpq": ("D", "SCD", "SCE", "CLK", "RESET_B")}

parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist from scan_in to scan_out")
parser.add_argument("netlist")
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--include", required=True, help="SystemVerilog include with the lengths and inversions")
parser.add_argument("--report", required=True, help="text list of every chain's flops")
options = parser.parse_args()

design = Netlist(options.netlist)
faults = []
flops = sorted(name for name in design.cells if design.kind(name) == "flop")
placed = {}
chains = []

# TRACING
# From scan_in through buffers and inverters to the one SCD it feeds, then on from that flop's Q, until
# the path reaches scan_out of the same index.
for index in range(options.chains):
    start = "scan_in[%d]" % index
    end = "scan_out[%d]" % index
    net = start
    inverted = False
    members = []
    while True:
        loads = design.fanout(net)
        scan_loads = [(instance, parity) for instance, pin, parity in loads if pin == "SCD"]
        outputs = [parity for instance, pin, parity in loads if instance == "port" and pin.startswith("scan_out")]
        wrong_outputs = [pin for instance, pin, parity in loads if instance == "port" and pin.startswith("scan_out") and pin != end]
        if wrong_outputs:
            faults.append("chain %d reaches %s" % (index, wrong_outputs[0]))
        if len(scan_loads) > 1:
            faults.append("chain %d forks after %s into %s" % (index, members[-1] if members else start,
                                                            ", ".join(name for name, _ in scan_loads)))
            break
        if scan_loads:
            flop, parity = scan_loads[0]
            if flop in placed:
                faults.append("chain %d loops back to %s" % (index, flop))
                break
            inverted ^= parity
            members.append(flop)
            placed[flop] = index
            net = design.pins[flop]["Q"]
            continue
        if len(outputs) == 1:
            inverted ^= outputs[0]
        else:
            faults.append("chain %d ends at %s without reaching %s" % (index, members[-1] if members else start, end))
        break

    # Every member must shift on scan_en and be clocked from one clock port.
    clocks = set()
    for flop in members:
        kind, name, _ = design.source(design.pins[flop].get("SCE", ""))
        if (kind, name) != ("port", "scan_en"):
            faults.append("%s on chain %d has SCE from %s" % (flop, index, name))
        net = design.pins[flop]["CLK"]
        while True:
            kind, name, _ = design.source(net)
            if kind not in (None, "port") and design.kind(kind) == "gate":
                net = design.pins[kind]["CLK"]
                continue
            break
        clocks.add(name if kind == "port" else str(kind))
    if len(clocks) > 1:
        faults.append("chain %d mixes the clocks %s" % (index, " ".join(sorted(clocks))))
    chains.append((members, inverted, " ".join(sorted(clocks))))

# SPARE FLOPS
# Spare flops stay off the chains, with every input on a tie-low net of their own cluster, so that they
# sit in reset and are never clocked. A spare flop that a metal-only fix uses drives a net from Q, and
# is then on a chain like any other flop.
def tied_low(net, cluster):
    driver, _ = design.drivers.get(net, (None, None))
    return (net is not None and net.startswith("spare_") and design.cells.get(driver) == "sg13g2_tielo"
            and driver.startswith(cluster + "_"))


used = [flop for flop in flops if flop.startswith("spare_") and design.pins[flop].get("Q") is not None]
spares = [flop for flop in flops if flop.startswith("spare_") and flop not in used]
held = 0
for flop in used:
    if flop not in placed:
        faults.append("spare flop %s is in use and on no chain" % flop)
for flop in spares:
    if flop in placed:
        faults.append("spare flop %s is on chain %d" % (flop, placed[flop]))
        continue
    cluster = re.match(r"(spare_\d+)_", flop)
    inputs = SPARE_INPUTS.get(design.cells[flop].rsplit("_", 1)[0])
    if not cluster or inputs is None:
        faults.append("spare flop %s (%s) is outside the known clusters and masters" % (flop, design.cells[flop]))
        continue
    loose = [pin for pin in inputs if not tied_low(design.pins[flop].get(pin), cluster.group(1))]
    for pin in loose:
        faults.append("spare flop %s has %s on %s, not on a tie-low net of %s" % (flop, pin, design.pins[flop].get(pin),
                                                                                cluster.group(1)))
    if not loose:
        held += 1

missing = [flop for flop in flops if flop not in placed and not flop.startswith("spare_")]
if missing:
    faults.append("%d flops on no chain, such as %s" % (len(missing), missing[0]))

# OUTPUT
with open(options.include, "w") as stream:
    stream.write("localparam int CHAINS = %d;\n" % options.chains)
    stream.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(len(members)) for members, _, _ in chains))
    stream.write("localparam bit CHAIN_INVERTS [CHAINS] = '{%s};\n" % ", ".join(str(int(inverted)) for _, inverted, _ in chains))
with open(options.report, "w") as stream:
    for index, (members, inverted, clock) in enumerate(chains):
        stream.write("chain %d clock %s length %d inverts %d\n" % (index, clock, len(members), inverted))
        for flop in members:
            stream.write("  %s\n" % flop)

for index, (members, inverted, clock) in enumerate(chains):
    print("scan_chains: chain %2d on %-4s %5d flops%s" % (index, clock, len(members), ", inverting" if inverted else ""))
print("scan_chains: %d of %d flops on chains" % (len(placed) - len(set(placed) & set(spares)), len(flops) - len(spares)))
print("scan_chains: %d of %d spare flops off the chains with every input tied low" % (held, len(spares)))
if used:
    print("scan_chains: %d spare flops in use, %d of them on chains" % (len(used), len(set(used) & set(placed))))
for fault in faults:
    print("scan_chains: FAULT " + fault)
sys.exit(1 if faults else 0)
