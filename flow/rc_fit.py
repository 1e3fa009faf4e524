#!/usr/bin/env python3
"""Capacitance per micron of each routing layer, fitted on extraction (diagnostic, no verdict).

    rc_fit.py LENGTHS SPEF

LENGTHS is flow/wire_lengths.py's table (routed um of each net on M1 to M7), SPEF the same
database's extraction. A least-squares fit of each net's total capacitance in the SPEF against
its lengths gives fF/um for every layer with more than 100 um of wire; the lines compare it with
the wire estimate's per-layer values (the platform's setRC.tcl, which flow/common.tcl loads).
Every net of the table must be found in the SPEF."""
import sys

import numpy as np

# the platform's setRC.tcl, fF/um (M1 is set to 1e-10 there)
ESTIMATE = {'M2': 0.184542, 'M3': 0.153955, 'M4': 0.189434, 'M5': 0.171593, 'M6': 0.176146,
            'M7': 0.147030}


def plain(name):
    """A net's name without escapes: SPEF escapes '.', '$' and brackets, the database brackets."""
    return name.replace('\\', '')


def spef_caps(path):
    names, caps, unit, in_map = {}, {}, None, False
    with open(path) as f:
        for line in f:
            if line.startswith('*C_UNIT'):
                value, scale = line.split()[1:3]
                unit = float(value) * {'PF': 1e3, 'FF': 1.0}[scale.upper()]
            elif line.startswith('*NAME_MAP'):
                in_map = True
            elif line.startswith('*D_NET'):
                in_map = False
                if unit is None:
                    raise SystemExit('rc_fit: no *C_UNIT ahead of the nets in ' + path)
                _, name, total = line.split()[:3]
                caps[plain(names.get(name, name))] = float(total) * unit
            elif in_map and line.startswith('*'):
                parts = line.split()
                if len(parts) == 2:
                    names[parts[0]] = parts[1]
    if not caps:
        raise SystemExit('rc_fit: no *D_NET in ' + path)
    return caps


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    caps = spef_caps(sys.argv[2])
    with open(sys.argv[1]) as f:
        header = f.readline().split()
        layers = header[1:]
        rows, total, missing = [], [], []
        for line in f:
            parts = line.split()
            if len(parts) != len(header):
                raise SystemExit('rc_fit: unread line: ' + line.strip())
            name = parts[0]
            key = plain(name)
            if key not in caps:
                missing.append(name)
                continue
            rows.append([float(v) for v in parts[1:]])
            total.append(caps[key])
    if missing:
        raise SystemExit('rc_fit: %d nets not in the SPEF, first %s' % (len(missing), missing[0]))
    a, c = np.array(rows), np.array(total)
    used = [i for i in range(len(layers)) if a[:, i].sum() > 100]
    coef = np.linalg.lstsq(a[:, used], c, rcond=None)[0]
    fit = a[:, used] @ coef
    print('nets %d, extracted %.1f fF, fit residual rms %.2f fF' %
          (len(c), c.sum(), np.sqrt(((fit - c) ** 2).mean())))
    print('layer  routed um  fit fF/um  estimate fF/um  fit/estimate')
    for i, k in zip(used, coef):
        est = ESTIMATE.get(layers[i])
        ratio = '%.2f' % (k / est) if est else 'n/a'
        print('%-5s %10.0f %10.4f %15s %13s' % (layers[i], a[:, i].sum(), k,
                                                 '%.4f' % est if est else 'n/a', ratio))
    est_total = sum(a[:, i].sum() * ESTIMATE.get(layers[i], 0.0) for i in used)
    print('estimate per um on the routed lengths: %.1f fF; extracted/estimate %.3f' %
          (est_total, c.sum() / est_total))


if __name__ == '__main__':
    main()
