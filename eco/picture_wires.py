import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the nets that the metal-only fix rerouted, by layer, over the "
                                 "placement around them")
parser.add_argument("--before", required=True, help="routed DEF before the fix")
parser.add_argument("--after", required=True, help="routed DEF of the fix")
parser.add_argument("--edits", required=True, help="pin edits of the fix (spare_pin and move_pin lines)")
parser.add_argument("--lef", required=True, action="append", help="technology LEF first, then the cell LEFs")
parser.add_argument("--net", required=True, help="net whose new wire is measured and outlined")
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1500, help="width of the image in pixels")
parser.add_argument("--margin", type=float, default=12.0, help="um around the wiring")
args = parser.parse_args()


def fail(message):
    sys.exit("picture_wires: " + message)


for path in [args.before, args.after, args.edits] + args.lef:
    if not Path(path).is_file():
        fail("no file " + path)


def plain(name):
    return name.replace("\\", "")


# LEF
via_cuts = {}
macros = {}
layer_kind = {}
for path in args.lef:
    block = None
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        key = words[0].upper()
        if macro is None and block is None:
            if key == "PROPERTYDEFINITIONS":
                block = ("properties", key)
            elif key == "LAYER" and len(words) == 2:
                block = ("layer", words[1])
            elif key == "VIA" and len(words) >= 2:
                block = ("via", words[1])
            elif key == "MACRO":
                macro = {"name": words[1], "size": None, "class": "", "pins": {}}
                macros[words[1]] = macro
            continue
        if block is not None:
            if key == "END" and len(words) == 2 and words[1] == block[1]:
                block = None
            elif block[0] == "layer" and key == "TYPE":
                layer_kind[block[1]] = words[1]
            elif block[0] == "via" and key == "LAYER" and layer_kind.get(words[1]) == "CUT":
                via_cuts[block[1]] = words[1]
            continue
        if key == "END" and len(words) == 2 and words[1] == macro["name"]:
            macro = None
        elif pin is not None:
            if key == "END" and len(words) == 2 and words[1] == pin["name"]:
                pin = None
            elif key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "RECT":
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pin["rects"].append((x0, y0, x1, y1))
        elif key == "CLASS":
            macro["class"] = " ".join(words[1:]).rstrip(" ;")
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"name": words[1], "direction": "", "rects": []}
            macro["pins"][words[1]] = pin
if "ROUTING" not in layer_kind.values() or not via_cuts or not macros:
    fail("the LEFs hold no routing layers, vias or macros")


# DEF
def read_def(path, with_components):
    units = None
    vias = {}
    components = {}
    nets = {}
    section = None
    net = None
    via = None
    for line in open(path):
        text = line.strip()
        if section is None:
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("VIAS "):
                section = "vias"
            elif text.startswith("COMPONENTS ") and with_components:
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            continue
        if text.startswith("END "):
            if section == "nets":
                break
            section = None
            continue
        if section == "vias":
            if text.startswith("- "):
                via = text.split()[1]
            match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
            if match:
                vias[via] = match.group(2)
        elif section == "components":
            match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                name, master, x, y, orient = match.groups()
                components[plain(name)] = (master, int(x), int(y), orient)
        elif text.startswith("- "):
            name = plain(text.split()[1])
            net = nets[name] = {"pins": [], "wiring": []}
            net["pins"] += re.findall(r"\( (\S+) (\S+) \)", text)
        elif text.startswith("+ ROUTED ") or text.startswith("+ FIXED ") or text.startswith("NEW "):
            element = text.split(None, 2)[-1] if text.startswith("+") else text.split(None, 1)[1]
            net["wiring"].append(" ".join(element.rstrip(" ;").split()))
        elif text.startswith("("):
            net["pins"] += re.findall(r"\( (\S+) (\S+) \)", text)
    if units is None or not nets:
        fail("%s has no units or no nets" % path)
    return units, vias, components, nets


units, before_vias, _, before = read_def(args.before, False)
after_units, after_vias, components, after = read_def(args.after, True)
if after_units != units:
    fail("the two DEFs differ in units")
via_cuts.update(before_vias)
via_cuts.update(after_vias)
unknown = {master for master, _, _, _ in components.values()} - set(macros)
if unknown:
    fail("no LEF macro for %s" % ", ".join(sorted(unknown)))

