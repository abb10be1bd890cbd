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
TILE = "dsp_tile"
SEGMENT = "dsp_segment"

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")

# Physical-only cells are left out of the share and reported on their own.
PHYSICAL = {"tap": "TAPCELL*", "fill": "FILLER*", "decap": "DECAP*"}


class CheckError(Exception):
    pass


class Cells:
    def __init__(self):
        self.flavours = collections.Counter()
        self.spares = collections.Counter()
        self.physical = collections.Counter()
        self.macros = collections.Counter()
        self.macro_sizes_um = {}
        self.size_um = None

    def total(self):
        return sum(self.flavours.values())


def physical_group(master_name):
    for group, pattern in PHYSICAL.items():
        if master_name.startswith(pattern.rstrip("*")):
            return group
    return None


def read_cells(path, expected):
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")

    # A damaged file aborts OpenROAD itself (exit 134), so the path is printed first.
    print(f"reading {path}", flush=True)
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    if database is None or database.getChip() is None or database.getChip().getBlock() is None:
        raise CheckError(f"{path} holds no block")
    block = database.getChip().getBlock()
    if block.getName() != expected:
        raise CheckError(f"{path} holds {block.getName()}, expected {expected}")

    cells = Cells()
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    cells.size_um = (die.dx() / dbu, die.dy() / dbu)

    unknown = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            cells.macros[name] += 1
            cells.macro_sizes_um[name] = (master.getWidth() / dbu, master.getHeight() / dbu)
            continue
        if not master.isCore():
            unknown[f"{name} (class {master.getType()})"] += 1
            continue
        group = physical_group(name)
        if group:
            cells.physical[group] += 1
            continue
        match = VT_SUFFIX.search(name)
        if not match:
            unknown[f"{name} (no Vt suffix)"] += 1
            continue
        cells.flavours[FLAVOURS[match.group(1)]] += 1
        if is_spare(inst.getName()):
            cells.spares[FLAVOURS[match.group(1)]] += 1

    if unknown:
        names = ", ".join(f"{count} {name}" for name, count in sorted(unknown.items()))
        raise CheckError(f"{path}: cells whose Vt cannot be told: {names}")
    if cells.total() == 0:
        raise CheckError(f"{path} holds no standard cells")
    return cells


def flavour_figure(flavours):
    total = sum(flavours.values())
    return ", ".join(f"{name} {flavours[name]}" for name in FLAVOURS.values()) + f", {total} in all"


def report(label, cells):
    print(f"{label + ' cells':<22} {'':<8} {flavour_figure(cells.flavours)}")
    print(f"{label + ' spare cells':<22} {'':<8} {flavour_figure(cells.spares)}, counted among the cells")
    physical = ", ".join(f"{cells.physical[group]} {group} ({pattern})" for group, pattern in PHYSICAL.items())
    print(f"{label + ' left out':<22} {'':<8} {physical}")
    macros = ", ".join(f"{count} {name}" for name, count in sorted(cells.macros.items())) or "none"
    print(f"{label + ' macros':<22} {'':<8} {macros}")


def read_limit():
    with open(TARGETS, "rb") as file:
        targets = tomllib.load(file)
    try:
        return float(targets["macro"]["slvt_max_pct"])
    except KeyError:
        raise CheckError(f"no [macro] slvt_max_pct in {TARGETS}")


def main():
    parser = argparse.ArgumentParser(description="Counts the standard cells of the final macro by threshold voltage.")
    parser.add_argument("--tile", required=True, help="final database of dsp_tile")
    parser.add_argument("--segment", help="final database of dsp_segment")
    parser.add_argument("--tile-only", action="store_true", help="count the tile alone")
    arguments = parser.parse_args()
    if not arguments.tile_only and not arguments.segment:
        parser.error("--segment is needed unless --tile-only is given")

    try:
        limit = read_limit()
        tile = read_cells(arguments.tile, TILE)
        report("tile", tile)
        if arguments.tile_only:
            label = "tile slvt share"
            flavours = tile.flavours
        else:
            segment = read_cells(arguments.segment, SEGMENT)
            report("segment", segment)

            # Every placed copy is counted as the tile database given. Only its
            # outline can be compared with the segment's view of the tile.
            copies = segment.macros[TILE]
            if copies == 0:
                raise CheckError(f"{arguments.segment} places no {TILE}")
            master = segment.macro_sizes_um[TILE]
            if any(abs(a - b) > 1e-3 for a, b in zip(master, tile.size_um)):
                raise CheckError(f"{TILE} is {master[0]:.3f} x {master[1]:.3f} um in the segment "
                                 f"but {tile.size_um[0]:.3f} x {tile.size_um[1]:.3f} um in {arguments.tile}")

            flavours = collections.Counter(segment.flavours)
            for name, count in tile.flavours.items():
                flavours[name] += copies * count
            print(f"{'macro cells':<22} {'':<8} {flavour_figure(flavours)} (segment plus {copies} x tile)")
            label = "slvt share"
    except (CheckError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"check_vt_mix: {error}")
        return 2

    total = sum(flavours.values())
    share = 100 * flavours["SLVT"] / total
    passed = flavours["SLVT"] * 100 <= limit * total
    figure = f"{share:.1f} % ({flavours['SLVT']} of {total} standard cells, at most {limit:g} %)"
    print(f"{label:<22} {'PASS' if passed else 'FAIL':<8} {figure}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
