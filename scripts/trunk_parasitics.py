#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import NLDM, ROOT, readable_spef, standard_cells  # noqa: E402

SCRIPT = ROOT / "scripts" / "trunk_parasitics.tcl"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
# The build folder whose routed segment is measured, the checkout's own by default.
RELEASE = Path(os.environ.get("TRUNK_BUILD", ROOT / "build"))

M8_STRIPE = re.compile(r"^add_pdn_stripe\s+-grid\s+segment\s+-layer\s+M8\s+(.*)$", re.M)
SUPPLY_LAYERS = "M1 M2 M3 M4 M5 M6 M7 M8 M9"

FLAT_LINE = re.compile(r"^ss_func\s+(?:PASS|FAIL)?\s*(setup_wns|hold_wns|tile_clock_pins|clk_insertion)\s+(-?[\d.]+)")


def openroad(label, environment, log):
    """Runs one step of the Tcl script under openroad, and stops on a failure."""
    with open(log, "w") as out:
        result = subprocess.run(["openroad", "-no_splash", "-threads", "3", "-exit", str(SCRIPT)],
                                env=dict(os.environ, **environment), stdout=out, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")
    end = {"edit": "EDIT END failures 0", "extract": "EXTRACT END"}[environment["TRUNK_STEP"]]
    if result.returncode or end not in text:
        for line in text.splitlines():
            if line.startswith(("CHECK", "Error", "[ERROR")) and "pass" not in line:
                print(f"{label}: {line}")
        sys.exit(f"trunk_parasitics: FAIL, {label} ended with code {result.returncode}, see {log}")
    for line in text.splitlines():
        if line.startswith(("CHECK", "EDIT ")):
            print(f"{label}: {line}")


def m8_pairs(pdn):
    """Width, spacing, pitch and offset of the segment grid's M8 pairs in the PDN script."""
    found = M8_STRIPE.findall(pdn.read_text())
    if len(found) != 1:
        raise ValueError(f"{pdn} has {len(found)} M8 stripe lines in the segment grid, expected one")
    words = found[0].split()
    options = dict(zip(words[0::2], words[1::2]))
    try:
        values = {key: str(float(options[f"-{key}"])) for key in ("width", "spacing", "pitch", "offset")}
    except (KeyError, ValueError):
        raise ValueError(f"{pdn}: unparsed M8 stripe line '{found[0]}'") from None
    return {"M8_WIDTH": values["width"], "M8_SPACING": values["spacing"], "M8_OFFSET": values["offset"],
            "SOURCE_PITCH": values["pitch"]}


def read_nets(path):
    """Trunk nets in tree order: name, driver, loads and routed length by layer."""
    nets = []
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0] != "NET":
            raise ValueError(f"{path}: unparsed line '{line}'")
        lengths = {words[index]: float(words[index + 1]) for index in range(4, len(words), 2)}
        nets.append({"name": words[1], "driver": words[2], "loads": int(words[3]), "lengths": lengths})
    if not nets:
        raise ValueError(f"{path} lists no trunk net")
    return nets


def spef_figures(path, names):
    """Total, grounded and coupling capacitance (fF) and resistance (ohm) of the named nets."""
    wanted = set(names)
    index = {}
    figures = {}
    scale = None
    current = None
    section = None
    part = None
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*") and current is None and section != "nets" and re.match(r"^\*\d+ ", line):
                number, name = line.split()[:2]
                if name.replace("\\", "") in wanted:
                    index[number] = name.replace("\\", "")
            elif line.startswith("*D_NET"):
                section = "nets"
                token, total = line.split()[1:3]
                name = index.get(token, token.replace("\\", ""))
                if name in wanted:
                    current = {"total": float(total) * scale, "ground": 0.0, "coupling": 0.0, "resistance": 0.0}
                    figures[name] = current
                else:
                    current = None
            elif current is not None:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("*CAP", "*RES", "*CONN"):
                    part = words[0]
                elif words[0] == "*END":
                    current = None
                elif words[0][0].isdigit() and part == "*CAP":
                    if len(words) == 3:
                        current["ground"] += float(words[2]) * scale
                    elif len(words) == 4:
                        current["coupling"] += float(words[3]) * scale
                    else:
                        raise ValueError(f"{path}: unparsed capacitance '{line.strip()}'")
                elif words[0][0].isdigit() and part == "*RES":
                    current["resistance"] += float(words[3])
    if scale is None:
        raise ValueError(f"{path} has no *C_UNIT")
    missing = wanted - set(figures)
    if missing:
        raise ValueError(f"{path} holds no net {', '.join(sorted(missing))}")
    return figures


