#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
NLDM = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
TILE_RESULTS = ROOT / "build" / "dsp_tile" / "results" / "asap7" / "dsp_tile" / "base"
SEGMENT_RESULTS = ROOT / "build" / "dsp_segment" / "results" / "asap7" / "dsp_segment" / "base"

LIMITS = {
    "segment": {"insertion": 600.0, "skew": 100.0, "window": 30.0, "offset": 30.0, "tile_pins": 320.0, "tile_share": 270.0},
    "tile": {"insertion": 270.0, "skew": 100.0, "window": 20.0, "offset": 30.0},
}

# A clock gate held open by SE passes no rising edge in OpenSTA, because the
# condition on its falling arc disables the default arc. The condition is
# dropped in a run-time copy of each SEQ library, as sign-off does.
GATE_CONDITION = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')

# The flow writes flat netlists whose names keep the slash of the synthesized
# hierarchy (u_slice[0].u_dsp_slice/_0000_). Under '*DIVIDER /' the reader
# would take that slash for a level, so such a SPEF is read from a copy whose
# divider is '|'.
OWN_SLASH = re.compile(r"^\*\d+ \S*[^\\\s]/", re.M)

CHECK = re.compile(r"^CHECK (\S+)\s+(?:(-?[\d.]+) (<=|>=) (\S+)\s+(\S*)\s+(pass|FAIL)|FAIL (.+))$")
FIGURE = re.compile(r"^FIGURE (\S+)\s+(\S+)\s*(\S*)$")


def standard_cells(corner, folder):
    tag = corner.upper()
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        libraries += [NLDM / f"asap7sc7p5t_AO_{vt}_{tag}_nldm_211120.lib.gz",
                      NLDM / f"asap7sc7p5t_INVBUF_{vt}_{tag}_nldm_220122.lib.gz",
                      NLDM / f"asap7sc7p5t_OA_{vt}_{tag}_nldm_211120.lib.gz",
                      NLDM / f"asap7sc7p5t_SIMPLE_{vt}_{tag}_nldm_211120.lib.gz"]
        sequential = NLDM / f"asap7sc7p5t_SEQ_{vt}_{tag}_nldm_220123.lib"
        text, count = GATE_CONDITION.subn(r"\1", sequential.read_text())
        if not count:
            sys.exit(f"{sequential}: the clock gate condition was not found")
        copy = folder / sequential.name
        copy.write_text(text)
        libraries.append(copy)
    return libraries


def analog_ports(config):
    """Port patterns that the sign-off configuration lists as analog."""
    with open(config, "rb") as stream:
        entries = tomllib.load(stream).get("timing", {}).get("analog_port", [])
    return [pattern for entry in entries for pattern in entry["name"]]


def readable_spef(spef, folder, role):
    if spef is None or not spef.is_file():
        return spef
    text = spef.read_text(errors="replace")
    head = text[:text.find("*D_NET")]
    if not OWN_SLASH.search(head):
        return spef
    copy = folder / f"{role}_{spef.name}"
    copy.write_text(text.replace("*DIVIDER /", "*DIVIDER |", 1))
    return copy


def sessions(args):
    """(corner, mode, checks, judge insertion) for each sta run."""
    runs = []
    for corner in args.corners:
        for mode in args.modes:
            checks = []
            if args.level == "segment" and corner in ("ss", "ff"):
                checks.append("timing")
            if mode == "func":
                checks.append("clock")
            if checks:
                runs.append((corner, mode, checks, corner == "ss"))
    return runs


def expected(level, checks, judge_insertion):
    names = ["spef_warnings", "unannotated_drivers", "partially_annotated_drivers"]
    if "timing" in checks:
        names += ["setup_wns", "hold_wns", "unconstrained_endpoints"]
    if "clock" in checks:
        clocks = ["clk", "fabric_clk"] if level == "segment" else ["clk"]
        for clock in clocks:
            names.append(f"{clock}_skew")
            if judge_insertion:
                names.append(f"{clock}_insertion")
        if level == "segment":
            names.append("clk_register_offset")
            if judge_insertion:
                names += ["tile_clock_pins", "tile_clock_share"]
        names.append("cascade_window")
    return names


def liberty(args, corner):
    folder = args.out / args.level / "liberty" / corner
    folder.mkdir(parents=True, exist_ok=True)
    libraries = standard_cells(corner, folder) + [args.sram_liberty]
    if args.level == "segment":
        libraries.append(ROOT / "views" / f"row_driver_{corner}.lib")
    return libraries