# REROUTED NETS
rerouted = sorted(name for name, net in after.items()
                  if name not in before or sorted(before[name]["wiring"]) != sorted(net["wiring"]))
if not rerouted:
    fail("no net differs between %s and %s" % (args.before, args.after))
if args.net not in after:
    fail("no net %s in %s" % (args.net, args.after))
if args.net not in rerouted:
    fail("net %s is not rerouted" % args.net)
print("rerouted nets (%d): %s" % (len(rerouted), " ".join(rerouted)))


# EDITS
spares = []
moved = []
for line in open(args.edits):
    words = line.replace("{", "").replace("}", "").split()
    if not words or words[0].startswith("#"):
        continue
    if words[0] not in ("spare_pin", "move_pin") or len(words) != 4:
        fail("cannot read edit line: " + line.strip())
    instance, pin, net = words[1:]
    if instance not in components:
        fail("no instance %s in %s" % (instance, args.after))
    if pin not in macros[components[instance][0]]["pins"]:
        fail("no pin %s on %s" % (pin, instance))
    if net not in after:
        fail("no net %s in %s" % (net, args.after))
    if words[0] == "spare_pin" and instance not in spares:
        spares.append(instance)
    if words[0] == "move_pin":
        moved.append((instance, pin))
if not spares or not moved:
    fail("%s names no spare or no moved pin" % args.edits)
clusters = {re.sub(r"^spare_(\d+)_.*", r"cluster \1", instance) for instance in spares}
cluster = clusters.pop() if len(clusters) == 1 else "spares"


# WIRING
def parse_element(element, net):
    words = element.split()
    layer = words[0]
    if layer not in layer_kind:
        fail("net %s: unknown layer %s" % (net, layer))
    segments = []
    vias = []
    patches = []
    point = None
    start = True
    index = 1
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            x, y = words[index + 1:index + 3]
            x = point[0] if x == "*" else int(x)
            y = point[1] if y == "*" else int(y)
            if not start:
                segments.append((layer, point, (x, y)))
            point = (x, y)
            start = False
            index = end + 1
        elif word == "RECT":
            x0, y0, x1, y1 = (int(value) for value in words[index + 2:index + 6])
            patches.append((layer, (point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1)))
            index += 7
        elif word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word in via_cuts and point is not None:
            vias.append((via_cuts[word], point))
            index += 1
        else:
            fail("net %s: cannot read %s" % (net, element))
    return segments, vias, patches


def wiring(net_name, elements):
    segments, vias, patches = [], [], []
    for element in elements:
        parts = parse_element(element, net_name)
        segments += parts[0]
        vias += parts[1]
        patches += parts[2]
    return segments, vias, patches


def lengths(segments):
    total = {}
    for layer, (x0, y0), (x1, y1) in segments:
        total[layer] = total.get(layer, 0.0) + (abs(x1 - x0) + abs(y1 - y0)) / units
    return total


drawn = {name: wiring(name, after[name]["wiring"]) for name in rerouted}
net_after = lengths(drawn[args.net][0])
net_before = lengths(wiring(args.net, before[args.net]["wiring"])[0]) if args.net in before else {}


# PLACES
orientations = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}


def placement(instance):
    master, x, y, orient = components[instance]
    width, height = macros[master]["size"]
    box = db.Box(0, 0, round(width * units), round(height * units)).transformed(orientations[orient])
    return db.Trans(orientations[orient], x - box.left, y - box.bottom), box.moved(x - box.left, y - box.bottom)


def pin_centre(instance, pin):
    transform, _ = placement(instance)
    rects = macros[components[instance][0]]["pins"][pin]["rects"]
    if not rects:
        fail("pin %s of %s has no shape" % (pin, instance))
    area = db.Box()
    for x0, y0, x1, y1 in rects:
        area += db.Box(round(x0 * units), round(y0 * units), round(x1 * units), round(y1 * units))
    return transform * area.center()


