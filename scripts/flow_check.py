# ============================================================================
# flow_check.py  Floorplan, scan and layer targets of the placed design
# ============================================================================
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from flow_common import (bank_role, clock_source, env, env_float, is_buffer, is_scan_flop, load_design,
                         parse_pin_list, shift_successor)

UTILIZATION_TOLERANCE = 0.03
ASPECT_TOLERANCE = 0.01

results = {}


def check(condition, name, detail):
    results.setdefault(name, ([], []))[0 if condition else 1].append(detail)


def micron(value):
    return value / dbu


def bounds(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def forward(net, seen=0):
    """Loads and ports reached from a net, through buffers."""
    loads, ports = [], list(net.getBTerms())
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        outputs = [out for out in inst.getITerms() if out.isOutputSignal()]
        inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
        if is_buffer(inst.getMaster()) and len(inputs) == 1 and outputs[0].getNet() and seen < 256:
            more_loads, more_ports = forward(outputs[0].getNet(), seen + 1)
            loads += more_loads
            ports += more_ports
        else:
            loads.append(term)
    return loads, ports


def wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer().getName())
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            layers |= {via.getTopLayer().getName(), via.getBottomLayer().getName()}
        opcode = decoder.next()
    return layers


# ----------------------------------------------------------------------------
# Floorplan database
# ----------------------------------------------------------------------------
floorplan_design, _ = load_design(odb_file=sys.argv[1])
floorplan = floorplan_design.getBlock()
dbu = floorplan.getDbUnitsPerMicron()
core = floorplan.getCoreArea()
core_area = core.dx() * core.dy()
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in floorplan.getInsts())
utilization = used / core_area
target = env_float("CORE_UTILIZATION")
check(abs(utilization - target) <= UTILIZATION_TOLERANCE, "utilization",
      f"{utilization:.3f} at floorplan, target {target:.2f}")

# ----------------------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------------------
design, tech = load_design(odb_file=sys.argv[2])
block = design.getBlock()
db_tech = tech.getDB().getTech()
core = block.getCoreArea()
die = block.getDieArea()
aspect = core.dx() / core.dy()
check(abs(aspect / env_float("CORE_ASPECT") - 1) <= ASPECT_TOLERANCE, "aspect",
      f"core {micron(core.dx()):.2f} x {micron(core.dy()):.2f} um, {aspect:.3f}:1")
check(bounds(core) == bounds(floorplan.getCoreArea()), "outline", "core unchanged since the floorplan")

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
grid = db_tech.getManufacturingGrid()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
banks = sorted((inst for inst in macros if inst.getMaster().getName() == env("BANK_MACRO")),
               key=lambda inst: inst.getBBox().xMin())
meshes = [inst for inst in macros if inst.getMaster().getName() == env("MESH_MACRO")]
check(len(banks) == 4 and len(meshes) == 1 and len(macros) == 5, "macro count",
      f"{len(banks)} banks, {len(meshes)} mesh store, {len(macros)} macros")

for inst in macros:
    box = bounds(inst.getBBox())
    x, y = inst.getLocation()
    check(core.xMin() <= box[0] and core.yMin() <= box[1] and box[2] <= core.xMax() and box[3] <= core.yMax(),
          "macro inside core", inst.getName())
    check(x % grid == 0 and y % grid == 0, "macro on grid", f"{inst.getName()} at ({micron(x)}, {micron(y)})")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), "macro fixed",
          f"{inst.getName()} {inst.getPlacementStatus()}")
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        check(not overlap(bounds(first.getBBox()), bounds(second.getBBox())), "macro overlap",
              f"{first.getName()} and {second.getName()}")

for inst in banks:
    check(inst.getOrient() == "MX", "bank orientation", f"{inst.getName()} {inst.getOrient()}, pins face north")
    check(inst.getBBox().yMin() == core.yMin(), "bank row", f"{inst.getName()} on the south core edge")
