#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import NLDM, ROOT, SEGMENT_RESULTS, TILE_RESULTS, readable_spef, standard_cells  # noqa: E402
from stack_check import LibertyError, declaration, liberty_ports  # noqa: E402

SCRIPT = ROOT / "scripts" / "check_views_flat.tcl"
VIEWS = ROOT / "build" / "dsp_segment" / "views"
SDC = ROOT / "flow" / "dsp_segment" / "dsp_segment_func.sdc"
LIMIT = 10.0

# Port groups, each with the clock that its arcs are related to. The first
# pattern that matches a port decides.
GROUPS = [
    ("cascade", ["casc_*"], "clk"),
    ("fabric", ["fab_*"], "clk"),
    ("write_register", ["wr_*", "reg_*"], "fabric_clk"),
    ("scan", ["scan_in[4]", "scan_out[4]"], "fabric_clk"),
    ("scan", ["scan_*", "test_mode"], "clk"),
    ("reset", ["rst_n"], "clk"),
    ("reset", ["fabric_rst_n"], "fabric_clk"),
    ("row_driver", ["drv_*"], "clk"),
]
# Every port of these groups must have its arcs on both sides.
TIMED = ("cascade", "fabric", "write_register")
CLOCKS = ("clk", "fabric_clk")
KINDS = ("setup", "hold", "late", "early")
SUPPLIES = ("VDD", "VSS")


def group_of(port):
    for name, patterns, clock in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern.replace("[", "[[]")) for pattern in patterns):
            return name, clock
    return None, None


def wrapper_netlist(ports):
    names = [name for name, _, _ in ports if name not in SUPPLIES]
    lines = [f"module dsp_segment_view ({', '.join(names)});"]
    lines += [declaration(direction, name, width) for name, direction, width in ports if name not in SUPPLIES]
    lines.append("  dsp_segment segment (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names))
    lines.append("  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def number(text):
    value = float(text)
    return None if math.isinf(value) or abs(value) > 1e6 else value


def read_table(path):
    clocks = {}
    ports = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "CLOCK" and len(words) == 6:
            clocks[words[1]] = {"period": float(words[3]), "max": float(words[4]), "min": float(words[5])}
        elif words[0] == "PORT" and len(words) == 12:
            values = [number(word) for word in words[3:11]]
            ports[words[1]] = {"direction": words[2], "arrival": values[0:4], "slack": values[4:8], "note": words[11]}
        else:
            raise ValueError(f"{path}: unread line '{line}'")
    for clock in CLOCKS:
        if clock not in clocks:
            raise ValueError(f"{path}: no clock {clock}")
    return clocks, ports


def unread(entry):
    """Why an input reaches no timing check, or None when it reaches one."""
    if entry["direction"] != "input" or entry["note"] == "-":
        return None
    endpoints, value = entry["note"].split(":")
    if int(endpoints):
        return None
    return f"held at {value} by the functional mode" if value in ("0", "1") else "reaches no timing check"


def arcs(clocks, ports):
    """{(port, quantity): ps} of the boundary arcs seen at the ports.

    An input's setup is the data delay plus the flop's setup less the clock
    latency, each from its pin, and its hold the latency plus the flop's hold
    less the data delay. An output's delay runs from the clock pin."""
    found = {}
    for port, entry in ports.items():
        if port in CLOCKS:
            continue
        group, clock_name = group_of(port)
        if group is None:
            raise ValueError(f"port {port} is in no group")
        clock = clocks[clock_name]
        if unread(entry):
            continue
        arrival = entry["arrival"]
        slack = entry["slack"]
        for index, edge in enumerate(("rise", "fall")):
            if entry["direction"] == "input":
                if slack[index] is not None and arrival[index] is not None:
                    found[port, f"setup_{edge}"] = clock["period"] - slack[index] - (arrival[index] - clock["max"])
                if slack[2 + index] is not None and arrival[2 + index] is not None:
                    found[port, f"hold_{edge}"] = arrival[2 + index] - clock["min"] - slack[2 + index]
            elif entry["direction"] == "output":
                if arrival[index] is not None:
                    found[port, f"late_{edge}"] = arrival[index] - clock["max"]
                if arrival[2 + index] is not None:
                    found[port, f"early_{edge}"] = arrival[2 + index] - clock["min"]
    return found


def session(args, corner, side, libraries, folder):
    table = folder / f"{side}_{corner}.txt"
    log = folder / f"{side}_{corner}.log"
    environment = dict(os.environ,
                       VIEWS_SIDE=side,
                       VIEWS_LIBERTY=" ".join(str(path) for path in libraries),
                       VIEWS_EARLY=str(args.views / f"dsp_segment_{corner}_early.lib"),
                       VIEWS_LATE=str(args.views / f"dsp_segment_{corner}_late.lib"),
                       VIEWS_SDC=str(args.sdc),
                       VIEWS_TABLE=str(table),
                       VIEWS_WRAPPER=str(folder / "wrapper.v"),
                       VIEWS_TILE_NETLIST=str(args.tile_netlist),
                       VIEWS_TILE_SPEF=str(args.tile_spef),
                       VIEWS_SEGMENT_NETLIST=str(args.segment_netlist),
                       VIEWS_SEGMENT_SPEF=str(args.segment_spef),
                       VIEWS_SPEF_WARNINGS=str(args.spef_warnings))
    if table.exists():
        table.unlink()
    with open(log, "w") as stream:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)],
                                cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    lines = log.read_text(errors="replace").splitlines()
    if result.returncode or not any(line.startswith("SESSION END") for line in lines) or not table.is_file():
        errors = [line for line in lines if line.startswith("Error")]
        cause = errors[-1] if errors else " | ".join(line for line in lines[-3:] if line.strip())
        raise RuntimeError(f"{side} session at {corner} ended with code {result.returncode}: {cause} (log {log})")
    return table, log


