# ============================================================================
# eco2_range_edge.py  Right-edge range error from spare cells, metal only
# ============================================================================
import hashlib
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_common import env, fail, load_design

start_database, netlist_database, eco_database, report_file, used_file = sys.argv[1:6]
design, tech = load_design(odb_file=start_database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
tcl = design.evalTclString
report = []


def note(line):
    print(line, flush=True)
    report.append(line)


tcl(f"set_thread_count {env('NUM_THREADS')}")

# ----------------------------------------------------------------------------
# Logic of the term
# ----------------------------------------------------------------------------
# term = c_load && p_row_first && p_x_edge[22:14] == {p_beats_m1, 3'b111},
# joined to the D input of range_error_set_reg as D = f | term, where f is
# release 2.0's D function. Bit i of the compare takes p_x_edge[17 + i]
# against p_beats_m1[i]. Each row: cluster role, cell, output signal,
# inputs by pin. A XOR is a21oi(a, b, nor2(a, b)) or mux2(b, ~b, a).
PLAN = [
    ("west",  "a21oi_1", "differ_0",     {"A1": "x17", "A2": "b0", "B1": "either_0"}),
    ("west",  "nor2_1",  "either_0",     {"A": "x17", "B": "b0"}),
    ("west",  "inv_1",   "beat_5_n",     {"A": "b5"}),
    ("west",  "mux2_1",  "differ_5",     {"S": "x22", "A0": "b5", "A1": "beat_5_n"}),
    ("west",  "nor2_1",  "equal_05",     {"A": "differ_0", "B": "differ_5"}),
    ("west",  "nand2_1", "low_14_15",    {"A": "x14", "B": "x15"}),
    ("west",  "nand2_1", "low_16_05",    {"A": "x16", "B": "equal_05"}),
    ("east",  "a21oi_1", "differ_1",     {"A1": "x18", "A2": "b1", "B1": "either_1"}),
    ("east",  "nor2_1",  "either_1",     {"A": "x18", "B": "b1"}),
    ("east",  "inv_1",   "beat_2_n",     {"A": "b2"}),
    ("east",  "mux2_1",  "differ_2",     {"S": "x19", "A0": "b2", "A1": "beat_2_n"}),
    ("east",  "nor2_1",  "equal_12",     {"A": "differ_1", "B": "differ_2"}),
    ("east",  "nand2_1", "low_12_load",  {"A": "equal_12", "B": "load"}),
    ("south", "a21oi_1", "differ_3",     {"A1": "x20", "A2": "b3", "B1": "either_3"}),
    ("south", "nor2_1",  "either_3",     {"A": "x20", "B": "b3"}),
    ("south", "inv_1",   "beat_4_n",     {"A": "b4"}),
    ("south", "mux2_1",  "differ_4",     {"S": "x21", "A0": "b4", "A1": "beat_4_n"}),
    ("south", "nor2_1",  "equal_34",     {"A": "differ_3", "B": "differ_4"}),
    ("final", "nor2_1",  "high_west",    {"A": "low_14_15", "B": "low_16_05"}),
    ("final", "inv_1",   "equal_34_n",   {"A": "equal_34"}),
    ("final", "nor2_1",  "high_east",    {"A": "low_12_load", "B": "equal_34_n"}),
    ("final", "a21oi_1", "next_n",       {"A1": "high_west", "A2": "high_east", "B1": "f"}),
    ("final", "inv_1",   "next",         {"A": "next_n"}),
]
clusters = {role: env(f"ECO2_CLUSTER_{role.upper()}") for role in ("west", "east", "south", "final")}
prefix = env("SPARE_PREFIX")

# ----------------------------------------------------------------------------
# Release 2.0's nets
# ----------------------------------------------------------------------------
def instance(name):
    inst = block.findInst(name)
    if inst is None:
        fail(f"no instance {name}")
    return inst


def pin(inst, name):
    iterm = inst.findITerm(name)
    if iterm is None or iterm.getNet() is None:
        fail(f"{inst.getName()}/{name} is not connected")
    return iterm


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


taps = {}
for bit in range(14, 23):
    taps[f"x{bit}"] = pin(instance(escaped(f"u_coord_gen.p_x_edge[{bit}]_reg")), "Q").getNet()
for bit in range(6):
    taps[f"b{bit}"] = pin(instance(escaped(f"u_coord_gen.p_beats_m1[{bit}]_reg")), "Q").getNet()

# c_load && p_row_first is the enable of the retire register's clock gate
taps["load"] = pin(instance(env("ECO2_LOAD_GATE")), "GATE").getNet()
target = instance(env("ECO2_TARGET"))
target_pin = pin(target, "D")
taps["f"] = target_pin.getNet()
for signal, net in sorted(taps.items()):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        fail(f"net {net.getName()} ({signal}) has {len(drivers)} drivers")

# ----------------------------------------------------------------------------
# Spare gates
# ----------------------------------------------------------------------------
free = {}
for inst in block.getInsts():
    name = inst.getName()
    for role, cluster in clusters.items():
        if name.startswith(f"{cluster}_") and "_tie_" not in name:
            free.setdefault((role, inst.getMaster().getName()), []).append(inst)
for gates in free.values():
    gates.sort(key=lambda inst: inst.getName())

chosen = []
for role, cell, signal, inputs in PLAN:
    gates = free.get((role, f"sg13g2_{cell}"), [])
    if not gates:
        fail(f"cluster {clusters[role]} has no free {cell} for {signal}")
    chosen.append((gates.pop(0), signal, inputs))


def wire_signature(net):
    wire = net.getWire()
    if wire is None:
        return None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    digest = hashlib.sha256()
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            return digest.hexdigest()
        if step in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            digest.update(repr(tuple(decoder.getPoint())).encode())
        elif step == odb.dbWireDecoder.TECH_VIA:
            digest.update(f"via {decoder.getTechVia().getName()}".encode())
        elif step == odb.dbWireDecoder.VIA:
            digest.update(f"via {decoder.getVia().getName()}".encode())
        else:
            layer = decoder.getLayer()
            digest.update(f"{step} {layer.getName() if layer else ''}".encode())


def placement_digest():
    digest = hashlib.sha256()
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        digest.update(f"{inst.getName()} {inst.getMaster().getName()} {inst.getLocation()} "
                      f"{inst.getOrient()}\n".encode())
    return digest.hexdigest()


signatures = {net.getName(): wire_signature(net) for net in block.getNets() if not net.isSpecial()}
start_cells = sum(1 for _ in block.getInsts())
start_placement = placement_digest()

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# The global router keeps its own state from here, so that only the nets
# whose pins change are planned again.
tcl(f"set_routing_layers -signal {env('MIN_ROUTING_LAYER')}-{env('MAX_ROUTING_LAYER')} "
    f"-clock {env('CTS_MIN_LAYER')}-{env('MAX_ROUTING_LAYER')}")
adjustments = env("GRT_LAYER_ADJUSTMENTS").split()
for layer, adjustment in zip(adjustments[::2], adjustments[1::2]):
    tcl(f"set_global_routing_layer_adjustment {layer} {adjustment}")
tcl("global_route -start_incremental")

nets = dict(taps)
changed = {net.getName(): net for net in taps.values()}
for inst, signal, _ in chosen:
    net = odb.dbNet.create(block, f"eco2_{signal}")
    if net is None:
        fail(f"net eco2_{signal} exists already")
    nets[signal] = net
    changed[net.getName()] = net

# ODB refuses to reconnect a dont_touch instance, so each used spare is
# released for its change and held again afterwards.
used = []
for inst, signal, inputs in chosen:
    inst.setDoNotTouch(False)
    for iterm in inst.getITerms():
        if not iterm.isInputSignal():
            continue
        old = iterm.getNet()
        if old is not None:
            changed[old.getName()] = old
            iterm.disconnect()
        name = iterm.getMTerm().getName()
        if name not in inputs:
            fail(f"{inst.getMaster().getName()} pin {name} has no signal in the plan")
        iterm.connect(nets[inputs[name]])
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(outputs) != 1:
        fail(f"{inst.getName()} has {len(outputs)} outputs")
    if outputs[0].getNet() is not None:
        fail(f"spare output {inst.getName()}/{outputs[0].getMTerm().getName()} is connected")
    outputs[0].connect(nets[signal])
    inst.setDoNotTouch(True)
    used.append(inst)

# The term joins release 2.0's D function at the flop
target_pin.disconnect()
target_pin.connect(nets["next"])

for inst, signal, inputs in chosen:
    box = inst.getBBox()
    sources = " ".join(f"{pin_name}={nets[value].getName()}" for pin_name, value in inputs.items())
    note(f"gate {inst.getName():<24} at ({(box.xMin() + box.xMax()) / 2 / dbu:7.1f}, "
         f"{(box.yMin() + box.yMax()) / 2 / dbu:6.1f}) um  "
         f"{signal:<12} <- {sources}")

# A spare tie whose loads all left keeps its place with its output open, and
# its net goes, so that no net is left with a driver alone.
emptied = []
for name, net in sorted(changed.items()):
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if not loads and len(drivers) == 1 and drivers[0].getInst().getName().startswith(f"{prefix}_") \
            and "_tie_" in drivers[0].getInst().getName():
        tie = drivers[0].getInst()
        tie.setDoNotTouch(False)
        drivers[0].disconnect()
        tie.setDoNotTouch(True)
        emptied.append(tie.getName())
        del changed[name]
        wire = net.getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
        odb.dbNet_destroy(net)
note(f"spare ties left without loads, outputs open: {' '.join(emptied) or 'none'}")

# Every changed net has one driver and a load
for name, net in sorted(changed.items()):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(drivers) != 1:
        fail(f"net {name} has {len(drivers)} drivers")
    if not loads:
        fail(f"net {name} drives nothing")


def half_perimeter(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    return ((max(box.xCenter() for box in boxes) - min(box.xCenter() for box in boxes)) +
            (max(box.yCenter() for box in boxes) - min(box.yCenter() for box in boxes))) / dbu


new_nets = sorted((net for name, net in changed.items() if name.startswith("eco2_")), key=half_perimeter)
longest = new_nets[-1]
note(f"spare gates used: {len(used)} in clusters {' '.join(clusters[role] for role in clusters)}")
note(f"nets changed: {len(changed)} ({len(new_nets)} new, {len(taps)} tapped, "
     f"{len(changed) - len(new_nets) - len(taps)} spare tie nets kept, {len(emptied)} removed)")
note(f"longest new net: {longest.getName()}, half-perimeter {half_perimeter(longest):.1f} um")
for name in sorted(taps):
    net = taps[name]
    note(f"tapped {name:<5} {net.getName():<36} half-perimeter {half_perimeter(net):7.1f} um")

# The connected database before routing, for the timing estimate of the plan
tcl(f"write_db {netlist_database}")

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Only the changed nets lose their wiring. The cells, their places and the
# filler stay as they are, so no legalization runs.
for net in changed.values():
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
tcl("global_route -end_incremental")

# Antennas on the changed nets are repaired by moving wire to a higher layer,
# never by a diode, since a diode is a new cell.
if int(tcl("check_antennas")):
    tcl(f"repair_antennas {env('ANTENNA_CELL')} -jumper_only -ratio_margin {env('ANTENNA_MARGIN')}")

drc_report = f"{env('REPORT_DIR')}/eco2_drc.rpt"
route_args = f"-droute_end_iter {env('DRT_END_ITER')} -output_drc {drc_report} -verbose 1"
tcl(f"detailed_route {route_args}")
antennas = int(tcl(f"check_antennas -report_file {env('REPORT_DIR')}/eco2_antennas.txt"))
note(f"antenna violations {antennas}")

violations = 0
if os.path.exists(drc_report):
    violations = sum(1 for line in open(drc_report) if line.strip().startswith("violation type:"))
note(f"route violations {violations}")

# ----------------------------------------------------------------------------
# Wiring against release 2.0
# ----------------------------------------------------------------------------
rerouted = sorted(net.getName() for net in block.getNets()
                  if not net.isSpecial() and net.getName() in signatures
                  and net.getName() not in changed and wire_signature(net) != signatures[net.getName()])
note(f"other nets rerouted: {len(rerouted)} of {len(signatures)}")
for name in rerouted[:20]:
    note(f"  rerouted {name}")

cell_count = sum(1 for _ in block.getInsts())
same = cell_count == start_cells and placement_digest() == start_placement
note(f"cells {cell_count}, places and orientations {'as in' if same else 'DIFFERENT from'} the start database")
if not same:
    fail("the base layers changed")

tcl("global_connect")
tcl(f"write_db {eco_database}")
with open(used_file, "w") as handle:
    handle.write("\n".join(inst.getName() for inst in used) + "\n")
with open(report_file, "w") as handle:
    handle.write("\n".join(report) + "\n")
if antennas or violations:
    fail(f"{violations} route violations and {antennas} antenna violations remain")