def timing(args, label, spef, pins, corner):
    """Tile clk pin arrivals and the worst slacks of one SPEF at one corner, on the tile's Liberty views."""
    folder = args.out / "liberty" / corner
    folder.mkdir(parents=True, exist_ok=True)
    libraries = standard_cells(corner, folder) + [args.sram_liberty, args.tile_views / f"dsp_tile_{corner}.lib",
                                                  ROOT / "views" / f"row_driver_{corner}.lib"]
    parasitics = args.out / "parasitics"
    parasitics.mkdir(exist_ok=True)
    environment = {"TRUNK_STEP": "timing",
                   "TRUNK_LIBERTY": " ".join(str(path) for path in libraries),
                   "TRUNK_NETLIST": str(args.netlist),
                   "TRUNK_SPEF": str(readable_spef(spef, parasitics, label)),
                   "TRUNK_SDC": str(args.sdc),
                   "TRUNK_PINS": " ".join(pins)}
    log = args.out / f"{label}_{corner}_timing.log"
    with open(log, "w") as out:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)],
                                env=dict(os.environ, **environment), stdout=out, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")
    if result.returncode or "TIMING END" not in text:
        errors = [line for line in text.splitlines() if line.startswith("Error")]
        sys.exit(f"trunk_parasitics: FAIL, timing of {label} at {corner}: {errors[-1] if errors else 'see ' + str(log)}")
    arrivals = {}
    figures = {}
    for line in text.splitlines():
        words = line.split()
        if line.startswith("ARRIVAL "):
            arrivals[words[1]] = float(words[2])
        elif line.startswith("FIGURE "):
            figures[words[1]] = float(words[2])
    if set(arrivals) != set(pins) or set(figures) != {"spef_warnings", "setup_wns", "hold_wns"}:
        sys.exit(f"trunk_parasitics: FAIL, timing of {label} at {corner} reported {len(arrivals)} of {len(pins)} pins, see {log}")
    if figures["spef_warnings"] > 0:
        sys.exit(f"trunk_parasitics: FAIL, reading {spef} gave {figures['spef_warnings']:.0f} warnings, see {log}")
    return arrivals, figures