def run(args, libraries, corner, mode, checks, judge_insertion):
    folder = args.out / args.level
    label = f"{corner}_{mode}"
    extra = {}
    if args.hold_list:
        extra = {"FLAT_HOLD_LIST": str(folder / f"{label}_hold.txt"), "FLAT_HOLD_MARGIN": str(args.hold_margin)}
    sdc = (args.sdc_folder or ROOT / "flow" / f"dsp_{args.level}") / f"dsp_{args.level}_{mode}.sdc"
    limits = LIMITS[args.level]
    environment = dict(os.environ,
                       FLAT_LEVEL=args.level,
                       FLAT_CHECKS=" ".join(checks),
                       FLAT_REPORT=str(folder / f"{label}_paths.rpt"),
                       FLAT_LIBERTY=" ".join(str(path) for path in libraries),
                       FLAT_TILE_NETLIST=str(args.tile_netlist),
                       FLAT_TILE_SPEF=str(args.tile_spef or ""),
                       FLAT_SEGMENT_NETLIST=str(args.segment_netlist),
                       FLAT_SEGMENT_SPEF=str(args.segment_spef or ""),
                       FLAT_TILE_COUNT=str(args.tiles),
                       FLAT_ANALOG_PORTS=" ".join(args.analog_ports),
                       FLAT_SDC=str(sdc),
                       FLAT_JUDGE_INSERTION="1" if judge_insertion else "0",
                       FLAT_INSERTION_LIMIT=str(limits["insertion"] if args.insertion_limit is None else args.insertion_limit),
                       FLAT_SKEW_LIMIT=str(limits["skew"] if args.skew_limit is None else args.skew_limit),
                       FLAT_WINDOW_LIMIT=str(limits["window"] if args.window_limit is None else args.window_limit),
                       FLAT_OFFSET_LIMIT=str(limits["offset"] if args.offset_limit is None else args.offset_limit),
                       FLAT_CLOCK_DRIVER=args.clock_driver,
                       FLAT_TILE_PIN_LIMIT=str(limits.get("tile_pins", 0.0)),
                       FLAT_TILE_SHARE_LIMIT=str(limits.get("tile_share", 0.0)),
                       **extra)
    log = folder / f"{label}.log"
    with open(log, "w") as out:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)],
                                cwd=ROOT, env=environment, stdout=out, stderr=subprocess.STDOUT)
    return label, log, result.returncode


def judge(level, label, log, returncode, checks, judge_insertion):
    """Prints the session's figures and returns (passed, failed) counts."""
    lines = log.read_text(errors="replace").splitlines()
    passed = failed = 0
    seen = set()
    for line in lines:
        if line.startswith("CHECK "):
            match = CHECK.match(line)
            if not match:
                print(f"{label:10} FAIL  unparsed line: {line}")
                failed += 1
                continue
            name = match.group(1)
            seen.add(name)
            if match.group(7):
                print(f"{label:10} FAIL  {name}: {match.group(7)}")
                failed += 1
                continue
            value, relation, limit, unit, verdict = match.group(2, 3, 4, 5, 6)
            print(f"{label:10} {verdict.upper():5} {name:28} {value:>9} {unit:4} ({relation} {limit})")
            if verdict == "pass":
                passed += 1
            else:
                failed += 1
        elif line.startswith("FIGURE "):
            match = FIGURE.match(line)
            if not match:
                print(f"{label:10} FAIL  unparsed line: {line}")
                failed += 1
                continue
            name, value, unit = match.groups()
            print(f"{label:10}       {name:28} {value:>9} {unit}")
        elif line.startswith("TIME "):
            print(f"{label:10}       {line}")
    for name in expected(level, checks, judge_insertion):
        if name not in seen:
            print(f"{label:10} FAIL  {name}: not reported")
            failed += 1
    finished = any(line.startswith("SESSION END") for line in lines)
    if not finished or (returncode != 0 and failed == 0):
        errors = [line for line in lines if line.startswith("Error")]
        cause = errors[-1] if errors else " | ".join(line for line in lines[-3:] if line.strip())
        print(f"{label:10} FAIL  session ended with code {returncode} before its end: {cause}")
        failed += 1
    return passed, failed


