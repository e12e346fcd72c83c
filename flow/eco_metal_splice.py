# Metal-only change, step 3: copies the wires of the touched nets from the scratch database of
# flow/eco_metal_route.py into the changed database, and proves that each copy
# has the same shapes as its source. Every other net of the changed database is left as it is.
#
# run: openroad -python -exit flow/eco_metal_splice.py, with
#   METAL_CHANGED   the changed database (touched nets unrouted)
#   METAL_SCRATCH   the scratch database with the touched nets routed
#   METAL_NETS      touched nets, one a line
#   METAL_OUT       database to write
import os
import sys

import odb


def fail(message):
    print(f"metal: splice: {message}", flush=True)
    sys.exit(1)


env = os.environ
target_db = odb.dbDatabase.create()
odb.read_db(target_db, env["METAL_CHANGED"])
scratch_db = odb.dbDatabase.create()
odb.read_db(scratch_db, env["METAL_SCRATCH"])
target = target_db.getChip().getBlock()
scratch = scratch_db.getChip().getBlock()
tech = target_db.getTech()


def shapes(wire):
    """Every segment and via of a wire as (layer or via name, rectangle)."""
    found = []
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(shape):
            item = shape.shape
            box = item.getBox()
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                key = "via " + via.getName() + " %d %d" % tuple(item.getViaXY())
            else:
                key = item.getTechLayer().getName()
            found.append((key, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(found)


names = [line.strip() for line in open(env["METAL_NETS"]) if line.strip()]
if not names:
    fail(f"{env['METAL_NETS']} names no net")
opcodes = {}
copied = {odb.dbWireDecoder.PATH, odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT,
          odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA, odb.dbWireDecoder.RECT}
for name in names:
    source_net = scratch.findNet(name)
    net = target.findNet(name)
    if source_net is None or net is None:
        fail(f"net {name} is missing from the {'scratch' if source_net is None else 'changed'} database")
    if source_net.getWire() is None:
        fail(f"net {name} has no wire in the scratch database")
    if net.getWire() is not None:
        fail(f"net {name} already has a wire in the changed database")
    pins = sorted(iterm.getName() for iterm in net.getITerms())
    source_pins = sorted(iterm.getName() for iterm in source_net.getITerms())
    if pins != source_pins:
        fail(f"net {name} joins {pins} here and {source_pins} in the scratch database")
    # The wire's opcodes are appended as they stand: points, vias and patches only, with layers
    # and vias by number, which both databases share since they read the same LEF files in the
    # same order and the scratch session read this database's DEF. The shape comparison below
    # proves it for each net.
    decoder = odb.dbWireDecoder()
    decoder.begin(source_net.getWire())
    while True:
        op = decoder.next()
        opcodes[op] = opcodes.get(op, 0) + 1
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op not in copied:
            fail(f"net {name}: opcode {op} (junction, short, virtual wire, terminal or rule) is not copied")
    wire = odb.dbWire_create(net)
    wire.append(source_net.getWire())
    source = source_net.getWire()
    if [(wire.getOpcode(i), wire.getData(i)) for i in range(wire.length())] != \
            [(source.getOpcode(i), source.getData(i)) for i in range(source.length())]:
        fail(f"net {name}: the copy's opcodes differ from the scratch database's")
    if shapes(wire) != shapes(source):
        fail(f"net {name}: the copy's shapes differ from the scratch database's")
    print(f"metal: splice: {name}: {len(shapes(wire))} segments and vias copied", flush=True)

odb.write_db(target_db, env["METAL_OUT"])
print(f"metal: splice: {len(names)} nets copied into {env['METAL_OUT']}", flush=True)
