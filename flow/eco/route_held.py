import os
import sys

import odb
from openroad import Design, Tech



def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None or value == "":
        sys.exit(f"metal ECO routing: set {name}")
    return value


def read_touched(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


def layers_between(tech, bottom, top):
    """Routing layers from bottom to top, with the cut layers between and the cells' M1 below them."""
    names = [layer.getName() for layer in tech.getLayers()]
    low, high = names.index(bottom), names.index(top)
    return set(names[low:high + 1]) | {"M1", "V1"}


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = []
    while True:
        code = decoder.next()
        if code == decoder.END_DECODE:
            return layers
        if code in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            layers.append(decoder.getLayer())
        elif code == decoder.TECH_VIA:
            via = decoder.getTechVia()
            layers += [via.getBottomLayer(), via.getTopLayer()]
        elif code == decoder.VIA:
            via = decoder.getVia()
            layers += [via.getBottomLayer(), via.getTopLayer()]


# Shapes of a wire: segments with the DEF default extension of half the
# width unless the point gives its own, vias at their points, and patch
# rectangles beside the point before them.
def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return None
    shapes = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    width = 0
    point = None
    virtual = False
    while True:
        code = decoder.next()
        if code == decoder.END_DECODE:
            break
        if code in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            layer = decoder.getLayer()
            width = layer.getWidth()
            point = None
            virtual = code == decoder.VWIRE
        elif code == decoder.RULE:
            width = decoder.getRule().getWidth()
        elif code in (decoder.POINT, decoder.POINT_EXT):
            if code == decoder.POINT:
                x, y = decoder.getPoint()
                extension = width // 2
            else:
                x, y, extension = decoder.getPoint_ext()
            if point is not None and not virtual and (x, y) != point[:2]:
                (x1, y1, e1), (x2, y2, e2) = sorted([point, (x, y, extension)])
                half = width // 2
                if y1 == y2:
                    shapes.append((layer.getName(), x1 - e1, y1 - half, x2 + e2, y1 + half))
                else:
                    shapes.append((layer.getName(), x1 - half, y1 - e1, x1 + half, y2 + e2))
            point = (x, y, extension)
        elif code in (decoder.TECH_VIA, decoder.VIA):
            via = decoder.getTechVia() if code == decoder.TECH_VIA else decoder.getVia()
            shapes.append(("via " + via.getName(), point[0], point[1], point[0], point[1]))
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if bottom.getName() == layer.getName() else bottom
            width = layer.getWidth()
            point = (point[0], point[1], width // 2)
        elif code == decoder.RECT:
            dx1, dy1, dx2, dy2 = patch_offsets(wire, decoder.getJunctionId())
            shapes.append((layer.getName(), point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
    return sorted(shapes)


# The wire codec keeps a patch rectangle as its code and three operands after
# it, which the decoder cannot hand out in Python.
def patch_offsets(wire, index):
    return [wire.getData(index + step) for step in range(4)]


# SPLICE
# The touched nets' new wires are encoded again, code by code, into the
# edited database, which keeps every held net's own wire as it was.
def copy_wire(source, target, block, tech):
    wire = source.getWire()
    if target.getWire() is not None:
        odb.dbWire_destroy(target.getWire())
    copied = odb.dbWire_create(target)
    encoder = odb.dbWireEncoder()
    encoder.begin(copied)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    ids = {}
    while True:
        code = decoder.next()
        if code == decoder.END_DECODE:
            break
        if code == decoder.PATH:
            layer = tech.findLayer(decoder.getLayer().getName())
            kind = decoder.getWireType()
            if decoder.peek() == decoder.RULE:
                decoder.next()
                sys.exit(f"metal ECO routing: {source.getName()} has a non-default rule, which the splice does not copy")
            encoder.newPath(layer, kind)
        elif code == decoder.JUNCTION:
            encoder.newPath(ids[decoder.getJunctionValue()], decoder.getWireType())
        elif code == decoder.SHORT:
            encoder.newPathShort(ids[decoder.getJunctionValue()], tech.findLayer(decoder.getLayer().getName()),
                                 decoder.getWireType())
        elif code == decoder.VWIRE:
            encoder.newPathVirtualWire(ids[decoder.getJunctionValue()], tech.findLayer(decoder.getLayer().getName()),
                                       decoder.getWireType())
        elif code == decoder.POINT:
            x, y = decoder.getPoint()
            ids[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif code == decoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            ids[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif code == decoder.TECH_VIA:
            ids[decoder.getJunctionId()] = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif code == decoder.VIA:
            via = block.findVia(decoder.getVia().getName())
            if via is None:
                sys.exit(f"metal ECO routing: the via {decoder.getVia().getName()} of {source.getName()} is not in the edited database")
            ids[decoder.getJunctionId()] = encoder.addVia(via)
        elif code == decoder.RECT:
            encoder.addRect(*patch_offsets(wire, decoder.getJunctionId()))
        elif code == decoder.ITERM:
            iterm = decoder.getITerm()
            inst = block.findInst(iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
        elif code == decoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        elif code == decoder.RULE:
            sys.exit(f"metal ECO routing: {source.getName()} has a non-default rule, which the splice does not copy")
    encoder.end()


def main():
    edited = setting("ECO_EDITED")
    touched_file = setting("ECO_TOUCHED")
    output = setting("ECO_ROUTED")
    drc_report = setting("ECO_DRC_REPORT")
    bottom = setting("ECO_BOTTOM_LAYER")
    top = setting("ECO_TOP_LAYER")
    threads = setting("ECO_THREADS", "4")
    end_iteration = setting("ECO_ROUTE_END_ITERATION", "2")
    touched = read_touched(touched_file)

    tech = Tech()
    design = Design(tech)
    design.readDb(edited)
    block = design.getBlock()

    # HOLD
    # On a routed database the router's first three passes route only the
    # nets that have no wires and rip up no net that has them, so the
    # touched nets are routed against every other net as it stands, with all
    # of the technology's rules. Later passes repair markers by ripping up
    # any net, so the stage ends after pass 2. The global router routes
    # every net that is not special, so the held nets are special while it
    # makes the touched nets' guides on the ECO's layers, and regular again
    # for the detailed router, which then runs on the flow's layer range:
    # with a narrower one it takes a held net whose wires leave the range for
    # an unrouted net with routes, and stops (DRT-0415).
    found = set()
    held = []
    allowed = layers_between(tech.getDB().getTech(), bottom, top)
    for net in block.getNets():
        if net.getName() in touched:
            found.add(net.getName())
        elif not net.isSpecial():
            held.append(net)
    missing = touched - found
    if missing:
        sys.exit(f"metal ECO routing: touched nets not in the edited database: {sorted(missing)[:5]}")
    if int(end_iteration) > 2:
        sys.exit(f"metal ECO routing: ECO_ROUTE_END_ITERATION {end_iteration} would let the router rip up held nets")
    print(f"Metal ECO routing: {len(touched)} nets to route on {bottom} to {top}, {len(held)} nets held", flush=True)

    before = {net.getName(): wire_shapes(net) for net in block.getNets()
              if net.getName() not in touched and net.getWire() is not None}

    # ROUTE
    # A command's error does not reach Python from evalTclString, so each one
    # is caught in Tcl and ends the session.
    def run(command):
        print(f"Metal ECO routing: {command}", flush=True)
        design.evalTclString(f"if {{[catch {{{command}}} message]}} {{ puts \"Metal ECO routing failed: $message\"; exit 1 }}")

    run(f"set_thread_count {threads}")
    run("source $::env(FASTROUTE_TCL)")
    run(f"set_routing_layers -signal {bottom}-{top} -clock {bottom}-{top}")
    for net in held:
        net.setSpecial()
    run("global_route -verbose")
    for net in held:
        net.clearSpecial()
    run("set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) "
        "-clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)")
    run(f"detailed_route -output_drc {drc_report} -droute_end_iter {end_iteration} -verbose 1")

    # The detailed router keeps to the guides where it can, and may leave them
    # up to the flow's top layer, so the layers that each touched net uses are
    # listed for the record.
    above = {}
    for name in sorted(touched):
        wire = block.findNet(name).getWire()
        used = {layer.getName() for layer in wire_layers(wire)} if wire is not None else set()
        for layer in used - allowed:
            above.setdefault(layer, []).append(name)
    for layer, names in sorted(above.items()):
        print(f"Metal ECO routing: {len(names)} touched nets use {layer}, above {top}: {', '.join(names)}", flush=True)
    unrouted = [name for name in sorted(touched)
                if block.findNet(name).getWire() is None
                and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
    if unrouted:
        sys.exit(f"metal ECO routing: {len(unrouted)} touched nets have no wires after routing: {unrouted[:5]}")

    # The router writes back every net, and the clock nets with a non-default
    # rule lose the TAPER flags of their pin stubs there, so the held nets are
    # compared by their shapes.
    moved = [name for name, shapes in before.items() if wire_shapes(block.findNet(name)) != shapes]
    if moved:
        sys.exit(f"metal ECO routing: the router changed {len(moved)} held nets: {moved[:5]}")
    print(f"Metal ECO routing: {len(before)} held nets keep their wires", flush=True)

    # SPLICE
    database = odb.dbDatabase.create()
    odb.read_db(database, edited)
    target = database.getChip().getBlock()
    target_tech = database.getTech()
    for name in sorted(touched):
        source = block.findNet(name)
        if source.getWire() is None:
            continue
        copy_wire(source, target.findNet(name), target, target_tech)
    odb.write_db(database, output)
    print(f"Metal ECO routing: wrote {output} with the wires of {len(touched)} nets")


if __name__ == "__main__":
    main()
