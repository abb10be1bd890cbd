import argparse
import collections
import os
import re
import sys
import tomllib

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_classes import is_spare  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TARGETS = os.path.join(REPOSITORY, "scripts", "floorplan_targets.toml")
DESIGNS = {"tile": "dsp_tile", "segment": "dsp_segment"}

PASS = "PASS"
FAIL = "FAIL"
PENDING = "PENDING"

SETTING = re.compile(r"^\s*(?:override\s+)?(?:export\s+)?([A-Za-z_]\w*)\s*(?::=|\?=|=)\s*(.*?)\s*$")
ROW_INDEX = re.compile(r"\[(\d+)\\?\]")
SLICE_INDEX = re.compile(r"^u_slice\\?\[(\d+)\\?\]")
FIRST_STAGE = re.compile(r"(?:^|\.)stage_1(?:\$|$)")


class CheckError(Exception):
    pass


class Design:
    def __init__(self, level, odb_path, config_path, scan_pending):
        self.name = DESIGNS[level]
        self.scan_pending = scan_pending
        self.settings = read_settings(config_path)
        self.config_path = config_path
        targets = read_toml(TARGETS)
        self.targets = targets[level]
        self.tile_targets = targets["tile"]
        self.limits = read_toml(os.path.join(REPOSITORY, "signoff", f"{self.name}.limits.toml"))

        database = odb.dbDatabase.create()
        database = odb.read_db(database, odb_path)
        if database is None or database.getChip() is None or database.getChip().getBlock() is None:
            raise CheckError(f"{odb_path} holds no block")
        self.block = database.getChip().getBlock()
        self.tech = database.getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = box(self.block.getDieArea())
        self.core = box(self.block.getCoreArea())
        if area(self.die) == 0 or area(self.core) == 0:
            raise CheckError(f"{odb_path} has no floorplan")

    def um(self, value):
        return value / self.dbu

    def setting(self, name):
        value = self.settings.get(name)
        if value is None:
            raise CheckError(f"{name} is not set in {self.config_path}")
        if "$" in value:
            raise CheckError(f"{name} = {value} in {self.config_path} is not a plain value")
        return value


class Results:
    def __init__(self):
        self.counts = collections.Counter()

    def add(self, name, status, figure):
        print(f"{name:<22} {status:<8} {figure}", flush=True)
        self.counts[status] += 1


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = SETTING.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_toml(path):
    with open(path, "rb") as file:
        return tomllib.load(file)


def verdict(passed):
    return PASS if passed else FAIL


def listed(names, limit=4):
    names = list(names)
    text = ", ".join(names[:limit])
    if len(names) > limit:
        text += f" and {len(names) - limit} more"
    return text


# GEOMETRY
# Boxes are (x0, y0, x1, y1) tuples in database units.

def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def area(b):
    return (b[2] - b[0]) * (b[3] - b[1])


