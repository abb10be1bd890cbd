#!/usr/bin/env python3
"""Counts the segment's own standard cells of a database by class, with their area.

Usage: openroad -python -exit -no_splash scripts/cell_classes.py DATABASE.odb [--hold-endpoints]

Fill, decap, well taps and the macros are left out, and tie cells count. A
cell is a clock cell when it drives a net of the clock tree (a net that reaches
a register clock pin, a clock gate or a macro clock pin through buffers), so the
trunk, taps, tree buffers and delay cells count there and the clock gates count
apart. Spare cells (spare_*) count apart from every other class, their flops
and tie cells among them. With --hold-endpoints the hold cells are also counted
by the pins that their buffer chains reach.

The rules by name are shared with power_budget.py, check_vt_mix.py and
check_floorplan.py, so this module imports odb only when it is run.
"""

import collections
import os
import sys

MACROS = {"dsp_tile", "row_driver", "fakeregfile_128x64"}
PORT_BUFFER_PREFIXES = ("input", "output", "scan_in_buffer_", "scan_out_buffer_")
SPARE_PREFIX = "spare_"
CLASSES = ["flops and latches", "other logic", "hold cells", "clock buffers", "clock delay cells", "clock gates",
           "port buffers", "spare cells"]
LEFT_OUT_TYPES = ("CORE_SPACER", "CORE_WELLTAP")


def fail(message):
    print(f"cell_classes: {message}")
    sys.exit(1)


def clock_nets(block):
    # Walk down from each clock port through buffers, inverters and clock gates.
    found = set()
    pending = [term.getNet() for term in block.getBTerms() if term.getName() in ("clk", "fabric_clk")]
    if len(pending) != 2 or None in pending:
        fail("the database has no clk and fabric_clk nets")
    while pending:
        net = pending.pop()
        if net is None or net.getName() in found:
            continue
        found.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.getName() in MACROS or (master.isSequential() and not master.getName().startswith("ICG")):
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    pending.append(output.getNet())
    return found


# CLASSES BY NAME
def is_spare(name):
    return name.lstrip("\\").startswith(SPARE_PREFIX)


def is_port_buffer(name):
    return name.lstrip("\\").startswith(PORT_BUFFER_PREFIXES)


def class_of(name, cell, sequential, drives_clock):
    """The class of a standard cell from its instance and master names and two facts of its connections."""
    if cell.startswith("TAPCELL"):
        return "taps"
    # A spare flop or gate is no part of the clock, scan or logic, whatever its master.
    if is_spare(name):
        return "spare cells"
    if cell.startswith("ICG"):
        return "clock gates"
    if sequential or cell.startswith(("SDF", "DFF", "DLL", "DHL")):
        return "flops and latches"
    if drives_clock:
        return "clock delay cells" if name.startswith("clock_delay") else "clock buffers"
    if name.startswith("hold"):
        return "hold cells"
    if is_port_buffer(name):
        return "port buffers"
    return "other logic"


def classify(inst, clock):
    drives_clock = any(iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getName() in clock
                       for iterm in inst.getITerms())
    master = inst.getMaster()
    return class_of(inst.getName(), master.getName(), master.isSequential(), drives_clock)


def is_buffer(inst):
    cell = inst.getMaster().getName()
    return cell.startswith(("BUF", "HB", "INV"))


def hold_endpoint(inst):
    # The class of the first pins that the cell's chain of buffers reaches.
    kinds = set()
    pending = [inst]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for output in current.getITerms():
            if not output.isOutputSignal() or output.getNet() is None:
                continue
            net = output.getNet()
            if net.getBTerms():
                kinds.add("output ports")
            for load in net.getITerms():
                if not load.isInputSignal():
                    continue
                target = load.getInst()
                pin = load.getMTerm().getName()
                cell = target.getMaster().getName()
                if cell == "dsp_tile":
                    kinds.add(f"tile {pin.split('[')[0]} pins")
                elif cell == "fakeregfile_128x64":
                    kinds.add("SRAM pins")
                elif target.getMaster().isSequential() and not cell.startswith("ICG"):
                    kinds.add("flop SI pins" if pin == "SI" else f"flop {pin} pins")
                elif is_buffer(target):
                    pending.append(target)
                else:
                    kinds.add("logic gates")
    if not kinds:
        return "no load"
    return sorted(kinds)[0] if len(kinds) == 1 else "several classes"


def main():
    import odb

    if len(sys.argv) not in (2, 3) or (len(sys.argv) == 3 and sys.argv[2] != "--hold-endpoints"):
        fail("usage: cell_classes.py DATABASE.odb [--hold-endpoints]")
    if not os.path.isfile(sys.argv[1]):
        fail(f"{sys.argv[1]} does not exist")
    database = odb.dbDatabase.create()
    if odb.read_db(database, sys.argv[1]) is None or database.getChip() is None:
        fail(f"cannot read {sys.argv[1]}")
    block = database.getChip().getBlock()
    microns = block.getDbUnitsPerMicron()
    clock = clock_nets(block)
    counts = collections.Counter()
    areas = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        cell = master.getName()
        # Tie cells are CORE_TIELOW or CORE_TIEHIGH, and every spare group holds two.
        if cell in MACROS or cell.startswith(("FILLER", "DECAP")) or not master.isCore() or \
                master.getType() in LEFT_OUT_TYPES:
            continue
        kind = classify(inst, clock)
        counts[kind] += 1
        areas[kind] += master.getWidth() * master.getHeight() / microns ** 2
    die = block.getDieArea()
    print(f"die {die.dx() / microns:.3f} x {die.dy() / microns:.3f} um = {die.dx() * die.dy() / microns ** 2:.0f} um2")
    kinds = CLASSES + sorted(set(counts) - set(CLASSES))
    for kind in sorted(kinds, key=lambda name: (-areas[name], kinds.index(name))):
        print(f"{kind:20s} {counts[kind]:7d} {areas[kind]:9.1f} um2")
    print(f"{'all':20s} {sum(counts.values()):7d} {sum(areas.values()):9.1f} um2")
    if len(sys.argv) == 3:
        endpoints = collections.Counter(hold_endpoint(inst) for inst in block.getInsts()
                                        if inst.getMaster().getType() == "CORE" and classify(inst, clock) == "hold cells")
        print("hold cells by the pins they reach")
        for kind, count in endpoints.most_common():
            print(f"  {kind:24s} {count:7d}")


if __name__ == "__main__":
    main()
