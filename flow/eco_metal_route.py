# Metal-only change, step 2: routes the touched nets in a scratch session read from the DEF of
# the changed database. Every other net is made special, its wires and vias drawn as special
# wiring with their exact shapes (paths, vias and the router's patches), so that the detailed router treats them as fixed and neither
# reads them as routes of its own nor moves them. Only the touched nets stay regular; they get
# guides of their own on M1 to M4 and are routed there. The result is a scratch database whose
# touched nets are copied back by flow/eco_metal_splice.py.
#
# run: openroad -python -exit -threads N flow/eco_metal_route.py, with
#   METAL_LEFS      list of LEF files, one a line (written by flow/eco_metal.tcl)
#   METAL_DEF       DEF of the changed database, touched nets unrouted
#   METAL_NETS      touched nets, one a line
#   METAL_OUT       scratch database to write
#   METAL_DRC       router's violation report
#   METAL_ROUTE_END_ITERATION, METAL_TOP_LAYER (M4)
import os
import re
import sys
import time

import odb
from openroad import Design, Tech


def fail(message):
    print(f"metal: route: {message}", flush=True)
    sys.exit(1)


def tcl(command):
    """A Tcl command of the session; an error in it ends the step."""
    result = design.evalTclString(
        f"if {{[catch {{{command}}} message]}} {{return \"metal-error: $message\"}} else {{return $message}}")
    if result.startswith("metal-error: "):
        fail(f"'{command.split()[0]}' failed: {result[len('metal-error: '):]}")
    return result


started = time.time()
env = os.environ
tech = Tech()
design = Design(tech)
lefs = [line.strip() for line in open(env["METAL_LEFS"]) if line.strip()]
if not lefs:
    fail(f"{env['METAL_LEFS']} names no LEF")
for lef in lefs:
    tcl(f"read_lef {{{lef}}}")
tcl(f"read_def {{{env['METAL_DEF']}}}")
block = design.getBlock()
if block is None:
    fail("no block read from the DEF")

touched = [line.strip() for line in open(env["METAL_NETS"]) if line.strip()]
if not touched:
    fail(f"{env['METAL_NETS']} names no net")
nets = {}
for name in touched:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in the DEF")
    if net.getWire() is not None:
        fail(f"touched net {name} still has a wire")
    nets[name] = net


def sbox_rect(swire, layer, x0, y0, x1, y1):
    """A rectangle as special wiring. The router reads a special rectangle as a path along its
    longer side, which needs one even side; a rectangle with two odd sides is drawn as two
    overlapping ones, each one unit narrower, whose union is the rectangle."""
    dx, dy = x1 - x0, y1 - y0
    if dx <= 0 or dy <= 0:
        fail(f"empty rectangle {x0} {y0} {x1} {y1} on {layer.getName()} of {swire.getNet().getName()}")
    if dx % 2 and dy % 2:
        odb.dbSBox_create(swire, layer, x0, y0, x1 - 1, y1, "COREWIRE")
        odb.dbSBox_create(swire, layer, x0 + 1, y0, x1, y1, "COREWIRE")
        return 2
    odb.dbSBox_create(swire, layer, x0, y0, x1, y1, "COREWIRE")
    return 1


held = 0
boxes = 0
vias = 0
for net in block.getNets():
    name = net.getName()
    if name in nets or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is not None:
        swire = odb.dbSWire_create(net, "ROUTED")
        itr = odb.dbWirePathItr()
        itr.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while itr.getNextPath(path):
            while itr.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    x, y = item.getViaXY()
                    via = item.getTechVia()
                    if via is not None:
                        odb.dbSBox_create(swire, via, x, y, "COREWIRE")
                    else:
                        odb.dbSBox_create(swire, item.getVia(), x, y, "COREWIRE")
                    vias += 1
                else:
                    box = item.getBox()
                    boxes += sbox_rect(swire, item.getTechLayer(), box.xMin(), box.yMin(),
                                       box.xMax(), box.yMax())
        odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
