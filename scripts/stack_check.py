#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "stack_check.tcl"
VIEWS = ROOT / "build" / "dsp_segment" / "views"

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r"^\s*(direction|bit_from|bit_to|bus_type)\s*:\s*\"?([\w.]+)\"?\s*;")
CHECK = re.compile(r"^CHECK (\S+)\s+(?:(-?[\d.]+) (<=|>=) (\S+)\s+(\S*)\s+(pass|FAIL)|FAIL (.+))$")
EXPECTED = ("cascade_setup_wns", "cascade_hold_wns")
CLOCKS = ("clk", "fabric_clk")
CASCADE = {"casc_out_data": "casc_in_data", "casc_out_valid": "casc_in_valid"}
EPSILON = 1e-4


class LibertyError(Exception):
    pass


class LefError(Exception):
    pass


def liberty_ports(path, cell="dsp_segment"):
    """(name, direction, (msb, lsb) or None) for each port of the cell, in file order."""
    types = {}
    ports = []
    stack = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        opens, closes = line.count("{"), line.count("}")
        if opens:
            match = GROUP.match(line)
            if opens > 1 or closes or not match:
                raise LibertyError(f"{path}:{number}: unread line '{line.strip()}'")
            stack.append({"kind": match.group(1), "name": match.group(2)})
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute and stack:
            stack[-1][attribute.group(1)] = attribute.group(2)
        for _ in range(closes):
            if not stack:
                raise LibertyError(f"{path}:{number}: unbalanced braces")
            group = stack.pop()
            if group["kind"] == "type":
                if "bit_from" not in group or "bit_to" not in group:
                    raise LibertyError(f"{path}: type {group['name']} has no bit range")
                types[group["name"]] = (int(group["bit_from"]), int(group["bit_to"]))
                continue
            owner = [(entry["kind"], entry["name"]) for entry in stack[1:]]
            if group["kind"] not in ("bus", "pin") or owner != [("cell", cell)]:
                continue
            direction = group.get("direction")
            if direction not in ("input", "output", "inout"):
                raise LibertyError(f"{path}: port {group['name']} has direction {direction}")
            width = None
            if group["kind"] == "bus":
                if group.get("bus_type") not in types:
                    raise LibertyError(f"{path}: bus {group['name']} has an unknown type")
                width = types[group["bus_type"]]
            ports.append((group["name"], direction, width))
    if stack:
        raise LibertyError(f"{path}: {len(stack)} groups left open")
    if not ports:
        raise LibertyError(f"{path}: no ports of cell {cell}")
    return ports


def declaration(kind, name, width):
    return f"  {kind} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};"