def compare(corner, model, flat, summary):
    """Prints each group and kind of arc with its count beyond the limit, and returns the failure count."""
    failed = 0
    found = {}
    one_sided = {}
    for key in sorted(set(model) | set(flat)):
        port, quantity = key
        group, _ = group_of(port)
        if key not in model or key not in flat:
            where = "flat timing" if key not in model else "the model"
            one_sided.setdefault((group, where), []).append(f"{port} {quantity}")
            continue
        kind = quantity.split("_")[0]
        found.setdefault((group, kind), []).append((model[key] - flat[key], port, quantity, model[key], flat[key]))
    for (group, where), items in sorted(one_sided.items()):
        failed += len(items)
        summary.append((corner, group, f"only in {where}", len(items), len(items), None))
        print(f"{corner:3} FAIL  {group:15} {len(items)} arcs only in {where}: {', '.join(items[:4])}{' ...' if len(items) > 4 else ''}")
    for group in dict.fromkeys(name for name, _, _ in GROUPS):
        kinds = [kind for kind in KINDS if (group, kind) in found]
        if not kinds:
            failed += group in TIMED
            print(f"{corner:3} {'FAIL' if group in TIMED else '':5} {group:15} no arc on either side")
        for kind in kinds:
            items = found[group, kind]
            over = [item for item in items if abs(item[0]) > LIMIT]
            difference, port, quantity, model_value, flat_value = max(items, key=lambda item: abs(item[0]))
            failed += len(over)
            summary.append((corner, group, kind, len(items), len(over), difference))
            print(f"{corner:3} {'FAIL' if over else 'PASS':5} {group:15} {kind:5} {len(over):4} of {len(items):4} arcs beyond {LIMIT:g} ps, "
                  f"worst {difference:+7.1f} ps at {port} {quantity}: model {model_value:.1f}, flat {flat_value:.1f}")
    return failed


def untimed_ports(corner, ports, found):
    """Lists the ports of the timed groups without arcs on either side, with the reason from flat timing."""
    timed = {port for port, _ in found}
    reasons = {}
    for port, entry in ports.items():
        if group_of(port)[0] not in TIMED or port in timed:
            continue
        reason = unread(entry)
        if reason is None and entry["direction"] == "output":
            reason = f"driven by {entry['note']}" if entry["note"] != "-" else "undriven"
        reasons.setdefault(reason or "no arrival", []).append(port)
    for reason, names in sorted(reasons.items()):
        print(f"{corner:3}       not compared: {len(names)} ports without arcs on either side ({reason}): {' '.join(sorted(names))}")
    return sum(len(names) for names in reasons.values())


def unread_arrivals(corner, side, ports):
    """Inputs with a slack but no arrival, whose arcs can't be derived."""
    failed = 0
    for port, entry in sorted(ports.items()):
        if port in CLOCKS or entry["direction"] != "input":
            continue
        for index in range(4):
            if entry["slack"][index] is not None and entry["arrival"][index] is None:
                failed += 1
                print(f"{corner:3} FAIL  {group_of(port)[0]:15} {port}: {side} timing gives a slack but no arrival")
                break
    return failed


