# ============================================================================
# check_views.py  Read-back check of the hand-off views
# ============================================================================
import os
import re
import subprocess
import sys
import traceback

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_common import env, env_float, parse_pin_list

if len(sys.argv) < 4:
    sys.exit("usage: check_views.py VIEWS FINAL_ODB MODE:LIBRARY_PREFIX...")
views, final_db = sys.argv[1], sys.argv[2]
name = env("DESIGN_NAME")
corners = ("slow", "typ", "fast")
modes = ("func", "shift")

# Timing models by mode and corner, named by their library
models = [model.split(":", 1) for model in sys.argv[3:]]
libraries = {(mode, corner): f"{prefix}_{corner}" for mode, prefix in models for corner in corners}

results = {}


# A check that stops half-way still ends with a verdict line
def stopped(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    print(f"views check: FAIL, the check stopped: {kind.__name__}: {value}")


sys.excepthook = stopped


def check(condition, title, detail):
    results.setdefault(title, ([], []))[0 if condition else 1].append(detail)


def read_text(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
expected = {f"{name}.gds", f"{name}.lef", f"{name}.v", f"{name}.pwr.v"}
expected |= {f"{name}_{corner}.spef" for corner in corners}
expected |= {f"{library}.lib" for library in libraries.values()}
expected |= {f"{name}.{mode}.sdc" for mode in modes}
present = set(os.listdir(views)) if os.path.isdir(views) else set()
for file in sorted(expected):
    path = os.path.join(views, file)
    written = os.path.isfile(path) and os.path.getsize(path) > 0
    check(written, "files", file if written else f"{file} missing or empty")
for file in sorted(present - expected):
    check(False, "files", f"{file} is no hand-off view")

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# Every record is walked, so that a stream cut short or corrupted inside
# fails even where its first structures are intact.
gds = os.path.join(views, f"{name}.gds")
if os.path.isfile(gds):
    with open(gds, "rb") as handle:
        stream = handle.read()
    check(stream[2:4] == b"\x00\x02", "gds", "stream starts with a HEADER record")
    position = 0
    structures = set()
    kind = None
    while position + 4 <= len(stream) and kind != b"\x04\x00":
        length = int.from_bytes(stream[position:position + 2], "big")
        kind = stream[position + 2:position + 4]
        if length < 4 or length % 2 or position + length > len(stream):
            break
        if kind == b"\x06\x06":
            structures.add(stream[position + 4:position + length].rstrip(b"\x00").decode(errors="replace"))
        position += length
    ended = kind == b"\x04\x00" and not stream[position:].strip(b"\x00")
    check(ended, "gds", f"records well formed up to ENDLIB, {position} of {len(stream)} bytes read")
    check(name in structures, "gds", f"structure {name} among {len(structures)} structures")
else:
    check(False, "gds", f"{name}.gds missing")

# ----------------------------------------------------------------------------
# Netlists, parasitics, constraints and timing models in the timer
# ----------------------------------------------------------------------------
# The timer reads the views with the kit's slow libraries for the netlist's
# cells, in one session for each mode's timing models. Its messages are
# sorted by the section they belong to.
sections = {}
records = []
for session, (mode, _) in enumerate(models):
    sta = subprocess.run(["sta", "-no_init", "-no_splash", "-exit",
                          os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")],
                         env=dict(os.environ, VIEW_DIR=views, VIEW_DESIGN="1" if session == 0 else "0",
                                  VIEW_LIBRARIES=" ".join(libraries[mode, corner] for corner in corners)),
                         capture_output=True, text=True, timeout=1200)
    section = "start"
    finished = False
    for line in (sta.stdout + sta.stderr).splitlines():
        if line == "view done":
            finished = True
        elif line.startswith("view "):
            records.append(line.split()[1:])
        elif line.startswith("section "):
            section = line[len("section "):]
            sections.setdefault(section, [])
        elif line.strip():
            sections.setdefault(section, []).append(line.strip())
    check(sta.returncode == 0 and finished, "timer", f"{mode} session: sta ended with code {sta.returncode}"
          + ("" if finished else " before reading every view"))

# The kit's Liberty files name no supply pins, or name them otherwise than
# the LEF does (VDD! of the SRAMs), so the supply netlist's cells leave their
# supply connections unmatched. Only these messages are expected.
kit = odb.dbDatabase.create()
for lef in [env("TECH_LEF"), env("SC_LEF")] + env("MACRO_LEFS").split():
    odb.read_lef(kit, lef)
cell_supplies = {mterm.getName() for library in kit.getLibs() for master in library.getMasters()
                 for mterm in master.getMTerms() if mterm.getSigType() in ("POWER", "GROUND")}
supply_message = re.compile(r"Warning \d+: .*\.pwr\.v line \d+, instance .+ port (\S+) not found\.")
for title, messages in sections.items():
    if title.startswith("netlist") and title.endswith(".pwr.v"):
        messages = [message for message in messages
                    if not (supply_message.fullmatch(message)
                            and supply_message.fullmatch(message).group(1) in cell_supplies)]
    group = {"netlist": "netlists", "spef": "spef", "sdc": "sdc names", "liberty": "liberty read"}.get(
        title.split()[0], "timer")
    check(not messages, group, f"{title}: {len(messages)} messages" + (f", first: {messages[0]}" if messages else ""))

ports = {}
liberty_ports = {library: {} for library in libraries.values()}
leaf_pins = {mode: 0 for mode in modes}
for record in records:
    if record[0] == "port" and len(record) == 4:
        ports.setdefault(record[1], {})[record[2]] = record[3]
    elif record[0] == "libport" and len(record) == 4 and record[1] in liberty_ports:
        liberty_ports[record[1]][record[2]] = record[3]
    elif record[0] == "leaf" and len(record) == 3:
        leaf_pins[record[1]] += 1
    elif record[0] == "hierarchical" and len(record) == 3:
        check(False, "sdc names", f"{record[1]}: {record[2]} is no leaf pin")
    else:
        check(False, "timer", f"unparsed record: {' '.join(record)}")

netlist = ports.get(f"{name}.v", {})
supply_netlist = ports.get(f"{name}.pwr.v", {})
check(len(netlist) > 0, "netlists", f"{name}.v has {len(netlist)} ports")
extra = {port: direction for port, direction in supply_netlist.items() if port not in netlist}
check(all(supply_netlist.get(port) == direction for port, direction in netlist.items()), "netlists",
      f"{name}.pwr.v has every port of {name}.v")
check(len(extra) == 2 and all(direction == "bidirect" for direction in extra.values()), "netlists",
      f"{name}.pwr.v adds the supplies {', '.join(sorted(extra))}")
for mode in modes:
    check(True, "sdc names", f"{mode}: {leaf_pins[mode]} leaf pins")


def compare_ports(title, view, found):
    for port, direction in sorted(netlist.items()):
        if port not in found:
            check(False, title, f"{view}: {port} missing")
        elif found[port] != direction:
            check(False, title, f"{view}: {port} is {found[port]}, the netlist's is {direction}")
    for port in sorted(set(found) - set(netlist)):
        check(False, title, f"{view}: {port} is no port of the netlist")
    check(True, title, f"{view}: {len(found)} ports")


# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
# The timer lists each bus and its bits. Only the bits are ports.
for library, found in liberty_ports.items():
    buses = {port.split("[")[0] for port in found if "[" in port}
    found = {port: direction for port, direction in found.items() if port not in buses}
    compare_ports("liberty ports", f"{library}.lib", found)

# The database's supply ports, with their types
db = odb.dbDatabase.create()
odb.read_db(db, final_db)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    print(f"views check: FAIL, cannot read the final database {final_db}")
    sys.exit(1)
supplies = {bterm.getName(): bterm.getSigType() for bterm in block.getBTerms()
            if bterm.getSigType() in ("POWER", "GROUND")}
check(set(supplies) == set(extra), "netlists", f"supplies of the database: {', '.join(sorted(supplies))}")


def timing_arcs(text):
    """First table entry of each pin's arcs, by related pin and timing type."""
    arcs = {}
    pin = related = key = None
    for line in text.splitlines():
        line = line.strip()
        heading = re.match(r"pin\(\"([^\"]+)\"\)", line)
        if heading:
            pin, related, key = heading.group(1), None, None
        elif line.startswith("timing()"):
            related, key = None, None
        elif line.startswith("related_pin"):
            related = line.split(":")[1].strip(' ";')
        elif line.startswith("timing_type") and pin:
            key = (pin, related, line.split(":")[1].strip(" ;"))
            arcs.setdefault(key, None)
        elif key and line.startswith("values("):
            first = float(line.split('"')[1].split(",")[0])
            arcs[key] = first if arcs[key] is None else max(arcs[key], first)
    return arcs


arcs_of = {}
for (mode, corner), library in libraries.items():
    path = os.path.join(views, f"{library}.lib")
    if not os.path.isfile(path):
        check(False, "liberty supplies", f"{library}.lib missing")
        continue
    text = read_text(path)
    volts = re.search(r"nom_voltage\s*:\s*([0-9.]+)\s*;", text)
    for supply, kind in sorted(supplies.items()):
        level = float(volts.group(1)) if volts and kind == "POWER" else 0.0
        mapped = re.search(rf"voltage_map\s*\(\s*{supply}\s*,\s*([0-9.]+)\s*\)", text)
        body = re.search(rf"pg_pin\s*\(\s*\"?{supply}\"?\s*\)\s*\{{([^}}]*)\}}", text)
        pg_type = "primary_power" if kind == "POWER" else "primary_ground"
        supplied = (mapped is not None and abs(float(mapped.group(1)) - level) < 1e-6 and body is not None
                    and pg_type in body.group(1) and f"voltage_name : {supply}" in body.group(1))
        check(supplied, "liberty supplies",
              f"{library}.lib: {supply} is {'' if supplied else 'not '}a {pg_type} pin at {level} V")

    area = re.search(r"\n\s*area\s*:\s*([0-9.]+)\s*;", text)
    outline = block.getDieArea().dx() * block.getDieArea().dy() / block.getDbUnitsPerMicron() ** 2
    check(area is not None and abs(float(area.group(1)) - outline) < 0.01, "liberty area",
          f"{library}.lib: area {area.group(1) if area else 'missing'} um2, outline {outline:.3f} um2")
    arcs_of[mode, corner] = timing_arcs(text)

# A timing model written with several corners loaded carries the slow
# corner's clock-to-output at every corner. Each corner must be faster than
# the one before it.
outputs = [port for port, direction in sorted(netlist.items()) if direction == "output"]
for mode, _ in models:
    clock_to_output = {corner: {} for corner in corners}
    for corner in corners:
        for (pin, _, kind), first in arcs_of.get((mode, corner), {}).items():
            if kind == "rising_edge" and first is not None:
                clock_to_output[corner][pin] = max(clock_to_output[corner].get(pin, 0.0), first)
    for port in outputs:
        values = [clock_to_output[corner].get(port) for corner in corners]
        check(None not in values and values[0] > values[1] > values[2], "liberty corners",
              f"{mode} {port}: " + " > ".join("none" if value is None else f"{value:.3f}" for value in values) + " ns")

# The shift models must time the scan ports, each chain against its own
# clock, and the scan enable against every clock that shifts.
chain_clocks = []
for chain in env("SCAN_CHAINS").split():
    clock, count = chain.split(":")
    chain_clocks += [clock] * int(count)
scan_arcs = [(env("SCAN_ENABLE"), clock, kind) for clock in sorted(set(chain_clocks))
             for kind in ("setup_rising", "hold_rising")]
for index, clock in enumerate(chain_clocks):
    scan_arcs += [(f"{env('SCAN_IN')}[{index}]", clock, kind) for kind in ("setup_rising", "hold_rising")]
    scan_arcs += [(f"{env('SCAN_OUT')}[{index}]", clock, "rising_edge")]
for (mode, corner), library in libraries.items():
    if mode != "shift":
        continue
    arcs = arcs_of.get((mode, corner), {})
    for pin, clock, kind in scan_arcs:
        check((pin, clock, kind) in arcs, "liberty scan arcs",
              f"{library}.lib: {pin} {kind} from {clock} {'present' if (pin, clock, kind) in arcs else 'missing'}")

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
lef_path = os.path.join(views, f"{name}.lef")
abstract = odb.dbDatabase.create()
odb.read_lef(abstract, env("TECH_LEF"))
master = None
if os.path.isfile(lef_path):
    odb.read_lef(abstract, lef_path)
    master = abstract.findMaster(name)
    lef_text = read_text(lef_path)
    declared = re.findall(r"^\s*PIN\s+(\S+)\s*$", lef_text, re.MULTILINE)
    check(master is not None, "lef parse", f"macro {name} read")
if master is None:
    check(False, "lef parse", f"no macro {name} in {name}.lef")
    declared = []

die = block.getDieArea()
dbu = block.getDbUnitsPerMicron()
width, height = die.dx(), die.dy()
mterms = {mterm.getName(): mterm for mterm in master.getMTerms()} if master else {}
if master:
    check(master.getType() == "BLOCK", "lef parse", f"class {master.getType()}")
    check((master.getWidth(), master.getHeight()) == (width, height), "lef parse",
          f"size {master.getWidth() / dbu} x {master.getHeight() / dbu} um, die {width / dbu} x {height / dbu} um")
    check(len(declared) == len(mterms), "lef parse", f"{len(declared)} PIN statements, {len(mterms)} pins read")


def shapes(mterm):
    return [(shape.getTechLayer().getName(), box_of(shape)) for pin in mterm.getMPins() for shape in pin.getGeometry()]


signal_pins = {pin: mterm for pin, mterm in mterms.items() if mterm.getSigType() not in ("POWER", "GROUND")}
compare_ports("lef ports", f"{name}.lef", {pin: mterm.getIoType().lower() for pin, mterm in signal_pins.items()})

# Pin edges and layers as the floorplan sets them
edges = {}
for edge_name in ("SOUTH", "NORTH", "WEST", "EAST"):
    for pin in parse_pin_list(env(f"PINS_{edge_name}")):
        edges.setdefault(pin, []).append(edge_name)
on_edge = {
    "SOUTH": lambda box: box[1] == 0,
    "NORTH": lambda box: box[3] == height,
    "WEST": lambda box: box[0] == 0,
    "EAST": lambda box: box[2] == width,
}
layer_of = {"SOUTH": env("PIN_LAYER_NS"), "NORTH": env("PIN_LAYER_NS"),
            "WEST": env("PIN_LAYER_EW"), "EAST": env("PIN_LAYER_EW")}
database_pins = {bterm.getName(): sorted(box_of(box) for pin in bterm.getBPins() for box in pin.getBoxes())
                 for bterm in block.getBTerms()}
for pin, mterm in sorted(signal_pins.items()):
    if len(edges.get(pin, [])) != 1:
        check(False, "lef pin edges", f"{pin} is on {len(edges.get(pin, []))} edge lists of the floorplan")
        continue
    edge_name = edges[pin][0]
    geometry = shapes(mterm)
    placed = geometry and all(on_edge[edge_name](box) and inside(box, (0, 0, width, height)) for _, box in geometry)
    check(placed, "lef pin edges", f"{pin} {'on' if placed else 'off'} the {edge_name.lower()} edge")
    check(geometry and all(layer == layer_of[edge_name] for layer, _ in geometry), "lef pin layers",
          f"{pin} on {', '.join(sorted({layer for layer, _ in geometry}))}, {layer_of[edge_name]} wanted")
    same = sorted(box for _, box in geometry) == database_pins.get(pin)
    check(same, "lef pin positions", f"{pin} {'equals' if same else 'differs from'} the database's pin")

# Supply pins on the TopMetal1 straps of the database. The straps themselves
# must have the grid's width and pitch.
strap_width = int(round(env_float("PDN_TM1_WIDTH") * dbu))
strap_pitch = int(round(env_float("PDN_TM1_PITCH") * dbu))
for supply in sorted(supplies):
    net = block.findNet(supply)
    straps = [box_of(shape) for wire in (net.getSWires() if net else []) for shape in wire.getWires()
              if not shape.isVia() and shape.getTechLayer().getName() == "TopMetal1"
              and shape.getWireShapeType() == "STRIPE"]
    check(len(straps) > 0 and all(strap[2] - strap[0] == strap_width for strap in straps), "lef supply pins",
          f"{supply}: {len(straps)} TopMetal1 straps {env('PDN_TM1_WIDTH')} um wide in the database")
    starts = sorted(strap[0] for strap in straps)
    check(all(second - first == strap_pitch for first, second in zip(starts, starts[1:])), "lef supply pins",
          f"{supply}: straps at a pitch of {env('PDN_TM1_PITCH')} um")
    mterm = mterms.get(supply)
    if mterm is None:
        check(False, "lef supply pins", f"{supply} missing from {name}.lef")
        continue
    expected_use = "POWER" if supplies[supply] == "POWER" else "GROUND"
    check(mterm.getSigType() == expected_use, "lef supply pins", f"{supply} is USE {mterm.getSigType()}")
    geometry = shapes(mterm)
    for layer, box in geometry:
        landed = layer == "TopMetal1" and any(inside(box, strap) for strap in straps)
        check(landed, "lef supply pins",
              f"{supply} shape {[value / dbu for value in box]} on {layer} {'on' if landed else 'off'} the straps")
    covered = [strap for strap in straps if any(inside(box, strap) for _, box in geometry)]
    check(len(covered) == len(straps), "lef supply pins",
          f"{supply}: {len(covered)} of {len(straps)} straps are pins")

# TopMetal2 and the cut below it belong to the chip grid
stack = [layer.getName() for layer in abstract.getTech().getLayers()]
chip_layers = set(stack[stack.index("TopMetal1") + 1:])
above = [f"pin {mterm.getName()} on {layer}" for mterm in mterms.values() for layer, _ in shapes(mterm)
         if layer in chip_layers]
if master:
    above += [f"obstruction on {obstruction.getTechLayer().getName()}" for obstruction in master.getObstructions()
              if obstruction.getTechLayer().getName() in chip_layers]
check(not above, "lef top layer", "nothing above TopMetal1" if not above else ", ".join(sorted(set(above))))

# ----------------------------------------------------------------------------
# Constraints as text
# ----------------------------------------------------------------------------
# The written constraints must stand alone: standard commands, no variables
# or sourced files, and objects named only through ports, clocks and pins.
commands = {"current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
            "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
            "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
            "set_multicycle_path", "set_load", "set_driving_cell", "set_input_transition",
            "set_case_analysis", "set_timing_derate", "set_max_transition", "set_max_capacitance",
            "set_max_fanout", "set_disable_timing", "set_units"}
queries = {"get_ports", "get_clocks", "get_pins", "list", "all_inputs", "all_outputs", "all_clocks"}
for mode in modes:
    path = os.path.join(views, f"{name}.{mode}.sdc")
    if not os.path.isfile(path):
        check(False, "sdc text", f"{name}.{mode}.sdc missing")
        continue
    statements = re.sub(r"\\\n", " ", read_text(path)).splitlines()
    names = {}
    for number, statement in enumerate(statements, 1):
        statement = statement.strip()
        if not statement or statement.startswith("#"):
            continue
        command = statement.split()[0]
        if command not in commands:
            check(False, "sdc text", f"{mode}: command {command} in statement {number}")
        # Braces quote names, whose bus indices are no commands
        bare = re.sub(r"\{[^}]*\}", "{}", statement)
        if "$" in bare:
            check(False, "sdc text", f"{mode}: variable in statement {number}: {statement[:80]}")
        for query in re.findall(r"\[\s*([^\s\]]+)", bare):
            if query not in queries:
                check(False, "sdc text", f"{mode}: [{query} ...] in statement {number}")
        for query, _ in re.findall(r"\[(get_\w+) \{([^}]*)\}\]", statement):
            names[query] = names.get(query, 0) + 1
    check(True, "sdc text", f"{mode}: {', '.join(f'{count} {query}' for query, count in sorted(names.items()))}")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
failed = [title for title, (_, bad) in results.items() if bad]
for title, (good, bad) in results.items():
    print(f"{'FAIL' if bad else 'pass'}  {title:18s} {len(good)} passed, {len(bad)} failed"
          + ("" if bad or len(good) != 1 else f": {good[0]}"))
    for detail in bad[:10]:
        print(f"        {detail}")
if failed:
    print(f"views check: FAIL, {len(failed)} of {len(results)} checks ({', '.join(failed)}) on {views}")
    sys.exit(1)
print(f"views check: PASS, {len(results)} checks on {views}")