for inst in meshes:
    box = inst.getBBox()
    check(inst.getOrient() == "R0", "mesh store orientation", f"{inst.getName()} {inst.getOrient()}, pins face south")
    check(box.xMin() == core.xMin() and box.yMax() == core.yMax(), "mesh store corner",
          f"{inst.getName()} in the north-west corner")

if len(banks) == 4:
    halves = [bank_role(inst.getName())[1] for inst in banks]
    check(halves == ["lo", "lo", "hi", "hi"], "bank order", f"west to east {halves}")
    gaps = [micron(banks[i + 1].getBBox().xMin() - banks[i].getBBox().xMax()) for i in range(3)]
    check(abs(gaps[0] - env_float("BANK_GAP_UM")) < 0.01 and abs(gaps[2] - env_float("BANK_GAP_UM")) < 0.01,
          "bank gaps", f"{gaps[0]:.2f} and {gaps[2]:.2f} um")
    check(gaps[1] >= env_float("CHANNEL_MIN_UM"), "centre channel", f"{gaps[1]:.2f} um")
    channel = (banks[1].getBBox().xMax(), banks[2].getBBox().xMin())

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
halo = round(env_float("MACRO_HALO_UM") * dbu)
pin_halo = round(env_float("MACRO_PIN_HALO_UM") * dbu)
blockages = [blockage.getBBox() for blockage in block.getBlockages()]
keepouts = []
for inst in macros:
    box = inst.getBBox()
    north = pin_halo if inst in banks else halo
    south = pin_halo if inst in meshes else halo
    want = (max(core.xMin(), box.xMin() - halo), max(core.yMin(), box.yMin() - south),
            min(core.xMax(), box.xMax() + halo), min(core.yMax(), box.yMax() + north))
    covered = any(blockage.xMin() <= want[0] and blockage.yMin() <= want[1]
                  and blockage.xMax() >= want[2] and blockage.yMax() >= want[3] for blockage in blockages)
    check(covered, "macro keep-out", f"{inst.getName()} has a blockage over its halo")
    keepouts.append((inst, want))

intruders = 0
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    box = bounds(inst.getBBox())
    centre = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
    if any(keepout[0] < centre[0] < keepout[2] and keepout[1] < centre[1] < keepout[3] for _, keepout in keepouts):
        intruders += 1
check(intruders == 0, "cells in keep-outs", f"{intruders} standard cells")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
sides = {}
for side in ("south", "north", "west", "east"):
    for name in parse_pin_list(env("PINS_" + side.upper())):
        sides[name] = side
