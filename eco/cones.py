import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from netlist import Netlist  # noqa: E402

SCAN_FLOP = "sg13g2_sdfrbpq_1"
MAX_FANOUT = 8
ANTENNA = re.compile(r"^sg13g2_antenna")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)|tap", re.I)


def read_locations(def_path):
    """Instance origins from the COMPONENTS section, in database units, with the names unescaped."""
    locations = {}
    units = 1000
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(3)), int(match.group(4)))
    return locations, units


class Design:
    """The database's netlist with the edits applied to it as they are decided."""

    def __init__(self, netlist, locations):
        self.netlist = netlist
        self.locations = locations
        self.removed = set()

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.netlist.loads.get(net, [])
                if instance == "port" or not ANTENNA.match(self.netlist.cells.get(instance, ""))]

    def net_at(self, instance, pin):
        return self.netlist.pins[instance].get(pin)

    def disconnect(self, instance, pin):
        net = self.netlist.pins[instance].pop(pin, None)
        if net is not None:
            self.netlist.loads[net] = [load for load in self.netlist.loads.get(net, []) if load != (instance, pin)]
        return net


ROOTS = {}


def clock_root(netlist, net):
    """The clock port behind a clock net, through buffers, inverters and clock gates."""
    key = (id(netlist), net)
    if key not in ROOTS:
        ROOTS[key] = trace_clock(netlist, net)
    return ROOTS[key]


def trace_clock(netlist, net):
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        instance, pin, _ = netlist.source(net)
        if instance == "port":
            return pin
        if instance is None or netlist.kind(instance) != "gate":
            return instance
        net = netlist.pins[instance].get("CLK")
    return None


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points))


