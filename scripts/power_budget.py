#!/usr/bin/env python3
"""Write the power budget tables of the tile and the segment from sign-off's power item."""

import argparse
import collections
import glob
import json
import math
import os
import re
import statistics
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_classes import is_port_buffer, is_spare  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TILE = "dsp_tile"
SEGMENT = "dsp_segment"
SRAM = "fakeregfile_128x64"
DRIVER = "row_driver"
TOLERANCE_MW = 0.01

TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
BUFFER_PREFIXES = ("BUF", "HB", "INV", "CKINVDC")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FABRIC_PINS = ("fab_a", "fab_a_valid", "fab_c", "fab_c_valid")

CLASSES = ["clock tree buffers", "clock gates", "flops and latches", "hold buffers", "port buffers", "other logic",
           "spare cells", "fill, taps and decaps"]
HOLD_GROUPS = ["tile fab_a/fab_c pins", "other tile pins", "SRAM pins", "flop D pins", "flop scan inputs (SI)",
               "other"]
HOLD_PRIORITY = ["tile fab_a/fab_c pins", "other tile pins", "SRAM pins", "flop D pins", "other",
                 "flop scan inputs (SI)"]


class BudgetError(Exception):
    pass


class Power:
    def __init__(self):
        self.cells = 0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0
        self.total = 0.0

    def add(self, row):
        self.cells += 1
        self.internal += row[0]
        self.switching += row[1]
        self.leakage += row[2]
        self.total += row[3]


# INPUTS
def read_report(folder, level):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise BudgetError(f"{path} does not exist")
    with open(path) as handle:
        report = json.load(handle)
    if report.get("top") != level:
        raise BudgetError(f"{path} is the report of {report.get('top')}, expected {level}")
    check = report.get("checks", {}).get("power")
    if not check:
        raise BudgetError(f"{path} has no power item")
    figures = {}
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        value = check.get("figures", {}).get(name, {}).get("value")
        if not isinstance(value, (int, float)):
            raise BudgetError(f"{path} has no figure {name} in its power item")
        figures[name] = float(value)
    database = next((digest[:8] for name, digest in report.get("inputs", {}).items() if name.endswith("6_final.odb")),
                    None)
    if database is None:
        raise BudgetError(f"{path} names no routed database among its inputs")
    return {"figures": figures, "notes": check.get("notes", []), "database": database}