signal_layers = {env("PIN_LAYER_NS"), env("PIN_LAYER_EW")}
for bterm in block.getBTerms():
    name = bterm.getName()
    pins = bterm.getBPins()
    boxes = [box for pin in pins for box in pin.getBoxes()]
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for box in boxes}
        check(boxes and layers == {"TopMetal1"}, "supply pin layer", f"{name} on {sorted(layers)}")
        continue
    if name not in sides or len(boxes) != 1:
        check(False, "pin side", f"{name} is unlisted or has {len(boxes)} shapes")
        continue
    box = boxes[0]
    found = ("south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax()
             else "west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax() else "inside")
    centre_x = (box.xMin() + box.xMax()) // 2
    if found == "south" and len(banks) == 4:
        found = found if channel[0] < centre_x < channel[1] else "south outside the channel"
    if found == "north":
        found = found if abs(centre_x - (core.xMin() + core.xMax()) // 2) < core.dx() // 8 else "north off centre"
    check(found == sides[name], "pin side", f"{name} {found}, wants {sides[name]}")
    check(box.getTechLayer().getName() in signal_layers, "pin layer", f"{name} on {box.getTechLayer().getName()}")

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
expected = []
for item in env("SCAN_CHAINS").split():
    clock, count = item.split(":")
    expected += [clock] * int(count)

# Spare flops stand outside the chains with every input tied, so they are
# left out where a release places them.
spare_prefix = os.environ.get("SPARE_PREFIX")
flops = {inst.getName(): inst for inst in block.getInsts()
         if is_scan_flop(inst) and not (spare_prefix and inst.getName().startswith(spare_prefix + "_"))}
enabled = sum(clock_source(inst.findITerm("SCE")) == env("SCAN_ENABLE") for inst in flops.values())
check(enabled == len(flops), "scan enable", f"{enabled} of {len(flops)} scan flops' SCE from {env('SCAN_ENABLE')}")

reached = set()
chains = 0
while block.findBTerm(f"{env('SCAN_IN')}[{chains}]") is not None:
    number = chains
    chains += 1
    scan_in = block.findBTerm(f"{env('SCAN_IN')}[{number}]")
    scan_out = block.findBTerm(f"{env('SCAN_OUT')}[{number}]")
    net = scan_in.getNet()
    members = []
    while net is not None:
        loads, ports = forward(net)
        if scan_out in ports:
            break
        loads = [term for term in loads if term.getMTerm().getName() == "SCD"]
        if len(loads) != 1 or loads[0].getInst().getName() in reached or len(members) > len(flops):
            net = None
            break
        flop = loads[0].getInst()
        reached.add(flop.getName())
        members.append(flop)
        net = flop.findITerm("Q").getNet()
    if net is None or not members:
        check(False, "chain", f"chain {number} does not run from {scan_in.getName()} to {scan_out.getName()}")
        continue
    clocks = {clock_source(flop.findITerm("CLK")) for flop in members}
    wanted = expected[number] if number < len(expected) else "none"
    check(clocks == {wanted}, "chain clock", f"chain {number}: {len(members)} flops on {sorted(map(str, clocks))}")
    check(shift_successor(members[-1]) is None, "chain end",
          f"chain {number} ends on {members[-1].getName()}, not on a first stage")
check(chains == len(expected), "chain count", f"{chains} chains, {len(expected)} wanted")
check(len(reached) == len(flops), "chain coverage", f"{len(reached)} of {len(flops)} scan flops in chains")

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
min_layer = db_tech.findLayer(env("MIN_ROUTING_LAYER"))
max_layer = db_tech.findLayer(env("MAX_ROUTING_LAYER"))
metal5 = db_tech.findLayer("Metal5")
check(min_layer is not None and min_layer.getName() == "Metal2", "signal layers",
      f"lowest routing layer {env('MIN_ROUTING_LAYER')}")
check(max_layer is not None and max_layer.getRoutingLevel() <= metal5.getRoutingLevel(), "signal layers",
      f"highest routing layer {env('MAX_ROUTING_LAYER')}")

forbidden = {"TopMetal2", "TopVia2"}
supply_shapes = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    layers = {layer.getName() for layer in
                              ([box.getTechVia().getTopLayer(), box.getTechVia().getBottomLayer()] if box.getTechVia()
                               else [box.getBlockVia().getTopLayer(), box.getBlockVia().getBottomLayer()])}
                else:
                    layers = {box.getTechLayer().getName()}
                for layer in layers:
                    supply_shapes[layer] = supply_shapes.get(layer, 0) + 1
    else:
        wire = net.getWire()
        if wire is not None:
            high = wire_layers(wire) & (forbidden | {"TopMetal1", "TopVia1"})
            check(not high, "signal layers", f"{net.getName()} on {sorted(high)}")
check(not forbidden & set(supply_shapes), "supply layers",
      f"{', '.join(f'{layer} {count}' for layer, count in sorted(supply_shapes.items()))}")
obstructions = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()}
check(not forbidden & obstructions, "obstruction layers", f"{sorted(obstructions)}")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
failed = 0
for name, (good, bad) in results.items():
    print(f"{'FAIL' if bad else 'pass'}  {name:24s} {len(good)} passed, {len(bad)} failed"
          + ("" if bad or len(good) > 1 else f": {good[0]}"))
    for detail in bad[:10]:
        print(f"        {detail}")
    failed += len(bad)
print(f"{'FAIL' if failed else 'PASS'} flow check on {sys.argv[2]}")
sys.exit(1 if failed else 0)
