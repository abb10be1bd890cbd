#!/usr/bin/env python3
"""Write the segment's pin table for the integration notes from its LEF."""

import argparse
import os
import re
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLUSTER_GAP = 5.0  # um between pins of one bus that start a new group
ROW_LABELS = {"fab_": "Slice", "drv_": "Tile row"}
EDGE_ORDER = {"south-west corner": 0, "south": 1, "west": 2, "north": 3, "east": 4}


class TableError(Exception):
    pass


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        raise TableError(f"{path} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^;]+;\n)+)", body):
            for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", rects):
                shapes.append((layer, *map(float, rect)))
        if not direction or not use or not shapes:
            raise TableError(f"cannot read pin {name} in {path}")
        pins.append({"name": name, "direction": direction.group(1).lower(), "use": use.group(1), "shapes": shapes})
    if not pins:
        raise TableError(f"{path} has no pins")
    return width, height, pins


def edge_of(name, shape, width, height):
    _, x0, y0, x1, y1 = shape
    touches = [edge for edge, hit in (("west", x0 <= 0), ("east", x1 >= width), ("south", y0 <= 0),
                                      ("north", y1 >= height)) if hit]
    if touches == ["west", "south"]:
        return "south-west corner"
    if len(touches) != 1:
        raise TableError(f"pin {name} at ({x0}, {y0}) touches {', '.join(touches) or 'no edge'}")
    return touches[0]


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def bits_label(bits):
    if bits == [None]:
        return ""
    if bits != list(range(bits[0], bits[-1] + 1)):
        raise TableError(f"bits {bits} of one group are not contiguous")
    return f"[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"[{bits[0]}]"


def span(axis, low, high):
    if abs(high - low) < 1e-6:
        return f"{axis} = {number(low)}"
    return f"{axis} = {number(low)} to {number(high)}"


# SIGNAL GROUPS
# Each bus is cut into groups where its pins leave a gap along the edge, which
# gives one group per slice or tile row for the buses that repeat.
def signal_groups(pins, width, height):
    buses = {}
    for pin in pins:
        if pin["use"] != "SIGNAL":
            continue
        match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", pin["name"])
        if not match or len(pin["shapes"]) != 1:
            raise TableError(f"cannot place pin {pin['name']}")
        shape = pin["shapes"][0]
        edge = edge_of(pin["name"], shape, width, height)
        _, x0, y0, x1, y1 = shape
        offset = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        bit = int(match.group(2)) if match.group(2) is not None else None
        key = (match.group(1), pin["direction"], edge, shape[0])
        buses.setdefault(key, []).append((offset, bit, shape))
    groups = {}
    for key, members in buses.items():
        members.sort(key=lambda member: member[0])
        clusters = [[members[0]]]
        for member in members[1:]:
            if member[0] - clusters[-1][-1][0] > CLUSTER_GAP:
                clusters.append([])
            clusters[-1].append(member)
        groups[key] = clusters
    return groups


def supply_rows(pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        centres = sorted((shape[1] + shape[3]) / 2 for shape in pin["shapes"])
        steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        bottom = min(shape[2] for shape in pin["shapes"])
        top = max(shape[4] for shape in pin["shapes"])
        text = f"{len(centres)} straps, x = {number(centres[0])} to {number(centres[-1])}"
        if len(steps) == 1:
            text += f", {number(steps.pop())} apart"
        text += f", y = {number(bottom)} to {number(top)}"
        rows.append([f"``{pin['name']}``", pin["direction"], "over the core", ", ".join(layers), text])
    return rows


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def shown(path, build):
    # The header names the LEF from the build folder or the checkout, never from /.
    path = os.path.realpath(path)
    for base, prefix in ((os.path.realpath(build), "build/"), (os.path.realpath(REPOSITORY), "")):
        if path.startswith(base + os.sep):
            return prefix + os.path.relpath(path, base)
    raise TableError(f"{path} lies outside {build} and {REPOSITORY}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--build", default=os.path.join(REPOSITORY, "build"),
                        help="build folder that holds the LEF, named build/ in the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lef_name = shown(args.lef, args.build)

    width, height, pins = read_lef(args.lef)
    groups = signal_groups(pins, width, height)

    # SINGLE GROUPS
    single = []
    for (name, direction, edge, layer), clusters in groups.items():
        if len(clusters) != 1:
            continue
        cluster = clusters[0]
        bits = sorted(member[1] for member in cluster) if cluster[0][1] is not None else [None]
        if edge == "south-west corner":
            _, x0, y0, x1, y1 = cluster[0][2]
            place = f"{span('x', x0, x1)}, {span('y', y0, y1)}"
        else:
            place = span("y" if edge in ("west", "east") else "x", cluster[0][0], cluster[-1][0])
        single.append((EDGE_ORDER[edge], cluster[0][0], [f"``{name}{bits_label(bits)}``", direction, edge, layer, place]))
    rows = [row for *_, row in sorted(single, key=lambda item: item[:2])] + supply_rows(pins)

    # REPEATED GROUPS
    repeated = {}
    for (name, direction, edge, layer), clusters in groups.items():
        if len(clusters) > 1:
            repeated.setdefault((len(clusters), edge, layer), []).append((name, clusters))
    tables = []
    for (count, edge, layer), buses in sorted(repeated.items(), key=lambda item: -item[0][0]):
        buses.sort(key=lambda bus: bus[1][0][0][0])
        label = next((text for prefix, text in ROW_LABELS.items() if all(n.startswith(prefix) for n, _ in buses)), "Group")
        axis = "y" if edge in ("west", "east") else "x"
        header = [label] + [f"``{name}``" for name, _ in buses]
        table_rows = []
        for index in range(count):
            cells = [str(index)]
            for _, clusters in buses:
                cluster = clusters[index]
                bits = bits_label(sorted(member[1] for member in cluster))
                cells.append(f"``{bits}`` {span(axis, cluster[0][0], cluster[-1][0]).split(' = ')[1]}")
            table_rows.append(cells)
        title = f"Pins repeated per {label.lower()}, {edge} edge, {layer}, {axis} in um"
        tables.append(list_table(title, header, table_rows))

    source = os.path.join(os.path.dirname(args.lef), "SOURCE.txt")
    written_from = ""
    if os.path.isfile(source):
        with open(source) as handle:
            written_from = f", written from {handle.read().strip()}"
    signal_count = sum(1 for pin in pins if pin["use"] == "SIGNAL")
    lines = [f".. Generated by scripts/pin_table.py from {lef_name}{written_from}.",
             ".. Edit the script, not this file.", ""]
    lines.append(f"The LEF has {signal_count:,} signal pins and {len(pins) - signal_count} supply pins, on a "
                 f"{number(width)} x {number(height)} um outline. Offsets are pin centres in um from the "
                 "south-west corner.")
    lines.append("")
    lines += list_table("Pins", ["Pins", "Direction", "Edge", "Layer", "Offset (um)"], rows)
    for table in tables:
        lines += table
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    print(f"pin_table: {signal_count} signal pins to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (TableError, OSError) as error:
        sys.exit(f"pin_table: {error}")
