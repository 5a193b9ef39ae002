import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(description="List the layers and masks that differ between two GDS files of a "
                                 "metal-only fix, and fail if a base layer, a layer at TopVia1 or above, or a placed "
                                 "cell of the top cell differs")
parser.add_argument("--start", required=True, help="GDS of the release that the fix starts from")
parser.add_argument("--final", required=True, help="GDS of the fixed release")
parser.add_argument("--output", required=True, help="the mask list, written only when the check passes")
parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                     "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"),
                    help="the PDK's KLayout layer properties, which name every GDS layer and datatype")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=200.0, help="tile size of the XOR in um")
options = parser.parse_args()

WIRING = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}
UPPER = {"TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}
# Slits are cut out of the wide metal on the mask, so they count with the drawn and fill shapes.
MASK_PURPOSES = {"drawing", "filler", "slit"}
SHOWN = 10  # differing instances printed in full


def give_up(message):
    print("FAIL " + message)
    if os.path.exists(options.output):
        os.remove(options.output)
    print("mask list: FAIL, no comparison")
    sys.exit(1)


# LAYER NAMES
names = {}
try:
    table = ElementTree.parse(options.layers)
except (OSError, ElementTree.ParseError) as error:
    give_up(f"cannot read the layer table {options.layers}: {error}")
for entry in table.iter("properties"):
    name = entry.findtext("name")
    source = entry.findtext("source")
    if name is None and source is None:
        continue
    match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (source or "").strip())
    if not name or "." not in name or not match:
        give_up(f"cannot parse the layer table entry {name!r} {source!r} in {options.layers}")
    key = (int(match.group(1)), int(match.group(2)))
    if names.get(key, name) != name:
        give_up(f"{options.layers} names {key[0]}/{key[1]} both {names[key]} and {name}")
    names[key] = name
if not names:
    give_up(f"{options.layers} names no layers")


def layer_class(name):
    physical = name.split(".")[0]
    if physical in WIRING:
        return "wiring"
    if physical in UPPER:
        return "upper"
    return "base"


