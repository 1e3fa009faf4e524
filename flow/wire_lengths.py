# Routed length of every signal net on each layer, from a database's wires (diagnostic; run by
# OpenROAD's Python: openroad -python -exit flow/wire_lengths.py), for flow/rc_fit.py.
#   RXEQ_FIT_DB   database to read      RXEQ_FIT_OUT  text file to write: net, um on M1 to M7
import os
import odb

LAYERS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7']
db = odb.dbDatabase.create()
odb.read_db(db, os.environ['RXEQ_FIT_DB'])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
path_ops = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
            odb.dbWireDecoder.VWIRE)
point_ops = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)
nets = 0
with open(os.environ['RXEQ_FIT_OUT'] + '.tmp', 'w') as out:
    out.write('net ' + ' '.join(LAYERS) + '\n')
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() != 'SIGNAL' or net.getWire() is None:
            continue
        length = dict.fromkeys(LAYERS, 0.0)
        dec = odb.dbWireDecoder()
        dec.begin(net.getWire())
        prev = None
        while True:
            op = dec.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op in path_ops:
                prev = None          # a new path starts at its first point
            elif op in point_ops:
                x, y = dec.getPoint()[:2]
                layer = dec.getLayer().getName()
                if prev is not None and layer in length:
                    length[layer] += (abs(x - prev[0]) + abs(y - prev[1])) / dbu
                prev = (x, y)
            # a via keeps the point: the path goes on from it on the via's other layer
        out.write(net.getName() + ' ' + ' '.join('%.3f' % length[l] for l in LAYERS) + '\n')
        nets += 1
if nets == 0:
    raise SystemExit('wire_lengths: no routed signal net in ' + os.environ['RXEQ_FIT_DB'])
os.replace(os.environ['RXEQ_FIT_OUT'] + '.tmp', os.environ['RXEQ_FIT_OUT'])
print('wire_lengths: %d nets' % nets)