def bounding(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def covered_area(boxes, region):
    clipped = []
    for b in boxes:
        if overlaps(b, region):
            clipped.append((max(b[0], region[0]), max(b[1], region[1]), min(b[2], region[2]), min(b[3], region[3])))
    edges = sorted({x for b in clipped for x in (b[0], b[2])})
    total = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((b[1], b[3]) for b in clipped if b[0] <= left and right <= b[2])
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def offset(b, origin):
    return (b[0] + origin[0], b[1] + origin[1], b[2] + origin[0], b[3] + origin[1])


def centre_x(b):
    return (b[0] + b[2]) / 2


def centre_y(b):
    return (b[1] + b[3]) / 2


def notch_of(outline, targets):
    width = outline[2] - outline[0]
    height = outline[3] - outline[1]
    return (outline[2] - round(width / targets["notch_width_divisor"]),
            outline[3] - round(height / targets["notch_height_divisor"]),
            outline[2], outline[3])


def layer_level(design, name):
    layer = design.tech.findLayer(name)
    if layer is None or layer.getRoutingLevel() == 0:
        raise CheckError(f"{name} is not a routing layer")
    return layer.getRoutingLevel()


def layer_name(design, level):
    for layer in design.tech.getLayers():
        if layer.getRoutingLevel() == level:
            return layer.getName()
    raise CheckError(f"no routing layer at level {level}")


def shape_levels(shape):
    if shape.isVia():
        via = shape.getBlockVia() or shape.getTechVia()
        return via.getBottomLayer().getRoutingLevel(), via.getTopLayer().getRoutingLevel()
    level = shape.getTechLayer().getRoutingLevel()
    return level, level


def supply_nets(design):
    nets = [net for net in design.block.getNets() if net.getSigType() in ("POWER", "GROUND")]
    if not nets:
        raise CheckError("no supply nets")
    return nets


# CELLS

def counted_cells(design):
    # Standard cells and taps count towards utilization, fill and decap do not.
    for inst in design.block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not (master.isCore() or master.isEndCap()):
            continue
        if master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP")):
            continue
        yield inst


def cell_area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight()


def sequential_kind(master):
    name = master.getName()
    if master.isBlock():
        return None
    if name.startswith("SDF"):
        return "scan"
    if name.startswith(("DHL", "DLL")):
        return "latch"
    if name.startswith("ICG"):
        return "gate"
    if name.startswith(("DFF", "ASYNC_DFF")) or master.isSequential():
        return "plain"
    return None


def signal_terms(master, direction):
    return [term for term in master.getMTerms() if term.getSigType() == "SIGNAL" and term.getIoType() == direction]


def is_pass_through(master):
    # Buffers, inverters and lockup latches: one data input, one output.
    if master.isBlock() or sequential_kind(master) in ("scan", "plain", "gate"):
        return False
    return len(signal_terms(master, "INPUT")) == 1 and len(signal_terms(master, "OUTPUT")) == 1


def output_net(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL" and iterm.getIoType() == "OUTPUT"]
    if len(outputs) != 1:
        raise CheckError(f"{inst.getName()} has {len(outputs)} signal outputs")
    return outputs[0].getNet()


def instances_by_row(design, master_name):
    found = {}
    for inst in design.block.getInsts():
        if inst.getMaster().getName() != master_name:
            continue
        match = ROW_INDEX.search(inst.getName())
        if not match:
            raise CheckError(f"no row index in the name of {inst.getName()}")
        row = int(match.group(1))
        if row in found:
            raise CheckError(f"two {master_name} instances in row {row}")
        found[row] = inst
    expected = list(range(design.targets["tiles"]))
    if sorted(found) != expected:
        raise CheckError(f"{master_name} found in rows {sorted(found)}, expected {expected}")
    return found


# PORTS

def signal_ports(design):
    return [bterm.getName() for bterm in design.block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def port_base(name):
    return name.split("[")[0]


def port_bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def pin_boxes(design):
    placed = {}
    unplaced = []
    for name in signal_ports(design):
        bterm = design.block.findBTerm(name)
        boxes = [box(pin.getBBox()) for pin in bterm.getBPins() if pin.getPlacementStatus() != "NONE"]
        if boxes:
            placed[name] = bounding(boxes)
        else:
            unplaced.append(name)
    return placed, unplaced


def placed_pin(pins, name):
    if name not in pins:
        raise CheckError(f"port {name} is missing or not placed")
    return pins[name]


def edges_touched(design, b):
    edges = set()
    if b[0] <= design.die[0]:
        edges.add("west")
    if b[2] >= design.die[2]:
        edges.add("east")
    if b[1] <= design.die[1]:
        edges.add("south")
    if b[3] >= design.die[3]:
        edges.add("north")
    return edges


def ports_with_base(pins, *bases):
    names = sorted((name for name in pins if port_base(name) in bases), key=lambda name: (port_base(name), port_bit(name)))
    if not names:
        raise CheckError(f"no ports {' or '.join(bases)}")
    return names


def ports_with_prefix(pins, *prefixes):
    names = sorted((name for name in pins if name.startswith(prefixes)), key=lambda name: (port_base(name), port_bit(name)))
    if not names:
        raise CheckError(f"no ports starting with {' or '.join(prefixes)}")
    return names


def check_edge(design, results, item, pins, names, edge, inside=None):
    wrong = []
    for name in names:
        b = pins[name]
        if edge not in edges_touched(design, b) or (inside is not None and not contains(inside, b)):
            wrong.append(name)
    figure = f"{len(names) - len(wrong)} of {len(names)} on the {edge} edge"
    if inside is not None:
        figure += f" within x {design.um(inside[0]):.2f} to {design.um(inside[2]):.2f}, y {design.um(inside[1]):.2f} to {design.um(inside[3]):.2f} um"
    if wrong:
        figure += f", wrong: {listed(wrong)}"
    results.add(item, verdict(not wrong), figure)


def check_pins_placed(design, results):
    pins, unplaced = pin_boxes(design)
    off_edge = [name for name, b in pins.items() if not edges_touched(design, b)]
    figure = f"{len(pins)} of {len(pins) + len(unplaced)} signal ports placed, {len(off_edge)} off the die edge"
    if unplaced or off_edge:
        figure += f": {listed(unplaced + off_edge)}"
    results.add("pins placed", verdict(not unplaced and not off_edge and pins), figure)


# ROUTING LAYERS AND SUPPLY

def check_routing_layers(design, results):
    limit = design.limits["routing"]["top_layer"]
    configured = design.setting("MAX_ROUTING_LAYER")
    stored = layer_name(design, design.block.getMaxRoutingLayer())
    figure = f"MAX_ROUTING_LAYER {configured}, database {stored}, limit {limit}"
    results.add("routing layer", verdict(configured == limit and stored == limit), figure)

    top = layer_level(design, limit)
    high = []
    for bterm in design.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        levels = [shape.getTechLayer().getRoutingLevel() for pin in bterm.getBPins() for shape in pin.getBoxes()]
        if levels and max(levels) > top:
            high.append(bterm.getName())
    figure = f"{len(high)} signal pins above {limit}"
    if high:
        figure += f": {listed(high)}"
    results.add("signal pin layers", verdict(not high), figure)


def check_supply(design, results):
    limit = design.limits["routing"]["top_supply_layer"]
    top = layer_level(design, limit)
    pin_layers = collections.Counter()
    strap_top = 0
    for net in supply_nets(design):
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for shape in pin.getBoxes():
                    pin_layers[(net.getName(), shape.getTechLayer().getName())] += 1
        for wire in net.getSWires():
            for shape in wire.getWires():
                strap_top = max(strap_top, shape_levels(shape)[1])
    nets = sorted({net for net, _ in pin_layers})
    layers = collections.Counter()
    for (_, layer), count in pin_layers.items():
        layers[layer] += count
    wrong = sum(count for layer, count in layers.items() if layer != limit)
    figure = f"{', '.join(nets) or 'no supply port'}: {sum(layers.values())} pin shapes, {wrong} not on {limit}"
    if wrong:
        figure += " (" + ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()) if layer != limit) + ")"
    results.add("supply pins", verdict(len(nets) >= 2 and not wrong), figure)

    if strap_top == 0:
        raise CheckError("no supply straps")
    figure = f"highest supply layer {layer_name(design, strap_top)}, limit {limit}"
    results.add("supply straps", verdict(strap_top == top), figure)


# SCAN

def chain_successors(net):
    found = []
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and port_base(bterm.getName()) == "scan_out":
                found.append(("port", bterm))
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if sequential_kind(master) == "scan" and pin == "SI":
                found.append(("flop", iterm))
            elif master.isBlock() and port_base(pin) == "scan_in":
                found.append(("macro", iterm))
            elif is_pass_through(master) and iterm.getSigType() == "SIGNAL":
                queue.append(output_net(inst))
    return found


def trace_chain(bterm):
    elements = []
    visited = set()
    net = bterm.getNet()
    while True:
        if net is None:
            return elements, "unconnected"
        successors = chain_successors(net)
        if not successors:
            return elements, "open"
        if len(successors) > 1:
            return elements, f"forks to {len(successors)} loads"
        kind, term = successors[0]
        if kind == "port":
            return elements, term.getName()
        inst = term.getInst()
        if inst.getId() in visited:
            return elements, f"loops at {inst.getName()}"
        visited.add(inst.getId())
        elements.append(inst)
        if kind == "flop":
            net = output_net(inst)
        else:
            partner = inst.findITerm(term.getMTerm().getName().replace("scan_in", "scan_out"))
            if partner is None:
                return elements, f"{inst.getName()} has no scan_out for {term.getMTerm().getName()}"
            net = partner.getNet()


def driving_port(net, cache):
    # Follows buffers back to a port and counts the inverters on the way.
    start = net.getId()
    if start in cache:
        return cache[start]
    inverted = False
    result = (None, False)
    while net is not None:
        inputs = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if inputs:
            result = (inputs[0].getName(), inverted)
            break
        drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
        if len(drivers) != 1 or not is_pass_through(drivers[0].getInst().getMaster()):
            break
        inst = drivers[0].getInst()
        if inst.getMaster().getName().startswith(("INV", "CKINV")):
            inverted = not inverted
        data = [iterm for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL" and iterm.getIoType() == "INPUT"]
        net = data[0].getNet()
    cache[start] = result
    return result


def clock_port(net, cache):
    # Follows buffers, inverters and clock gates back to a clock port.
    start = net.getId()
    if start in cache:
        return cache[start]
    result = None
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        inputs = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if inputs:
            result = inputs[0].getName()
            break
        drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
        if len(drivers) != 1:
            break
        inst = drivers[0].getInst()
        master = inst.getMaster()
        if sequential_kind(master) == "gate":
            net = inst.findITerm("CLK").getNet()
        elif is_pass_through(master):
            data = [iterm for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL" and iterm.getIoType() == "INPUT"]
            net = data[0].getNet()
        else:
            break
    cache[start] = result
    return result


def element_clock(inst, cache):
    term = inst.findITerm("clk" if inst.getMaster().isBlock() else "CLK")
    if term is None or term.getNet() is None:
        return None
    return clock_port(term.getNet(), cache)


def scan_chains(design):
    chains = {}
    for bterm in design.block.getBTerms():
        if port_base(bterm.getName()) == "scan_in":
            chains[bterm.getName()] = trace_chain(bterm)
    if not chains:
        raise CheckError("no scan_in ports")
    return chains


def check_scan(design, results):
    # Spare flops have every input tied low and stay off the chains, so they are counted apart.
    kinds = collections.Counter()
    scan_flops = []
    spare_flops = 0
    for inst in design.block.getInsts():
        kind = sequential_kind(inst.getMaster())
        if kind is not None and is_spare(inst.getName()):
            spare_flops += 1
            continue
        kinds[kind] += 1
        if kind == "scan":
            scan_flops.append(inst)

    chains = scan_chains(design)
    membership = collections.Counter()
    problems = []
    for port, (elements, end) in chains.items():
        flops = [inst for inst in elements if not inst.getMaster().isBlock()]
        membership.update(inst.getId() for inst in flops)
        if flops and port_base(end) != "scan_out":
            problems.append(f"{port} {end}")

    cache = {}
    bad_enable = []
    for inst in scan_flops:
        enable = inst.findITerm("SE").getNet()
        if enable is None or driving_port(enable, cache) != ("scan_en", False):
            bad_enable.append(inst.getName())

    on_chain = sum(1 for inst in scan_flops if membership[inst.getId()] == 1)
    twice = sum(1 for count in membership.values() if count > 1)
    figure = f"{len(scan_flops)} scan flops, {kinds['plain']} non-scan flops, {on_chain} on {len(chains)} chains"
    if spare_flops:
        figure += f", {spare_flops} spare flops left out"
    if bad_enable:
        figure += f", SE not from scan_en: {listed(bad_enable)}"
        results.add("scan", FAIL, figure)
        return
    if not membership:
        status = PENDING if design.scan_pending else FAIL
        results.add("scan", status, f"scan not inserted: {figure}")
        return
    if kinds["plain"]:
        problems.append(f"{kinds['plain']} non-scan flops")
    if on_chain < len(scan_flops):
        missing = [inst.getName() for inst in scan_flops if membership[inst.getId()] == 0]
        problems.append(f"{len(scan_flops) - on_chain} scan flops off the chains ({listed(missing)})")
    if twice:
        problems.append(f"{twice} flops on two chains")
    if problems:
        figure += f": {listed(problems)}"
    results.add("scan", verdict(not problems), figure)

    # CHAINS
    # A macro on a chain counts with the clock at its clk pin. Its own flops are not visible here.
    clocks = {}
    for port in sorted(chains, key=port_bit):
        elements, end = chains[port]
        flops = [inst for inst in elements if not inst.getMaster().isBlock()]
        macros = len(elements) - len(flops)
        domains = collections.Counter(element_clock(inst, clocks) for inst in elements)
        faults = []
        if None in domains:
            untraced = [inst.getName() for inst in elements if element_clock(inst, clocks) is None]
            faults.append(f"no clock port found for {listed(untraced)}")
        traced = sorted(name for name in domains if name is not None)
        if len(traced) > 1:
            faults.append("mixes " + " and ".join(f"{name} ({domains[name]})" for name in traced))
        if port_base(end) != "scan_out":
            faults.append(f"ends {end}")
        if elements and not elements[-1].getMaster().isBlock() and FIRST_STAGE.search(elements[-1].getName()):
            faults.append(f"ends on the first synchronizer stage {elements[-1].getName()}")
        length = f"{len(flops)} flops" + (f" and {macros} macros" if macros else "")
        figure = f"{port} to {end}, {' and '.join(traced) or 'no clock'}, {length}"
        if faults:
            figure += ": " + ", ".join(faults)
        results.add(f"chain {port}", verdict(bool(elements) and not faults), figure)


# TILE

def tile_notch(design):
    return notch_of(design.die, design.targets)


def band_boundary(design):
    # Both slice bands get equal core area outside the notch, rounded to a row.
    core = design.core
    notch = tile_notch(design)
    core_width = core[2] - core[0]
    notch_core_area = max(0, core[2] - notch[0]) * max(0, core[3] - notch[1])
    middle = (core[1] + core[3]) / 2
    boundary = middle - notch_core_area / (2 * core_width)
    rows = design.block.getRows()
    if not rows:
        raise CheckError("no rows")
    row_height = rows[0].getSite().getHeight()
    return core[1] + round((boundary - core[1]) / row_height) * row_height, area(core) - notch_core_area


def slice_count(design):
    pins, _ = pin_boxes(design)
    slices = len(ports_with_base(pins, "fab_a_valid"))
    if slices not in (1, 2):
        raise CheckError(f"slice bands are laid out for one or two slices, found {slices}")
    return slices


def check_tile_outline(design, results):
    width = design.um(design.die[2] - design.die[0])
    height = design.um(design.die[3] - design.die[1])
    ratio = width / height
    low, high = design.targets["aspect_min"], design.targets["aspect_max"]
    results.add("outline", verdict(low <= ratio <= high), f"{width:.2f} x {height:.2f} um, width over height {ratio:.3f} ({low} to {high})")

    # The obstructions on M1 that reach into the notch give its built size.
    notch = tile_notch(design)
    built = [box(obstruction.getBBox()) for obstruction in design.block.getObstructions()
             if obstruction.getBBox().getTechLayer().getName() == "M1" and overlaps(box(obstruction.getBBox()), notch)]
    if not built:
        raise CheckError("no M1 obstruction in the notch")
    found = bounding(built)
    figure = (f"{design.um(found[2] - found[0]):.2f} x {design.um(found[3] - found[1]):.2f} um at the north-east corner, "
              f"expected {design.um(notch[2] - notch[0]):.2f} x {design.um(notch[3] - notch[1]):.2f} um")
    results.add("notch size", verdict(found == notch), figure)


def check_tile_utilization(design, results):
    boundary, free_area = band_boundary(design)
    target = design.targets[f"utilization_{design.stage}_pct"]
    tolerance = design.targets["utilization_tolerance_pct"]

    total = 0
    unplaced = 0
    cells = 0
    spares = 0
    band_area = [0, 0]
    for inst in counted_cells(design):
        cells += 1
        spares += is_spare(inst.getName())
        if not inst.isPlaced():
            unplaced += 1
            continue
        total += cell_area(inst)
        band_area[0 if centre_y(box(inst.getBBox())) < boundary else 1] += cell_area(inst)
    results.add("placement", verdict(cells and not unplaced),
                f"{cells} standard cells and taps ({spares} spare), {unplaced} unplaced")

    utilization = 100 * total / free_area
    figure = (f"{utilization:.1f} % ({total / design.dbu ** 2:.1f} um2 over {free_area / design.dbu ** 2:.1f} um2 of core "
              f"less notch, target {target:g} +- {tolerance:g})")
    results.add("utilization", verdict(abs(utilization - target) <= tolerance), figure)

    south_area = (design.core[2] - design.core[0]) * (boundary - design.core[1])
    north_area = free_area - south_area
    south = 100 * band_area[0] / south_area
    north = 100 * band_area[1] / north_area
    figure = (f"south band {south:.1f} %, north band {north:.1f} % (boundary y {design.um(boundary):.2f} um, "
              f"at most {target + tolerance:g})")
    results.add("band utilization", verdict(max(south, north) <= target + tolerance), figure)

    slice_area = collections.defaultdict(lambda: [0, 0])
    for inst in counted_cells(design):
        match = SLICE_INDEX.match(inst.getName())
        if match and inst.isPlaced():
            band = 0 if centre_y(box(inst.getBBox())) < boundary else 1
            slice_area[int(match.group(1))][band] += cell_area(inst)
    slices = slice_count(design)
    if sorted(slice_area) != list(range(slices)):
        raise CheckError(f"slice hierarchies {sorted(slice_area)} found, expected {list(range(slices))}")
    minimum = design.targets["slice_in_band_min_pct"]
    shares = []
    for index in range(slices):
        own = sum(slice_area[index]) if slices == 1 else slice_area[index][index]
        shares.append(100 * own / sum(slice_area[index]))
    figure = ", ".join(f"slice {index} {share:.1f} % in its band" for index, share in enumerate(shares))
    results.add("slice bands", verdict(min(shares) >= minimum), f"{figure} (at least {minimum:g})")


def check_tile_notch(design, results):
    notch = tile_notch(design)
    where = (f"notch x {design.um(notch[0]):.2f} to {design.um(notch[2]):.2f}, "
             f"y {design.um(notch[1]):.2f} to {design.um(notch[3]):.2f} um")

    rows = [row.getName() for row in design.block.getRows() if overlaps(box(row.getBBox()), notch)]
    results.add("notch rows", verdict(not rows), f"{len(rows)} rows in the {where}" + (f": {listed(rows)}" if rows else ""))

    cells = [inst.getName() for inst in design.block.getInsts() if inst.isPlaced() and overlaps(box(inst.getBBox()), notch)]
    results.add("notch cells", verdict(not cells), f"{len(cells)} placed instances in the notch" + (f": {listed(cells)}" if cells else ""))

    keepout = [layer_level(design, name) for name in design.targets["keepout_layers"]]
    straps = collections.Counter()
    for net in supply_nets(design):
        for wire in net.getSWires():
            for shape in wire.getWires():
                bottom, top = shape_levels(shape)
                if bottom <= max(keepout) and top >= min(keepout) and overlaps(box(shape), notch):
                    straps[f"{net.getName()} {layer_name(design, bottom)}"] += 1
    figure = f"{sum(straps.values())} supply shapes in the notch"
    if straps:
        figure += ": " + listed(f"{count} {name}" for name, count in straps.items())
    results.add("notch straps", verdict(not straps), figure)

    by_layer = collections.defaultdict(list)
    for obstruction in design.block.getObstructions():
        shape = obstruction.getBBox()
        by_layer[shape.getTechLayer().getName()].append(box(shape))
    coverage = {name: 100 * covered_area(by_layer[name], notch) / area(notch) for name in design.targets["keepout_layers"]}
    short = [f"{name} {share:.1f} %" for name, share in coverage.items() if share < 100]
    figure = f"obstructions cover the notch on {', '.join(name for name in coverage if coverage[name] >= 100) or 'no layer'}"
    if short:
        figure += f", partly or not on {', '.join(short)}"
    results.add("notch obstructions", verdict(not short), figure)


def check_tile_pins(design, results):
    pins, _ = pin_boxes(design)
    notch = tile_notch(design)
    span = (design.die[0], design.die[1], notch[0], design.die[3])

    clock = placed_pin(pins, "clk")
    span_centre = (design.die[0] + notch[0]) / 2
    distance = design.um(abs(centre_x(clock) - span_centre))
    limit = design.targets["clock_pin_offset_max_um"]
    on_south = "south" in edges_touched(design, clock) and contains(span, clock)
    figure = (f"{'on' if on_south else 'not on'} the south edge at x {design.um(centre_x(clock)):.2f} um, "
              f"{distance:.2f} um from the centre of the span west of the notch (at most {limit:g})")
    results.add("clock pin", verdict(on_south and distance <= limit), figure)

    south = ports_with_base(pins, "casc_in_data", "casc_in_valid", "scan_in")
    north = ports_with_base(pins, "casc_out_data", "casc_out_valid", "scan_out")
    check_edge(design, results, "south pins", pins, south, "south", span)
    check_edge(design, results, "north pins", pins, north, "north", span)

    mismatched = []
    unmatched = []
    for name in south:
        partner = name.replace("casc_in_", "casc_out_").replace("scan_in", "scan_out")
        if partner not in pins:
            unmatched.append(name)
        elif centre_x(pins[name]) != centre_x(pins[partner]):
            mismatched.append(name)
    unmatched += [name for name in north if name.replace("casc_out_", "casc_in_").replace("scan_out", "scan_in") not in pins]
    figure = f"{len(south) - len(mismatched) - len(unmatched)} of {len(south)} south pins at the x of their north partner"
    if mismatched or unmatched:
        figure += f", wrong: {listed(mismatched + unmatched)}"
    results.add("cascade offsets", verdict(not mismatched and not unmatched), figure)

    others = [name for name in pins if name not in south and name not in north and name != "clk"]
    check_edge(design, results, "west pins", pins, others, "west")

    slices = slice_count(design)
    boundary, _ = band_boundary(design)
    mode_width = len(ports_with_base(pins, "cfg_mode")) // slices
    bands = [(design.die[0], design.die[1], design.die[2], boundary), (design.die[0], boundary, design.die[2], design.die[3])]
    if slices == 1:
        bands = [design.die]
    wrong = []
    count = 0
    for index in range(slices):
        names = [f"{port}[{bit}]" for port in ("fab_a", "fab_c", "fab_result", "feed_b") for bit in range(32 * index, 32 * index + 32)]
        names += [f"{port}[{index}]" for port in ("fab_a_valid", "fab_c_valid", "fab_result_valid")]
        names += [f"cfg_mode[{bit}]" for bit in range(mode_width * index, mode_width * index + mode_width)]
        for name in names:
            count += 1
            if not contains(bands[index], placed_pin(pins, name)):
                wrong.append(name)
    figure = f"{count - len(wrong)} of {count} slice pins in their own band"
    if wrong:
        figure += f", wrong: {listed(wrong)}"
    results.add("slice pin bands", verdict(not wrong), figure)


# SEGMENT

def segment_layout(design):
    tiles = instances_by_row(design, "dsp_tile")
    pitch = (design.die[3] - design.die[1]) / design.targets["tiles"]
    rows = {index: (design.die[0], round(design.die[1] + index * pitch), design.die[2], round(design.die[1] + (index + 1) * pitch))
            for index in tiles}
    return tiles, rows


def check_segment_outline(design, results):
    width = design.um(design.die[2] - design.die[0])
    height = design.um(design.die[3] - design.die[1])
    ratio = height / width
    low, high = design.targets["aspect_min"], design.targets["aspect_max"]
    results.add("outline", verdict(low <= ratio <= high), f"{width:.3f} x {height:.3f} um, height over width {ratio:.3f} ({low} to {high})")


def check_segment_tiles(design, results):
    tiles, _ = segment_layout(design)
    boxes = [box(tiles[index].getBBox()) for index in sorted(tiles)]
    wrong = []
    for index, inst in tiles.items():
        if inst.getOrient() != "R0":
            wrong.append(f"{inst.getName()} in {inst.getOrient()}")
        if boxes[index][2] != design.die[2]:
            wrong.append(f"{inst.getName()} {design.um(design.die[2] - boxes[index][2]):.3f} um from the east edge")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            wrong.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
    ordered = all(boxes[index][1] < boxes[index + 1][1] for index in range(len(boxes) - 1))
    if not ordered:
        wrong.append("tiles not in order from the south")
    figure = f"{len(tiles)} tiles, R0, flush east, tile 0 south" if not wrong else f"wrong: {listed(wrong)}"
    results.add("tiles", verdict(not wrong), figure)

    grid = design.targets["grid_um"]
    nominal = design.targets["channel_um"]
    limit = design.targets["channel_max_um"]
    channels = [design.um(boxes[index + 1][1] - boxes[index][3]) for index in range(len(boxes) - 1)]
    even = max(channels) - min(channels) < 1 / design.dbu
    channel = channels[0]
    passed = even and nominal <= channel < nominal + grid and channel <= limit
    results.add("channels", verdict(passed), f"{min(channels):.3f} to {max(channels):.3f} um (nominal {nominal:g} + less than {grid:g}, at most {limit:g})")

    south = design.um(boxes[0][1] - design.die[1])
    north = design.um(design.die[3] - boxes[-1][3])
    south_target = design.targets["south_margin_um"]
    passed = abs(south - south_target) < 1 / design.dbu and north > 0 and abs(south + north - channel) < 1 / design.dbu
    figure = f"south {south:.3f} um (nominal {south_target:g}), north {north:.3f} um, summing to the {channel:.3f} um channel"
    results.add("margins", verdict(passed), figure)


def check_segment_srams(design, results):
    _, rows = segment_layout(design)
    srams = instances_by_row(design, "fakeregfile_128x64")
    wrong = []
    for index, inst in srams.items():
        b = box(inst.getBBox())
        if inst.getOrient() != "MY":
            wrong.append(f"{inst.getName()} in {inst.getOrient()}")
        if b[0] != design.die[0]:
            wrong.append(f"{inst.getName()} {design.um(b[0] - design.die[0]):.3f} um from the west edge")
        if not contains(rows[index], b):
            wrong.append(f"{inst.getName()} outside row {index}")
    figure = f"{len(srams)} SRAMs, MY, against the west edge in their tile's row" if not wrong else f"wrong: {listed(wrong)}"
    results.add("srams", verdict(not wrong), figure)


def check_segment_drivers(design, results):
    tiles, _ = segment_layout(design)
    drivers = instances_by_row(design, "row_driver")
    tile_master = tiles[0].getMaster()
    shapes = [box(shape) for shape in tile_master.getObstructions()]
    for term in tile_master.getMTerms():
        for pin in term.getMPins():
            shapes += [box(shape) for shape in pin.getGeometry()]
    if not shapes:
        raise CheckError("dsp_tile has no pin or obstruction shapes")

    outside = []
    touching = []
    west_facing = []
    for index, inst in drivers.items():
        tile = tiles[index]
        if tile.getOrient() != "R0":
            raise CheckError(f"{tile.getName()} is in {tile.getOrient()}, shapes are only placed for R0")
        tile_box = box(tile.getBBox())
        driver = box(inst.getBBox())
        if not contains(notch_of(tile_box, design.tile_targets), driver):
            outside.append(inst.getName())
        origin = tile.getLocation()
        hits = [shape for shape in shapes if overlaps(offset(shape, origin), driver)]
        if hits:
            touching.append(f"{inst.getName()} ({len(hits)} shapes)")
        for iterm in inst.getITerms():
            if iterm.getSigType() == "SIGNAL" and box(iterm.getBBox())[2] != driver[2]:
                west_facing.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")

    figure = f"{len(drivers) - len(outside)} of {len(drivers)} row drivers inside their tile's notch"
    if outside:
        figure += f", outside: {listed(outside)}"
    results.add("driver notch", verdict(not outside), figure)
    figure = f"{len(touching)} row drivers over tile pins or obstructions"
    if touching:
        figure += f": {listed(touching)}"
    results.add("driver clearance", verdict(not touching), figure)
    figure = f"{len(west_facing)} driver signal pins off the east side"
    if west_facing:
        figure += f": {listed(west_facing)}"
    results.add("driver pins", verdict(not west_facing), figure)


def check_segment_pins(design, results):
    pins, _ = pin_boxes(design)
    tiles, rows = segment_layout(design)
    strip_east = min(box(inst.getBBox())[0] for inst in tiles.values())
    strip = (design.die[0], design.die[1], strip_east, design.die[3])
    done = set()

    clocks = ["clk", "fabric_clk"]
    for name in clocks:
        placed_pin(pins, name)
    check_edge(design, results, "clock pins", pins, clocks, "south", strip)
    done.update(clocks)

    slices_per_tile = len(ports_with_base(pins, "fab_a_valid")) // len(tiles)
    wrong = []
    names = ports_with_base(pins, "fab_a", "fab_c", "fab_result", "fab_a_valid", "fab_c_valid", "fab_result_valid")
    for name in names:
        lane = port_bit(name) if port_base(name).endswith("valid") else port_bit(name) // 32
        row = rows[lane // slices_per_tile]
        if "west" not in edges_touched(design, pins[name]) or not contains(row, pins[name]):
            wrong.append(name)
    figure = f"{len(names) - len(wrong)} of {len(names)} fabric pins on the west edge in their tile's row"
    if wrong:
        figure += f", wrong: {listed(wrong)}"
    results.add("fabric pins", verdict(not wrong), figure)
    done.update(names)

    pitch = (design.die[3] - design.die[1]) / len(tiles)
    middle = (design.die[1] + design.die[3]) / 2
    host = ports_with_prefix(pins, "wr_", "reg_")
    check_edge(design, results, "host pins", pins, host, "west", (design.die[0], round(middle - pitch), design.die[2], round(middle + pitch)))
    done.update(host)

    casc_in = ports_with_base(pins, "casc_in_data", "casc_in_valid")
    casc_out = ports_with_base(pins, "casc_out_data", "casc_out_valid")
    check_edge(design, results, "cascade in pins", pins, casc_in, "south")
    check_edge(design, results, "cascade out pins", pins, casc_out, "north")
    wrong = []
    for names, tile in ((casc_in, tiles[0]), (casc_out, tiles[len(tiles) - 1])):
        for name in names:
            iterm = tile.findITerm(name)
            if iterm is None or centre_x(box(iterm.getBBox())) != centre_x(pins[name]):
                wrong.append(name)
    figure = f"{len(casc_in) + len(casc_out) - len(wrong)} of {len(casc_in) + len(casc_out)} cascade pins at their tile pin's x"
    if wrong:
        figure += f", wrong: {listed(wrong)}"
    results.add("cascade offsets", verdict(not wrong), figure)
    done.update(casc_in + casc_out)

    scan_in = ports_with_base(pins, "scan_in")
    scan_out = ports_with_base(pins, "scan_out")
    check_edge(design, results, "scan in pins", pins, scan_in, "west", rows[0])
    check_edge(design, results, "scan out pins", pins, scan_out, "west", rows[len(tiles) - 1])
    done.update(scan_in + scan_out)

    drivers = ports_with_prefix(pins, "drv_")
    wrong = []
    for name in drivers:
        net = design.block.findBTerm(name).getNet()
        spans = [box(iterm.getInst().getBBox()) for iterm in (net.getITerms() if net else []) if iterm.getInst().getMaster().getName() == "row_driver"]
        pin = pins[name]
        if "east" not in edges_touched(design, pin) or len(spans) != 1 or not spans[0][1] <= centre_y(pin) <= spans[0][3]:
            wrong.append(name)
    figure = f"{len(drivers) - len(wrong)} of {len(drivers)} driver pins on the east edge beside their row driver"
    if wrong:
        figure += f", wrong: {listed(wrong)}"
    results.add("driver ports", verdict(not wrong), figure)
    done.update(drivers)

    others = [name for name in pins if name not in done]
    check_edge(design, results, "west pins", pins, others, "west")


def check_segment_chain_order(design, results):
    tiles, _ = segment_layout(design)
    row_of = {inst.getId(): index for index, inst in tiles.items()}
    tile_chains = len([term for term in tiles[0].getMaster().getMTerms() if port_base(term.getName()) == "scan_in"])
    chains = scan_chains(design)
    expected = list(range(len(tiles)))
    wrong = []
    for chain in range(tile_chains):
        port = f"scan_in[{chain}]"
        if port not in chains:
            raise CheckError(f"no port {port}")
        elements, end = chains[port]
        order = [row_of[inst.getId()] for inst in elements if inst.getId() in row_of]
        if order != expected or port_base(end) != "scan_out":
            wrong.append(f"{port} passes tiles {order} to {end}")
    figure = f"{tile_chains - len(wrong)} of {tile_chains} tile chains run through tiles 0 to {len(tiles) - 1} to a scan_out port"
    if wrong:
        figure += f": {listed(wrong)}"
    results.add("scan tile order", verdict(not wrong), figure)


CHECKS = {
    "tile": [check_tile_outline, check_tile_utilization, check_tile_notch, check_pins_placed, check_tile_pins,
             check_routing_layers, check_supply, check_scan],
    "segment": [check_segment_outline, check_segment_tiles, check_segment_srams, check_segment_drivers,
                check_pins_placed, check_segment_pins, check_routing_layers, check_supply, check_scan,
                check_segment_chain_order],
}


def main():
    parser = argparse.ArgumentParser(description="Holds a placed tile or segment to its floorplan and scan targets.")
    parser.add_argument("--level", choices=sorted(DESIGNS), required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--scan-pending", action="store_true", help="report unstitched chains as PENDING instead of FAIL")
    parser.add_argument("--stage", choices=["placed", "final"], default="final",
                        help="placed: detailed placement before the clock tree; final: the final placement")
    arguments = parser.parse_args()

    for path in (arguments.odb, arguments.config):
        if not os.path.isfile(path):
            print(f"check_floorplan: {path} does not exist")
            return 2
    try:
        design = Design(arguments.level, arguments.odb, arguments.config, arguments.scan_pending)
        design.stage = arguments.stage
        if design.block.getName() != design.name or design.setting("DESIGN_NAME") != design.name:
            raise CheckError(f"database holds {design.block.getName()}, config names {design.settings.get('DESIGN_NAME')}, expected {design.name}")
    except (CheckError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"check_floorplan: {error}")
        return 2

    print(f"{design.name} {arguments.odb}")
    results = Results()
    for check in CHECKS[arguments.level]:
        name = check.__name__.removeprefix("check_").removeprefix(f"{arguments.level}_").replace("_", " ")
        try:
            check(design, results)
        except Exception as error:
            results.add(name, FAIL, f"cannot evaluate: {error}")

    counts = results.counts
    print(f"{counts[PASS]} pass, {counts[FAIL]} fail, {counts[PENDING]} pending")
    return 1 if counts[FAIL] or not counts[PASS] else 0


if __name__ == "__main__":
    sys.exit(main())