def stack_netlist(ports, module="dsp_segment_stack"):
    """Two segments, the lower's cascade outputs wired to the upper's cascade inputs."""
    cascade = {"casc_out_data": "casc_in_data", "casc_out_valid": "casc_in_valid"}
    names = {name for name, _, _ in ports}
    for out, into in cascade.items():
        if out not in names or into not in names:
            raise LibertyError(f"the view lacks {out} or {into}")
    shared = {"clk", "fabric_clk"}
    lines = []
    top_ports = []
    wires = []
    connections = {"lower": [], "upper": []}
    widths = {name: width for name, _, width in ports}
    for out, into in cascade.items():
        if widths[out] != widths[into]:
            raise LibertyError(f"{out} and {into} differ in width")
        wires.append(declaration("wire", f"cascade_{out.split('_')[-1]}", widths[out]))
    for name, direction, width in ports:
        for instance in ("lower", "upper"):
            if name in shared:
                net = name
            elif instance == "lower" and name in cascade:
                net = f"cascade_{name.split('_')[-1]}"
            elif instance == "upper" and name in cascade.values():
                net = f"cascade_{name.split('_')[-1]}"
            else:
                net = f"{instance}_{name}"
                top_ports.append(declaration(direction, net, width))
            connections[instance].append(f"    .{name}({net})")
        if name in shared:
            top_ports.append(declaration(direction, name, width))
    port_names = [line.rstrip(";").split()[-1] for line in top_ports]
    lines.append(f"module {module} ({', '.join(port_names)});")
    lines += top_ports + wires
    for instance in ("lower", "upper"):
        lines.append(f"  dsp_segment {instance} (")
        lines.append(",\n".join(connections[instance]))
        lines.append("  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def lef_macro(path, macro="dsp_segment"):
    """(width, height, {pin: [(layer, x0, y0, x1, y1)]}, [(layer, x0, y0, x1, y1)]) of the macro."""
    width = height = None
    pins = {}
    obstructions = []
    inside = False
    section = None
    layer = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == macro:
            inside = False
        elif words[0] == "SIZE":
            width, height = float(words[1]), float(words[3])
        elif words[0] == "PIN":
            section = words[1]
            pins[section] = []
        elif words[0] == "OBS":
            section = "OBS"
        elif words[0] == "END" and len(words) == 2 and words[1] == section:
            section = None
        elif words[0] == "END" and len(words) == 1 and section == "OBS":
            section = None
        elif words[0] == "LAYER" and section is not None:
            layer = words[1]
        elif words[0] == "RECT" and section is not None:
            values = [word for word in words[1:] if word != ";"]
            if values[0] == "MASK":
                values = values[2:]
            if len(values) != 4 or layer is None:
                raise LefError(f"{path}:{number}: unread RECT '{line.strip()}'")
            x0, y0, x1, y1 = (float(value) for value in values)
            shape = (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            (obstructions if section == "OBS" else pins[section]).append(shape)
        elif words[0] in ("POLYGON", "VIA") and section is not None:
            raise LefError(f"{path}:{number}: {words[0]} shapes are not read")
    if width is None:
        raise LefError(f"{path}: no macro {macro} with a SIZE")
    return width, height, pins, obstructions


def overlaps(first, second):
    """Shapes on one layer that share area."""
    return (first[0] == second[0] and first[1] < second[3] - EPSILON and second[1] < first[3] - EPSILON
            and first[2] < second[4] - EPSILON and second[2] < first[4] - EPSILON)


def touches(first, second):
    """Shapes on one layer that share area or an edge."""
    return (first[0] == second[0] and first[1] <= second[3] + EPSILON and second[1] <= first[3] + EPSILON
            and first[2] <= second[4] + EPSILON and second[2] <= first[4] + EPSILON)


def geometry(lef):
    """Prints the geometric checks of two abutted segments and returns the failure count."""
    failed = 0

    def verdict(name, met, text):
        nonlocal failed
        failed += not met
        print(f"lef  {'PASS' if met else 'FAIL':5} {name:20} {text}")

    try:
        width, height, pins, obstructions = lef_macro(lef)
    except (LefError, OSError) as error:
        verdict("abstract", False, str(error))
        return failed
    print(f"lef        {lef}: {width:g} x {height:g} um")

    # CLOCK PINS FROM THE WEST
    # A clock pin of the upper segment is reached from the west edge if one of
    # its shapes lies on that edge, or if a track on its layer runs free of the
    # segment's obstructions from the edge to the shape. The lower segment
    # ends at the upper one's south edge, so none of its shapes may touch the
    # pin or that track.
    lower = [(pin, (layer, x0, y0 - height, x1, y1 - height)) for pin, shapes in pins.items()
             for layer, x0, y0, x1, y1 in shapes]
    for clock in CLOCKS:
        shapes = pins.get(clock, [])
        if not shapes:
            verdict(f"{clock}_west", False, "the abstract has no shape of this pin")
            continue
        reached = []
        for shape in shapes:
            layer, x0, y0, x1, y1 = shape
            track = (layer, 0.0, y0, x1, y1)
            on_edge = x0 <= EPSILON
            free = on_edge or not any(overlaps(track, other) for other in obstructions)
            others = [other for pin, group in pins.items() if pin != clock for other in group]
            free = free and not any(overlaps(track, other) for other in others)
            shorted = [pin for pin, other in lower if pin != clock and touches(track, other)]
            where = "on the west edge" if on_edge else f"{x0:g} um from the west edge"
            text = f"{layer} x {x0:g}..{x1:g} y {y0:g}..{y1:g}, {where}"
            if not free:
                text += ", track blocked"
            if shorted:
                text += f", touches the lower segment's {shorted[0]}"
            reached.append((free and not shorted, text))
        met = any(flag for flag, _ in reached)
        verdict(f"{clock}_west", met, "; ".join(text for _, text in reached))

    # CASCADE PINS ACROSS THE SEAM
    # Every casc_out shape on the lower segment's north edge must land on the
    # casc_in shape of the same bit on the upper segment's south edge: same
    # layer, same x offsets.
    pairs = []
    for out, into in CASCADE.items():
        bits = sorted(name[len(out):] for name in pins if name == out or name.startswith(out + "["))
        pairs += [(out + bit, into + bit) for bit in bits]
    unmatched = []
    for out, into in pairs:
        north = sorted((layer, round(x0, 4), round(x1, 4)) for layer, x0, y0, x1, y1 in pins.get(out, [])
                       if abs(y1 - height) <= EPSILON)
        south = sorted((layer, round(x0, 4), round(x1, 4)) for layer, x0, y0, x1, y1 in pins.get(into, [])
                       if abs(y0) <= EPSILON)
        if not north or north != south:
            unmatched.append(f"{out} {north or 'not on the north edge'} against {into} {south or 'not on the south edge'}")
    expected = sum(1 for name in pins if name.startswith("casc_in_"))
    if len(pairs) != expected or not pairs:
        verdict("cascade_offsets", False, f"{len(pairs)} casc_out pins against {expected} casc_in pins")
    else:
        verdict("cascade_offsets", not unmatched,
                f"{len(pairs) - len(unmatched)} of {len(pairs)} casc_out pins land on their casc_in pin"
                + (f", first miss {unmatched[0]}" if unmatched else ""))
    return failed


def judge(label, log, returncode):
    lines = log.read_text(errors="replace").splitlines()
    failed = 0
    seen = set()
    for line in lines:
        if line.startswith("CHECK "):
            match = CHECK.match(line)
            if not match:
                print(f"{label:4} FAIL  unparsed line: {line}")
                failed += 1
                continue
            name = match.group(1)
            seen.add(name)
            if match.group(7):
                print(f"{label:4} FAIL  {name}: {match.group(7)}")
                failed += 1
                continue
            value, relation, limit, unit, verdict = match.group(2, 3, 4, 5, 6)
            print(f"{label:4} {verdict.upper():5} {name:20} {value:>8} {unit} ({relation} {limit})")
            failed += verdict != "pass"
        elif line.startswith("FIGURE "):
            print(f"{label:4}       {line[7:]}")
    for name in EXPECTED:
        if name not in seen:
            print(f"{label:4} FAIL  {name}: not reported")
            failed += 1
    if not any(line.startswith("SESSION END") for line in lines) or (returncode and not failed):
        errors = [line for line in lines if line.startswith("Error")]
        cause = errors[-1] if errors else " | ".join(line for line in lines[-3:] if line.strip())
        print(f"{label:4} FAIL  session ended with code {returncode} before its end: {cause}")
        failed += 1
    return failed


def main():
    parser = argparse.ArgumentParser(description="Setup and hold across the cascade of two stacked dsp_segment instances on the "
                                                 "segment's Liberty views, and the pins that abut in the stack on its abstract.")
    parser.add_argument("--views", type=Path, default=VIEWS, help="holds dsp_segment_CORNER_early.lib and _late.lib")
    parser.add_argument("--lef", type=Path, help="the abstract; default dsp_segment.lef in --views")
    parser.add_argument("--corners", nargs="+", choices=["ss", "tt", "ff"], default=["ss", "tt", "ff"])
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "stack_check")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    failed = geometry(args.lef or args.views / "dsp_segment.lef")
    for corner in args.corners:
        libraries = {side: args.views / f"dsp_segment_{corner}_{side}.lib" for side in ("early", "late")}
        absent = [str(path) for path in libraries.values() if not path.is_file()]
        if absent:
            print(f"{corner:4} FAIL  missing {', '.join(absent)}")
            failed += 1
            continue
        try:
            ports = liberty_ports(libraries["late"])
            if ports != liberty_ports(libraries["early"]):
                raise LibertyError("the early and late models differ in their ports")
            netlist_text = stack_netlist(ports)
        except LibertyError as error:
            print(f"{corner:4} FAIL  {error}")
            failed += 1
            continue
        netlist = args.out / f"stack_{corner}.v"
        netlist.write_text(netlist_text)
        log = args.out / f"stack_{corner}.log"
        environment = dict(os.environ,
                           STACK_EARLY=str(libraries["early"]),
                           STACK_LATE=str(libraries["late"]),
                           STACK_NETLIST=str(netlist))
        with open(log, "w") as stream:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)],
                                    cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT)
        print(f"{corner:4} log {log}")
        failed += judge(corner, log, result.returncode)
    print(f"stack_check: {'FAIL' if failed else 'pass'}, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
