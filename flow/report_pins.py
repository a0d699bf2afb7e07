# ============================================================================
# report_pins.py  Signal and supply pins of the final database
# ============================================================================
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_common import env, env_float, fail, load_design, parse_pin_list

database, report_file = sys.argv[1], sys.argv[2]
lines = [f"# Written by flow/report_pins.py from {database}", ""]


def out(text=""):
    lines.append(text)


design, tech = load_design(odb_file=database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def micron(value):
    return value / dbu


def edge_of(box):
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return None


# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------
planned = {edge: set(parse_pin_list(env(f"PINS_{edge.upper()}"))) for edge in ("south", "north", "west", "east")}
pins = collections.defaultdict(list)
shapes = collections.Counter()
misplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if len(boxes) != 1:
        fail(f"pin {name} has {len(boxes)} shapes")
    box = boxes[0]
    edge = edge_of(box)
    if edge is None or name not in planned[edge]:
        misplaced.append(f"{name} on {edge}")
    along = (box.xMin() + box.xMax()) // 2 if edge in ("south", "north") else (box.yMin() + box.yMax()) // 2
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    bus, bit = (match.group(1), int(match.group(2))) if match else (name, None)
    pins[edge].append((along, bus, bit, box.getTechLayer().getName()))
    across, depth = (box.getDX(), box.getDY()) if edge in ("south", "north") else (box.getDY(), box.getDX())
    shapes[(box.getTechLayer().getName(), across, depth)] += 1

# A bus is listed as one run for each stretch that no other pin interrupts.
out("Signal pins, pin centres from the block origin (lower left), um")
out(f"{'edge':6s} {'layer':7s} {'pins':16s} {'count':>5s} {'from':>9s} {'to':>9s} {'pitch':>6s}")
for edge in ("south", "north", "west", "east"):
    runs = []
    for along, bus, bit, layer in sorted(pins[edge]):
        if runs and runs[-1]["bus"] == bus and bit is not None:
            runs[-1]["pins"].append((along, bit, layer))
        else:
            runs.append({"bus": bus, "pins": [(along, bit, layer)]})
    for run in runs:
        places = [along for along, _, _ in run["pins"]]
        layers = "/".join(sorted({layer for _, _, layer in run["pins"]}))
        steps = {b - a for a, b in zip(places, places[1:])}
        pitch = f"{micron(min(steps)):6.2f}" if steps else ""
        first, last = run["pins"][0][1], run["pins"][-1][1]
        label = run["bus"] if first is None else f"{run['bus']}[{first}:{last}]"
        out(f"{edge:6s} {layers:7s} {label:16s} {len(places):5d} {micron(places[0]):9.2f} "
              f"{micron(places[-1]):9.2f} {pitch:>6s}")

out()
out("A bus range gives its bits in the order of the positions, from west to east on the south and north")
out("edges and from south to north on the west and east edges.")
out("pin shapes, width along the edge by depth into the block: " + ", ".join(
    f"{layer} {micron(across):.2f} x {micron(depth):.2f} um {number}"
    for (layer, across, depth), number in sorted(shapes.items())))
out(f"pins off their planned edge: {len(misplaced)}" + (f" ({', '.join(misplaced[:10])})" if misplaced else ""))

# ----------------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------------
# The straps are read from the special wiring, and the supply pins from the
# ports, so that a strap without a pin shows.
out()
out(f"die {micron(die.dx()):.2f} x {micron(die.dy()):.2f} um, core from "
      f"({micron(core.xMin()):.2f}, {micron(core.yMin()):.2f}) to ({micron(core.xMax()):.2f}, {micron(core.yMax()):.2f})")
layer_name = "TopMetal1"
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if net is None:
        fail(f"supply net {net_name} is missing")
    straps = sorted({(box.xMin(), box.xMax(), box.yMin(), box.yMax())
                     for swire in net.getSWires() for box in swire.getWires()
                     if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name
                     and box.getDY() > box.getDX()})
    if not straps:
        fail(f"{net_name} has no {layer_name} strap")
    widths = {x_max - x_min for x_min, x_max, _, _ in straps}
    centres = [(x_min + x_max) // 2 for x_min, x_max, _, _ in straps]
    pitches = {b - a for a, b in zip(centres, centres[1:])}
    spans = {(y_min, y_max) for _, _, y_min, y_max in straps}
    pin_boxes = [box for bterm in net.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()
                 if box.getTechLayer().getName() == layer_name and box.getDY() > box.getDX()]
    pin_centres = sorted({(box.xMin() + box.xMax()) // 2 for box in pin_boxes})
    out(f"{net_name} {layer_name} straps {len(straps)}, width {', '.join(f'{micron(w):.2f}' for w in sorted(widths))} um, "
          f"pitch {', '.join(f'{micron(p):.2f}' for p in sorted(pitches))} um, "
          f"y {', '.join(f'{micron(a):.2f} to {micron(b):.2f}' for a, b in sorted(spans))} um")
    out(f"{net_name} first strap centre {micron(centres[0]):.2f} um from the die edge, "
          f"{micron(centres[0] - core.xMin()):.2f} um from the core edge, last {micron(centres[-1]):.2f} um")
    out(f"{net_name} pin shapes on {layer_name}: {len(pin_boxes)} over {len(pin_centres)} straps, "
          f"straps without a pin: {len(set(centres) - set(pin_centres))}")

out(f"settings: strap width {env_float('PDN_TM1_WIDTH'):.2f} um, pitch {env_float('PDN_TM1_PITCH'):.2f} um, "
      f"offset {env_float('PDN_TM1_OFFSET'):.2f} um")

with open(report_file, "w") as handle:
    handle.write("\n".join(line.rstrip() for line in lines) + "\n")
print("\n".join(lines))