def hold_list(args, runs, results):
    """Merges the sessions' hold repair lists into one, the worst slack per pin."""
    worst = {}
    for (corner, mode, checks, judge_insertion), (label, log, code) in zip(runs, results):
        lines = log.read_text(errors="replace").splitlines()
        listing = args.out / args.level / f"{label}_hold.txt"
        if not any(line.startswith("SESSION END") for line in lines) or not listing.is_file():
            errors = [line for line in lines if line.startswith("Error")]
            print(f"{label:10} FAIL  session gave no hold list: {errors[-1] if errors else 'see ' + str(log)}")
            return 1
        for line in lines:
            if line.startswith("FIGURE hold_") or line.startswith("  inside a tile"):
                print(f"{label:10} {line}")
        for line in listing.read_text().splitlines():
            pin, slack = line.rsplit(" ", 1)
            worst[pin] = min(float(slack), worst.get(pin, float("inf")))
    with open(args.hold_list, "w") as out:
        for pin in sorted(worst):
            out.write(f"{pin} {worst[pin]}\n")
    print(f"flat_timing hold list: {len(worst)} pins within {args.hold_margin} ps, written to {args.hold_list}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Flat timing and clock figures of dsp_segment across its tiles, or of dsp_tile alone.")
    parser.add_argument("--level", choices=["segment", "tile"], default="segment")
    parser.add_argument("--corners", nargs="+", choices=["ss", "tt", "ff"], default=["ss", "tt", "ff"])
    parser.add_argument("--modes", nargs="+", choices=["func", "shift"], default=["func", "shift"])
    parser.add_argument("--segment-netlist", type=Path, default=SEGMENT_RESULTS / "6_final.v")
    parser.add_argument("--segment-spef", type=Path, default=SEGMENT_RESULTS / "6_final.spef",
                        help="an empty string reads none, which fails")
    parser.add_argument("--tile-netlist", type=Path, default=TILE_RESULTS / "6_final.v")
    parser.add_argument("--tile-spef", type=Path, default=TILE_RESULTS / "6_final.spef",
                        help="an empty string reads none, which fails")
    parser.add_argument("--sram-liberty", type=Path, default=NLDM / "fakeregfile_128x64.lib")
    parser.add_argument("--sdc-folder", type=Path, help="holds dsp_LEVEL_MODE.sdc; default flow/dsp_LEVEL")
    parser.add_argument("--signoff-config", type=Path, help="for the analog ports; default signoff/dsp_LEVEL.toml")
    parser.add_argument("--tiles", type=int, default=8, help="dsp_tile instances in the segment")
    parser.add_argument("--insertion-limit", type=float, help="ps at SS; 600 for the segment, 270 for the tile")
    parser.add_argument("--skew-limit", type=float, help="ps; 100 at both levels")
    parser.add_argument("--offset-limit", type=float,
                        help="ps; segment registers from the tiles' mean register arrival, 30")
    parser.add_argument("--window-limit", type=float, help="ps; 30 for the segment, 20 for the tile")
    parser.add_argument("--clock-driver", default="BUFx24_ASAP7_75t_L",
                        help="cell on the tile's clk pin when the tile is timed alone: the segment's tile tap")
    parser.add_argument("--hold-list", type=Path,
                        help="writes the pins to repair for hold instead of judging; segment level only")
    parser.add_argument("--hold-margin", type=float, default=10.0, help="ps, for --hold-list")
    parser.add_argument("--jobs", type=int, default=4, help="sta sessions at once, one thread each")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "flat_timing")
    args = parser.parse_args()
    for name in ("segment_spef", "tile_spef"):
        if str(getattr(args, name)) in ("", "."):
            setattr(args, name, None)

    args.analog_ports = analog_ports(args.signoff_config or ROOT / "signoff" / f"dsp_{args.level}.toml")
    inputs = [args.tile_netlist, args.sram_liberty] + ([args.segment_netlist] if args.level == "segment" else [])
    absent = [str(path) for path in inputs if not path.is_file()]
    if absent:
        print(f"flat_timing: FAIL, missing input {', '.join(absent)}")
        return 1
    parasitics = args.out / args.level / "parasitics"
    parasitics.mkdir(parents=True, exist_ok=True)
    args.tile_spef = readable_spef(args.tile_spef, parasitics, "tile")
    if args.level == "segment":
        args.segment_spef = readable_spef(args.segment_spef, parasitics, "segment")

    runs = sessions(args)
    if args.hold_list:
        if args.level != "segment":
            print("flat_timing: FAIL, --hold-list is for the segment")
            return 1
        runs = [(corner, mode, ["timing"], False) for corner in args.corners for mode in args.modes]
    if not runs:
        print(f"flat_timing {args.level}: FAIL, no session for corners {' '.join(args.corners)} and modes {' '.join(args.modes)}")
        return 1
    libraries = {corner: liberty(args, corner) for corner in {session[0] for session in runs}}
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda session: run(args, libraries[session[0]], *session), runs))
    if args.hold_list:
        return hold_list(args, runs, results)
    passed = failed = 0
    for (corner, mode, checks, judge_insertion), (label, log, code) in zip(runs, results):
        print(f"{label:10} log {log}")
        session_passed, session_failed = judge(args.level, label, log, code, checks, judge_insertion)
        passed += session_passed
        failed += session_failed
    print(f"flat_timing {args.level}: {passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