def main():
    parser = argparse.ArgumentParser(description="Functional ECO edits: the changed endpoints' fan-in cones "
                                     "from the resynthesized netlist, for a placed and routed database")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--start-def", required=True, help="DEF of the start database")
    parser.add_argument("--synth", required=True, help="resynthesized netlist of the patched RTL")
    parser.add_argument("--endpoints", required=True, help="changed endpoints: a regular expression and a pin")
    parser.add_argument("--edits", required=True, help="Tcl edits to write")
    parser.add_argument("--report", required=True, help="report to write")
    args = parser.parse_args()

    start = Netlist(args.start)
    synth = Netlist(args.synth)
    locations, units = read_locations(args.start_def)
    design = Design(start, locations)
    lines = []
    report = []

    def tcl(*words):
        lines.append(" ".join("{%s}" % word for word in words))

    # ENDPOINTS
    # Every flop of the new netlist that the database lacks, and the listed registers and clock gates.
    new_flops = sorted(name for name in synth.cells if synth.kind(name) == "flop" and name not in start.cells)
    endpoints = [(name, "D") for name in new_flops]
    for line in open(args.endpoints):
        line = line.split("#")[0].strip()
        if not line:
            continue
        pattern, pin = line.rsplit(None, 1)
        matched = sorted(name for name in synth.cells if re.fullmatch(pattern, name))
        if not matched:
            sys.exit("cones: endpoint pattern %s matches nothing in the new netlist" % pattern)
        for name in matched:
            if name not in start.cells:
                sys.exit("cones: endpoint %s is not in the start database" % name)
            if pin not in synth.pins[name]:
                sys.exit("cones: endpoint %s has no pin %s" % (name, pin))
            endpoints.append((name, pin))
    report.append("endpoints: %d new flops, %d changed pins" % (len(new_flops), len(endpoints) - len(new_flops)))

    # CONES
    # A net of the new netlist maps to the database net at the same register, gate or macro pin, or to a
    # port, or to the output of a copied gate.
    mapped = {}
    new_cells = {}
    new_nets = []
    counter = [0]

    def resolve(net):
        if net in mapped:
            return mapped[net]
        driver = synth.drivers.get(net)
        if driver is None:
            sys.exit("cones: net %s of the new netlist has no driver" % net)
        instance, pin = driver
        while instance == "assign":
            net = pin
            instance, pin = synth.drivers[net]
        if instance == "port":
            ref = ("port", pin)
        elif synth.kind(instance) in ("flop", "gate", "macro"):
            if instance in new_flops:
                ref = ("net", flop_output(instance))
            elif instance in start.cells:
                ref = ("pin", instance, pin)
            else:
                sys.exit("cones: %s drives the cone but is in neither design" % instance)
        else:
            counter[0] += 1
            name = "eco_%d" % counter[0]
            output = "eco_net_%d" % counter[0]
            new_nets.append(output)
            ref = ("net", output)
            mapped[net] = ref
            inputs = {}
            for cell_pin, cell_net in synth.pins[instance].items():
                if cell_pin in ("X", "Y", "L_HI", "L_LO"):
                    continue
                inputs[cell_pin] = resolve(cell_net)
            output_pin = next(cell_pin for cell_pin in synth.pins[instance] if cell_pin in ("X", "Y", "L_HI", "L_LO"))
            new_cells[name] = {"master": synth.cells[instance], "inputs": inputs, "output": (output_pin, output),
                               "from": instance}
        mapped[net] = ref
        return ref

    flop_outputs = {}

    def flop_output(flop):
        if flop not in flop_outputs:
            net = synth.pins[flop]["Q"]
            name = net if net not in start.drivers and net not in start.loads else "eco_q_" + net
            flop_outputs[flop] = name
            new_nets.append(name)
        return flop_outputs[flop]

    for flop in new_flops:
        flop_output(flop)
    hookups = []
    for instance, pin in endpoints:
        hookups.append((instance, pin, resolve(synth.pins[instance][pin])))
    report.append("cone gates copied: %d" % len(new_cells))

    # PLACES
    # Each copied gate starts at the mean of the places of what it connects to, repeated so that gates
    # between copied gates settle between their neighbours too.
    def ref_location(ref):
        if ref[0] == "pin":
            return locations.get(ref[1])
        if ref[0] == "port":
            return None
        return places.get(net_driver.get(ref[1]))

    net_driver = {cell["output"][1]: name for name, cell in new_cells.items()}
    net_driver.update({net: flop for flop, net in flop_outputs.items()})
    net_users = {}
    for name, cell in new_cells.items():
        for ref in cell["inputs"].values():
            if ref[0] == "net":
                net_users.setdefault(ref[1], []).append(name)
    for instance, pin, ref in hookups:
        if ref[0] == "net":
            net_users.setdefault(ref[1], []).append(instance)
    places = {flop: None for flop in new_flops}
    for _ in range(30):
        for name in list(new_cells) + new_flops:
            if name in new_cells:
                refs = list(new_cells[name]["inputs"].values())
                output = new_cells[name]["output"][1]
            else:
                refs = [resolve(synth.pins[name]["D"])]
                output = flop_outputs[name]
            points = [ref_location(ref) for ref in refs]
            points += [places.get(user, locations.get(user)) for user in net_users.get(output, [])]
            place = centroid(points)
            if place is not None:
                places[name] = place
    unplaced = [name for name, place in places.items() if place is None]
    unplaced += [name for name in new_cells if name not in places]
    if unplaced:
        sys.exit("cones: no place found for %s" % ", ".join(sorted(unplaced)[:5]))

    # NEW CELLS AND NETS
    for net in new_nets:
        tcl("eco_net", net)
    for name, cell in new_cells.items():
        tcl("eco_inst", name, cell["master"], *places[name])
        for cell_pin, ref in cell["inputs"].items():
            tcl("eco_connect", name, cell_pin, *ref)
        tcl("eco_connect", name, cell["output"][0], "net", cell["output"][1])
    for flop in new_flops:
        tcl("eco_inst", flop, SCAN_FLOP, *places[flop])
        tcl("eco_connect", flop, "Q", "net", flop_outputs[flop])

    # CLOCK, RESET AND SCAN ENABLE OF THE NEW FLOPS
    # The new netlist's siblings of a flop (same clock net, same reset net) exist in the database; their
    # nets there are the candidates, and the nearest with room under the fanout limit wins. Where every
    # leaf of the gate is full, a leaf buffer is added beside the nearest leaf, on that leaf's parent net.
    fanout = {}

    def load_count(net):
        if net not in fanout:
            fanout[net] = len(design.loads(net))
        return fanout[net]

    def sibling_nets(flop, pin):
        net = synth.pins[flop][pin]
        siblings = [instance for instance, load_pin in synth.loads.get(net, [])
                    if load_pin == pin and instance in start.cells]
        return sorted({start.pins[sibling][pin] for sibling in siblings if pin in start.pins[sibling]})

    new_leaves = {}
    added_leaves = {}

    def net_location(net):
        if net in new_leaves:
            return new_leaves[net]
        points = [locations.get(instance) for instance, _ in design.loads(net) if instance != "port"]
        return centroid(points)

    leaf_count = [0]
    for pin in ("CLK", "RESET_B"):
        for flop in new_flops:
            candidates = sibling_nets(flop, pin) + added_leaves.get(synth.pins[flop][pin], [])
            if not candidates:
                sys.exit("cones: %s has no sibling on its %s net in the database" % (flop, pin))
            here = places[flop]
            room = [net for net in candidates if load_count(net) < MAX_FANOUT]
            if room:
                net = min(room, key=lambda candidate: distance(net_location(candidate), here))
            elif pin == "CLK":
                leaf = min(candidates, key=lambda candidate: distance(net_location(candidate), here))
                buffer, _ = start.drivers[leaf]
                parent = start.pins[buffer]["A"]
                if load_count(parent) >= MAX_FANOUT:
                    sys.exit("cones: the parent net %s of leaf %s is full" % (parent, leaf))
                leaf_count[0] += 1
                name = "eco_clkbuf_leaf_%d" % leaf_count[0]
                net = "eco_clknet_leaf_%d" % leaf_count[0]
                tcl("eco_net", net)
                tcl("eco_inst", name, start.cells[buffer], *here)
                tcl("eco_connect", name, "A", "pin", buffer, "A")
                tcl("eco_connect", name, "X", "net", net)
                fanout[parent] += 1
                fanout[net] = 0
                candidates.append(net)
                report.append("clock: leaf buffer %s (%s) added beside %s, on %s" % (name, start.cells[buffer],
                                                                                     buffer, parent))
                new_leaves[net] = here
                added_leaves.setdefault(synth.pins[flop][pin], []).append(net)
            else:
                sys.exit("cones: every %s net of %s's siblings is full" % (pin, flop))
            tcl("eco_connect", flop, pin, "net", net)
            fanout[net] = load_count(net) + 1
            if pin == "CLK":
                gate, _, _ = synth.source(synth.pins[flop]["CLK"])
                report.append("clock: %s on %s (gate %s)" % (flop, net, gate))

    # Scan enable from the nearest flop whose scan enable net has room.
    scan_flops = [name for name, master in start.cells.items() if master.startswith("sg13g2_sdf")]
    for flop in new_flops:
        here = places[flop]
        for neighbour in sorted(scan_flops, key=lambda name: distance(locations[name], here)):
            net = start.pins[neighbour].get("SCE")
            if net is not None and load_count(net) < MAX_FANOUT:
                break
        tcl("eco_connect", flop, "SCE", "net", net)
        fanout[net] = load_count(net) + 1

    # Each new flop enters its clock's chain ahead of the nearest scan flop of the same clock.
    for flop in new_flops:
        here = places[flop]
        own_clock = clock_root(synth, synth.pins[flop]["CLK"])
        same = [name for name in scan_flops if start.pins[name].get("SCD") is not None
                and clock_root(start, start.pins[name]["CLK"]) == own_clock]
        neighbour = min(same, key=lambda name: distance(locations[name], here))
        previous = start.pins[neighbour]["SCD"]
        tcl("eco_connect", flop, "SCD", "net", previous)
        tcl("eco_disconnect", neighbour, "SCD")
        tcl("eco_connect", neighbour, "SCD", "net", flop_outputs[flop])
        start.pins[neighbour]["SCD"] = flop_outputs[flop]
        report.append("scan: %s enters the %s chain ahead of %s" % (flop, own_clock, neighbour))

    # HOOKUPS AND DEAD GATES
    changed = 0
    for instance, pin, ref in hookups:
        if instance in new_flops:
            tcl("eco_connect", instance, pin, *ref)
            continue
        old = design.net_at(instance, pin)
        if ref[0] == "pin" and design.net_at(ref[1], ref[2]) == old:
            continue
        design.disconnect(instance, pin)
        tcl("eco_disconnect", instance, pin)
        tcl("eco_connect", instance, pin, *ref)
        changed += 1
    for ref in [ref for cell in new_cells.values() for ref in cell["inputs"].values()]:
        if ref[0] == "pin":
            net = design.net_at(ref[1], ref[2])
            design.netlist.loads.setdefault(net, []).append(("eco", "load"))
    report.append("endpoints rewired: %d" % changed)

    removed = []
    pending = True
    while pending:
        pending = False
        for instance in list(start.cells):
            if instance in design.removed:
                continue
            master = start.cells[instance]
            if PHYSICAL.search(master) or start.kind(instance) in ("flop", "gate", "macro"):
                continue
            outputs = [net for pin, net in start.pins[instance].items() if pin in ("X", "Y", "L_HI", "L_LO")]
            if not outputs or any(design.loads(net) for net in outputs):
                continue
            for pin in list(start.pins[instance]):
                design.disconnect(instance, pin)
            for net in outputs:
                for diode, _ in start.loads.get(net, []):
                    if diode not in design.removed and ANTENNA.match(start.cells.get(diode, "")):
                        design.removed.add(diode)
                        removed.append(diode)
            design.removed.add(instance)
            removed.append(instance)
            pending = True
    for instance in removed:
        tcl("eco_remove", instance)
    report.append("cells removed: %d" % len(removed))
    report.append("cells added: %d (%d gates, %d flops, %d leaf buffers)" % (
        len(new_cells) + len(new_flops) + leaf_count[0], len(new_cells), len(new_flops), leaf_count[0]))

    with open(args.edits, "w") as handle:
        handle.write("# Generated by eco/cones.py from %s and %s.\n" % (args.start, args.synth))
        handle.write("\n".join(lines) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[:2] + report[-4:]))


if __name__ == "__main__":
    main()
