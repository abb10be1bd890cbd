import os
import re
import sys

import odb
from openroad import Design, Tech

WIRE_CODE_MASK = 0x1F  # opcode bits of the OpenDB wire codec


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None or value == "":
        sys.exit(f"metal ECO routing: set {name}")
    return value


def read_touched(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


# The wire codec keeps a patch rectangle as its code and three operands after
# it, which the decoder cannot hand out in Python.
def patch_offsets(wire, index):
    return [wire.getData(index + step) for step in range(4)]


def other_layer(via, layer):
    if via.getBottomLayer().getName() == layer.getName():
        return via.getTopLayer()
    return via.getBottomLayer()


# HELD NETS
# Each shape of a held net becomes a special wire of that net, so that the
# router takes it as fixed metal and routes no held net again. Segments get
# the DEF default extension of half the width unless the point gives its own.
def hold(net):
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "NONE")
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    width = 0
    point = None
    virtual = False
    shapes = 0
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
                    odb.dbSBox_create(swire, layer, x1 - e1, y1 - half, x2 + e2, y1 + half, "NONE")
                elif x1 == x2:
                    odb.dbSBox_create(swire, layer, x1 - half, y1 - e1, x1 + half, y2 + e2, "NONE")
                else:
                    sys.exit(f"metal ECO routing: {net.getName()} has a diagonal segment")
                shapes += 1
            point = (x, y, extension)
        elif code in (decoder.TECH_VIA, decoder.VIA):
            via = decoder.getTechVia() if code == decoder.TECH_VIA else decoder.getVia()
            odb.dbSBox_create(swire, via, point[0], point[1], "NONE")
            shapes += 1
            layer = other_layer(via, layer)
            width = layer.getWidth()
            point = (point[0], point[1], width // 2)
        elif code == decoder.RECT:
            dx1, dy1, dx2, dy2 = patch_offsets(wire, decoder.getJunctionId())
            odb.dbSBox_create(swire, layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2, "NONE")
            shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    return shapes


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


# The DEF reader refuses a non-default rule without every routing layer, as
# the segment's clock trunk rule (M1 to M7) is. Every net that carries it is
# held, so the routing session reads a copy without the rules.
def routing_def(path):
    with open(path) as handle:
        text = handle.read()
    if "NONDEFAULTRULES" not in text:
        return path
    text = re.sub(r"^NONDEFAULTRULES .*?^END NONDEFAULTRULES\n", "", text, flags=re.S | re.M)
    text = re.sub(r" \+ NONDEFAULTRULE \S+", "", text)
    copy = os.path.splitext(path)[0] + "_routing.def"
    with open(copy, "w") as handle:
        handle.write(text)
    print(f"Metal ECO routing: read {copy}, without the non-default rules", flush=True)
    return copy


def main():
    edited = setting("ECO_EDITED")
    touched_file = setting("ECO_TOUCHED")
    output = setting("ECO_ROUTED")
    drc_report = setting("ECO_DRC_REPORT")
    bottom = setting("ECO_BOTTOM_LAYER")
    top = setting("ECO_TOP_LAYER")
    threads = setting("ECO_THREADS", "4")
    end_iteration = setting("ECO_ROUTE_END_ITERATION", "4")
    touched = read_touched(touched_file)

    # The router crashes after routing a database read from .odb with nets
    # made special in the session, and not one read from DEF and LEF.
    tech = Tech()
    lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ.get("ADDITIONAL_LEFS", "").split()
    for lef in lefs:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(routing_def(setting("ECO_EDITED_DEF")))
    block = design.getBlock()

    # HOLD
    held = 0
    held_shapes = 0
    found = set()
    for net in block.getNets():
        name = net.getName()
        if name in touched:
            found.add(name)
            continue
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        if net.getWire() is not None:
            held_shapes += hold(net)
        else:
            net.setSpecial()
        # The routed database keeps every net's old guides, which the router
        # reads and checks against the layer range.
        net.clearGuides()
        held += 1
    missing = touched - found
    if missing:
        sys.exit(f"metal ECO routing: touched nets not in the edited database: {sorted(missing)[:5]}")
    print(f"Metal ECO routing: {held} nets held as fixed metal ({held_shapes} shapes), {len(touched)} nets to route on {bottom} to {top}")

    # ROUTE
    # A command's error does not reach Python from evalTclString, so each one
    # is caught in Tcl and ends the session.
    for command in [
        f"set_thread_count {threads}",
        "source $::env(FASTROUTE_TCL)",
        f"set_routing_layers -signal {bottom}-{top} -clock {bottom}-{top}",
        "global_route -verbose",
        f"detailed_route -output_drc {drc_report} -droute_end_iter {end_iteration} -verbose 1",
    ]:
        print(f"Metal ECO routing: {command}", flush=True)
        design.evalTclString(f"if {{[catch {{{command}}} message]}} {{ puts \"Metal ECO routing failed: $message\"; exit 1 }}")
    unrouted = [name for name in sorted(touched)
                if block.findNet(name).getWire() is None
                and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
    if unrouted:
        sys.exit(f"metal ECO routing: {len(unrouted)} touched nets have no wires after routing: {unrouted[:5]}")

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
