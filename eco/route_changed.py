# Route the changed nets of an ECO with every other wire held
#
# Run by openroad -python in a scratch session on the prepared DEF. Every routed net that is not routed
# again has its wires turned into special wires, which the router keeps as they are and routes around,
# so that only the nets to route get new wires, on the layers named. A net that keeps its wires and
# gained pins is extended through a net of its own, which joins the gained pins to the kept pin nearest
# them; its wires are added to the net's. The result is written as DEF, and only the routed nets are
# taken from it.

import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
for lef in os.environ['ECO2_LEFS'].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ['ECO2_DEF'])
block = design.getBlock()

with open(os.environ['ECO2_NETS']) as handle:
    changed = set(line.strip() for line in handle if line.strip())

# Give each extension a net of its own
# The router sees the kept net's wires as another net's, which it keeps its distance from.
with open(os.environ['ECO2_EXTEND']) as handle:
    extensions = [line.split() for line in handle if line.strip()]
for number, fields in enumerate(extensions):
    net = block.findNet(fields[0])
    if net is None:
        sys.exit(f'ECO route: FAIL: no net {fields[0]} to extend')
    extension = odb.dbNet_create(block, f'eco2_extension_{number}')
    extension.setSigType('SIGNAL')
    for pin in fields[1:]:
        instance_name, pin_name = pin.rsplit('/', 1)
        instance = block.findInst(instance_name)
        term = instance.findITerm(pin_name) if instance else None
        if term is None or term.getNet() is None or term.getNet().getName() != fields[0]:
            sys.exit(f'ECO route: FAIL: {pin} is not on {fields[0]}')
        term.disconnect()
        term.connect(extension)
    changed.add(extension.getName())
    print(f'ECO route: {fields[0]} extended from {fields[1]} by eco2_extension_{number}')
bottom, top = os.environ['ECO2_LAYERS'].split('-')
threads = os.environ.get('ECO2_THREADS', '4')

# Hold every other net's wires as special wires
held = 0
for net in block.getNets():
    if net.getName() in changed:
        if net.getWire() is not None:
            sys.exit(f'ECO route: FAIL: changed net {net.getName()} still has wires')
        continue
    wire = net.getWire()
    if wire is None or net.isSpecial():
        continue
    swire = odb.dbSWire_create(net, 'ROUTED')
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                odb.dbSBox_create(swire, via, x, y, 'NONE')
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                  shape.yMax(), 'NONE')
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
# Show the held wires to the global router as blockages
# The global router counts only blockages and supply wires against a layer's room, so without these
# its guides run where the held wires fill every track, and the detailed router cannot finish. They
# cover the routing layers in a margin around the pins to route. The wires of an extended net stay
# out, since its extension must reach the kept pin that they touch.
layers = [tech.getDB().getTech().findLayer(name) for name in (bottom, top)]
routing = set()
for layer in tech.getDB().getTech().getLayers():
    if layer.getType() == 'ROUTING' and layers[0].getRoutingLevel() <= layer.getRoutingLevel() <= layers[1].getRoutingLevel():
        routing.add(layer.getName())
margin = int(os.environ.get('ECO2_MARGIN_UM', '10')) * block.getDbUnitsPerMicron()
area = None
for name in changed:
    for term in block.findNet(name).getITerms():
        box = term.getBBox()
        corners = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
        area = corners if area is None else (min(area[0], corners[0]), min(area[1], corners[1]),
                                             max(area[2], corners[2]), max(area[3], corners[3]))
extended = set(fields[0] for fields in extensions)
blockages = 0
for net in block.getNets():
    if not net.isSpecial() or net.getSigType() in ('POWER', 'GROUND') or net.getName() in extended:
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() not in routing:
                continue
            if box.xMax() < area[0] or box.xMin() > area[2] or box.yMax() < area[1] or box.yMin() > area[3]:
                continue
            odb.dbObstruction_create(block, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
            blockages += 1
print(f'ECO route: {blockages} held wires shown to the global router as blockages')

missing = [name for name in changed if block.findNet(name) is None]
if missing:
    sys.exit(f'ECO route: FAIL: no net {" ".join(missing)}')
print(f'ECO route: {held} nets held as special wires, {len(changed)} nets to route on {bottom} to {top}')

# Route the changed nets
for command in (
        f'set_thread_count {threads}',
        f'set_routing_layers -signal {bottom}-{top}',
        'global_route -verbose -allow_congestion',
        f'detailed_route -verbose 1 -output_drc {os.environ["ECO2_DRC"]}',
        f'write_def {os.environ["ECO2_ROUTED"]}'):
    print(f'ECO route: {command}')
    design.evalTclString(f'if {{[catch {{{command}}} message]}} {{puts "ECO route: FAIL: $message"; exit 1}}')
