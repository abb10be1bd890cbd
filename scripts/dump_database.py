import argparse
import os
import sys

import odb

PROPERTY_KINDS = {
    odb.dbProperty.STRING_PROP: odb.dbStringProperty,
    odb.dbProperty.BOOL_PROP: odb.dbBoolProperty,
    odb.dbProperty.INT_PROP: odb.dbIntProperty,
    odb.dbProperty.DOUBLE_PROP: odb.dbDoubleProperty,
}

WIRE_CODE_MASK = 0x1F  # opcode bits of the OpenDB wire codec
WIRE_RECT = 14  # WOP_RECT


def box(rect):
    return f"{rect.xMin()} {rect.yMin()} {rect.xMax()} {rect.yMax()}"


def wire_lines(prefix, wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    order = 0
    while paths.getNextPath(path):
        start = path.point
        owner = path.iterm.getName() if path.iterm else path.bterm.getName() if path.bterm else "-"
        yield f"{prefix} {order:06d} path {path.layer.getName()} {start.x()} {start.y()} {owner} {path.is_branch}"
        order += 1
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                kind = item.getTechVia().getName() if item.getTechVia() else item.getVia().getName()
            else:
                kind = item.getTechLayer().getName()
            yield f"{prefix} {order:06d} shape {kind} {box(item.getBox())}"
            order += 1

    # The path walk skips patch rectangles, and the decoder cannot hand out their offsets in Python, so they are read
    # from the raw codes (a rectangle code followed by three operands).
    codes = [(wire.getOpcode(index) & WIRE_CODE_MASK, wire.getData(index)) for index in range(wire.length())]
    patch = 0
    for index, (code, _) in enumerate(codes):
        if code == WIRE_RECT:
            offsets = " ".join(str(data) for _, data in codes[index:index + 4])
            yield f"{prefix} patch {patch:04d} {offsets}"
            patch += 1


def main():
    parser = argparse.ArgumentParser(description="Write an OpenDB database as sorted text, one field a line.")
    parser.add_argument("database")
    parser.add_argument("output")
    parser.add_argument("--ids", action="store_true", help="name every object with its database id as well")
    options = parser.parse_args()

    def ident(obj):
        return f"#{obj.getId()}" if options.ids else ""

    def access_point(ap):
        where = ap.getPoint()
        return f"ap{ident(ap)} {where[0]} {where[1]} {ap.getLayer().getName()}"

    def properties(prefix, owner):
        for prop in odb.dbProperty.getProperties(owner):
            value = PROPERTY_KINDS[prop.getType()].find(owner, prop.getName()).getValue()
            lines.append(f"{prefix} property {prop.getName()} = {value}")

    if not os.path.isfile(options.database):
        sys.exit(f"dump_database: no file {options.database}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, options.database) is None:
        sys.exit(f"dump_database: cannot read {options.database}")
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        sys.exit(f"dump_database: {options.database} holds no block")
    lines = []

    # DATABASE AND BLOCK
    lines.append(f"database dbu {database.getDbuPerMicron()} tech {database.getTech().getName()}")
    lines.append(f"database libs {' '.join(lib.getName() for lib in database.getLibs())}")
    lines.append(f"chip '{chip.getName()}' block '{block.getName()}'")
    lines.append(f"block die {box(block.getDieArea())} core {box(block.getCoreArea())} def {block.getDefUnits()}")
    properties("database", database)
    properties("block", block)

    # ACCESS POINTS
    # The Python interface gives neither the access types nor the vias of a point, so a point is named by its pin,
    # location and layer.
    for ap in block.getAccessPoints():
        pin = ap.getMPin()
        if pin:
            owner = f"{pin.getMaster().getName()}/{pin.getMTerm().getName()}"
        else:
            owner = f"port {ap.getBPin().getBTerm().getName()}"
        lines.append(f"access {owner} {access_point(ap)}")

    # INSTANCES
    for inst in block.getInsts():
        name = inst.getName()
        where = inst.getLocation()
        lines.append(f"inst {name}{ident(inst)} {inst.getMaster().getName()} {where[0]} {where[1]}"
                     f" {inst.getOrient()} {inst.getPlacementStatus()} access {inst.getPinAccessIdx()}")
        for iterm in inst.getITerms():
            net = iterm.getNet()
            pin = iterm.getMTerm().getName()
            lines.append(f"inst {name} pin {pin}{ident(iterm)} net {net.getName() if net else '-'}")
            for ap in iterm.getPrefAccessPoints():
                lines.append(f"inst {name} pin {pin} preferred {access_point(ap)}")
        properties(f"inst {name}", inst)

    # PORTS
    for bterm in block.getBTerms():
        net = bterm.getNet()
        lines.append(f"port {bterm.getName()}{ident(bterm)} {bterm.getIoType()} {bterm.getSigType()}"
                     f" net {net.getName() if net else '-'}")
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                lines.append(f"port {bterm.getName()} box {shape.getTechLayer().getName()} {box(shape)}"
                             f" {bpin.getPlacementStatus()}")

    # NETS
    # Wire shapes, net pins and special wires carry their stored position, because the writers emit them in that order.
    for net in block.getNets():
        name = net.getName()
        lines.append(f"net {name}{ident(net)} {net.getSigType()} {net.getWireType()} special {net.isSpecial()}")
        for order, iterm in enumerate(net.getITerms()):
            lines.append(f"net {name} iterm {order:05d} {iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
        for guide in net.getGuides():
            lines.append(f"net {name} guide {guide.getLayer().getName()} {box(guide.getBox())}")

        wire = net.getWire()
        if wire:
            lines.extend(wire_lines(f"net {name} wire", wire))

        for swire in net.getSWires():
            for order, shape in enumerate(swire.getWires()):
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    where = shape.getViaXY()
                    lines.append(f"net {name} swire {order:06d} via {via.getName()} {where[0]} {where[1]}")
                else:
                    lines.append(f"net {name} swire {order:06d} {shape.getTechLayer().getName()} {box(shape)}"
                                 f" {shape.getWireShapeType()}")
        properties(f"net {name}", net)

    # VIAS, ROWS, BLOCKAGES AND TRACKS
    for via in block.getVias():
        for shape in via.getBoxes():
            lines.append(f"via {via.getName()}{ident(via)} {shape.getTechLayer().getName()} {box(shape)}")
    for row in block.getRows():
        origin = row.getOrigin()
        lines.append(f"row {row.getName()} {row.getSite().getName()} {origin[0]} {origin[1]} {row.getOrient()}"
                     f" {row.getDirection()} {row.getSiteCount()} {row.getSpacing()}")
    for blockage in block.getBlockages():
        owner = blockage.getInstance()
        lines.append(f"blockage {box(blockage.getBBox())} {owner.getName() if owner else '-'}"
                     f" soft {blockage.isSoft()} density {blockage.getMaxDensity()}")
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        owner = obstruction.getInstance()
        lines.append(f"obstruction {shape.getTechLayer().getName()} {box(shape)} {owner.getName() if owner else '-'}")
    for grid in block.getTrackGrids():
        lines.append(f"tracks {grid.getTechLayer().getName()} x {list(grid.getGridX())} y {list(grid.getGridY())}")

    # MARKERS
    # The Python interface does not list the markers themselves, so only their counts are compared.
    categories = [(category.getName(), category) for category in block.getMarkerCategories()]
    while categories:
        name, category = categories.pop()
        lines.append(f"marker {name} count {category.getMarkerCount()}")
        categories += [(f"{name}/{child.getName()}", child) for child in category.getMarkerCategories()]

    with open(options.output, "w") as handle:
        handle.write("\n".join(sorted(lines)) + "\n")
    print(f"dump_database: {len(lines)} lines from {options.database} to {options.output}")


if __name__ == "__main__":
    main()
