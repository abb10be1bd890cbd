#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import NLDM, ROOT, SEGMENT_RESULTS, TILE_RESULTS, readable_spef, standard_cells  # noqa: E402

SCRIPT = ROOT / "scripts" / "check_tile_views_flat.tcl"
VIEWS = ROOT / "build" / "dsp_tile" / "views"
SDC = ROOT / "flow" / "dsp_segment" / "dsp_segment.sdc"
SUPPLIES = ("VDD", "VSS")
CLOCK = "clk"
EDGES = ("rise", "fall")
KINDS = ("setup", "hold", "late", "early")

# Port groups of the tile, for the summary. The first pattern that matches decides.
GROUPS = [
    ("cascade", ["casc_*"]),
    ("fabric", ["fab_*"]),
    ("feeder", ["feed_*"]),
    ("mode", ["cfg_*"]),
    ("scan", ["scan_*", "test_mode"]),
    ("reset", ["rst_n"]),
]


def group_of(port):
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern.replace("[", "[[]")) for pattern in patterns):
            return name
    return "other"


# LIBERTY
class ViewError(Exception):
    pass


def blocks(text, keyword):
    """(name, body) of each 'keyword("name") { ... }' group, by brace matching."""
    found = []
    for match in re.finditer(rf'\b{keyword}\s*\(\s*"?([^")]*)"?\s*\)\s*\{{', text):
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise ViewError(f"{keyword} {match.group(1)} is not closed")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        found.append((match.group(1), text[match.end():index - 1]))
    return found


def numbers(text):
    return [float(word) for word in text.replace('"', "").replace("\\", "").replace(",", " ").split()]


def read_view(path):
    """Ports {name: (direction, capacitance)} and arcs {(port, kind, edge): value or (index, values, clock edge)}."""
    text = path.read_text()
    cells = blocks(text, "cell")
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, expected 1")
    ports = {}
    arcs = {}
    for name, body in blocks(cells[0][1], "pin"):
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", body)
        if not direction:
            raise ViewError(f"{path}: pin {name} has no direction")
        capacitance = re.search(r"capacitance\s*:\s*([\d.]+)\s*;", body)
        ports[name] = (direction.group(1), float(capacitance.group(1)) if capacitance else 0.0)
        for _, timing in blocks(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing).group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            if not related or related.group(1) != CLOCK:
                raise ViewError(f"{path}: pin {name} has a {kind} arc not related to {CLOCK}")
            if kind in ("setup_rising", "hold_rising"):
                for edge in EDGES:
                    value = re.search(rf'{edge}_constraint\s*\(\s*scalar\s*\)\s*\{{\s*values\s*\(\s*"([^"]+)"\s*\)', timing)
                    if value:
                        arcs[name, kind.split("_")[0], edge] = float(value.group(1))
            elif kind in ("rising_edge", "falling_edge"):
                clock_edge = "rise" if kind == "rising_edge" else "fall"
                for edge in EDGES:
                    table = re.search(rf'cell_{edge}\s*\(\s*\w+\s*\)\s*\{{\s*index_1\s*\(([^)]*)\)\s*;\s*values\s*\(([^)]*)\)', timing)
                    if table:
                        index, values = numbers(table.group(1)), numbers(table.group(2))
                        if len(index) != len(values) or len(index) < 2:
                            raise ViewError(f"{path}: pin {name} cell_{edge} table is not one-dimensional")
                        for kind_name in ("late", "early"):
                            arcs[name, kind_name, edge] = (index, values, clock_edge)
            else:
                raise ViewError(f"{path}: pin {name} has a {kind} arc, which the check does not compare")
    return ports, arcs