# The router's patches (RECT in the DEF) are not shapes of the wire's paths, so they are taken
# from the DEF's NETS section: each one is an offset box at the point before it. Every RECT of
# the section must be read (the first version missed those after TAPER, on the clock nets).
patch = re.compile(r"(?:NEW|ROUTED)\s+(\S+)\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+)?(?:MASK\s+\d+\s+)?"
                   r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+"
                   r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
tech_db = tech.getDB().getTech()
patches = 0
rect_words = 0
statement = []
in_nets = False
with open(env["METAL_DEF"]) as file:
    for line in file:
        if not in_nets:
            in_nets = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        rect_words += len(re.findall(r"\bRECT\b", text))
        found = patch.findall(text)
        if not found:
            continue
        name = text.split()[1].replace("\\", "")
        net = block.findNet(text.split()[1]) or block.findNet(name)
        if net is None:
            fail(f"DEF net {name} is not in the block")
        if net.getName() in nets:
            fail(f"touched net {name} has patches in the DEF")
        swire = net.getSWires()[0] if net.getSWires() else odb.dbSWire_create(net, "ROUTED")
        for layer_name, x, y, dx0, dy0, dx1, dy1 in found:
            layer = tech_db.findLayer(layer_name)
            if layer is None:
                fail(f"patch on unknown layer {layer_name} in net {name}")
            x, y = int(x), int(y)
            boxes += sbox_rect(swire, layer, x + int(dx0), y + int(dy0), x + int(dx1), y + int(dy1))
            patches += 1
if patches != rect_words:
    fail(f"{rect_words} RECT in the DEF's nets, {patches} patches read")
print(f"metal: route: {held} nets held as special wiring ({boxes} rectangles, {patches} of them "
      f"patches, {vias} vias), {len(nets)} nets to route, {time.time() - started:.0f} s", flush=True)

# guides: the box of the net's pins, 1 um wider on every side and on the gcell grid, on M1 to
# the top layer of the change
top = env.get("METAL_TOP_LAYER", "M4")
layers = []
for layer in tech.getDB().getTech().getLayers():
    if layer.getType() == "ROUTING":
        layers.append(layer)
        if layer.getName() == top:
            break
else:
    fail(f"no routing layer {top}")
grid = block.getGCellGrid()
if grid is None:
    fail("the DEF has no gcell grid")
xs = grid.getGridX()
ys = grid.getGridY()
margin = block.getDbUnitsPerMicron()
for name, net in nets.items():
    pins = [iterm.getBBox() for iterm in net.getITerms()]
    pins += [bterm.getBBox() for bterm in net.getBTerms()]
    if len(pins) < 2:
        fail(f"net {name} has {len(pins)} pin")
    x0 = min(p.xMin() for p in pins) - margin
    y0 = min(p.yMin() for p in pins) - margin
    x1 = max(p.xMax() for p in pins) + margin
    y1 = max(p.yMax() for p in pins) + margin
    gx0 = max([x for x in xs if x <= x0], default=xs[0])
    gy0 = max([y for y in ys if y <= y0], default=ys[0])
    gx1 = min([x for x in xs if x >= x1], default=xs[-1])
    gy1 = min([y for y in ys if y >= y1], default=ys[-1])
    for layer in layers:
        odb.dbGuide_create(net, layer, layer, odb.Rect(gx0, gy0, gx1, gy1), False)
    print(f"metal: route: {name}: {len(pins)} pins, guide {gx0 / margin:.3f} {gy0 / margin:.3f} "
          f"{gx1 / margin:.3f} {gy1 / margin:.3f} um on {layers[0].getName()} to {top}", flush=True)

# The router reads pin access for every cell in the block, which took ten minutes on one thread
# for the whole layout. Cells that lie wholly outside the guides' box, widened by
# METAL_WINDOW_MARGIN um (10), are taken out of the scratch session; their nets' wiring stays.
window_margin = float(env.get("METAL_WINDOW_MARGIN", "10")) * margin
wx0 = min(g.getBox().xMin() for n in nets.values() for g in n.getGuides()) - window_margin
wy0 = min(g.getBox().yMin() for n in nets.values() for g in n.getGuides()) - window_margin
wx1 = max(g.getBox().xMax() for n in nets.values() for g in n.getGuides()) + window_margin
wy1 = max(g.getBox().yMax() for n in nets.values() for g in n.getGuides()) + window_margin
removed = 0
for inst in list(block.getInsts()):
    box = inst.getBBox()
    if box.xMax() < wx0 or box.xMin() > wx1 or box.yMax() < wy0 or box.yMin() > wy1:
        odb.dbInst_destroy(inst)
        removed += 1
print(f"metal: route: {removed} cells outside {wx0 / margin:.3f} {wy0 / margin:.3f} {wx1 / margin:.3f} "
      f"{wy1 / margin:.3f} um taken out of the scratch session, {len(block.getInsts())} kept", flush=True)

bottom = env.get("METAL_BOTTOM_LAYER", "M2")
routed = time.time()
tcl(f"set_routing_layers -signal {bottom}-{top}")
tcl(f"detailed_route -output_drc {{{env['METAL_DRC']}}} -verbose 1 "
    f"-droute_end_iter {env.get('METAL_ROUTE_END_ITERATION', '10')}")
violations = int(tcl("detailed_route_num_drvs"))
print(f"metal: route: detailed route took {time.time() - routed:.0f} s, {violations} violations left",
      flush=True)
if violations:
    fail(f"{violations} violations left; see {env['METAL_DRC']}")
for name, net in nets.items():
    if net.getWire() is None:
        fail(f"net {name} has no wire after the route")
tcl(f"write_db {{{env['METAL_OUT']}}}")
print(f"metal: route: {time.time() - started:.0f} s in the scratch session", flush=True)
