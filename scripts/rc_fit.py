"""Per-layer wire capacitance and resistance fitted to the flow's extraction.

Run with OpenROAD's Python, one or more pairs of routed database and the
SPEF that flow/extract.tcl wrote from it:

    openroad -python -exit scripts/rc_fit.py A.odb A.spef [B.odb B.spef ...]

For every routed signal net of at least 100 um, the length on each routing
layer comes from the database's wires and the total capacitance and
resistance from the SPEF (nominal, before the corners' scaling). A least
squares fit over all nets of all pairs gives each layer's capacitance and
resistance per micron; it prints them beside the flow platform's estimates
(setRC.tcl) that flow/timing.tcl starts from. The script stops when a
file can't be read or no net qualifies.
"""

import collections
import re
import sys

import numpy as np
import odb

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
MIN_LENGTH_UM = 100.0


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of each net."""
    names, caps, res = {}, {}, collections.Counter()
    net, section = None, None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1]).replace("\\", "")
                caps[net] = float(fields[2]) * 1e3
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END", "*PORTS")):
                section = None
            elif section == "map":
                match = re.match(r"^(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    res[net] += float(fields[3])
    if not caps:
        sys.exit(f"rc_fit: no net in {path}")
    return caps, res


def layer_lengths(net):
    """Routed length in um on each layer, vias left out."""
    lengths = collections.Counter()
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layer, last = None, None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return lengths
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                  odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer, last = decoder.getLayer().getName(), None
        elif op == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
            if last is not None:
                lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / 1000.0
            last = point
        elif op == odb.dbWireDecoder.VIA:
            layer, last = decoder.getVia().getTopLayer().getName(), None


def main(args):
    if len(args) < 2 or len(args) % 2:
        sys.exit("usage: rc_fit.py DB SPEF [DB SPEF ...]")
    rows, caps_ff, res_ohm = [], [], []
    for db_path, spef_path in zip(args[0::2], args[1::2]):
        db = odb.dbDatabase.create()
        if odb.read_db(db, db_path) is None:
            sys.exit(f"rc_fit: can't read {db_path}")
        block = db.getChip().getBlock()
        caps, res = read_spef(spef_path)
        count = 0
        for net in block.getNets():
            if net.getSigType() != "SIGNAL" or net.isSpecial() or net.getWire() is None:
                continue
            name = net.getName().replace("\\", "")
            lengths = layer_lengths(net)
            if sum(lengths[layer] for layer in LAYERS) < MIN_LENGTH_UM or name not in caps:
                continue
            rows.append([lengths[layer] for layer in LAYERS])
            caps_ff.append(caps[name])
            res_ohm.append(res[name])
            count += 1
        print(f"{db_path}: {count} nets of {MIN_LENGTH_UM:.0f} um or more")
    if not rows:
        sys.exit("rc_fit: no net qualifies")
    lengths = np.array(rows)
    used = [i for i, _ in enumerate(LAYERS) if lengths[:, i].sum() > 10 * MIN_LENGTH_UM]
    fit_c = np.linalg.lstsq(lengths[:, used], np.array(caps_ff), rcond=None)[0]
    fit_r = np.linalg.lstsq(lengths[:, used], np.array(res_ohm), rcond=None)[0]
    platform = {"Metal2": (2.53519e-3, 1.69121e-4), "Metal3": (1.54329e-3, 1.82832e-4),
                "Metal4": (6.31424e-4, 1.66454e-4), "Metal5": (6.84051e-4, 8.57431e-5)}
    print(f"{'layer':10s} {'length um':>10s} {'C fF/um':>8s} {'platform':>9s} {'R ohm/um':>9s} {'platform':>9s}")
    for k, i in enumerate(used):
        layer = LAYERS[i]
        r_p, c_p = platform.get(layer, (float("nan"), float("nan")))
        print(f"{layer:10s} {lengths[:, i].sum():10.0f} {fit_c[k]:8.4f} {c_p * 1e3:9.4f} "
              f"{fit_r[k]:9.4f} {r_p * 1e3:9.4f}")
    predicted = lengths[:, used] @ fit_c
    rms = float(np.sqrt(np.mean((predicted - np.array(caps_ff)) ** 2)))
    print(f"capacitance fit: rms residual {rms:.1f} fF, mean net {np.mean(caps_ff):.1f} fF, "
          f"{len(rows)} nets")


main(sys.argv[1:])
