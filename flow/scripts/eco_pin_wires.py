# ============================================================================
# eco_pin_wires.py : kept wires that meet a pin on a gcell line
# ============================================================================
#
# Run as: openroad -python flow/scripts/eco_pin_wires.py DATABASE OUTPUT
#
# The ECO's incremental detailed route keeps the wires of nets that no change
# touched. A routing worker then takes a pin into a kept net wherever a wire
# end inside its box lies on the pin, but builds the pin's access only from
# access points inside that box. A wire that meets a pin exactly on a worker
# boundary (a gcell line), away from the pin's access point, leaves the pin
# with no access in the worker on the far side, and the route stops with
# DRT-1231. Each such net is listed here and routed anew by the ECO.

import sys

import odb

database, output = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
grid = block.getGCellGrid()
if grid is None:
    sys.exit("no gcell grid in " + database + ": it has not been routed")
lines_x = set(grid.getGridX())
lines_y = set(grid.getGridY())
decoder_ops = odb.dbWireDecoder


def pin_shapes(net):
    shapes = []
    for iterm in net.getITerms():
        transform = iterm.getInst().getTransform()
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None:
                    continue
                low = odb.Point(box.xMin(), box.yMin())
                high = odb.Point(box.xMax(), box.yMax())
                transform.apply(low)
                transform.apply(high)
                shapes.append((layer.getName(),
                               min(low.x(), high.x()), min(low.y(), high.y()),
                               max(low.x(), high.x()), max(low.y(), high.y()),
                               iterm))
    return shapes


def access_points(iterm):
    transform = iterm.getInst().getTransform()
    points = set()
    for access in iterm.getPrefAccessPoints():
        point = odb.Point(*access.getPoint())
        transform.apply(point)
        points.add((point.x(), point.y()))
    return points


# Wire vertices on a gcell line that lie on one of the net's pins
found = []
nets_read = 0
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    nets_read += 1
    shapes = pin_shapes(net)
    if not shapes:
        continue
    decoder = decoder_ops()
    decoder.begin(net.getWire())
    layer = None
    hits = {}
    while True:
        op = decoder.next()
        if op == decoder_ops.END_DECODE:
            break
        if op in (decoder_ops.PATH, decoder_ops.JUNCTION, decoder_ops.SHORT, decoder_ops.VWIRE):
            layer = decoder.getLayer().getName()
            continue
        if op == decoder_ops.POINT:
            x, y = decoder.getPoint()[:2]
        elif op == decoder_ops.POINT_EXT:
            x, y = decoder.getPoint_ext()[:2]
        else:
            continue
        if x not in lines_x and y not in lines_y:
            continue
        for name, x_low, y_low, x_high, y_high, iterm in shapes:
            if name != layer or not (x_low <= x <= x_high and y_low <= y <= y_high):
                continue
            if (x, y) in access_points(iterm):
                continue
            pin = iterm.getInst().getName() + "/" + iterm.getMTerm().getName()
            hits[(pin, x, y, layer)] = True
    if hits:
        found.append((net.getName(), sorted(hits)))

if nets_read == 0:
    sys.exit("no routed net in " + database)

with open(output, "w") as stream:
    for name, hits in found:
        for pin, x, y, layer in hits:
            stream.write(f"{name} {pin} {x} {y} {layer}\n")
print(f"routed nets read: {nets_read}, nets meeting a pin on a gcell line off its access point: {len(found)}")
