#!/usr/bin/env python3
"""Holds a placed DEF to the floorplan and scan targets of the plan."""

import argparse
import glob
import os
import re
import sys
import tomllib
from collections import defaultdict

PLATFORM = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef")
SRAM = "RM_IHPSG13_1P_512x16_c2_bm_bist"
SRAM_LEF = os.path.expandvars(f"$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{SRAM}.lef")

UTILIZATION = (0.48, 0.60)     # cells and macros over the core, after placement and repair
ROUTED_UTILIZATION = (0.50, 0.54)   # the plan's 52%, once the tree and repair are in
FILL = "sg13g2_fill_"
LIMITS = "signoff/dmr_top.limits.toml"
HALO = 20.0
CHAINS = 16
NORTH_ROW = ["deint0", "deint1", "deint2", "cwbuf", "intlv0", "intlv1", "intlv2"]
SOUTH_ROW = ["deint3", "deint4", "deint5", "intlv3", "intlv4", "intlv5"]
SOUTH_GAP = 450.0
PLANS = {
    "main": {"aspect": 1.6, "core": "CORE_SIZE", "signoff": "signoff/dmr_top.toml",
             "south": SOUTH_ROW, "tiers": {}, "gap": SOUTH_GAP},
}
TIER_CHANNEL = 80.0
PIN_SPACING = 2.0
EDGES = [("fe_", "west"), ("uc_", "east"), ("s_axi_", "south"), ("scan_", "south"), ("test_mode", "south"),
         ("mbist_", "south"), ("clk", "south"), ("rst_n", "south"), ("aclk", "south"), ("aresetn", "south")]
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
ASYNC_INPUTS = {"rst_n", "aresetn", "mbist_en"}
FEEDS_PER_EDGE = 5


