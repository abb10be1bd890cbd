"""Nets and layers whose wiring differs between two routed databases, the masks that a metal-only change cuts."""
import argparse
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow" / "eco"))
from route_held import wire_shapes  # noqa: E402


def shapes_by_net(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    found = {}
    for net in block.getNets():
        found[net.getName()] = set(wire_shapes(net) or [])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", type=Path)
    parser.add_argument("final", type=Path)
    args = parser.parse_args()

    start = shapes_by_net(args.start)
    final = shapes_by_net(args.final)
    changed = {}
    for name in sorted(set(start) | set(final)):
        difference = start.get(name, set()) ^ final.get(name, set())
        if difference:
            changed[name] = difference
    layers = {}
    for name, difference in changed.items():
        for shape in difference:
            layers.setdefault(shape[0], set()).add(name)
    print(f"nets whose wiring changed: {len(changed)}")
    for name in changed:
        print(f"  {name}")
    print("shapes changed by layer or via:")
    for layer, names in sorted(layers.items()):
        print(f"  {layer}: {len(names)} nets")


if __name__ == "__main__":
    main()