def lookup(index, values, load):
    """Linear interpolation on the load axis, extrapolated at either end as OpenSTA does."""
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def segment_derates(sdc):
    """The derates that sign-off applies to the views' delay arcs: the segment SDC's global early and late derates,
    replaced side by side by the cell-delay derates that it sets on the dsp_tile library cell."""
    text = sdc.read_text()
    found = {}
    for side in ("early", "late"):
        match = re.search(rf"^\s*set_timing_derate\s+-{side}\s+([\d.]+)\s*$", text, re.M)
        if not match:
            raise ViewError(f"{sdc}: no global set_timing_derate -{side}")
        found[side] = float(match.group(1))
    tile = dict(found)
    binding = re.search(r"^\s*set\s+(\w+)\s+\[get_lib_cells\s+-quiet\s+\*/dsp_tile\]\s*$", text, re.M)
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] != "set_timing_derate":
            continue
        if re.fullmatch(r"\s*set_timing_derate\s+-(early|late)\s+[\d.]+\s*", line):
            continue
        other = re.fullmatch(r"\s*set_timing_derate\s+-cell_delay\s+-(early|late)\s+[\d.]+\s+\[get_lib_cells\s+\*/(\w+)\]\s*", line)
        if other and other.group(2) != "dsp_tile":
            continue
        own = re.fullmatch(r"\s*set_timing_derate\s+-cell_delay\s+-(early|late)\s+([\d.]+)\s+\$(\w+)\s*", line)
        if own and binding and own.group(3) == binding.group(1):
            tile[own.group(1)] = float(own.group(2))
            continue
        raise ViewError(f"{sdc}: unread derate '{line.strip()}'")
    return tile


# FLAT TIMING
def number(text):
    value = float(text)
    return None if math.isinf(value) or abs(value) > 1e6 else value


def read_table(path):
    period = None
    leaves = {}
    loads = {}
    absent = []
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "CLOCK" and len(words) == 3:
            period = float(words[2])
        elif words[0] == "LEAF" and len(words) == 14:
            values = dict(zip(("max_rise", "max_fall", "min_rise", "min_fall"), map(number, words[4:8])))
            slacks = dict(zip(("max_rise", "max_fall", "min_rise", "min_fall"), map(number, words[8:12])))
            slews = dict(zip(EDGES, map(number, words[12:14])))
            leaves.setdefault((words[1], words[2]), []).append({"pin": words[3], "arrival": values, "slack": slacks, "slew": slews})
        elif words[0] == "LOAD" and len(words) == 5:
            loads[words[1], words[2]] = (float(words[3]), float(words[4]))
        elif words[0] in ("ABSENT", "NOLEAF") and len(words) == 3:
            absent.append((words[1], words[2], words[0]))
        else:
            raise ValueError(f"{path}: unread line '{line}'")
    if period is None:
        raise ValueError(f"{path}: no clock {CLOCK}")
    return period, leaves, loads, absent


def clock_arrivals(leaves, tile):
    """Early and late clock arrival at the tile's clock pin, for each clock edge.

    The nearest load stands for the pin, because the tile's own wire to it is
    the shortest."""
    entries = leaves.get((tile, CLOCK))
    if not entries:
        raise ValueError(f"{tile}/{CLOCK} reaches no leaf pin inside the tile")
    found = {}
    for edge in EDGES:
        late = [entry["arrival"][f"max_{edge}"] for entry in entries if entry["arrival"][f"max_{edge}"] is not None]
        early = [entry["arrival"][f"min_{edge}"] for entry in entries if entry["arrival"][f"min_{edge}"] is not None]
        if not late or not early:
            raise ValueError(f"{tile}/{CLOCK} has no {edge} clock arrival")
        found[edge] = {"late": min(late), "early": min(early)}
    return found


