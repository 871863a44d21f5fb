"""Metal-only patch of a routed database on its spare cells (openroad -python).

The gates of the mapped patch are placed on the nearest free spares of their
types, which are reconnected. Only the nets whose pins change are routed
again, on Metal2 and Metal3, in a scratch copy read from DEF in which every
other net near them is held as special wiring and the rest of the block is
left out. Their new wiring is then copied into the database, so that no other
wire, cell or layer changes.
"""

import argparse
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument('--db', required=True, help='signed-off routed database')
parser.add_argument('--patch', help='mapped patch from cones.py')
parser.add_argument('--list-held', help='write the nets that a patch cannot route again, and stop')
parser.add_argument('--lef', nargs='+')
parser.add_argument('--out', help='patched database')
parser.add_argument('--def-out', help='scratch DEF, written next to the result')
parser.add_argument('--report')
parser.add_argument('--threads', type=int, default=4)
parser.add_argument('--margin', type=float, default=40.0, help='um kept around the changed nets')
parser.add_argument('--reach', type=float, default=300.0, help='um from the points within which inputs are sought')
parser.add_argument('--clearance', type=float, default=1.0, help='um around a used spare within which other nets are routed again')
parser.add_argument('--held-layers', nargs='+',
                    default=['Via3', 'Metal4', 'Via4', 'Metal5', 'TopVia1', 'TopMetal1', 'TopVia2', 'TopMetal2'])
arguments = parser.parse_args()

report_lines = []


def report(line):
    print(line, flush=True)
    report_lines.append(line)


def fail(message):
    report('error: ' + message)
    open(arguments.report, 'w').write('\n'.join(report_lines) + '\n')
    sys.stdout.flush()
    os._exit(1)


database = odb.dbDatabase.create()
odb.read_db(database, arguments.db)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()


def find_net(name):
    for candidate in (name, name.replace('\\[', '[').replace('\\]', ']'),
                      name.replace('[', '\\[').replace(']', '\\]')):
        net = block.findNet(candidate)
        if net is not None:
            return net
    return None


def wire_layers(net):
    layers = set()
    wire = net.getWire()
    if wire is None:
        return layers
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                via = shape.shape.getTechVia() or shape.shape.getVia()
                for box in via.getBoxes():
                    if box.getTechLayer() is not None:
                        layers.add(box.getTechLayer().getName())
            else:
                layers.add(shape.shape.getTechLayer().getName())
    return layers


def net_box(net, grow=0):
    boxes = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    if not boxes:
        return None
    return odb.Rect(min(box.xMin() for box in boxes) - grow, min(box.yMin() for box in boxes) - grow,
                    max(box.xMax() for box in boxes) + grow, max(box.yMax() for box in boxes) + grow)


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# nets that a patch may not route again: clock nets and nets with wiring
# from Via3 up, which cones.py then leaves out of its choices
if arguments.list_held:
    with open(arguments.list_held, 'w') as out:
        for net in block.getNets():
            if net.isSpecial():
                continue
            if net.getSigType() == 'CLOCK' or wire_layers(net) & set(arguments.held_layers):
                out.write(net.getName() + '\n')
    # openroad -python turns every SystemExit into status 1
    sys.stdout.flush()
    os._exit(0)

if None in (arguments.patch, arguments.lef, arguments.out, arguments.def_out, arguments.report):
    parser.error('a patch needs --patch, --lef, --out, --def-out and --report')
patch = json.load(open(arguments.patch))
report('metal patch of %s' % arguments.db)

# points of the patch
points = {}
for item in patch['changed']:
    instance_name, pin = item['point'].split(' ')
    instance = block.findInst(instance_name)
    if instance is None:
        fail('point %s not found' % item['point'])
    iterm = instance.findITerm(pin)
    points[item['port']] = iterm
