import argparse
import os
import re
import sys

import odb

ROW_INDEX = re.compile(r"^u_tile\\?\[(\d+)\\?\]$")
PASS_THROUGH = re.compile(r"^(BUF|HB)")


class CheckError(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def source(net):
    """Follows a net back through buffers to the port or pin that drives it."""
    buffers = []
    while net is not None:
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
        if len(ports) + len(drivers) != 1:
            return f"{len(ports) + len(drivers)} drivers on {plain(net.getName())}", buffers
        if ports:
            return f"port {ports[0]}", buffers
        inst = drivers[0].getInst()
        if not PASS_THROUGH.match(inst.getMaster().getName()):
            return f"{plain(inst.getName())}/{drivers[0].getMTerm().getName()}", buffers
        buffers.append(plain(inst.getName()))
        net = inst.findITerm("A").getNet()
    return "no net", buffers


def main():
    parser = argparse.ArgumentParser(description="Checks that the segment's main scan chains link the tiles as the RTL does.")
    parser.add_argument("--odb", required=True)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.odb):
        raise CheckError(f"{arguments.odb} does not exist")
    database = odb.read_db(odb.dbDatabase.create(), arguments.odb)
    if database is None or database.getChip() is None or database.getChip().getBlock() is None:
        raise CheckError(f"{arguments.odb} holds no block")
    block = database.getChip().getBlock()

    # TILES
    tiles = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "dsp_tile":
            match = ROW_INDEX.match(inst.getName())
            if not match:
                raise CheckError(f"no row index in the name of {inst.getName()}")
            tiles[int(match.group(1))] = inst
    if not tiles or sorted(tiles) != list(range(len(tiles))):
        raise CheckError(f"tiles found in rows {sorted(tiles)}")
    chains = len([term for term in tiles[0].getMaster().getMTerms() if term.getName().startswith("scan_in[")])
    if chains == 0:
        raise CheckError("the tile has no scan_in pins")

    # LINKS
    wrong = 0
    for chain in range(chains):
        buffered = 0
        for row, tile in sorted(tiles.items()):
            expected = f"port scan_in[{chain}]" if row == 0 else f"u_tile[{row - 1}]/scan_out[{chain}]"
            term = tile.findITerm(f"scan_in[{chain}]")
            if term is None or term.getNet() is None:
                found, buffers = "no net", []
            else:
                found, buffers = source(term.getNet())
            buffered += len(buffers)
            if found != expected:
                print(f"chain {chain}: u_tile[{row}]/scan_in[{chain}] is driven from {found}, expected {expected}")
                wrong += 1
        print(f"chain {chain}: {len(tiles)} tile inputs checked, {buffered} buffers on the links")

    links = chains * len(tiles)
    print(f"scan order: {'PASS' if wrong == 0 else 'FAIL'} ({links - wrong} of {links} tile scan inputs on their RTL source)")
    return 0 if wrong == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"scan order: FAIL ({error})")
        sys.exit(2)