def main():
    parser = argparse.ArgumentParser(description="Boundary arcs of the segment's Liberty views against flat timing of the routed segment.")
    parser.add_argument("--views", type=Path, default=VIEWS, help="holds dsp_segment_CORNER_early.lib and _late.lib")
    parser.add_argument("--corners", nargs="+", choices=["ss", "tt", "ff"], default=["ss", "tt", "ff"])
    parser.add_argument("--segment-netlist", type=Path, default=SEGMENT_RESULTS / "6_final.v")
    parser.add_argument("--segment-spef", type=Path, default=SEGMENT_RESULTS / "6_final.spef")
    parser.add_argument("--tile-netlist", type=Path, default=TILE_RESULTS / "6_final.v")
    parser.add_argument("--tile-spef", type=Path, default=TILE_RESULTS / "6_final.spef")
    parser.add_argument("--sram-liberty", type=Path, default=NLDM / "fakeregfile_128x64.lib")
    parser.add_argument("--sdc", type=Path, default=SDC)
    parser.add_argument("--spef-warnings", type=int, default=0,
                        help="warnings accepted while reading the SPEF; an estimated SPEF names its Steiner points like pins")
    parser.add_argument("--jobs", type=int, default=2, help="sta sessions at once, one thread each")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "check_views_flat")
    args = parser.parse_args()

    inputs = [args.segment_netlist, args.segment_spef, args.tile_netlist, args.tile_spef, args.sram_liberty, args.sdc]
    inputs += [args.views / f"dsp_segment_{corner}_{side}.lib" for corner in args.corners for side in ("early", "late")]
    absent = [str(path) for path in inputs if not path.is_file()]
    if absent:
        print(f"check_views_flat: FAIL, missing input {', '.join(absent)}")
        return 1
    args.out.mkdir(parents=True, exist_ok=True)
    args.tile_spef = readable_spef(args.tile_spef, args.out, "tile")
    args.segment_spef = readable_spef(args.segment_spef, args.out, "segment")

    jobs = []
    for corner in args.corners:
        folder = args.out / corner
        folder.mkdir(exist_ok=True)
        try:
            ports = liberty_ports(args.views / f"dsp_segment_{corner}_late.lib")
            if ports != liberty_ports(args.views / f"dsp_segment_{corner}_early.lib"):
                raise LibertyError(f"the early and late models at {corner} differ in their ports")
        except LibertyError as error:
            print(f"check_views_flat: FAIL, {error}")
            return 1
        (folder / "wrapper.v").write_text(wrapper_netlist(ports))
        cells = standard_cells(corner, folder) + [args.sram_liberty]
        row_driver = ROOT / "views" / f"row_driver_{corner}.lib"
        jobs.append((corner, "flat", cells + [row_driver], folder))
        jobs.append((corner, "model", cells, folder))

    failed = 0
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [(job, pool.submit(session, args, *job)) for job in jobs]
        tables = {}
        for (corner, side, _, _), future in futures:
            try:
                tables[corner, side] = future.result()
            except RuntimeError as error:
                print(f"{corner:3} FAIL  {error}")
                failed += 1
    summary = []
    not_compared = 0
    for corner in args.corners:
        if (corner, "flat") not in tables or (corner, "model") not in tables:
            continue
        try:
            flat_clocks, flat_ports = read_table(tables[corner, "flat"][0])
            model_clocks, model_ports = read_table(tables[corner, "model"][0])
            flat = arcs(flat_clocks, flat_ports)
            model = arcs(model_clocks, model_ports)
        except ValueError as error:
            print(f"{corner:3} FAIL  {error}")
            failed += 1
            continue
        if set(flat_ports) != set(model_ports):
            print(f"{corner:3} FAIL  the ports differ: {sorted(set(flat_ports) ^ set(model_ports))[:5]}")
            failed += 1
        print(f"{corner:3}       logs {tables[corner, 'flat'][1]}, {tables[corner, 'model'][1]}")
        failed += unread_arrivals(corner, "flat", flat_ports) + unread_arrivals(corner, "model", model_ports)
        not_compared += untimed_ports(corner, flat_ports, set(flat) | set(model))
        failed += compare(corner, model, flat, summary)

    print()
    print(f"{'corner':6} {'group':15} {'kind':22} {'arcs':>5} {'beyond':>6} {'worst':>8}")
    for corner, group, kind, count, over, worst in summary:
        print(f"{corner:6} {group:15} {kind:22} {count:5} {over:6} {'' if worst is None else f'{worst:+8.1f}'}")
    print(f"check_views_flat: {'FAIL' if failed else 'pass'}, {failed} failed, "
          f"{not_compared} port entries without arcs on either side listed as not compared")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