def flat_arcs(period, leaves, loads, view_ports, view_arcs, derates):
    """{(port, kind, edge): {tile: (model, flat)}} in ps, and the in-place slews seen.

    An input's hold is the late clock arrival at the pin plus the hold less the
    data delay from the pin, its setup the data delay plus the setup less the
    early clock arrival, both worked back from the slack at the pin's loads. An
    output's delay runs from the clock pin to its driver."""
    tiles = sorted({tile for tile, _ in leaves})
    found = {}
    slews = {"clock": [], "data": []}
    for tile in tiles:
        clock = clock_arrivals(leaves, tile)
        slews["clock"] += [entry["slew"][edge] for entry in leaves[tile, CLOCK] for edge in EDGES if entry["slew"][edge] is not None]
        for port, (direction, capacitance) in view_ports.items():
            if port in SUPPLIES or port == CLOCK or (tile, port) not in leaves:
                continue
            entries = leaves[tile, port]
            if direction == "input":
                slews["data"] += [entry["slew"][edge] for entry in entries for edge in EDGES if entry["slew"][edge] is not None]
                for edge in EDGES:
                    holds = [entry["arrival"][f"min_{edge}"] - clock["rise"]["late"] - entry["slack"][f"min_{edge}"]
                             for entry in entries if entry["slack"][f"min_{edge}"] is not None and entry["arrival"][f"min_{edge}"] is not None]
                    setups = [period + clock["rise"]["early"] - entry["arrival"][f"max_{edge}"] - entry["slack"][f"max_{edge}"]
                              for entry in entries if entry["slack"][f"max_{edge}"] is not None and entry["arrival"][f"max_{edge}"] is not None]
                    for kind, values in (("hold", holds), ("setup", setups)):
                        model = view_arcs.get((port, kind, edge))
                        flat = max(values) if values else None
                        found.setdefault((port, kind, edge), {})[tile] = (model, flat)
            elif direction == "output":
                if len(entries) != 1:
                    raise ValueError(f"{tile}/{port} has {len(entries)} drivers inside the tile")
                entry = entries[0]
                total, inside = loads[tile, port]
                for edge in EDGES:
                    for kind, side in (("late", "max"), ("early", "min")):
                        table = view_arcs.get((port, kind, edge))
                        clock_edge = table[2] if table else "rise"
                        arrival = entry["arrival"][f"{side}_{edge}"]
                        flat = None if arrival is None else arrival - clock[clock_edge][kind]
                        model = None
                        if table:
                            # The view's pin capacitance is the tile's own wire on the net.
                            load = max(0.0, total - inside - capacitance)
                            model = lookup(table[0], table[1], load) * derates[kind]
                        found.setdefault((port, kind, edge), {})[tile] = (model, flat)
    return found, slews


def optimism(kind, model, flat):
    """ps by which the view is easier than flat timing; negative when it is harder."""
    return model - flat if kind == "early" else flat - model


