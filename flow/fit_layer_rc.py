# ============================================================================
# fit_layer_rc.py  Per-layer wire RC fitted to an extraction
# ============================================================================
# Usage: openroad -python fit_layer_rc.py ROUTED_ODB SPEF REPORT [TCL LAYER...]
# Fits each layer's capacitance and resistance per um to the extracted net
# totals by least squares over the routed signal nets of at least 50 um, and
# writes set_layer_rc lines for the layers named after TCL.
import re
import sys

import numpy
import odb

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]

database, spef, report = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


# ----------------------------------------------------------------------------
# Routed length of each net by layer
# ----------------------------------------------------------------------------
def layer_lengths(wire):
    lengths = dict.fromkeys(LAYERS, 0.0)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return lengths
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer().getName()
            last = None
        elif op == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            layer = via.getTopLayer().getName() if via.getBottomLayer().getName() == layer \
                else via.getBottomLayer().getName()
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if last is not None and layer in lengths:
                lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / dbu
            last = point


routed = {}
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getWire() is None:
        continue
    routed[net.getName()] = layer_lengths(net.getWire())

# ----------------------------------------------------------------------------
# Extracted capacitance and resistance of each net
# ----------------------------------------------------------------------------
names = {}
extracted = {}
current = None
section = None
with open(spef) as handle:
    for line in handle:
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if section == "map":
            match = re.match(r"^(\*\d+)\s+(\S+)", line)
            if match:
                names[match.group(1)] = match.group(2).replace("\\", "")
                continue
            if line.strip():
                section = None
        match = re.match(r"^\*D_NET\s+(\S+)\s+([\d.eE+-]+)", line)
        if match:
            current = names.get(match.group(1), match.group(1))
            extracted[current] = [float(match.group(2)), 0.0]
            section = None
            continue
        if line.startswith("*RES"):
            section = "res"
            continue
        if line.startswith("*END"):
            section = None
            current = None
            continue
        if section == "res" and current is not None:
            fields = line.split()
            if len(fields) == 4:
                extracted[current][1] += float(fields[3])

# ----------------------------------------------------------------------------
# Least squares over nets of at least 50 um
# ----------------------------------------------------------------------------
rows, caps, resistances = [], [], []
for name, lengths in routed.items():
    total = sum(lengths.values())
    if total < 50 or name.replace("\\", "") not in extracted:
        continue
    rows.append([lengths[layer] for layer in LAYERS])
    cap, res = extracted[name.replace("\\", "")]
    caps.append(cap)
    resistances.append(res)
if len(rows) < 1000:
    print(f"FAIL fit_layer_rc: only {len(rows)} nets matched between {database} and {spef}")
    sys.exit(1)
matrix = numpy.array(rows)
cap_fit = numpy.linalg.lstsq(matrix, numpy.array(caps), rcond=None)[0]
res_fit = numpy.linalg.lstsq(matrix, numpy.array(resistances), rcond=None)[0]
lengths_by_layer = matrix.sum(axis=0)

with open(report, "w") as out:
    out.write(f"nets fitted {len(rows)} of {len(routed)} routed signal nets\n")
    out.write(f"{'layer':8s} {'length mm':>10s} {'cap pF/um':>11s} {'res kohm/um':>12s}\n")
    for layer, length, cap, res in zip(LAYERS, lengths_by_layer, cap_fit, res_fit):
        out.write(f"{layer:8s} {length / 1000:10.1f} {cap:11.4e} {res / 1000:12.4e}\n")
    residual = numpy.array(caps) - matrix @ cap_fit
    out.write(f"capacitance residual: rms {numpy.sqrt((residual ** 2).mean()) * 1000:.2f} fF, "
              f"total {residual.sum():.3f} pF of {sum(caps):.3f} pF\n")
print(open(report).read(), end="")
if len(sys.argv) > 5:
    with open(sys.argv[4], "w") as tcl:
        tcl.write(f"# Generated by flow/fit_layer_rc.py from {spef}\n")
        for layer, cap, res in zip(LAYERS, cap_fit, res_fit):
            if layer in sys.argv[5:]:
                tcl.write(f"set_layer_rc -layer {layer} -resistance {res / 1000:.5e} -capacitance {cap:.5e}\n")
