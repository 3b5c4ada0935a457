# Probe of run skew1: the routed clock nets' wire per layer and their
# extracted resistance and capacitance per um of routed wire.
#   openroad -python -no_init -no_splash runs/skew1_clock_rc.py <routed.odb> <extracted.spef>
# The SPEF is one written by runs/skew1_probe.tcl (extract_routed) from the
# same database. Prints "M CLOCK_RC <kohm/um> <fF/um>" for the probe's third
# reading, and exits non-zero if a clock net is missing from the SPEF.
import re
import sys

import odb

odb_path, spef_path = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# routed length of each clock net, per layer, from the wire's segments
clock_nets = {}
by_layer = {}
for net in block.getNets():
    if net.getSigType() != "CLOCK" or net.getWire() is None:
        continue
    length = 0.0
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        piece = odb.dbWirePathShape()
        while paths.getNextShape(piece):
            if piece.shape.isVia():
                continue
            run = max(piece.shape.getDX(), piece.shape.getDY()) / dbu
            length += run
            layer = piece.layer.getName()
            by_layer[layer] = by_layer.get(layer, 0.0) + run
    clock_nets[net.getName()] = length

# total resistance and capacitance of each net in the SPEF
units = {"R": 1.0, "C": 1.0}
names = {}
totals = {}
current = None
section = None
with open(spef_path) as spef:
    for line in spef:
        line = line.strip()
        if line.startswith("*R_UNIT"):
            value, unit = line.split()[1:3]
            units["R"] = float(value) * {"OHM": 1e-3, "KOHM": 1.0}[unit.upper()]
        elif line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            units["C"] = float(value) * {"FF": 1.0, "PF": 1e3}[unit.upper()]
        elif re.match(r"^\*\d+ ", line) and current is None and section is None:
            index, name = line.split(None, 1)
            names[index] = name.replace("\\", "")
        elif line.startswith("*D_NET"):
            _, key, cap = line.split()[:3]
            current = names.get(key, key.replace("\\", ""))
            totals[current] = [0.0, float(cap) * units["C"]]
            section = None
        elif line.startswith("*RES"):
            section = "RES"
        elif line.startswith(("*CAP", "*CONN")):
            section = "other"
        elif line.startswith("*END"):
            current = None
            section = None
        elif section == "RES" and current is not None and line:
            totals[current][0] += float(line.split()[3]) * units["R"]

missing = [name for name in clock_nets if name.replace("\\", "") not in totals]
if missing:
    print(f"M CLOCK_RC FAILED: {len(missing)} clock nets not in the SPEF, {missing[0]} first")
    sys.exit(1)
length = sum(clock_nets.values())
res = sum(totals[name.replace("\\", "")][0] for name in clock_nets)
cap = sum(totals[name.replace("\\", "")][1] for name in clock_nets)
print(f"M CLOCK NETS {len(clock_nets)}, {length:.0f} um routed, {res:.1f} kohm, {cap:.1f} fF (wire, coupling included)")
print("M CLOCK LAYERS " + ", ".join(f"{layer} {um:.0f} um" for layer, um in sorted(by_layer.items())))
print(f"M CLOCK_RC {res / length:.5f} {cap / length:.4f}")
