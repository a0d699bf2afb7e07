# ============================================================================
# compare_masks.py  Lists the mask layers that differ between two streams
# ============================================================================
# Run as: klayout -b -r scripts/compare_masks.py -rd old=A.gds -rd new=B.gds -rd report=R.txt
import collections
import math
import os
import re
import sys
import time
import xml.etree.ElementTree

import pya

started = time.time()
given = globals()
old_path = given.get("old", "")
new_path = given.get("new", "")
report_path = given.get("report", "")
threads = int(given.get("threads", "2"))
tile_um = float(given.get("tile_um", "50"))
lines = []


def emit(text=""):
    print(text, flush=True)
    lines.append(text)


def finish(passed):
    emit(f"runtime  {time.time() - started:.1f} s")
    emit("PASS" if passed else "FAIL")
    if report_path:
        os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
        with open(report_path, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    sys.exit(0 if passed else 1)


def fail(message):
    emit(f"error    {message}")
    finish(False)


if not report_path:
    fail("no report file given (-rd report=...)")

# A run that stops on an exception must leave no earlier report behind.
if os.path.exists(report_path):
    os.remove(report_path)

# ----------------------------------------------------------------------------
# Layer names and classes from the kit
# ----------------------------------------------------------------------------
platform = os.environ.get("PLATFORM_DIR") or \
    os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
properties_file = os.path.join(platform, "sg13g2.lyp")
map_file = os.path.join(platform, "sg13g2.map")
for path in (properties_file, map_file):
    if not os.path.isfile(path):
        fail(f"kit file {path} does not exist")

layer_names = {}
for entry in xml.etree.ElementTree.parse(properties_file).getroot().iter("properties"):
    source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
    if source and entry.findtext("name"):
        layer_names.setdefault((int(source[1]), int(source[2])), entry.findtext("name"))

# Every datatype of a routing or cut layer in the stream map is a metal
# mask. Everything else, markers included, is held to the base masks.
metal_numbers = {}
with open(map_file) as stream:
    for line in stream:
        fields = line.split()
        if len(fields) >= 4 and re.fullmatch(r"(Top)?(Metal|Via)\d", fields[0]):
            metal_numbers[int(fields[2])] = fields[0]
expected = [f"Metal{level}" for level in range(1, 6)] + [f"Via{level}" for level in range(1, 5)] + \
    ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
missing = sorted(set(expected) - set(metal_numbers.values()))
if missing:
    fail(f"layer map {map_file} does not name {', '.join(missing)}")


def layer_class(key):
    return "metal" if key[0] in metal_numbers else "base"


def layer_name(key):
    return layer_names.get(key, metal_numbers.get(key[0], "unnamed"))


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------
def load(role, path):
    if not path:
        fail(f"no {role} stream given (-rd {role}=...)")
    if not os.path.isfile(path):
        fail(f"{role} stream {path} does not exist")
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:  # noqa: BLE001 (any reader error fails the check)
        fail(f"{role} stream {path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{role} stream {path} has {len(tops)} top cells")
    return layout, tops[0]


old_layout, old_top = load("old", old_path)
new_layout, new_top = load("new", new_path)
dbu = old_layout.dbu
emit(f"old      {old_path}")
emit(f"new      {new_path}")
emit(f"top      {old_top.name}  {new_top.name}")
emit(f"bbox     {old_top.dbbox()}  {new_top.dbbox()}")
emit(f"cells    {len(old_top.called_cells()) + 1}  {len(new_top.called_cells()) + 1}")
emit(f"read     {time.time() - started:.1f} s")
if abs(new_layout.dbu - dbu) > 1e-12:
    fail(f"database units differ ({dbu} and {new_layout.dbu} um)")

problems = []
if old_top.name != new_top.name:
    problems.append(f"top cells differ in name ({old_top.name} and {new_top.name})")
if old_top.bbox() != new_top.bbox():
    problems.append(f"top cells differ in bounding box ({old_top.dbbox()} and {new_top.dbbox()})")


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes()}


keys = sorted(layer_keys(old_layout) | layer_keys(new_layout))
old_index = {key: old_layout.layer(pya.LayerInfo(*key)) for key in keys}
new_index = {key: new_layout.layer(pya.LayerInfo(*key)) for key in keys}


def reachable(top):
    return {top.layout().cell(index).name: index for index in top.called_cells()}


old_cells = reachable(old_top)
new_cells = reachable(new_top)
old_names = {index: name for name, index in old_cells.items()}
old_names[old_top.cell_index()] = old_top.name
new_names = {index: name for name, index in new_cells.items()}
new_names[new_top.cell_index()] = new_top.name


def drawn_layers(layout, index_map, cell_index):
    cell = layout.cell(cell_index)
    return {key for key, index in index_map.items() if not cell.bbox(index).empty()}