def read_table(path):
    if not os.path.isfile(path):
        raise BudgetError(f"{path} does not exist")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            raise BudgetError(f"{path} starts with {header}, expected {TABLE_HEADER}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                raise BudgetError(f"{path} line {number} cannot be parsed: {line.strip()!r}")
            try:
                values = [float(field) * 1e3 for field in fields[2:]]
            except ValueError:
                raise BudgetError(f"{path} line {number} cannot be parsed: {line.strip()!r}") from None
            # Liberty internal power tables hold negative entries for some
            # arcs, so only the internal column may fall below zero.
            if not all(math.isfinite(value) for value in values) or min(values[1:]) < 0:
                raise BudgetError(f"{path} line {number} has a value that is not a power: {line.strip()!r}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * values[3]:
                raise BudgetError(f"{path} line {number}: the parts do not add up to total_w")
            if fields[0] in rows:
                raise BudgetError(f"{path} line {number} repeats instance {fields[0]}")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise BudgetError(f"{path} has no instances")
    return rows


def read_stated(config_path):
    # The run folder keeps no copy of the sign-off configuration, so the
    # checkout's is read, and the segment's total then shows whether it held.
    def merge(into, extra):
        for key, value in extra.items():
            if isinstance(value, dict) and isinstance(into.get(key), dict):
                merge(into[key], value)
            else:
                into[key] = value

    if not os.path.isfile(config_path):
        raise BudgetError(f"{config_path} does not exist")
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    merged = {}
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        path = os.path.join(REPOSITORY, include)
        if not os.path.isfile(path):
            raise BudgetError(f"{config_path} includes {include}, which does not exist")
        with open(path, "rb") as handle:
            merge(merged, tomllib.load(handle))
    merge(merged, config)
    return {name: float(value) for name, value in merged.get("power", {}).get("macro_mw", {}).items()}


def read_lef_pins(folder):
    paths = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_28_*_1x_*.lef")))
    paths = [path for path in paths if "_SRAM_" not in path]
    if len(paths) != 3:
        raise BudgetError(f"{folder} does not hold the R, L and SL cell LEFs")
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1$", text, re.S | re.M):
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                if not direction or not use:
                    raise BudgetError(f"cannot read pin {pin} of {name} in {path}")
                pins[pin] = (direction.group(1), use.group(1))
            masters[name] = pins
    return masters


class Netlist:
    def __init__(self, path, masters):
        if not os.path.isfile(path):
            raise BudgetError(f"{path} does not exist")
        self.path = path
        self.masters = masters
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.loads = collections.defaultdict(list)
        self.driver = {}
        with open(path) as handle:
            text = handle.read()
        if text.count("module ") != 1 or "endmodule" not in text:
            raise BudgetError(f"{path} is not one flat module")
        for statement in text.split(";"):
            self.read_statement(statement.strip())
        if not self.cells:
            raise BudgetError(f"{path} has no instances")
        for name, pins in self.pins.items():
            library = masters.get(self.cells[name])
            for pin, net in pins.items():
                if net is None:
                    continue
                if library is not None and library[pin][0] == "OUTPUT":
                    if net in self.driver:
                        raise BudgetError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads[port].append((None, port))

    def read_statement(self, statement):
        if not statement or statement.startswith(("module ", "wire ", "endmodule")):
            return
        port = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", statement)
        if port:
            direction, high, low, name = port.groups()
            if direction == "inout":
                raise BudgetError(f"{self.path}: inout port {name} is not read")
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            return
        instance = re.fullmatch(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)", statement, re.S)
        if not instance:
            raise BudgetError(f"{self.path}: cannot read {statement[:80]!r}")
        master, name, body = instance.groups()
        name = name.lstrip("\\")
        tokens = re.findall(r"\\\S+|[^\s(){},.]+|[(){},.]", body)
        pins = {}
        position = 0
        while position < len(tokens):
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise BudgetError(f"{self.path}: cannot read the pins of {name}")
            pin = tokens[position + 1]
            position += 3
            nets = []
            while tokens[position] != ")":
                if tokens[position] not in "{},":
                    nets.append(tokens[position].lstrip("\\"))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == ",":
                position += 1
            if len(nets) <= 1:
                pins[pin] = nets[0] if nets else None
            else:
                # A bus connection lists the most significant bit first.
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        if master in self.masters:
            unknown = set(pins) - set(self.masters[master])
            if unknown:
                raise BudgetError(f"{self.path}: {name} ({master}) has pins {sorted(unknown)} that its LEF lacks")
        if name in self.cells:
            raise BudgetError(f"{self.path}: instance {name} appears twice")
        self.cells[name] = master
        self.pins[name] = pins

    def cells_of(self, master):
        return [name for name, cell in self.cells.items() if cell == master]

    def is_standard(self, name):
        return name is not None and self.cells.get(name) in self.masters

    def is_buffer(self, name):
        return self.is_standard(name) and self.cells[name].startswith(BUFFER_PREFIXES)

    def is_gate(self, name):
        return self.is_standard(name) and self.cells[name].startswith("ICG")

    def is_sequential(self, name):
        if not self.is_standard(name) or self.is_gate(name):
            return False
        return any(use == "CLOCK" for _, use in self.masters[self.cells[name]].values())

    def outputs(self, name):
        library = self.masters[self.cells[name]]
        return [net for pin, net in self.pins[name].items() if net is not None and library[pin][0] == "OUTPUT"]

    def input_net(self, name, pin=None):
        library = self.masters[self.cells[name]]
        for candidate, net in self.pins[name].items():
            if library[candidate][0] == "INPUT" and (pin is None or candidate == pin):
                return net
        return None


# CLOCK TREE
def clock_tree(netlist):
    # Roots behind the register clock pins
    # Spare flops are clocked by a tie cell, so they root no tree.
    roots = set()
    for name in netlist.cells:
        if is_spare(name) or not (netlist.is_sequential(name) or netlist.is_gate(name)):
            continue
        library = netlist.masters[netlist.cells[name]]
        for pin, net in netlist.pins[name].items():
            if net is None or library[pin][1] != "CLOCK":
                continue
            seen = set()
            while net not in seen:
                seen.add(net)
                driver = netlist.driver.get(net, (None, None))[0]
                if netlist.is_buffer(driver):
                    net = netlist.input_net(driver)
                elif netlist.is_gate(driver):
                    net = netlist.pins[driver]["CLK"]
                else:
                    break
            roots.add(net)
    if not roots:
        raise BudgetError(f"{netlist.path} has no register clock pins")

    # Root, gate above and level of each clock cell
    place = {net: (net, None, 0) for net in roots}
    cells = {}
    pending = collections.deque(roots)
    while pending:
        net = pending.popleft()
        root, gate, depth = place[net]
        for name, pin in netlist.loads.get(net, []):
            if name in cells or (name is not None and is_spare(name)):
                continue
            if netlist.is_buffer(name) or (netlist.is_gate(name) and pin == "CLK"):
                cells[name] = (root, gate, depth + 1)
                below = (root, name, 0) if netlist.is_gate(name) else (root, gate, depth + 1)
                for output in netlist.outputs(name):
                    place[output] = below
                    pending.append(output)

    # What each clock cell serves, from the clock pins below it. The cells
    # were found top down, so the reverse order meets every load first.
    serves = {}
    for name in reversed(list(cells)):
        kinds = set()
        for output in netlist.outputs(name):
            for load, _ in netlist.loads.get(output, []):
                if load in serves:
                    kinds |= serves[load]
                elif netlist.is_sequential(load) or netlist.is_gate(load):
                    kinds.add("registers")
                elif load is not None and not netlist.is_standard(load):
                    kinds.add({TILE: "tiles", SRAM: "SRAMs"}.get(netlist.cells[load], netlist.cells[load]))
        serves[name] = frozenset(kinds)
    return {"cells": cells, "serves": serves}


def gated_registers(netlist, clock, gate):
    registers = []
    pending = list(netlist.outputs(gate))
    while pending:
        net = pending.pop()
        for name, pin in netlist.loads.get(net, []):
            if netlist.is_buffer(name) and name in clock["cells"]:
                pending.extend(netlist.outputs(name))
            elif netlist.is_sequential(name):
                registers.append(name)
    return registers


# CLASSES AND UNITS
def classify(netlist, clock, name):
    if name not in netlist.cells:
        return "fill, taps and decaps"
    if is_spare(name):
        return "spare cells"
    if netlist.is_gate(name):
        return "clock gates"
    if netlist.is_sequential(name):
        return "flops and latches"
    if name in clock["cells"]:
        return "clock tree buffers"
    if re.split(r"[/.]", name)[-1].startswith("hold"):
        return "hold buffers"
    if is_port_buffer(name):
        return "port buffers"
    return "other logic"


def words(items):
    return ", ".join(items[:-1]) + " and " + items[-1] if len(items) > 1 else "".join(items)


def bus(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def collapse(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def register_stem(name):
    base = name.split("$")[0]
    if "$" not in name:
        base = re.sub(r"_\d+$", "", base)
    return collapse(re.sub(r"(\[\d+\])+$", "", base))


def unit_name(level, endpoint):
    # Segment blocks and macro pin groups
    if level != SEGMENT:
        return endpoint
    sram = re.fullmatch(r"u_ram\[\*\]\.u_sram\.(\w+)", endpoint)
    if sram:
        return "SRAM write fan-out" if sram.group(1).startswith("w") else "SRAM read port"
    tile = re.fullmatch(r"u_tile\[\*\]\.(\w+)", endpoint)
    if tile:
        return "tile inputs " + ("fab_a/fab_c" if tile.group(1) in FABRIC_PINS else tile.group(1))
    if endpoint.startswith("u_"):
        return endpoint.split(".")[0]
    return endpoint


def endpoint(netlist, clock, gate_units, name, pin):
    if name is None:
        return f"output {bus(pin)}"
    if not netlist.is_standard(name):
        return f"{collapse(name)}.{bus(pin)}"
    if netlist.is_gate(name):
        return "scan enable" if pin == "SE" else gate_units[name]
    if netlist.is_sequential(name):
        if pin == "D":
            return register_stem(name)
        return {"SE": "scan enable", "SI": "scan chain"}.get(pin, "register resets")
    if name in clock["cells"]:
        return "clock tree"
    return None


def attribute(netlist, clock):
    # Every cell that is not named for a unit takes the set of units whose
    # registers, gates, macro pins or ports its fan-out reaches.
    gate_units = {}
    for gate in (name for name in netlist.cells if netlist.is_gate(name)):
        stems = {register_stem(register) for register in gated_registers(netlist, clock, gate)}
        gate_units[gate] = stems.pop() if len(stems) == 1 else "clock gate enables"
    reach = {}
    open_nets = set()

    def net_reach(start):
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in reach:
                continue
            loads = [(name, pin, endpoint(netlist, clock, gate_units, name, pin))
                     for name, pin in netlist.loads.get(net, [])]
            if not expanded:
                children = [output for name, _, unit in loads if unit is None for output in netlist.outputs(name)
                            if output not in reach]
                if any(child in open_nets for child in children):
                    raise BudgetError(f"{netlist.path}: net {net} is on a combinational loop")
                if children:
                    open_nets.add(net)
                    stack.append((net, True))
                    stack.extend((child, False) for child in children)
                    continue
            units = set()
            for name, _, unit in loads:
                if unit is not None:
                    units.add(unit)
                else:
                    for output in netlist.outputs(name):
                        units |= reach[output]
            reach[net] = frozenset(units)
            open_nets.discard(net)
        return reach[start]

    units = {}
    for name in netlist.cells:
        if not netlist.is_standard(name) or netlist.is_gate(name) or netlist.is_sequential(name):
            continue
        found = set()
        for output in netlist.outputs(name):
            found |= net_reach(output)
        units[name] = frozenset(found) or frozenset({"no load"})
    return units


def unit_of(level, clock, cell_class, reached, name, register_blocks):
    if cell_class == "fill, taps and decaps":
        return cell_class
    if cell_class in ("clock tree buffers", "clock gates"):
        root = clock["cells"][name][0]
        served = words(sorted(clock["serves"][name], key=str.lower)) or "dummy loads"
        return f"clock tree of {root}, to {served}"
    if cell_class == "hold buffers":
        return "hold cells"
    if cell_class == "spare cells":
        return cell_class
    if cell_class == "flops and latches":
        return unit_name(level, register_stem(name))

    # Blocks without registers of their own
    if "/" in name and name.rsplit("/", 1)[0] not in register_blocks:
        return collapse(name.rsplit("/", 1)[0])
    found = {unit_name(level, unit) for unit in reached[name]}
    if len(found) == 1:
        return found.pop()
    return "shared by several units"


# HOLD CELLS
def hold_chain(netlist, clock, name):
    ends = []
    pending = list(netlist.outputs(name))
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in netlist.loads.get(net, []):
            if netlist.is_buffer(load) and load not in clock["cells"]:
                pending.extend(netlist.outputs(load))
            else:
                ends.append((load, pin))
    driver, origin = netlist.driver.get(netlist.input_net(name), (None, None))
    while netlist.is_buffer(driver) and driver not in clock["cells"]:
        driver, origin = netlist.driver.get(netlist.input_net(driver), (None, None))
    if driver is None and origin is not None:
        source = f"port {bus(origin)}"
    elif driver is None:
        source = "macro pin"
    elif netlist.is_sequential(driver):
        source = "flop outputs"
    else:
        source = "logic"
    return ends, source


def hold_group(netlist, ends):
    kinds = set()
    for name, pin in ends:
        master = netlist.cells.get(name)
        if master == TILE:
            kinds.add("tile fab_a/fab_c pins" if bus(pin) in FABRIC_PINS else "other tile pins")
        elif master == SRAM:
            kinds.add("SRAM pins")
        elif netlist.is_sequential(name) and pin == "D":
            kinds.add("flop D pins")
        elif netlist.is_sequential(name) and pin == "SI":
            kinds.add("flop scan inputs (SI)")
        else:
            kinds.add("other")
    # A chain that also feeds a scan input is counted with its functional pins.
    return next((group for group in HOLD_PRIORITY if group in kinds), "other")


def read_component_count(path):
    if not os.path.isfile(path):
        raise BudgetError(f"{path} does not exist")
    with open(path) as handle:
        for line in handle:
            match = re.match(r"COMPONENTS (\d+) ;", line)
            if match:
                return int(match.group(1))
    raise BudgetError(f"{path} has no COMPONENTS section")


# LEVEL
def read_level(level, signoff, netlist_path, masters, stated):
    report = read_report(signoff, level)
    table = read_table(os.path.join(signoff, "power", "instances.tsv"))
    netlist = Netlist(netlist_path, masters)

    # Netlist against the table
    for name, master in netlist.cells.items():
        if name not in table:
            raise BudgetError(f"{name} of {netlist_path} has no row in the power table of {signoff}")
        if table[name][0] != master:
            raise BudgetError(f"{name} is {master} in {netlist_path} but {table[name][0]} in the power table")
    for name, (master, _) in table.items():
        if name not in netlist.cells and not master.startswith(PHYSICAL_PREFIXES):
            raise BudgetError(f"{name} ({master}) of the power table of {signoff} is not in {netlist_path}")

    # The netlist leaves out fill and taps, so the row count is held against the DEF beside it.
    components = read_component_count(os.path.splitext(netlist_path)[0] + ".def")
    if components != len(table):
        raise BudgetError(f"the power table of {signoff} has {len(table):,} rows, but the DEF beside "
                          f"{netlist_path} has {components:,} components")

    clock = clock_tree(netlist)
    reached = attribute(netlist, clock)
    level_data = {"level": level, "report": report, "table": table, "netlist": netlist, "clock": clock,
                  "reached": reached, "stated": stated, "signoff": signoff}
    level_data["classes"] = {}
    level_data["units"] = {}
    register_blocks = {name.rsplit("/", 1)[0] for name in netlist.cells if "/" in name and
                       (netlist.is_sequential(name) or netlist.is_gate(name))}
    for name, (master, _) in table.items():
        if master in (TILE, SRAM, DRIVER):
            continue
        cell_class = classify(netlist, clock, name)
        level_data["classes"][name] = cell_class
        level_data["units"][name] = unit_of(level, clock, cell_class, reached, name, register_blocks)
    return level_data


def macro_rows(level_data, tile_figures):
    table = level_data["table"]
    unknown = {cell for cell, _ in table.values() if not VT_SUFFIX.search(cell)} - {TILE, SRAM, DRIVER}
    if unknown:
        raise BudgetError(f"the power table of {level_data['signoff']} has cells {sorted(unknown)} of no known kind")
    rows = collections.OrderedDict()
    tiles = sum(1 for master, _ in table.values() if master == TILE)
    if tiles:
        power = Power()
        for _ in range(tiles):
            power.add([tile_figures["internal_power_mw"], tile_figures["switching_power_mw"],
                       tile_figures["leakage_power_mw"], tile_figures["power_mw"]])
        rows[f"tiles, {tile_figures['power_mw']:.2f} mW each from the tile run"] = power
    for master, label in ((SRAM, "SRAMs"), (DRIVER, "row drivers")):
        names = [name for name, (cell, _) in table.items() if cell == master]
        if not names:
            continue
        power = Power()
        for name in names:
            power.add(table[name][1])
        rows[f"{label}, Liberty"] = power
        if master in level_data["stated"]:
            stated = Power()
            stated.cells = None
            stated.internal = stated.switching = stated.leakage = None
            stated.total = len(names) * level_data["stated"][master]
            rows[f"{label}, stated {level_data['stated'][master]:.1f} mW each"] = stated
    return rows


def class_rows(level_data, tile_figures):
    rows = collections.OrderedDict((name, Power()) for name in CLASSES)
    for name, cell_class in level_data["classes"].items():
        rows[cell_class].add(level_data["table"][name][1])
    rows.update(macro_rows(level_data, tile_figures))
    return rows


def check_total(level_data, rows):
    figures = level_data["report"]["figures"]
    total = sum(row.total for row in rows.values())
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        raise BudgetError(f"the classes of {level_data['level']} add up to {total:.3f} mW, but sign-off gives "
                          f"power_mw {figures['power_mw']:.3f} mW")

    # Sign-off's own parts leave out the tiles and the stated macro power.
    counted = [row for label, row in rows.items() if not label.startswith("tiles") and row.internal is not None]
    for part, figure in (("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                         ("leakage", "leakage_power_mw")):
        value = sum(getattr(row, part) for row in counted)
        if abs(value - figures[figure]) > TOLERANCE_MW:
            raise BudgetError(f"the {part} power of {level_data['level']} adds up to {value:.3f} mW, but sign-off "
                              f"gives {figure} {figures[figure]:.3f} mW")
    return total


def stated_check(segment, tile_figures):
    table = segment["table"]
    tiles = sum(1 for master, _ in table.values() if master == TILE)
    left = segment["report"]["figures"]["power_mw"] - sum(values[3] for _, values in table.values()) - \
        tiles * tile_figures["power_mw"]
    stated = sum(segment["stated"].get(master, 0.0) for master, _ in table.values())
    if abs(left - stated) > TOLERANCE_MW:
        raise BudgetError(f"sign-off's segment power leaves {left:.3f} mW beyond the table and the tiles, "
                          f"but the configuration states {stated:.3f} mW")
    note = next((text for text in segment["report"]["notes"] if "dsp_tile counts with" in text), None)
    if note is None:
        raise BudgetError("the segment's power item has no note on the tiles' power")
    match = re.search(r"([\d.]+) mW", note)
    if not match or abs(float(match.group(1)) - tile_figures["power_mw"]) > 0.005:
        raise BudgetError(f"the segment's power item says {note!r}, but the tile run gives "
                          f"{tile_figures['power_mw']:.3f} mW")
    return left


# TABLES
def milliwatts(value):
    return "" if value is None else f"{value:.3f}"


def count(value):
    return "" if value is None else f"{value:,}"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell != "" else "     -" for cell in row[1:])
    return lines + [""]


def name_label(text):
    return f"``{text}``" if re.fullmatch(r"[\w\[\]*./]+", text) else text


def power_table(title, first, rows, total_label=None):
    rows = [(name_label(label), power) for label, power in rows]
    if total_label:
        total = Power()
        total.cells = sum(power.cells or 0 for _, power in rows)
        total.total = sum(power.total for _, power in rows)
        for part in ("internal", "switching", "leakage"):
            setattr(total, part, sum(getattr(power, part) or 0.0 for _, power in rows))
        rows.append((total_label, total))
    body = [[label, count(power.cells), milliwatts(power.internal), milliwatts(power.switching),
             milliwatts(power.leakage), milliwatts(power.total)] for label, power in rows]
    header = [first, "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"]
    return list_table(title, header, body, widths=[40, 10, 12, 12, 12, 12])


def grouped(level_data, key):
    rows = collections.defaultdict(Power)
    for name in level_data["classes"]:
        group = key(name)
        if group is not None:
            rows[group].add(level_data["table"][name][1])
    return rows


def sorted_rows(rows, last=()):
    ordered = sorted(((label, power) for label, power in rows.items() if label not in last),
                     key=lambda item: (-item[1].total, item[0]))
    return ordered + [(label, rows[label]) for label in last if label in rows]


def hold_rows(level_data):
    netlist, clock = level_data["netlist"], level_data["clock"]
    by_end = collections.OrderedDict((group, Power()) for group in HOLD_GROUPS)
    by_path = collections.defaultdict(Power)
    for name, cell_class in level_data["classes"].items():
        if cell_class != "hold buffers":
            continue
        ends, source = hold_chain(netlist, clock, name)
        group = hold_group(netlist, ends)
        values = level_data["table"][name][1]
        by_end[group].add(values)
        by_path[f"{source} to {group}"].add(values)
    if not any(power.cells for power in by_end.values()):
        raise BudgetError(f"{netlist.path} has no hold cells")
    # Macro groups only where the macros are
    absent = {"tile": not netlist.cells_of(TILE), "SRAM": not netlist.cells_of(SRAM)}
    by_end = collections.OrderedDict((group, power) for group, power in by_end.items()
                                     if power.cells or not any(absent[kind] for kind in absent if kind in group))
    return by_end, by_path


def flavour_rows(level_data):
    rows = collections.OrderedDict((flavour, Power()) for flavour in FLAVOURS.values())
    for name, cell_class in level_data["classes"].items():
        if cell_class != "fill, taps and decaps":
            master = level_data["table"][name][0]
            rows[FLAVOURS[VT_SUFFIX.search(master).group(1)]].add(level_data["table"][name][1])
    return rows


def clock_rows(level_data):
    netlist, clock = level_data["netlist"], level_data["clock"]
    table = level_data["table"]
    levels = collections.defaultdict(lambda: {"buffers": Power(), "loads": 0, "gates": Power(),
                                              "masters": collections.Counter()})
    for name, (root, gate, depth) in clock["cells"].items():
        entry = levels[(root, gate is not None, depth)]
        if netlist.is_gate(name):
            entry["gates"].add(table[name][1])
            continue
        entry["buffers"].add(table[name][1])
        entry["masters"][VT_SUFFIX.sub("", netlist.cells[name])] += 1
        if not any(netlist.loads.get(net) for net in netlist.outputs(name)):
            entry["loads"] += 1
    rows = []
    for root, gated, depth in sorted(levels):
        entry = levels[(root, gated, depth)]
        sizes = ", ".join(f"{number} {master}" for master, number in
                          sorted(entry["masters"].items(), key=lambda item: (-item[1], item[0])))
        rows.append([f"``{root}``, below the gates" if gated else f"``{root}``", str(depth),
                     count(entry["buffers"].cells), count(entry["loads"]), sizes or "none",
                     milliwatts(entry["buffers"].total), count(entry["gates"].cells), milliwatts(entry["gates"].total)])
    return rows


def write_level(level_data, tile_figures, lines):
    level = level_data["level"]
    netlist = level_data["netlist"]
    figures = level_data["report"]["figures"]
    rows = class_rows(level_data, tile_figures)
    total = check_total(level_data, rows)

    # BY CLASS
    lines += [f"Sign-off gives {figures['power_mw']:.3f} mW for ``{level}`` on database "
              f"{level_data['report']['database']}, and the classes add up to {total:.3f} mW.", ""]
    lines += power_table(f"Power of {level} by class", "Class", rows.items(), total_label="Total")

    # BY UNIT
    units = grouped(level_data, lambda name: level_data["units"][name])
    last = ["shared by several units"] + sorted(unit for unit in units if unit.startswith("clock tree")) + \
        ["hold cells", "spare cells", "fill, taps and decaps"]
    lines += power_table(f"Standard cells of {level} by unit", "Unit", sorted_rows(units, last), total_label="Total")
    if level == SEGMENT:
        stems = grouped(level_data, lambda name: register_stem(name)
                        if level_data["classes"][name] == "flops and latches" else None)
        lines += power_table(f"Registers of {level} by name (largest 20)", "Registers", sorted_rows(stems)[:20])
    shared = collections.defaultdict(Power)
    for name, unit in level_data["units"].items():
        if unit == "shared by several units":
            found = sorted({unit_name(level, reached) for reached in level_data["reached"][name]})
            shared[" + ".join(found) if len(found) <= 3 else f"{len(found)} units"].add(level_data["table"][name][1])
    if shared:
        lines += power_table(f"Logic of {level} shared by several units (largest 10)", "Units reached",
                             sorted_rows(shared)[:10])

    # FIXED PART
    fixed = [(label, power) for label, power in rows.items() if label.startswith(("SRAMs", "row drivers"))]
    if fixed:
        lines += power_table(f"Fixed part of {level}", "Macros", fixed, total_label="Total")

    # HOLD CELLS
    by_end, by_path = hold_rows(level_data)
    lines += power_table(f"Hold cells of {level} by the pins they drive", "Driven pins", by_end.items(),
                         total_label="Total")
    lines += power_table(f"Hold cells of {level} by chain (largest 12)", "Chain", sorted_rows(by_path)[:12])

    # THRESHOLD VOLTAGES
    lines += power_table(f"Standard cells of {level} by threshold voltage, physical cells left out", "Flavour",
                         flavour_rows(level_data).items(), total_label="Total")

    # CLOCK TREE
    counts = [len(gated_registers(netlist, level_data["clock"], name)) for name in netlist.cells
              if netlist.is_gate(name) and not is_spare(name)]
    registers = sum(1 for name in netlist.cells if netlist.is_sequential(name) and not is_spare(name))
    lines += list_table(f"Clock tree of {level} by level",
                        ["Tree", "Level", "Buffers", "Dummy loads", "Cells", "Buffers (mW)", "Gates", "Gates (mW)"],
                        clock_rows(level_data), widths=[14, 6, 8, 8, 40, 10, 8, 10])
    if counts:
        lines += [f"The {len(counts)} clock gates clock {sum(counts):,} of the {registers:,} flops and latches, "
                  f"{statistics.median(counts):g} per gate at the median ({min(counts)} to {max(counts)}).", ""]


def slvt_rows(levels):
    tiles = levels[SEGMENT]["netlist"].cells_of(TILE)
    flavours = {level: flavour_rows(levels[level]) for level in levels}
    rows = []
    for label, scale in (("tile", {TILE: 1}), ("segment, own cells", {SEGMENT: 1}),
                         (f"segment with its {len(tiles)} tiles", {TILE: len(tiles), SEGMENT: 1})):
        slvt = sum(flavours[level]["SLVT"].cells * factor for level, factor in scale.items())
        cells = sum(power.cells * factor for level, factor in scale.items() for power in flavours[level].values())
        power = sum(flavours[level]["SLVT"].total * factor for level, factor in scale.items())
        leakage = sum(flavours[level]["SLVT"].leakage * factor for level, factor in scale.items())
        all_leakage = sum(power_row.leakage * factor for level, factor in scale.items()
                          for power_row in flavours[level].values())
        rows.append([label, count(slvt), count(cells), f"{100 * slvt / cells:.1f}", milliwatts(power),
                     milliwatts(leakage), milliwatts(all_leakage)])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="folder of a clean sign-off run, with signoff/, dsp_tile/ and dsp_segment/")
    parser.add_argument("--tile-signoff")
    parser.add_argument("--segment-signoff")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--segment-netlist")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", help="the run or release that the tables come from, for the header")
    args = parser.parse_args()

    paths = {}
    for level, prefix in ((TILE, "tile"), (SEGMENT, "segment")):
        paths[level] = (getattr(args, f"{prefix}_signoff") or os.path.join(args.build, "signoff", level),
                        getattr(args, f"{prefix}_netlist") or
                        os.path.join(args.build, level, "results", "asap7", level, "base", "6_final.v"))
    masters = read_lef_pins(args.lef_dir)
    levels = {}
    for level in (TILE, SEGMENT):
        stated = read_stated(os.path.join(REPOSITORY, "signoff", f"{level}.toml"))
        levels[level] = read_level(level, *paths[level], masters, stated)
        print(f"power_budget: read {level}, {len(levels[level]['table']):,} rows", flush=True)
    tile_figures = levels[TILE]["report"]["figures"]
    body = []
    for level in (TILE, SEGMENT):
        write_level(levels[level], tile_figures, body)
    left = stated_check(levels[SEGMENT], tile_figures)

    srams = len(levels[SEGMENT]["netlist"].cells_of(SRAM))
    def shown(path):
        return os.path.relpath(path, os.path.dirname(os.path.abspath(args.build)))

    source = f" of {args.label}" if args.label else ""
    lines = [f".. Generated by scripts/power_budget.py from the sign-off runs{source}, {shown(paths[TILE][0])} and "
             f"{shown(paths[SEGMENT][0])}, with the netlists {shown(paths[TILE][1])} and {shown(paths[SEGMENT][1])}.",
             ".. Edit the script, not this file.", ""]
    lines += [f"Power is sign-off's figure at TT on the workload run. The segment counts each tile at the "
              f"{tile_figures['power_mw']:.2f} mW of the tile run, and each SRAM at its Liberty power and the "
              f"power that the sign-off configuration states for it. Sign-off's segment total leaves "
              f"{left:.3f} mW beyond the instance table and the tiles, which is that stated power for the "
              f"{srams} SRAMs.", "",
              "Clock tree buffers are the buffers and inverters on the nets from a clock pin to the register and "
              "macro clock pins, and hold buffers are the cells named ``hold``. Port buffers are the cells named "
              "``input``, ``output``, ``scan_in_buffer_`` and ``scan_out_buffer_``. Spare cells, named ``spare_``, "
              "count apart from every other class and unit, their flops and tie cells among them. A register's unit "
              "is its name without the bit index, and a block of the hierarchy without registers of its own is a "
              "unit by its name. Other logic and port buffers take the unit of the registers, gates, macro pins or "
              "output ports that their fan-out reaches, or count as shared when they reach several.", "",
              "A hold cell is counted by the pins at the far end of its chain of buffers and by the driver at its "
              "start. A chain that reaches several groups of pins counts in the first of them in the order of the "
              "table, but with flop scan inputs only when it reaches nothing else. A clock cell's level is its "
              "place on the path from the clock pin, or from the gate above it, and a dummy load drives nothing.",
              ""]
    lines += body
    lines += list_table("SLVT cells, physical cells left out",
                        ["Scope", "SLVT cells", "All cells", "Share (%)", "SLVT power (mW)", "SLVT leakage (mW)",
                         "All leakage (mW)"], slvt_rows(levels))

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    print(f"power_budget: {levels[SEGMENT]['report']['figures']['power_mw']:.3f} mW for the segment, "
          f"{tile_figures['power_mw']:.3f} mW for the tile, tables in {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (BudgetError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"power_budget: {error}")