target = [sum(centre(iterm.getBBox())[axis] for iterm in points.values()) // len(points) for axis in (0, 1)]
report('points: %d, centred at (%.1f, %.1f) um' % (len(points), target[0] / dbu, target[1] / dbu))
reach = int(arguments.reach * dbu)

# free spares by type
spare_name = re.compile(r'^spare_(\d+)_(.+)_(\d+)$')
free = {}
for instance in block.getInsts():
    match = spare_name.match(instance.getName())
    if not match:
        continue
    master = instance.getMaster().getName()
    outputs = [iterm for iterm in instance.getITerms() if iterm.isOutputSignal()]
    inputs = [iterm for iterm in instance.getITerms() if iterm.isInputSignal()]
    if any(iterm.getNet() is not None for iterm in outputs):
        continue
    if any(iterm.getNet() is None or not iterm.getNet().getName().startswith('spare_') for iterm in inputs):
        continue
    free.setdefault(master, []).append(instance)
report('free spares before: ' + ', '.join('%s %d' % (master, len(insts)) for master, insts in sorted(free.items())))

# the patch's inputs on layout nets below Via3
# Of several equal nets, the one behind the most buffer and delay stages is
# taken, so that a new path keeps the hold delay that the base put on the old
# one, and among those the nearest. Nets farther than --reach from the points
# are taken only when no nearer one qualifies.


def stages(net):
    score = 0
    for _ in range(32):
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            break
        master = driver.getInst().getMaster().getName()
        if master.startswith('sg13g2_dlygate') or master.startswith('sg13g2_dlyb'):
            score += 3
        elif master.startswith('sg13g2_buf_'):
            score += 1
        else:
            break
        source = driver.getInst().findITerm('A')
        if source is None or source.getNet() is None:
            break
        net = source.getNet()
    return score


inputs = {}
for name, entry in sorted(patch['inputs'].items()):
    choices = []
    for candidate in entry['nets']:
        net = find_net(candidate)
        if net is None or net.isSpecial() or net.getSigType() in ('POWER', 'GROUND', 'CLOCK'):
            continue
        if net.getWire() is None or wire_layers(net) & set(arguments.held_layers):
            continue
        box = net_box(net)
        if box is None:
            continue
        x, y = centre(box)
        distance = abs(x - target[0]) + abs(y - target[1])
        choices.append((distance > reach, -stages(net), distance, net.getName(), net))
    if not choices:
        fail('input %s: none of %s is routed below Via3' % (name, ' '.join(entry['nets'][:8])))
    far, score, distance, _, net = min(choices)
    inputs[name] = net
    report('input %s on net %s, %d buffer and delay weight, %.1f um from the points (%d choices)'
           % (name, net.getName(), -score, distance / dbu, len(entry['nets'])))

# spares for the gates, nearest to the points that each gate feeds
gates = patch['gates']
signal_of = {}
for gate in gates:
    for pin, signal in gate['pins'].items():
        signal_of.setdefault(signal, []).append((gate['name'], pin))
driven_by = {}
for gate in gates:
    master = database.findMaster(gate['cell'])
    for mterm in master.getMTerms():
        if mterm.getIoType() == 'OUTPUT' and mterm.getName() in gate['pins']:
            driven_by[gate['pins'][mterm.getName()]] = gate['name']

# A spare is passed over where a net that cannot be routed again (a clock
# net, or one with wiring from Via3 up) covers it on Metal1, Via1 or Metal2,
# since such wiring can block its pins for good.
access_layers = {'Metal1', 'Via1', 'Metal2'}
blocking = []
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    box = net_box(net)
    if box is None or abs(centre(box)[0] - target[0]) + abs(centre(box)[1] - target[1]) > 2 * reach + box.dx() + box.dy():
        continue
    layers = wire_layers(net)
    if net.getSigType() != 'CLOCK' and not layers & set(arguments.held_layers):
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                if not any(box.getTechLayer() is not None and box.getTechLayer().getName() in access_layers
                           for box in via.getBoxes()):
                    continue
            elif item.getTechLayer().getName() not in access_layers:
                continue
            blocking.append((item.xMin(), item.yMin(), item.xMax(), item.yMax()))


def blocked(instance):
    box = instance.getBBox()
    return any(shape[2] > box.xMin() and shape[0] < box.xMax() and shape[3] > box.yMin() and shape[1] < box.yMax()
               for shape in blocking)


used = {}
changed_nets = set()
new_nets = {}
passed_over = set()
for gate in gates:
    candidates = sorted(free.get(gate['cell'], []), key=lambda instance: abs(instance.getLocation()[0] - target[0])
                        + abs(instance.getLocation()[1] - target[1]))
    spare = None
    for candidate in candidates:
        if blocked(candidate):
            passed_over.add(candidate.getName())
            continue
        spare = candidate
        break
    if spare is None:
        fail('no free %s for gate %s' % (gate['cell'], gate['name']))
    free[gate['cell']].remove(spare)
    used[gate['name']] = spare
report('spares passed over, covered by clock nets or wiring from Via3 up: %d' % len(passed_over))

# reconnection
for gate in gates:
    spare = used[gate['name']]
    spare.setDoNotTouch(False)
    for pin, signal in sorted(gate['pins'].items()):
        iterm = spare.findITerm(pin)
        old = iterm.getNet()
        if old is not None:
            old.setDoNotTouch(False)
            changed_nets.add(old.getName())
            iterm.disconnect()
        if signal in inputs:
            net = inputs[signal]
        elif signal in ("1'b0", "1'b1"):
            fail('a constant input reached gate %s' % gate['name'])
        else:
            if signal not in new_nets:
                new_nets[signal] = odb.dbNet.create(block, 'metal_fix_%s' % re.sub(r'\W', '_', signal))
            net = new_nets[signal]
        iterm.connect(net)
        changed_nets.add(net.getName())
    spare.setDoNotTouch(True)

for port, iterm in sorted(points.items()):
    old = iterm.getNet()
    source = port
    for target_signal, source_signal in patch.get('assigns', []):
        if target_signal == port:
            source = source_signal
    if source in inputs:
        net = inputs[source]
    elif source in new_nets:
        net = new_nets[source]
    else:
        fail('point %s has no driver in the patch' % port)
    changed_nets.add(old.getName())
    iterm.disconnect()
    iterm.connect(net)
    changed_nets.add(net.getName())
    report('point %s/%s: %s -> %s' % (iterm.getInst().getName(), iterm.getMTerm().getName(),
                                       old.getName(), net.getName()))

for name, spare in sorted(used.items(), key=lambda item: item[1].getName()):
    x, y = spare.getLocation()
    report('spare %s for %s at (%.1f, %.1f) um, %.1f um from the points' % (
        spare.getName(), name, x / dbu, y / dbu, (abs(x - target[0]) + abs(y - target[1])) / dbu))

# nets over the used spares
# The base routed other nets across the spares freely, and their Metal2 can
# cover a spare's pins. A net that runs within --clearance of a used spare and
# has no wiring from Via3 up is routed again with the changed nets, which the
# metal-only rule allows. Clock nets are never taken.
clearance = int(arguments.clearance * dbu)
zones = []
for spare in used.values():
    box = spare.getBBox()
    zones.append((box.xMin() - clearance, box.yMin() - clearance, box.xMax() + clearance, box.yMax() + clearance))


def near_zone(left, bottom, right, top):
    return any(right >= zone[0] and left <= zone[2] and top >= zone[1] and bottom <= zone[3] for zone in zones)


released = set()
kept_over = set()
reach_box = int(50 * dbu)
for net in block.getNets():
    if net.getName() in changed_nets or net.isSpecial() or net.getWire() is None:
        continue
    box = net_box(net, reach_box)
    if box is None or not near_zone(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    over = False
    while paths.getNextPath(path) and not over:
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            item = shape.shape
            if near_zone(item.xMin(), item.yMin(), item.xMax(), item.yMax()):
                over = True
                break
    if not over:
        continue
    if net.getSigType() == 'CLOCK' or wire_layers(net) & set(arguments.held_layers):
        kept_over.add(net.getName())
    else:
        released.add(net.getName())
report('nets over the used spares: %d routed again, %d held (clock or wiring from Via3 up)'
       % (len(released), len(kept_over)))
changed_nets |= released

# wires of the changed nets must lie below Via3, and go
for name in sorted(changed_nets):
    net = block.findNet(name)
    held = wire_layers(net) & set(arguments.held_layers)
    if held:
        fail('changed net %s has wiring on %s' % (name, ' '.join(sorted(held))))
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
report('changed nets: %d (%d new, %d routed again for room)' % (len(changed_nets), len(new_nets), len(released)))
report('routed again for room: ' + ' '.join(sorted(released)))
odb.write_def(block, arguments.def_out)

# The DEF reader refuses the partial placement blockages that odb writes,
# and routing needs none, so the scratch copy goes without them.
text = open(arguments.def_out).read()
text = re.sub(r'\nBLOCKAGES \d+ ;.*?\nEND BLOCKAGES\n', '\n', text, flags=re.S)
open(arguments.def_out, 'w').write(text)

# scratch copy: the changed nets and, held as special wiring, every net
# within the margin of them
scratch_tech = Tech()
for lef in arguments.lef:
    scratch_tech.readLef(lef)
design = Design(scratch_tech)
design.readDef(arguments.def_out)
scratch = design.getBlock()
margin = int(arguments.margin * dbu)
boxes = []
for name in changed_nets:
    for iterm in scratch.findNet(name).getITerms():
        boxes.append(iterm.getInst().getBBox())
window = (min(box.xMin() for box in boxes) - margin, min(box.yMin() for box in boxes) - margin,
          max(box.xMax() for box in boxes) + margin, max(box.yMax() for box in boxes) + margin)
report('routing window (%.1f, %.1f) to (%.1f, %.1f) um' % tuple(value / dbu for value in window))


def inside(box):
    return box.xMax() >= window[0] and box.xMin() <= window[2] and box.yMax() >= window[1] and box.yMin() <= window[3]


# A held net is taken by its pins and 20 um around them, since odb gives no
# box of a wire.
held = 0
removed = 0
for net in list(scratch.getNets()):
    if net.getName() in changed_nets or net.isSpecial():
        continue
    wire = net.getWire()
    box = net_box(net, int(20 * dbu))
    if wire is None or box is None or not inside(box):
        odb.dbNet.destroy(net)
        removed += 1
        continue
    swire = odb.dbSWire.create(net, 'ROUTED')
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                x, y = item.getViaXY()
                if item.getTechVia() is not None:
                    odb.dbSBox.create(swire, item.getTechVia(), x, y, 'NONE')
                else:
                    odb.dbSBox.create(swire, item.getVia(), x, y, 'NONE')
            else:
                odb.dbSBox.create(swire, item.getTechLayer(), item.xMin(), item.yMin(),
                                  item.xMax(), item.yMax(), 'NONE')
    odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
kept = 0
for instance in list(scratch.getInsts()):
    if inside(instance.getBBox()):
        kept += 1
    else:
        odb.dbInst.destroy(instance)
report('scratch copy: %d nets held as special wiring, %d left out, %d instances kept' % (held, removed, kept))



def run(command):
    if design.evalTclString('catch {%s} message' % command) != '0':
        fail('%s: %s' % (command.split()[0], design.evalTclString('set message')))


run('set_thread_count %d' % arguments.threads)
run('set_routing_layers -signal Metal2-Metal3')
run('global_route -allow_congestion')
drc_report = arguments.report.replace('.rpt', '_drc.rpt')


# Violations between two held nets come from their wiring as special wiring
# in the scratch copy, whose own wires in the database are unchanged, so only
# those that touch a changed net count. Sign-off's routing check judges the
# result as a whole.
def route_and_read():
    run('detailed_route -droute_end_iter 64 -verbose 0 -output_drc %s' % drc_report)
    found = []
    between_held = 0
    try:
        text = open(drc_report).read()
    except FileNotFoundError:
        text = ''
    pattern = r'violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)'
    for kind, sources, *corners in re.findall(pattern, text):
        names = [item[4:] for item in sources.split() if item.startswith('net:')]
        if any(name in changed_nets for name in names):
            found.append((kind, names, [int(round(float(value) * dbu)) for value in corners]))
        else:
            between_held += 1
    total = int(design.evalTclString('detailed_route_num_drvs'))
    if total != len(found) + between_held:
        fail('the router counts %d violations, its report lists %d' % (total, len(found) + between_held))
    report('detailed routing of the changed nets: %d violations on changed nets, %d between held wiring'
           % (len(found), between_held))
    return found


# A violation that the router leaves is tried again with the held nets
# beside it routed again too, where the metal-only rule allows, and the
# changed nets in it routed from scratch.
def releasable(net):
    if net.getSigType() == 'CLOCK' or list(net.getBTerms()):
        return False
    if not all(inside(iterm.getInst().getBBox()) for iterm in net.getITerms()):
        return False
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                if {item.getTechLayer().getName() for item in via.getBoxes() if item.getTechLayer() is not None} \
                        & set(arguments.held_layers):
                    return False
            elif layer is not None and layer.getName() in arguments.held_layers:
                return False
    return True


found = route_and_read()
room = int(2 * dbu)
for attempt in range(2):
    if not found:
        break
    again = set()
    for kind, names, (left, bottom, right, top) in found:
        report('violation: %s between %s' % (kind, ' '.join(names)))
        again |= {name for name in names if name in changed_nets}
        for net in scratch.getNets():
            if not net.isSpecial() or net.getSigType() in ('POWER', 'GROUND') or net.getName() in changed_nets:
                continue
            near = False
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.xMax() >= left - room and box.xMin() <= right + room \
                            and box.yMax() >= bottom - room and box.yMin() <= top + room:
                        near = True
                        break
                if near:
                    break
            if near and releasable(net):
                for swire in list(net.getSWires()):
                    odb.dbSWire.destroy(swire)
                net.clearSpecial()
                changed_nets.add(net.getName())
                again.add(net.getName())
    for name in again:
        net = scratch.findNet(name)
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
    report('retry %d: %d nets routed again' % (attempt + 1, len(again)))
    run('global_route -allow_congestion')
    found = route_and_read()
if found:
    for kind, names, _ in found:
        report('violation: %s between %s' % (kind, ' '.join(names)))
    fail('the changed nets did not route clean')

# the new wiring into the database
decoder_ops = odb.dbWireDecoder


def copy_wire(source_net, target_net):
    source = source_net.getWire()
    if source is None:
        fail('net %s was not routed' % source_net.getName())
    if target_net.getWire() is not None:
        odb.dbWire.destroy(target_net.getWire())
    wire = odb.dbWire.create(target_net)
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    layers = set()
    operation = decoder.next()
    while operation != decoder_ops.END_DECODE:
        if operation == decoder_ops.PATH:
            layer = tech.findLayer(decoder.getLayer().getName())
            encoder.newPath(layer, decoder.getWireType())
        elif operation == decoder_ops.JUNCTION:
            layer = tech.findLayer(decoder.getLayer().getName())
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif operation == decoder_ops.SHORT:
            layer = tech.findLayer(decoder.getLayer().getName())
            encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, decoder.getWireType())
        elif operation == decoder_ops.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif operation == decoder_ops.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif operation == decoder_ops.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif operation == decoder_ops.VIA:
            via = block.findVia(decoder.getVia().getName())
            if via is None:
                fail('generated via %s is not in the database' % decoder.getVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif operation == decoder_ops.RECT:
            # the decoder returns a patch's corners through references only,
            # so they are read from the four data words at its opcode
            index = decoder.getJunctionId()
            encoder.addRect(*[source.getData(index + offset) for offset in range(4)])
        elif operation == decoder_ops.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif operation == decoder_ops.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        else:
            fail('wire operation %d of net %s is not copied' % (operation, source_net.getName()))
        if decoder.getLayer() is not None:
            layers.add(decoder.getLayer().getName())
        operation = decoder.next()
    encoder.end()
    return layers


layers_used = set()
for name in sorted(changed_nets):
    layers_used |= copy_wire(scratch.findNet(name), block.findNet(name))
for name in sorted(changed_nets):
    held_now = wire_layers(block.findNet(name)) & set(arguments.held_layers)
    if held_now:
        fail('net %s was routed on %s' % (name, ' '.join(sorted(held_now))))
report('layers of the changed nets: %s' % ' '.join(sorted(layers_used)))

remaining = sum(len(insts) for insts in free.values())
report('spares used: %d, free after: %s' % (len(used), ', '.join(
    '%s %d' % (master, len(insts)) for master, insts in sorted(free.items()))))
report('free spares left: %d' % remaining)
odb.write_db(database, arguments.out)
open(arguments.report, 'w').write('\n'.join(report_lines) + '\n')
