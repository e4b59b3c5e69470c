# Usage: openroad -python -no_init -exit scripts/fit_wire_rc.py DATABASE SPEF OUTPUT [TABLE], from the project root.
# FIT_RUN, if set, names the run in the output's header.
import os
import sys

import numpy
import odb
from openroad import Design, Tech

database_file, spef_file, output_file = sys.argv[1:4]
table_file = sys.argv[4] if len(sys.argv) > 4 else None
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
vias = ["V1", "V2", "V3", "V4", "V5", "V6"]
minimum_length = 5.0                    # um of routed wire, shorter nets are mostly pin caps

# ROUTED LENGTHS
# Every segment of a path runs between two consecutive points on the decoder's current layer. A via changes
# the layer and is counted on the cut below it. The router's patches (RECT) are left out, as the extraction
# leaves them out, so the decoded length falls a little short of the database's.
tech = Tech()
design = Design(tech)
design.readDb(database_file)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
decoder = odb.dbWireDecoder()
path_starts = {odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
               odb.dbWireDecoder.VWIRE}
points = {odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT}
via_opcodes = {odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA}
routed = {}
decoded_length = 0
database_length = 0
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or not wire:
        continue
    lengths = dict.fromkeys(layers, 0)
    cuts = dict.fromkeys(vias, 0)
    previous = None
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in path_starts:
            previous = None
        elif opcode in points:
            x, y = decoder.getPoint()[:2]
            if previous:
                lengths[decoder.getLayer().getName()] += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
        elif opcode in via_opcodes:
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer().getName()
            cuts["V" + bottom[1:]] += 1
    decoded_length += sum(lengths.values())
    database_length += wire.getLength()
    routed[net.getName().replace("\\", "")] = ([lengths[layer] / dbu for layer in layers], [cuts[via] for via in vias],
                             net.getSigType() == "CLOCK")

if not routed or abs(decoded_length - database_length) > 0.01 * database_length:
    sys.exit(f"fit_wire_rc: {len(routed)} routed nets decode to {decoded_length / dbu:.0f} um of wire, "
             f"the database holds {database_length / dbu:.0f} um")
print(f"fit_wire_rc: {len(routed)} routed nets, {decoded_length / dbu:.0f} um decoded of "
      f"{database_length / dbu:.0f} um")

# EXTRACTED NETS
# Names are compared without their escapes, which the database keeps on some bus bits and the SPEF on all.
# The SPEF leaves pin capacitance out (PIN_CAP NONE), so a net's total is its wire and coupling capacitance.
# Coupling is counted whole on both nets, as the timer does with coupling read as grounded.
names = {}
extracted = {}
with open(spef_file) as spef:
    header = spef.read(4096)
    if '"PIN_CAP NONE"' not in header or "*C_UNIT 1 PF" not in header or "*R_UNIT 1 OHM" not in header:
        sys.exit("fit_wire_rc: the SPEF header does not give PIN_CAP NONE, pF and ohm")
    spef.seek(0)
    section = None
    for line in spef:
        fields = line.split()
        if not fields:
            continue
        keyword = fields[0]
        if keyword == "*NAME_MAP":
            section = "names"
        elif keyword == "*D_NET":
            section = None
            name = names.get(fields[1], fields[1]).replace("\\", "")
            net = extracted[name] = {"total": float(fields[2]) * 1e3, "ground": 0.0, "coupling": 0.0,
                                     "resistance": 0.0}
        elif keyword in ("*CONN", "*END", "*PORTS"):
            section = None
        elif keyword in ("*CAP", "*RES"):
            section = keyword
        elif section == "names" and keyword.startswith("*"):
            names[keyword] = fields[1]
        elif section == "*CAP":
            kind = "ground" if len(fields) == 3 else "coupling"
            net[kind] += float(fields[-1]) * 1e3
        elif section == "*RES":
            net["resistance"] += float(fields[3])

missing = set(routed) ^ set(extracted)
if missing:
    sys.exit(f"fit_wire_rc: {len(missing)} nets are routed or extracted but not both, for example "
             f"{sorted(missing)[0]}")