def flat(args, label, spef):
    """The project's flat timing of the segment at SS in functional mode, on one SPEF."""
    folder = args.out / f"flat_{label}"
    command = [sys.executable, str(ROOT / "scripts" / "flat_timing.py"), "--corners", "ss", "--modes", "func",
               "--segment-netlist", str(args.netlist), "--segment-spef", str(spef),
               "--tile-netlist", str(args.tile_results / "6_final.v"), "--tile-spef", str(args.tile_results / "6_final.spef"),
               "--jobs", "1", "--out", str(folder)]
    result = subprocess.run(command, capture_output=True, text=True)
    (args.out / f"flat_{label}.txt").write_text(result.stdout + result.stderr)
    figures = {}
    for line in result.stdout.splitlines():
        match = FLAT_LINE.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    if set(figures) != {"setup_wns", "hold_wns", "tile_clock_pins", "clk_insertion"}:
        sys.exit(f"trunk_parasitics: FAIL, flat timing of {label} gave {sorted(figures)}, see {args.out / f'flat_{label}.txt'}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Parasitics and clock arrivals of the segment's clock trunk at two M8 supply pitches.")
    results = RELEASE / "dsp_segment" / "results" / "asap7" / "dsp_segment" / "base"
    parser.add_argument("--odb", type=Path, default=results / "6_final.odb", help="routed segment with M8 pairs at 5.12 um")
    parser.add_argument("--netlist", type=Path, default=results / "6_final.v")
    parser.add_argument("--reference-spef", type=Path, nargs="*",
                        default=[results / "6_final.spef", RELEASE / "signoff" / "dsp_segment" / "parasitics" / "SS.spef"],
                        help="SPEFs of the same database to compare, for example the flow's and sign-off's")
    parser.add_argument("--tile-views", type=Path, default=RELEASE / "dsp_tile" / "views")
    parser.add_argument("--tile-results", type=Path, default=RELEASE / "dsp_tile" / "results" / "asap7" / "dsp_tile" / "base",
                        help="tile netlist and SPEF for --flat")
    parser.add_argument("--sram-liberty", type=Path, default=NLDM / "fakeregfile_128x64.lib")
    parser.add_argument("--sdc", type=Path, default=ROOT / "flow" / "dsp_segment" / "dsp_segment_func.sdc")
    parser.add_argument("--pdn", type=Path, default=ROOT / "flow" / "dsp_segment" / "pdn.tcl",
                        help="PDN script that drew the database's M8 pairs")
    parser.add_argument("--pitch", default="10.24", help="um, M8 pair pitch of the thinned copy")
    parser.add_argument("--gap", type=float, nargs="*", default=[],
                        help="um, x ranges (low high ...) where a trial copy cuts the M8 stripes")
    parser.add_argument("--gap-every-pair", action="store_true",
                        help="cut every M8 pair in the gaps, not only those off the --pitch grid")
    parser.add_argument("--corners", nargs="+", choices=["ss", "tt", "ff"], default=["ss"])
    parser.add_argument("--flat", action="store_true", help="also run the project's flat timing at SS on each timed SPEF")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    # Flat timing runs in the checkout, so every path is made absolute.
    for name in ("odb", "netlist", "tile_views", "tile_results", "sram_liberty", "sdc", "pdn", "out"):
        setattr(args, name, getattr(args, name).resolve())
    args.reference_spef = [path.resolve() for path in args.reference_spef]
    args.out.mkdir(parents=True, exist_ok=True)
    for path in [args.odb, args.netlist, args.sdc, args.sram_liberty, args.pdn, *args.reference_spef]:
        if not path.is_file():
            sys.exit(f"trunk_parasitics: FAIL, missing input {path}")

    # COPIES
    m8 = m8_pairs(args.pdn)
    source_label = "pitch_" + m8["SOURCE_PITCH"].replace(".", "p")
    pitch_label = "pitch_" + args.pitch.replace(".", "p")
    edits = {pitch_label: {"TRUNK_EDIT": "pitch", "TRUNK_PITCH": args.pitch, **{f"TRUNK_{key}": value for key, value in m8.items()}},
             "no_m8": {"TRUNK_EDIT": "strip", "TRUNK_LAYERS": "M8"},
             "no_supply": {"TRUNK_EDIT": "strip", "TRUNK_LAYERS": SUPPLY_LAYERS}}
    if args.gap:
        if len(args.gap) % 2:
            sys.exit("trunk_parasitics: FAIL, --gap takes pairs of x values")
        edits["gap"] = {"TRUNK_EDIT": "gap", "TRUNK_GAPS": " ".join(str(value) for value in args.gap),
                        **{f"TRUNK_{key}": value for key, value in m8.items()}}
        if not args.gap_every_pair:
            edits["gap"]["TRUNK_PITCH"] = args.pitch
    databases = {source_label: args.odb}
    for label, edit in edits.items():
        target = args.out / f"{label}.odb"
        openroad(label, {"TRUNK_STEP": "edit", "TRUNK_ODB": str(args.odb), "TRUNK_OUT_ODB": str(target), **edit},
                 args.out / f"{label}_edit.log")
        databases[label] = target

    # EXTRACTION
    spefs = {}
    for label, database in databases.items():
        spefs[label] = args.out / f"{label}.spef"
        openroad(label, {"TRUNK_STEP": "extract", "TRUNK_ODB": str(database), "TRUNK_SPEF": str(spefs[label]),
                         "TRUNK_NETS": str(args.out / f"{label}_nets.txt"),
                         "TRUNK_UNITS_LIBERTY": str(NLDM / "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"),
                         "TRUNK_SET_RC": str(PLATFORM / "setRC.tcl"), "TRUNK_RULES": str(PLATFORM / "rcx_patterns.rules")},
                 args.out / f"{label}_extract.log")
    nets = read_nets(args.out / f"{source_label}_nets.txt")
    names = [net["name"] for net in nets]
    for label in databases:
        if [net["name"] for net in read_nets(args.out / f"{label}_nets.txt")] != names:
            sys.exit(f"trunk_parasitics: FAIL, {label} has other trunk nets than the input")
    for index, path in enumerate(args.reference_spef):
        spefs[f"reference_{index}"] = path
    capacitance = {label: spef_figures(path, names) for label, path in spefs.items()}

    # NET TABLE
    lines = ["net driver loads length_um layers " + " ".join(f"C_{label}" for label in spefs)
             + " " + " ".join(f"{kind}_{label}" for kind in ("Cc", "Csupply", "Cm8") for label in (source_label, pitch_label))
             + f" R_{source_label}"]
    for net in nets:
        name = net["name"]
        layers = ",".join(f"{layer}:{length:.1f}" for layer, length in sorted(net["lengths"].items()) if length >= 0.5)
        row = [name, net["driver"], str(net["loads"]), f"{sum(net['lengths'].values()):.1f}", layers or "-"]
        row += [f"{capacitance[label][name]['total']:.2f}" for label in spefs]
        row += [f"{capacitance[label][name]['coupling']:.2f}" for label in (source_label, pitch_label)]
        row += [f"{capacitance[label][name]['total'] - capacitance['no_supply'][name]['total']:.2f}" for label in (source_label, pitch_label)]
        row += [f"{capacitance[label][name]['total'] - capacitance['no_m8'][name]['total']:.2f}" for label in (source_label, pitch_label)]
        row.append(f"{capacitance[source_label][name]['resistance']:.1f}")
        lines.append(" ".join(row))
    totals = ["total", "-", "-", f"{sum(sum(net['lengths'].values()) for net in nets):.1f}", "-"]
    totals += [f"{sum(capacitance[label][name]['total'] for name in names):.2f}" for label in spefs]
    lines.append(" ".join(totals))
    lines.append("spefs " + " ".join(f"{label}={path}" for label, path in spefs.items()))
    (args.out / "nets.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # TIMING
    tiles = [f"u_tile[{row}]/clk" for row in range(8)]
    taps = [f"clock_tile_tap_{row}/A" for row in range(8)]
    timed = [source_label, pitch_label, "no_m8"] + (["gap"] if args.gap else []) + ["reference_0"]
    summary = []
    for corner in args.corners:
        for label in timed:
            arrivals, figures = timing(args, label, spefs[label], tiles + taps, corner)
            pins = [arrivals[pin] for pin in tiles]
            tap_inputs = [arrivals[pin] for pin in taps]
            summary.append(f"{corner} {label} tile_pins " + " ".join(f"{value:.1f}" for value in pins)
                           + f" latest {max(pins):.1f} mean {sum(pins) / len(pins):.1f}"
                           + f" tap_inputs_latest {max(tap_inputs):.1f} setup_wns {figures['setup_wns']:.1f} hold_wns {figures['hold_wns']:.1f}")
            print(summary[-1])
    if args.flat:
        for label in [source_label, pitch_label] + (["gap"] if args.gap else []):
            figures = flat(args, label, spefs[label])
            summary.append(f"ss_flat {label} " + " ".join(f"{key} {value:.1f}" for key, value in sorted(figures.items())))
            print(summary[-1])
    (args.out / "timing.txt").write_text("\n".join(summary) + "\n")
    print(f"trunk_parasitics: pass, figures in {args.out / 'nets.txt'} and {args.out / 'timing.txt'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ValueError as error:
        sys.exit(f"trunk_parasitics: FAIL, {error}")