def compare(corner, arcs, limit):
    failed = 0
    worst = {}
    pessimistic = []
    optimistic = []
    unmatched = []
    for (port, kind, edge), per_tile in sorted(arcs.items()):
        values = [(tile, model, flat) for tile, (model, flat) in per_tile.items()]
        if all(model is None and flat is None for _, model, flat in values):
            continue
        lacking = [(tile, "the view" if model is None else "flat timing") for tile, model, flat in values if model is None or flat is None]
        if lacking:
            unmatched.append((port, kind, edge, lacking))
            continue
        high = max(values, key=lambda value: optimism(kind, value[1], value[2]))
        low = min(values, key=lambda value: optimism(kind, value[1], value[2]))
        high_value = optimism(kind, high[1], high[2])
        low_value = optimism(kind, low[1], low[2])
        key = (group_of(port), kind)
        entry = worst.setdefault(key, {"count": 0, "high": None, "low": None})
        entry["count"] += 1
        if entry["high"] is None or high_value > entry["high"][0]:
            entry["high"] = (high_value, port, edge, high)
        if entry["low"] is None or low_value < entry["low"][0]:
            entry["low"] = (low_value, port, edge, low)
        if high_value > limit:
            optimistic.append((high_value, port, kind, edge, high))
        if low_value < -limit:
            pessimistic.append((low_value, port, kind, edge, low))

    print(f"{corner:3}       {'group':8} {'kind':5} {'arcs':>5} {'easier':>8} {'harder':>8}  worst arcs (view, flat)")
    for (group, kind), entry in sorted(worst.items(), key=lambda item: (item[0][0], KINDS.index(item[0][1]))):
        high_value, port, edge, (tile, model, flat) = entry["high"]
        low_value, low_port, low_edge, (low_tile, low_model, low_flat) = entry["low"]
        verdict = "FAIL" if high_value > limit else "pass"
        print(f"{corner:3} {verdict:5} {group:8} {kind:5} {entry['count']:5} {high_value:+8.1f} {low_value:+8.1f}  "
              f"{tile}/{port} {edge} ({model:.1f}, {flat:.1f}); {low_tile}/{low_port} {low_edge} ({low_model:.1f}, {low_flat:.1f})")
    for value, port, kind, edge, (tile, model, flat) in sorted(optimistic, reverse=True)[:20]:
        print(f"{corner:3} FAIL  {port} {kind} {edge} is {value:.1f} ps easier than flat timing at {tile} (view {model:.1f}, flat {flat:.1f})")
    if len(optimistic) > 20:
        print(f"{corner:3} FAIL  and {len(optimistic) - 20} more arcs over {limit:g} ps easier")
    failed += len(optimistic)
    for value, port, kind, edge, (tile, model, flat) in sorted(pessimistic)[:20]:
        print(f"{corner:3} note  {port} {kind} {edge} is {-value:.1f} ps harder than flat timing at {tile} (view {model:.1f}, flat {flat:.1f})")
    if len(pessimistic) > 20:
        print(f"{corner:3} note  and {len(pessimistic) - 20} more arcs over {limit:g} ps harder")
    for port, kind, edge, lacking in unmatched:
        tiles = ", ".join(f"{tile} ({where})" for tile, where in lacking)
        print(f"{corner:3} FAIL  {port} {kind} {edge} can't be compared, missing in {tiles}")
    failed += len(unmatched)
    if not worst:
        print(f"{corner:3} FAIL  no arc compared")
        failed += 1
    return failed


def session(args, corner, libraries, folder):
    table = folder / "boundary.txt"
    log = folder / "flat.log"
    environment = dict(os.environ,
                       TILE_VIEWS_LIBERTY=" ".join(str(path) for path in libraries),
                       TILE_VIEWS_SDC=str(args.sdc),
                       TILE_VIEWS_TABLE=str(table),
                       TILE_VIEWS_PORTS=str(folder / "ports.txt"),
                       TILE_VIEWS_TILE_COUNT=str(args.tiles),
                       TILE_VIEWS_TILE_NETLIST=str(args.tile_netlist),
                       TILE_VIEWS_TILE_SPEF=str(args.tile_spef),
                       TILE_VIEWS_SEGMENT_NETLIST=str(args.segment_netlist),
                       TILE_VIEWS_SEGMENT_SPEF=str(args.segment_spef),
                       TILE_VIEWS_SPEF_WARNINGS=str(args.spef_warnings))
    if table.exists():
        table.unlink()
    with open(log, "w") as stream:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)],
                                cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    lines = log.read_text(errors="replace").splitlines()
    if result.returncode or not any(line.startswith("SESSION END") for line in lines) or not table.is_file():
        errors = [line for line in lines if line.startswith("Error")]
        cause = errors[-1] if errors else " | ".join(line for line in lines[-3:] if line.strip())
        raise RuntimeError(f"flat session at {corner} ended with code {result.returncode}: {cause} (log {log})")
    return table, log