# FIT
# Capacitance per um of each layer, and resistance per um of each layer with one resistance per via cut.
# Clock nets are left out, since their wider tree wires are not what the signal estimate prices.
rows = [name for name, (lengths, cuts, clock) in routed.items() if not clock and sum(lengths) >= minimum_length]
length_matrix = numpy.array([routed[name][0] for name in rows])
cut_matrix = numpy.array([routed[name][1] for name in rows], dtype=float)
capacitance = numpy.array([extracted[name]["total"] for name in rows])
resistance = numpy.array([extracted[name]["resistance"] for name in rows]) / 1e3
used = [index for index, layer in enumerate(layers) if length_matrix[:, index].sum() > 1000.0]
used_cuts = [index for index, via in enumerate(vias) if cut_matrix[:, index].sum() > 1000]
capacitance_fit = numpy.linalg.lstsq(length_matrix[:, used], capacitance, rcond=None)[0]
resistance_matrix = numpy.hstack([length_matrix[:, used], cut_matrix[:, used_cuts]])
resistance_fit = numpy.linalg.lstsq(resistance_matrix, resistance, rcond=None)[0]


def residual(model, measured):
    error = model - measured
    return numpy.sqrt(numpy.mean(error ** 2)), numpy.sqrt(numpy.mean((error / measured) ** 2)) * 100.0


capacitance_error = residual(length_matrix[:, used] @ capacitance_fit, capacitance)
resistance_error = residual(resistance_matrix @ resistance_fit, resistance)
ground_share = sum(extracted[name]["ground"] for name in rows) / capacitance.sum() * 100.0

# TABLE
if table_file:
    with open(table_file, "w") as table:
        table.write(",".join(["net", "clock"] + layers + vias + ["total_ff", "ground_ff", "coupling_ff",
                                                                   "resistance_ohm"]) + "\n")
        for name, (lengths, cuts, clock) in routed.items():
            net = extracted[name]
            table.write(",".join([name, str(int(clock))] + [f"{length:.3f}" for length in lengths]
                                 + [str(cut) for cut in cuts]
                                 + [f"{net[key]:.4f}" for key in ("total", "ground", "coupling", "resistance")])
                        + "\n")

# SIGNAL WIRE
# Placement estimates price every signal wire alike, so they get the routed layer mix's own average.
signal_length = length_matrix.sum()
signal_capacitance = capacitance.sum() / signal_length
signal_resistance = (length_matrix[:, used] @ resistance_fit[:len(used)]).sum() / signal_length

# OUTPUT
source = f"{os.path.basename(database_file)} and {os.path.basename(spef_file)}"
if os.environ.get("FIT_RUN"):
    source += f" of run {os.environ['FIT_RUN']}"
with open(output_file, "w") as output:
    output.write(f"# Generated by scripts/fit_wire_rc.py (make wire-rc) from {source}. Do not edit.\n")
    output.write(f"# {len(rows)} signal nets of at least {minimum_length:g} um, capacitance in fF/um and resistance "
                 "in kohm/um or kohm a cut.\n")
    output.write(f"# Capacitance residual {capacitance_error[0]:.3f} fF rms ({capacitance_error[1]:.1f}% rms), "
                 f"{ground_share:.0f}% of it to ground and the rest coupling.\n")
    output.write(f"# Resistance residual {resistance_error[0] * 1e3:.1f} ohm rms "
                 f"({resistance_error[1]:.1f}% rms).\n")
    unfitted = [layer for index, layer in enumerate(layers) if index not in used]
    if unfitted:
        output.write(f"# Too little signal wire on {', '.join(unfitted)} to fit, so the platform's values stay.\n")
    for position, index in enumerate(used):
        output.write(f"set_layer_rc -layer {layers[index]} -resistance {resistance_fit[position]:.5e} "
                     f"-capacitance {capacitance_fit[position]:.5e}\n")
    for position, index in enumerate(used_cuts):
        output.write(f"set_layer_rc -via {vias[index]} -resistance {resistance_fit[len(used) + position]:.5e}\n")
    output.write(f"set_wire_rc -signal -resistance {signal_resistance:.5e} -capacitance {signal_capacitance:.5e}\n")
print(open(output_file).read())
