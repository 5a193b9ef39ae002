#!/usr/bin/env python3

import re
import sys

lef_path, def_path = sys.argv[1:3]
BLOCKED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FREE = "TopMetal2"

# ROUTED DEF
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
placed = {}
for entry in re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1).split(";"):
    name = re.search(r"- (\S+) \+ NET", entry)
    if not name:
        continue
    shapes = placed.setdefault(name.group(1).replace("\\", ""), set())
    for port in entry.split("+ PORT")[1:]:
        x, y, orient = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port).groups()
        if orient != "N":
            sys.exit(f"lef: FAULT pin {name.group(1)} has orientation {orient}, which this check does not turn")
        for layer, *box in re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            lx, ly, ux, uy = (int(v) for v in box)
            shapes.add((layer, (int(x) + lx) / units, (int(y) + ly) / units, (int(x) + ux) / units, (int(y) + uy) / units))

# ABSTRACT
pins = {}
obstructions = {}
size = None
pin = None
layer = None
target = None
for line in open(lef_path):
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "SIZE":
        size = (float(words[1]), float(words[3]))
    elif words[0] == "PIN":
        pin = words[1]
        target = pins.setdefault(pin, set())
    elif words[0] == "OBS":
        target = None
        pin = "OBS"
    elif words[0] == "END" and len(words) > 1 and words[1] in (pin, "dmr_top"):
        pin = None
    elif words[0] == "LAYER" and pin:
        layer = words[1]
    elif words[0] == "RECT" and pin:
        box = tuple(round(float(v), 3) for v in words[1:5])
        if target is None:
            obstructions.setdefault(layer, []).append(box)
        else:
            target.add((layer,) + box)

faults = []

def side(box):
    _, lx, ly, ux, uy = box
    distances = {"west": lx - die[0], "east": die[2] - ux, "south": ly - die[1], "north": die[3] - uy}
    return min(distances, key=distances.get)

# SIZE
width, height = die[2] - die[0], die[3] - die[1]
if size is None or abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001:
    faults.append(f"size {size} differs from the die {width:.3f} x {height:.3f} um")

# PINS
for name in sorted(set(pins) | set(placed)):
    if name not in pins:
        faults.append(f"pin {name} of the DEF is missing")
        continue
    if name not in placed:
        faults.append(f"pin {name} is not in the DEF")
        continue
    ours = {(s[0],) + tuple(round(v, 3) for v in s[1:]) for s in placed[name]}
    if pins[name] != ours:
        shape = lambda shapes: " ".join(f"{s[0]} ({s[1]:g} {s[2]:g}) ({s[3]:g} {s[4]:g})" for s in sorted(shapes)[:1])
        faults.append(f"pin {name} is at {shape(pins[name] - ours)} on the {side(sorted(pins[name] - ours or pins[name])[0])} side "
                      f"in the abstract, at {shape(ours - pins[name])} on the {side(sorted(ours - pins[name] or ours)[0])} side in the DEF")

# OBSTRUCTIONS
whole = (round(die[0], 3), round(die[1], 3), round(die[2], 3), round(die[3], 3))
for name in BLOCKED:
    if whole not in obstructions.get(name, []):
        faults.append(f"no obstruction covers the whole die on {name}")
used = {s[0] for shapes in pins.values() for s in shapes} | set(obstructions)
if FREE in used:
    faults.append(f"{FREE} carries shapes, and it belongs to the chip")

signals = sum(1 for name in pins if name not in ("VDD", "VSS"))
print(f"lef: {signals} signal pins and VDD, VSS against {def_path}, size {size[0]} x {size[1]} um" if size else "lef: no SIZE")
print(f"lef: obstructions on {', '.join(sorted(obstructions))}")
for fault in faults:
    print(f"lef: FAULT {fault}")
print("LEF FAIL" if faults else "LEF PASS")
sys.exit(1 if faults else 0)