def read_lef(paths):
    """Size and output pins of each cell."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "outputs": set()}
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                cells[name]["outputs"].add(pin)
    return cells


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "special": [], "tracks": set()}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    design["tracks"] = set(re.findall(r"^TRACKS [XY] .* LAYER (\S+) ;", text, re.M))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    design["rows"] = [(int(x) / units, int(y) / units, int(n) * int(step) / units) for x, y, n, step in rows]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = {
                "master": master, "status": status, "x": int(x) / units, "y": int(y) / units, "orient": orient}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"- (\S+) \+ NET .*?LAYER (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match and "SPECIAL" not in entry:
            name, layer, x, y = match.groups()
            design["pins"][unescape(name)] = {"layer": layer, "x": int(x) / units, "y": int(y) / units}

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"- (\S+)(.*)", entry, re.S)
        if match:
            connections = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
            design["nets"][unescape(match.group(1))] = [(unescape(c), p) for c, p in connections]

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    design["straps"] = defaultdict(list)
    if section:
        design["special"] = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", section.group(1)))
        for entry in section.group(1).split(";"):
            net = re.search(r"- (\S+)", entry)
            pattern = r"(?:ROUTED|NEW) TopMetal1 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)"
            for width, x1, y1, x2, y2 in re.findall(pattern, entry):
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                half = int(width) / 2
                xs = sorted((int(x1), int(x2)))
                ys = sorted((int(y1), int(y2)))
                if xs[0] == xs[1]:
                    xs = [xs[0] - half, xs[1] + half]
                else:
                    ys = [ys[0] - half, ys[1] + half]
                design["straps"][net.group(1)].append([v / units for v in (xs[0], ys[0], xs[1], ys[1])])
    design["units"] = units
    return design


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, faults, figure=""):
        if faults:
            self.failed += 1
            print(f"FAIL  {name}: {faults[0]}" + (f" (and {len(faults) - 1} more)" if len(faults) > 1 else ""))
        else:
            self.passed += 1
            print(f"PASS  {name}" + (f": {figure}" if figure else ""))


def box(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--routed", action="store_true", help="the routed DEF: frozen outline, no scan trace")
    parser.add_argument("--plan", choices=sorted(PLANS), default="main", help="the floorplan the DEF is held to")
    args = parser.parse_args()
    plan = PLANS[args.plan]

    cells = read_lef(sorted(glob.glob(f"{PLATFORM}/sg13g2_stdcell.lef")) + [SRAM_LEF])
    design = read_def(args.def_file)
    report = Report()
    die_lx, die_ly, die_ux, die_uy = design["die"]
    core_lx = min(x for x, y, w in design["rows"])
    core_ux = max(x + w for x, y, w in design["rows"])
    components = design["components"]
    macros = {n: c for n, c in components.items() if c["master"] == SRAM}
    boxes = {n: box(c, cells) for n, c in macros.items()}
    core_ly = min(b[1] for b in boxes.values())
    core_uy = max(b[3] for b in boxes.values())

    # OUTLINE AND UTILIZATION
    width, height = die_ux - die_lx, die_uy - die_ly
    aspect = width / height
    report.check("outline", [] if abs(aspect - plan["aspect"]) < 0.01 else [f"die {width:.0f} x {height:.0f} um is {aspect:.3f}:1"],
                 f"{width:.0f} x {height:.0f} um, {aspect:.3f}:1")
    area = sum(cells[c["master"]]["size"][0] * cells[c["master"]]["size"][1] for c in components.values()
               if not c["master"].startswith(FILL))
    core = (core_ux - core_lx) * (core_uy - core_ly)
    utilization = area / core
    low, high = ROUTED_UTILIZATION if args.routed else UTILIZATION
    report.check("utilization", [] if low <= utilization <= high else [f"{100 * utilization:.1f}% lies outside {100 * low:.0f} to {100 * high:.0f}%"],
                 f"{100 * utilization:.1f}%")

    # FROZEN OUTLINE
    # The routed core must have the Makefile's CORE_SIZE, and the die the area of the locked goal.
    if args.routed:
        frozen = re.search(rf"^{plan['core']} :=[ \t]*(\S+)[ \t]+(\S+)", open("Makefile").read(), re.M)
        with open(LIMITS, "rb") as stream:
            goal = next((g for g in tomllib.load(stream).get("goal", []) if g.get("figure") == "die_area_um2"), None)
        faults = []
        if not frozen:
            faults.append(f"the Makefile gives no {plan['core']}")
        elif abs(core_ux - core_lx - float(frozen.group(1))) > 0.005 or abs(core_uy - core_ly - float(frozen.group(2))) > 0.005:
            faults.append(f"core {core_ux - core_lx:.2f} x {core_uy - core_ly:.2f} um, {plan['core']} is {frozen.group(1)} x {frozen.group(2)} um")
        if goal is None:
            faults.append(f"{LIMITS} has no die_area_um2 goal")
        elif not goal["min"] <= width * height <= goal["max"]:
            faults.append(f"die area {width * height:,.0f} um2 lies outside {goal['min']:,} to {goal['max']:,} um2")
        report.check("frozen outline", faults, f"core {core_ux - core_lx:.2f} x {core_uy - core_ly:.2f} um, die {width:.2f} x {height:.2f} um = {width * height:,.0f} um2")

    # MACROS
    keys = {}
    for name in macros:
        if "cwbuf" in name:
            keys["cwbuf"] = name
        else:
            match = re.search(r"(deint|intlv).*g_ram\D*(\d+)", name)
            if match:
                keys[match.group(1) + match.group(2)] = name
    faults = [] if len(keys) == 13 else [f"{len(keys)} of 13 macros found by name"]
    for row, orient, edge in ((NORTH_ROW, "N", "north"), (plan["south"], "FS", "south")):
        names = [keys[k] for k in row if k in keys]
        for name in names:
            if macros[name]["orient"] != orient:
                faults.append(f"{name} is {macros[name]['orient']}, its row wants {orient} (pins to the centre)")
            if macros[name]["status"] not in ("FIXED", "FIRM", "COVER"):
                faults.append(f"{name} is only {macros[name]['status']}")
            lx, ly, ux, uy = boxes[name]
            if (edge == "north" and abs(uy - core_uy) > 0.01) or (edge == "south" and abs(ly - core_ly) > 0.01):
                faults.append(f"{name} is not flush with the {edge} core edge")
        xs = [boxes[n][0] for n in names]
        if xs != sorted(xs):
            faults.append(f"the {edge} row is not in the order {', '.join(row)}")
    for tier, base in plan["tiers"].items():
        if tier not in keys or base not in keys:
            continue
        name = keys[tier]
        if macros[name]["orient"] != "FS":
            faults.append(f"{name} is {macros[name]['orient']}, its tier wants FS (pins to the centre)")
        if macros[name]["status"] not in ("FIXED", "FIRM", "COVER"):
            faults.append(f"{name} is only {macros[name]['status']}")
        channel = boxes[name][1] - boxes[keys[base]][3]
        if abs(boxes[name][0] - boxes[keys[base]][0]) > 0.01 or abs(channel - TIER_CHANNEL) > 0.01:
            faults.append(f"{name} does not stand {TIER_CHANNEL:.0f} um above {keys[base]}")
    south = sorted(boxes[keys[k]] for k in plan["south"] if k in keys)
    gap = max((b[0] - a[2] for a, b in zip(south, south[1:])), default=0.0)
    south_pins = [p for p in design["pins"] if next((e for x, e in EDGES if p == x or p.startswith(x)), None) == "south"]
    least = plan["gap"] if plan["gap"] is not None else PIN_SPACING * len(south_pins) + 2 * HALO
    if gap < least:
        faults.append(f"the south row's widest gap is {gap:.0f} um, under {least:.0f}")
    rows = "two rows" if not plan["tiers"] else "a north row, two south corners and their tiers"
    report.check("macros", faults, f"13 in {rows}, pins to the centre, south gap {gap:.0f} um")

    # KEEP-OUTS
    faults = []
    for name, component in components.items():
        if name in macros or component["master"] not in cells:
            continue
        lx, ly, ux, uy = box(component, cells)
        for macro, (mlx, mly, mux, muy) in boxes.items():
            if lx < mux + HALO and mlx - HALO < ux and ly < muy + HALO and mly - HALO < uy:
                faults.append(f"{name} lies within {HALO:.0f} um of {macro}")
    report.check("keep-outs", faults, f"no cell within {HALO:.0f} um of a macro")

    # PINS
    faults = []
    south_spans = [(a[2], b[0]) for a, b in zip(south, south[1:]) if b[0] - a[2] >= least]
    for pin, place in design["pins"].items():
        distances = {"west": place["x"] - die_lx, "east": die_ux - place["x"],
                     "south": place["y"] - die_ly, "north": die_uy - place["y"]}
        side = min(distances, key=distances.get)
        wanted = next((edge for prefix, edge in EDGES if pin == prefix or pin.startswith(prefix)), None)
        if wanted is None:
            faults.append(f"{pin} has no edge in the plan")
        elif side != wanted:
            faults.append(f"{pin} is on the {side} edge, the plan puts it {wanted}")
        elif side == "south" and not any(a <= place["x"] <= b for a, b in south_spans):
            faults.append(f"{pin} at x = {place['x']:.1f} um lies under the south macro row")
    report.check("pin sides", faults, f"{len(design['pins'])} pins")

    # ROUTING LAYERS
    faults = [f"tracks on {layer}" for layer in sorted(design["tracks"] - SIGNAL_LAYERS)]
    faults += [f"supply wires on {layer}" for layer in sorted(design["special"] - SIGNAL_LAYERS) if not layer.startswith("via")
               and not layer.startswith("Via") and layer not in ("TopVia1",)]
    faults += [f"pin {pin} on {place['layer']}" for pin, place in design["pins"].items() if place["layer"] not in SIGNAL_LAYERS]
    report.check("routing layers", faults, "Metal1 to TopMetal1, nothing on TopMetal2")

    # FEED POINTS
    # The grid must offer a TopMetal1 strap of each rail at both die edges for every feed point. Once the
    # outline is frozen (CORE_SIZE in the Makefile), sign-off's feed points must also lie on those straps.
    faults = []
    frozen = re.search(rf"^{plan['core']} :=[ \t]*\S", open("Makefile").read(), re.M) is not None
    with open(plan["signoff"], "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    for net in ("VDD", "VSS"):
        full = [s for s in design["straps"][net] if s[1] <= die_ly + 0.01 and s[3] >= die_uy - 0.01]
        if len(full) < FEEDS_PER_EDGE:
            faults.append(f"{net} has {len(full)} TopMetal1 straps from the south to the north edge, under {FEEDS_PER_EDGE}")
        points = sources.get(net, []) if frozen else []
        for edge, near in (("north", lambda y: y > (die_ly + die_uy) / 2), ("south", lambda y: y < (die_ly + die_uy) / 2)):
            count = sum(1 for layer, x, y in points if near(y))
            if frozen and count != FEEDS_PER_EDGE:
                faults.append(f"{net} has {count} feed points at the {edge} edge, not {FEEDS_PER_EDGE}")
        for layer, x, y in points:
            on_strap = any(lx <= x <= ux and ly <= y <= uy for lx, ly, ux, uy in design["straps"][net])
            if layer != "TopMetal1" or not on_strap:
                faults.append(f"{net} feed point ({x}, {y}) on {layer} lies on no TopMetal1 strap of {net}")
    figure = f"{FEEDS_PER_EDGE} a rail at each of the north and south edges"
    report.check("feed points", faults, figure + (f", as {plan['signoff']} gives" if frozen else "; the outline is not frozen yet"))

    # SCAN CHAINS
    # Traced on the placed DEF only. The routed chains are shifted by the scan simulation.
    if args.routed:
        print(f"{report.passed} passed, {report.failed} failed")
        return 1 if report.failed else 0
    drivers = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            master = components.get(component, {}).get("master")
            if master in cells and pin in cells[master]["outputs"]:
                drivers[net] = (component, pin)
    net_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            net_of[connection] = net

    def source(net, seen=0):
        """Port or register behind buffers, inverters and clock gates."""
        if any(c == "PIN" for c, p in design["nets"].get(net, [])) and net not in drivers:
            return next(p for c, p in design["nets"][net] if c == "PIN")
        if net not in drivers or seen > 64:
            return net
        component, pin = drivers[net]
        master = components[component]["master"]
        if re.match(r"sg13g2_(buf|inv|slgcp|dlygate)", master):
            before = net_of.get((component, "CLK" if "slgcp" in master else "A"))
            return source(before, seen + 1) if before else component
        return component

    flops = {n for n, c in components.items() if c["master"].startswith("sg13g2_sdfrbpq")}
    first_stages = {n for n in flops if source(net_of.get((n, "D"), "")) in ASYNC_INPUTS}
    def behind_buffers(net, wanted, depth=0):
        """Loads of the net, also behind buffers, that the test picks."""
        found = []
        for component, pin in design["nets"].get(net, []) if net and depth < 8 else []:
            if wanted(component, pin):
                found.append((component, pin))
            elif component in components and re.match(r"sg13g2_(buf|dlygate)", components[component]["master"]) and pin == "A":
                found += behind_buffers(net_of.get((component, "X")), wanted, depth + 1)
        return found

    faults = []
    stitched = set()
    lengths = []
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        net = next((n for n, cs in design["nets"].items() if ("PIN", port) in cs), None)
        chain = []
        while True:
            followers = behind_buffers(net, lambda c, p: p == "SCD" and c in flops)
            if not followers:
                break
            if len(followers) > 1:
                faults.append(f"chain {index} forks after {chain[-1] if chain else port}")
            flop = followers[0][0]
            if flop in stitched:
                faults.append(f"chain {index} meets {flop} a second time")
                break
            chain.append(flop)
            stitched.add(flop)
            net = net_of.get((flop, "Q"))
        if not chain:
            faults.append(f"chain {index} holds no flop")
            continue
        out = f"scan_out[{index}]"
        if not behind_buffers(net_of.get((chain[-1], "Q")), lambda c, p: (c, p) == ("PIN", out)):
            faults.append(f"chain {index} does not end at {out}")
        clocks = {source(net_of.get((flop, "CLK"), "")) for flop in chain}
        if len(clocks) > 1:
            faults.append(f"chain {index} mixes the clocks {', '.join(sorted(clocks))}")
        if chain[-1] in first_stages:
            faults.append(f"chain {index} ends on the synchronizer stage {chain[-1]}")
        lengths.append(len(chain))
    missing = flops - stitched
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    report.check("scan chains", faults,
                 f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