def main():
    parser = argparse.ArgumentParser(description="Boundary arcs of the tile's Liberty views against flat timing of the routed segment at each tile instance.")
    parser.add_argument("--views", type=Path, default=VIEWS, help="holds dsp_tile_CORNER.lib")
    parser.add_argument("--corners", nargs="+", choices=["ss", "tt", "ff"], default=["ss", "tt", "ff"])
    parser.add_argument("--segment-netlist", type=Path, default=SEGMENT_RESULTS / "6_final.v")
    parser.add_argument("--segment-spef", type=Path, default=SEGMENT_RESULTS / "6_final.spef")
    parser.add_argument("--tile-netlist", type=Path, default=TILE_RESULTS / "6_final.v")
    parser.add_argument("--tile-spef", type=Path, default=TILE_RESULTS / "6_final.spef")
    parser.add_argument("--sram-liberty", type=Path, default=NLDM / "fakeregfile_128x64.lib")
    parser.add_argument("--sdc", type=Path, default=SDC, help="the segment's SDC without mode settings, as the views hold both modes")
    parser.add_argument("--tiles", type=int, default=8, help="dsp_tile instances in the segment")
    parser.add_argument("--limit", type=float, default=10.0, help="ps a view arc may be easier than flat timing")
    parser.add_argument("--spef-warnings", type=int, default=0)
    parser.add_argument("--jobs", type=int, default=3, help="sta sessions at once, one thread each")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "check_tile_views_flat")
    args = parser.parse_args()

    inputs = [args.segment_netlist, args.segment_spef, args.tile_netlist, args.tile_spef, args.sram_liberty, args.sdc]
    inputs += [args.views / f"dsp_tile_{corner}.lib" for corner in args.corners]
    absent = [str(path) for path in inputs if not path.is_file()]
    if absent:
        print(f"check_tile_views_flat: FAIL, missing input {', '.join(absent)}")
        return 1
    args.out.mkdir(parents=True, exist_ok=True)
    args.tile_spef = readable_spef(args.tile_spef, args.out, "tile")
    args.segment_spef = readable_spef(args.segment_spef, args.out, "segment")
    try:
        derates = segment_derates(args.sdc)
        print(f"derates on the tile's arcs from {args.sdc}: early {derates['early']:g}, late {derates['late']:g}")
        views = {corner: read_view(args.views / f"dsp_tile_{corner}.lib") for corner in args.corners}
    except ViewError as error:
        print(f"check_tile_views_flat: FAIL, {error}")
        return 1

    jobs = []
    for corner in args.corners:
        folder = args.out / corner
        folder.mkdir(exist_ok=True)
        ports = views[corner][0]
        (folder / "ports.txt").write_text("".join(f"{{{name}}} {direction}\n" for name, (direction, _) in ports.items() if name not in SUPPLIES))
        libraries = standard_cells(corner, folder) + [args.sram_liberty, ROOT / "views" / f"row_driver_{corner}.lib"]
        jobs.append((corner, libraries, folder))

    failed = 0
    tables = {}
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [(job[0], pool.submit(session, args, *job)) for job in jobs]
        for corner, future in futures:
            try:
                tables[corner] = future.result()
            except RuntimeError as error:
                print(f"{corner:3} FAIL  {error}")
                failed += 1

    for corner in args.corners:
        if corner not in tables:
            continue
        table, log = tables[corner]
        ports, arcs = views[corner]
        try:
            period, leaves, loads, absent = read_table(table)
            found, slews = flat_arcs(period, leaves, loads, ports, arcs, derates)
        except ValueError as error:
            print(f"{corner:3} FAIL  {error}")
            failed += 1
            continue
        print(f"{corner:3}       view {args.views / f'dsp_tile_{corner}.lib'}, log {log}")
        # A pin without leaves fails only where the view has arcs on it.
        for tile, port, reason in absent:
            timed = any(key[0] == port for key in arcs)
            verdict = "FAIL" if timed or reason == "ABSENT" else "note"
            print(f"{corner:3} {verdict:5} {tile}/{port}: {'no such pin' if reason == 'ABSENT' else 'reaches no leaf pin inside the tile'}")
            failed += verdict == "FAIL"
        for name, values in slews.items():
            if values:
                values.sort()
                print(f"{corner:3}       in-place {name} slew at the tile pins' loads: {values[0]:.1f}..{values[-1]:.1f} ps, median {values[len(values) // 2]:.1f} ps")
        missing = [key for key in arcs if key not in found]
        for port, kind, edge in sorted(missing):
            print(f"{corner:3} FAIL  {port} {kind} {edge}: the view has it, flat timing reached no pin for it")
        failed += len(missing)
        failed += compare(corner, found, args.limit)
    print(f"check_tile_views_flat: {'FAIL' if failed else 'pass'}, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