# ----------------------------------------------------------------------------
# Shape and instance keys
# ----------------------------------------------------------------------------
# Boxes, paths and polygons are keyed by their normalized polygon, so the
# same figure written in another form is not a difference. Properties (net
# and instance names) are left out, because they are not part of a mask.
def shape_key(shape):
    polygon = shape.polygon
    if polygon is not None:
        return str(polygon)
    if shape.is_text():
        return "text " + str(shape.text)
    return str(shape)


def shape_keys(cell, index):
    return collections.Counter(shape_key(shape) for shape in cell.shapes(index).each())


def instance_key(instance, names):
    key = (names[instance.cell_index], str(instance.cplx_trans))
    if instance.is_regular_array():
        key += (str(instance.a), str(instance.b), instance.na, instance.nb)
    return key


def instance_keys(cell, names):
    return collections.Counter(instance_key(instance, names) for instance in cell.each_inst())


# ----------------------------------------------------------------------------
# Difference windows on a tile grid
# ----------------------------------------------------------------------------
frame = old_top.bbox() + new_top.bbox()
tile = max(1, int(round(tile_um / dbu)))
columns = max(1, math.ceil(frame.width() / tile))
rows = max(1, math.ceil(frame.height() / tile))


def tiles_of(box):
    if box.empty():
        return set()
    first_x = min(max((box.left - frame.left) // tile, 0), columns - 1)
    last_x = min(max((box.right - frame.left) // tile, 0), columns - 1)
    first_y = min(max((box.bottom - frame.bottom) // tile, 0), rows - 1)
    last_y = min(max((box.top - frame.bottom) // tile, 0), rows - 1)
    return {(x, y) for x in range(first_x, last_x + 1) for y in range(first_y, last_y + 1)}


class Difference:
    def __init__(self):
        self.shapes_removed = 0
        self.shapes_added = 0
        self.instances_removed = 0
        self.instances_added = 0
        self.cells = set()
        self.tiles = set()


differences = collections.defaultdict(Difference)

# ----------------------------------------------------------------------------
# Cell definitions
# ----------------------------------------------------------------------------
# A cell that differs in any shape or instance, or that exists in one stream
# only, makes every layer that it draws differ wherever it is placed.
def placements(layout, top, cell_index):
    boxes = set()
    box = layout.cell(cell_index).bbox()
    iterator = pya.RecursiveInstanceIterator(layout, top)
    iterator.targets = [cell_index]
    while not iterator.at_end():
        if iterator.inst_cell().cell_index() == cell_index:
            boxes |= tiles_of((iterator.trans() * iterator.inst_trans()) * box)
        iterator.next()
    return boxes


changed_cells = {}
for name in sorted(set(old_cells) | set(new_cells)):
    if name not in new_cells:
        changed_cells[name] = "only in old stream"
    elif name not in old_cells:
        changed_cells[name] = "only in new stream"
    else:
        old_cell = old_layout.cell(old_cells[name])
        new_cell = new_layout.cell(new_cells[name])
        causes = [layer_name(key) + f" {key[0]}/{key[1]}" for key in keys
                  if shape_keys(old_cell, old_index[key]) != shape_keys(new_cell, new_index[key])]
        if instance_keys(old_cell, old_names) != instance_keys(new_cell, new_names):
            causes.append("instances")
        if causes:
            changed_cells[name] = "differs in " + ", ".join(causes)

for name in changed_cells:
    drawn = set()
    windows = set()
    if name in old_cells:
        drawn |= drawn_layers(old_layout, old_index, old_cells[name])
        windows |= placements(old_layout, old_top, old_cells[name])
    if name in new_cells:
        drawn |= drawn_layers(new_layout, new_index, new_cells[name])
        windows |= placements(new_layout, new_top, new_cells[name])
    for key in drawn:
        differences[key].cells.add(name)
        differences[key].tiles |= windows
emit(f"changed  {len(changed_cells)} cells differ in definition or exist in one stream only")

# ----------------------------------------------------------------------------
# Instance placements in the top cell
# ----------------------------------------------------------------------------
def unmatched_instances(layout, index_map, top, own, others, field):
    tiles = collections.defaultdict(set)
    count = collections.Counter()
    for key, instance in zip(own, top.each_inst()):
        if others[key] > 0:
            others[key] -= 1
            continue
        child = instance.cell_index
        tiles[child] |= tiles_of(instance.bbox())
        count[child] += 1
    for child, number in count.items():
        for key in drawn_layers(layout, index_map, child):
            setattr(differences[key], field, getattr(differences[key], field) + number)
            differences[key].tiles |= tiles[child]
    return sum(count.values())


old_keys = [instance_key(instance, old_names) for instance in old_top.each_inst()]
new_keys = [instance_key(instance, new_names) for instance in new_top.each_inst()]
old_instances = collections.Counter(old_keys)
new_instances = collections.Counter(new_keys)
removed = added = 0
if old_instances != new_instances:
    removed = unmatched_instances(old_layout, old_index, old_top, old_keys, new_instances.copy(),
                                  "instances_removed")
    added = unmatched_instances(new_layout, new_index, new_top, new_keys, old_instances.copy(),
                                "instances_added")
emit(f"placed   {removed} top cell instances removed, {added} added")

# ----------------------------------------------------------------------------
# Shapes in the top cell
# ----------------------------------------------------------------------------
def unmatched_shapes(cell, index, own, others):
    tiles = set()
    count = 0
    for key, shape in zip(own, cell.shapes(index).each()):
        if others[key] > 0:
            others[key] -= 1
            continue
        tiles |= tiles_of(shape.bbox())
        count += 1
    return count, tiles


for key in keys:
    old_list = [shape_key(shape) for shape in old_top.shapes(old_index[key]).each()]
    new_list = [shape_key(shape) for shape in new_top.shapes(new_index[key]).each()]
    old_shapes = collections.Counter(old_list)
    new_shapes = collections.Counter(new_list)
    if old_shapes == new_shapes:
        continue
    count, tiles = unmatched_shapes(old_top, old_index[key], old_list, new_shapes.copy())
    differences[key].shapes_removed += count
    differences[key].tiles |= tiles
    count, tiles = unmatched_shapes(new_top, new_index[key], new_list, old_shapes.copy())
    differences[key].shapes_added += count
    differences[key].tiles |= tiles
emit(f"compare  {time.time() - started:.1f} s")

# ----------------------------------------------------------------------------
# Flat XOR in the windows
# ----------------------------------------------------------------------------
# Only tiles that hold a marker are flattened, and each of them in full, so
# the area is exact on the tiles where the hierarchy shows a difference.
class AreaSum(pya.TileOutputReceiver):
    def __init__(self):
        self.area = 0

    def put(self, ix, iy, tile_box, value, database_unit, clip):
        self.area += value.area()


def xor_area(key, windows):
    markers = pya.Region()
    for x, y in windows:
        centre_x = frame.left + x * tile + tile // 2
        centre_y = frame.bottom + y * tile + tile // 2
        markers.insert(pya.Box(centre_x - 1, centre_y - 1, centre_x + 1, centre_y + 1))
    processor = pya.TilingProcessor()
    processor.input("old", old_layout, old_top.cell_index(), old_index[key])
    processor.input("new", new_layout, new_top.cell_index(), new_index[key])
    processor.input("markers", markers)
    processor.dbu = dbu
    processor.tile_origin(frame.left * dbu, frame.bottom * dbu)
    processor.tile_size(tile * dbu, tile * dbu)
    processor.tiles(columns, rows)
    processor.threads = threads
    total = AreaSum()
    processor.output("total", total)
    processor.queue("markers.is_empty || _output(total, (old & _tile) ^ (new & _tile))")
    processor.execute(f"xor {key[0]}/{key[1]}")
    return total.area * dbu * dbu


xor_started = time.time()
areas = {key: xor_area(key, difference.tiles) for key, difference in differences.items()}
emit(f"xor      {len(areas)} layers, {sum(len(d.tiles) for d in differences.values())} tiles "
     f"of {tile_um:g} um, {time.time() - xor_started:.1f} s")

# ----------------------------------------------------------------------------
# Layer table
# ----------------------------------------------------------------------------
emit()
emit(f"{'layer':<20} {'gds':<7} {'class':<6} {'state':<8} {'xor_um2':>14} "
     f"{'top shapes -/+':>15} {'top insts -/+':>15} {'cells':>6}")
for key in keys:
    name = layer_name(key)
    gds = f"{key[0]}/{key[1]}"
    if key not in differences:
        emit(f"{name:<20} {gds:<7} {layer_class(key):<6} {'same':<8} {'-':>14} {'-':>15} {'-':>15} {'-':>6}")
        continue
    difference = differences[key]
    shapes = f"{difference.shapes_removed}/{difference.shapes_added}"
    instances = f"{difference.instances_removed}/{difference.instances_added}"
    emit(f"{name:<20} {gds:<7} {layer_class(key):<6} {'differs':<8} {areas[key]:>14.6f} "
         f"{shapes:>15} {instances:>15} {len(difference.cells):>6}")

if changed_cells:
    emit()
    emit("cell definitions that differ")
    for name, cause in list(changed_cells.items())[:40]:
        emit(f"  {name:<40} {cause}")
    if len(changed_cells) > 40:
        emit(f"  and {len(changed_cells) - 40} more")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
base_differs = sorted(key for key in differences if layer_class(key) == "base")
metal_differs = sorted(key for key in differences if layer_class(key) == "metal")
emit()
emit(f"layers   {len(keys)} compared, {len(base_differs)} base and {len(metal_differs)} metal differ")
for problem in problems:
    emit(f"error    {problem}")
for key in base_differs:
    emit(f"error    base layer {layer_name(key)} {key[0]}/{key[1]} differs (xor {areas[key]:.6f} um2)")
finish(not problems and not base_differs)