driver = None
for instance, pin in after[args.net]["pins"]:
    instance = plain(instance)
    if instance in components and macros[components[instance][0]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
        driver = instance
if driver is None:
    fail("net %s has no driving cell" % args.net)

# REGION
region = db.Box()
for segments, vias, patches in drawn.values():
    for _, start, end in segments:
        region += db.Box(db.Point(*start), db.Point(*end))
    for _, point in vias:
        region += db.Point(*point)
for instance in spares + [instance for instance, _ in moved] + [driver]:
    region += placement(instance)[1]
region = region.enlarged(round(args.margin * units))

# FRAME
# The spare cluster is drawn again, enlarged, beside the legend, because its wiring is too dense to read at
# the scale of the whole region.
column = 560
scale = region.width() / (args.width - column)
height = round(region.height() / scale)
side = db.Box(region.right, region.bottom, region.right + round(column * scale), region.top)

spare_box = db.Box()
for instance in spares:
    spare_box += placement(instance)[1]
window = spare_box.enlarged(round(4 * units))
for instance, pin in moved:
    if spare_box.enlarged(round(20 * units)).contains(pin_centre(instance, pin)):
        window += db.Box(pin_centre(instance, pin), pin_centre(instance, pin)).enlarged(round(4 * units))
inset_width = round((column - 40) * scale)
magnification = inset_width / window.width()
inset = db.Box(side.left + round(20 * scale), 0, side.left + round(20 * scale) + inset_width,
               round(window.height() * magnification))

# SHAPES
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
styles = []


def layer(name, fill, frame=None, width=1, solid=True):
    index = layout.layer(len(styles) + 1, 0, name)
    styles.append((index, fill, frame if frame is not None else fill, width, solid))
    return top.shapes(index)


wire_colours = {"Metal1": 0x17becf, "Metal2": 0x1f4fd8, "Metal3": 0x2ca02c, "Metal4": 0xe6550d,
                "Metal5": 0x9b30d0}
via_colours = {"Via1": 0x008b8b, "Via2": 0x000000, "Via3": 0x8b0000, "Via4": 0x6b8e23}
cells = layer("cells", 0xf2f2f2, 0xa6a6a6)
halo = layer("halo", 0xf7b6d2)
spare_cells = layer("spares", 0xffd000, 0x7a5c00)
wire_shapes = {name: layer(name, colour) for name, colour in wire_colours.items()}
via_shapes = {name: layer(name, colour) for name, colour in via_colours.items()}
outlines = layer("outlines", 0xffffff, 0x000000, 2, False)
spare_outlines = layer("spare outlines", 0xffffff, 0x7a5c00, 2, False)
rings = layer("moved pins", 0xe0001b)
frames = layer("frames", 0xffffff, 0x505050, 1, False)
backdrops = layer("backdrops", 0xffffff)
labels = layer("labels", 0x000000, 0x000000, 1)
origins = layer("origins", 0xffffff)
taken = []


def ring(centre, size):
    outer = db.Region(db.Polygon.ellipse(db.Box(centre, centre).enlarged(size(13)), 48))
    return outer - db.Region(db.Polygon.ellipse(db.Box(centre, centre).enlarged(size(9)), 48))


def draw(area, transform, pixel):
    def size(count):
        return round(count * pixel)

    def put(shapes, shape):
        clipped = db.Region(shape) & db.Region(area)
        shapes.insert(clipped.transformed(transform))

    for instance, (master, x, y, orient) in components.items():
        if macros[master]["class"] == "CORE SPACER":
            continue
        box = placement(instance)[1]
        if box.overlaps(area):
            target = spare_cells if instance in spares else cells
            target.insert((box & area).transformed(transform))
            if instance in spares:
                spare_outlines.insert((box & area).transformed(transform))
    for instance in [driver] + [instance for instance, _ in moved]:
        box = placement(instance)[1]
        if box.overlaps(area):
            outlines.insert((box & area).transformed(transform))

    for name, (segments, vias, patches) in drawn.items():
        for layer_name, start, end in segments:
            if layer_name not in wire_shapes:
                fail("net %s has wire on %s" % (name, layer_name))
            points = [db.Point(*start), db.Point(*end)]
            put(wire_shapes[layer_name], db.Path(points, size(3), size(1.5), size(1.5)).polygon())
            if name == args.net:
                put(halo, db.Path(points, size(11), size(5), size(5)).polygon())
        for layer_name, (x0, y0, x1, y1) in patches:
            put(wire_shapes[layer_name], db.Box(x0, y0, x1, y1))
        for cut, (x, y) in vias:
            if cut not in via_shapes:
                fail("net %s has a via on %s" % (name, cut))
            put(via_shapes[cut], db.Box(db.Point(x, y), db.Point(x, y)).enlarged(size(2.5)))

    for instance, pin in moved:
        centre = pin_centre(instance, pin)
        if area.contains(centre):
            rings.insert(ring(centre, size).transformed(transform))


# The stroke font advances about 0.8 of its size a character, which sizes the white box behind a label. The
# view marks the origin of every text with a dot, which a small white box covers.
def label_box(string, x, y, size, align):
    width = round(0.8 * size * len(string) * scale)
    left = x - width if align == db.HAlign.HAlignRight else x
    return db.Box(left, y, left + width, y + round(size * scale)).enlarged(round(3 * scale))


def text(string, x, y, size, align=db.HAlign.HAlignLeft, backdrop=False):
    label = db.Text(string, db.Trans(x, y), round(size * scale), -1)
    label.halign = align
    labels.insert(label)
    origins.insert(db.Box(x, y, x, y).enlarged(round(2 * scale)))
    box = label_box(string, x, y, size, align)
    if backdrop:
        backdrops.insert(box)
    taken.append(box)


def place(string, spots, size, within, *obstacles):
    for avoid in obstacles + ([],):
        for x, y, align in spots:
            box = label_box(string, x, y, size, align)
            inside = within.contains(box.p1) and within.contains(box.p2)
            if inside and not any(box.overlaps(other) for other in taken + avoid):
                text(string, x, y, size, align, True)
                return
    text(string, *spots[0][:2], size, spots[0][2], True)


def pixels(count):
    return round(count * scale)


def wire_boxes(transform, names):
    return [db.Box(db.Point(*start), db.Point(*end)).transformed(transform).enlarged(pixels(5))
            for name in names for _, start, end in drawn[name][0]]


# MAIN VIEW
# Labels go to the first of a few spots that covers no other label and no wire, or failing that no wire
# of the measured net.
draw(region, db.ICplxTrans(), scale)
frames.insert(window)
wires = wire_boxes(db.ICplxTrans(), rerouted)
net_wires = wire_boxes(db.ICplxTrans(), [args.net])
west, east = db.HAlign.HAlignLeft, db.HAlign.HAlignRight


def around(box, gap):
    return [(box.left - pixels(gap), box.bottom, east), (box.left, box.top + pixels(gap), west),
            (box.left, box.top + pixels(gap), east), (box.right + pixels(gap), box.bottom, west),
            (box.left, box.bottom - pixels(gap + 15), west), (box.left, box.bottom - pixels(gap + 15), east)]


place(plain(driver), around(placement(driver)[1], 8), 15, region, wires, net_wires)
for instance, pin in moved:
    centre = pin_centre(instance, pin)
    if not window.contains(centre):
        place("%s %s moved" % (plain(instance), pin), around(db.Box(centre, centre).enlarged(pixels(13)), 6), 15,
              region, wires, net_wires)
place(cluster + ", enlarged at right", around(window, 6), 15, region, wires, net_wires)

# LEGEND
total = {}
for segments, _, _ in drawn.values():
    for name, length in lengths(segments).items():
        total[name] = total.get(name, 0.0) + length
net_change = sum(net_after.values()) - sum(net_before.values())
added = {name: net_after.get(name, 0.0) - net_before.get(name, 0.0) for name in set(net_after) | set(net_before)}
left = side.left + pixels(20)
row = side.top - pixels(36)
text("%d rerouted nets by layer" % len(rerouted), left, row, 20)
entries = [("wire", name, "%s  %.0f um" % (name, total[name]) if name in total else name + "  none")
           for name in wire_colours]
entries += [("via", name, name) for name in via_colours]
entries += [("halo", None, "%s  %+.0f um" % (plain(args.net), net_change)), ("spare", None, "spare in use"),
            ("cell", None, "other cell"), ("named", None, "cell named here"), ("ring", None, "moved pin")]
for kind, name, caption in entries:
    row -= pixels(34)
    middle = row + pixels(7)
    swatch = db.Box(left, middle - pixels(2), left + pixels(50), middle + pixels(2))
    if kind == "wire":
        wire_shapes[name].insert(swatch)
    elif kind == "via":
        via_shapes[name].insert(db.Box(db.Point(left + pixels(25), middle), db.Point(left + pixels(25), middle))
                                .enlarged(pixels(4)))
    elif kind == "halo":
        halo.insert(swatch.enlarged(0, pixels(4)))
        wire_shapes["Metal4"].insert(swatch)
    elif kind == "spare":
        spare_cells.insert(db.Box(left + pixels(10), middle - pixels(10), left + pixels(40), middle + pixels(10)))
        spare_outlines.insert(db.Box(left + pixels(10), middle - pixels(10), left + pixels(40), middle + pixels(10)))
    elif kind in ("cell", "named"):
        cells.insert(db.Box(left + pixels(10), middle - pixels(10), left + pixels(40), middle + pixels(10)))
        if kind == "named":
            outlines.insert(db.Box(left + pixels(10), middle - pixels(10), left + pixels(40), middle + pixels(10)))
    else:
        rings.insert(ring(db.Point(left + pixels(25), middle), pixels))
    text(caption, left + pixels(66), row, 16)
    if kind == "halo":
        changes = ["%s %+.0f um" % item for item in sorted(added.items(), key=lambda item: -abs(item[1]))
                   if abs(item[1]) >= 0.5]
        for first in range(0, len(changes), 2):
            row -= pixels(24)
            text(", ".join(changes[first:first + 2]), left + pixels(66), row, 14)
row -= pixels(50)
bar = 50 * units
labels.insert(db.Box(left, row - pixels(2), left + bar, row + pixels(2)))
labels.insert(db.Box(left, row - pixels(8), left + pixels(2), row + pixels(8)))
labels.insert(db.Box(left + bar - pixels(2), row - pixels(8), left + bar, row + pixels(8)))
text("50 um", left + bar + pixels(10), row - pixels(8), 16)

# INSET
row -= pixels(60)
inset.move(0, row - inset.top)
inset_transform = db.ICplxTrans(magnification, 0, False, inset.left - window.left * magnification,
                                inset.bottom - window.bottom * magnification)
draw(window, inset_transform, scale / magnification)
frames.insert(inset)
text("%s, enlarged %.1f times" % (cluster, magnification), inset.left, inset.top + pixels(8), 16)
for instance in spares:
    box = placement(instance)[1].transformed(inset_transform)
    spots = [(box.left, box.top + pixels(3), west), (box.left, box.bottom - pixels(19), west),
             (box.right, box.top + pixels(3), east), (box.right, box.bottom - pixels(19), east),
             (box.right + pixels(4), box.bottom + pixels(2), west), (box.left - pixels(4), box.bottom + pixels(2), east)]
    place(instance, spots, 13, inset, wire_boxes(inset_transform, rerouted), wire_boxes(inset_transform, [args.net]))
row = inset.bottom
for instance, pin in moved:
    if window.contains(pin_centre(instance, pin)):
        text("moved pin %s of" % pin, inset.left, row - pixels(24), 14)
        text(plain(instance), inset.left, row - pixels(46), 14)
        row -= pixels(46)

# IMAGE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "3")
view.set_config("apply-text-trans", "true")
view_index = view.show_layout(layout, False)
view.clear_layers()
for index, fill, frame, width, solid in styles:
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.source_cellview = view_index
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = width
    properties.dither_pattern = 0 if solid else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
area = db.DBox(region.left / units, region.bottom / units, side.right / units, side.top / units)
view.save_image_with_options(args.png, args.width, height, 0, 0, 0, area, False)

# SUMMARY
print("picture_wires: %d nets drawn, %s; %s %.1f um, was %.1f um (%+.1f um: %s); %s" % (
    len(rerouted), ", ".join("%s %.1f um" % (name, total[name]) for name in sorted(total)), plain(args.net),
    sum(net_after.values()), sum(net_before.values()), net_change,
    ", ".join("%s %+.1f" % item for item in sorted(added.items()) if abs(item[1]) >= 0.05), args.png))