# LAYOUTS
def read(path):
    if not os.path.isfile(path):
        give_up(f"{path} does not exist")
    if os.path.getsize(path) == 0:
        give_up(f"{path} is empty")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        give_up(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        give_up(f"{path} has {len(tops)} top cells ({' '.join(cell.name for cell in tops)})")
    if tops[0].bbox().empty():
        give_up(f"{path} has no shapes under its top cell {tops[0].name}")
    return layout, tops[0]


start, start_top = read(options.start)
final, final_top = read(options.final)
if start_top.name != final_top.name:
    give_up(f"the top cells differ: {start_top.name} in {options.start}, {final_top.name} in {options.final}")
if start.dbu != final.dbu:
    give_up(f"the database units differ: {start.dbu} um in {options.start}, {final.dbu} um in {options.final}")
dbu = start.dbu

# PLACED CELLS
# Router vias are leaf cells with a cut on Via1 to Via4 and shapes on Metal1 to Metal5 only. The fix
# may move them, and the XOR of those layers covers them. Every other instance of the top cell (standard
# and fill cells, macros, TopVia1 vias) must stay where it is, because shapes of a moved fill cell can
# merge with those of its neighbours and leave the XOR clean.


def is_router_via(layout, cell):
    if cell.child_cells() > 0:
        return False
    used = [names.get((layout.get_info(index).layer, layout.get_info(index).datatype), "?.?").split(".")[0]
            for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
    return bool(used) and set(used) <= WIRING and any(layer.startswith("Via") for layer in used)


def placements(layout, top):
    vias = {}
    placed = collections.Counter()
    via_count = 0
    for instance in top.each_inst():
        cell = instance.cell
        if cell.cell_index() not in vias:
            vias[cell.cell_index()] = is_router_via(layout, cell)
        if vias[cell.cell_index()]:
            via_count += instance.size()
            continue
        array = ""
        if instance.is_regular_array():
            array = f" array {instance.na}x{instance.nb} step {instance.da} {instance.db}"
        placed[f"{cell.name} {instance.dcplx_trans}{array}"] += 1
    return placed, via_count


failures = []
start_placed, start_vias = placements(start, start_top)
final_placed, final_vias = placements(final, final_top)
only_start = start_placed - final_placed
only_final = final_placed - start_placed
placed_total = sum(start_placed.values())
instance_line = (f"placed cells: {placed_total} in start, {sum(final_placed.values())} in final, "
                 f"{sum(only_start.values())} only in start, {sum(only_final.values())} only in final "
                 f"(router vias left to the XOR: {start_vias} and {final_vias})")
if only_start or only_final:
    failures.append(f"{sum(only_start.values())} placed cells of {start_top.name} only in start, "
                    f"{sum(only_final.values())} only in final")
moved = []
for side, differing in (("start", only_start), ("final", only_final)):
    for number, placement in enumerate(sorted(differing.elements())):
        if number == SHOWN:
            moved.append(f"  ... {sum(differing.values()) - SHOWN} more only in {side}")
            break
        moved.append(f"  only in {side}: {placement}")

# LAYER XOR
# A flat XOR takes about half a minute for each large layer of this block, so the XOR of every layer runs in
# one pass over tiles on several threads. The pieces clipped at the tile edges are merged again afterwards.
keys = sorted({(info.layer, info.datatype) for layout in (start, final)
               for info in (layout.get_info(index) for index in layout.layer_indexes())})


def flat_input(layout, top, key):
    index = layout.find_layer(key[0], key[1])
    return db.Region() if index is None else top.begin_shapes_rec(index)


processor = db.TilingProcessor()
processor.threads = options.threads
processor.dbu = dbu
processor.tile_size(options.tile, options.tile)
differences = []
for number, key in enumerate(keys):
    differences.append(db.Region())
    processor.input(f"start{number}", flat_input(start, start_top, key))
    processor.input(f"final{number}", flat_input(final, final_top, key))
    processor.output(f"difference{number}", differences[number])
    processor.queue(f"_output(difference{number}, start{number} ^ final{number}, true)")
processor.execute("XOR of every layer")

# TEXTS
# Labels are not polygons and the XOR passes over them, so they are compared as a multiset.


def texts(layout, top, key):
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return collections.Counter()
    return collections.Counter(db.Texts(top.begin_shapes_rec(index)).each())


rows = []
for key, difference in zip(keys, differences):
    difference.merge()
    start_texts = texts(start, start_top, key)
    final_texts = texts(final, final_top, key)
    text_count = sum(((start_texts - final_texts) + (final_texts - start_texts)).values())

    name = names.get(key)
    if name is None:
        failures.append(f"layer {key[0]}/{key[1]} has no name in {options.layers}")
        name = "?"
    rows.append((name, key, difference.count(), difference.area() * dbu * dbu, text_count))

# LIST
lines = [f"start {options.start} ({start_top.name})",
         f"final {options.final} ({final_top.name})",
         f"layer names from {options.layers}",
         "",
         f"{'layer':<20} {'gds':>7} {'polygons':>9} {'area_um2':>12} {'texts':>6}  class"]
changed = []
masks = []
for name, key, count, area, text_count in rows:
    kind = layer_class(name) if name != "?" else "unnamed"
    lines.append(f"{name:<20} {f'{key[0]}/{key[1]}':>7} {count:>9} {area:>12.4f} {text_count:>6}  {kind}")
    if count == 0 and text_count == 0:
        continue
    changed.append(name)
    if kind in ("base", "upper"):
        failures.append(f"{name} ({key[0]}/{key[1]}) differs: {count} polygons, {area:.4f} um2, {text_count} texts")
    physical, purpose = name.split(".", 1) if "." in name else (name, "")
    if purpose in MASK_PURPOSES and physical not in masks:
        masks.append(physical)

lines += ["", instance_line] + moved + [f"masks that change: {' '.join(masks) if masks else 'none'}"]
for line in lines:
    print(line)

if failures:
    for failure in failures:
        print("FAIL " + failure)
    # A stale list from an earlier pass must not stand beside a failed comparison.
    if os.path.exists(options.output):
        os.remove(options.output)
    differing = sum(only_start.values()) + sum(only_final.values())
    print(f"mask list: FAIL, {differing} placed cells and {len(changed)} of {len(rows)} layers differ "
          f"({' '.join(changed)}), nothing written to {options.output}")
    sys.exit(1)

summary = (f"masks: {len(masks)} change ({' '.join(masks)}), {len(changed)} of {len(rows)} layers differ, "
           f"base layers, TopVia1 and above and {placed_total} placed cells unchanged")
os.makedirs(os.path.dirname(os.path.abspath(options.output)), exist_ok=True)
with open(options.output, "w") as stream:
    stream.write("\n".join(lines + [summary]) + "\n")
print(summary)
