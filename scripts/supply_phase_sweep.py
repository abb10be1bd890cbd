#!/usr/bin/env python3
"""Static supply drop of dsp_segment at every phase of the package bump array."""
import argparse
import csv
import json
import math
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "supply_phase_sweep.tcl"
SOURCES_SCRIPT = ROOT / "flow" / "dsp_segment" / "power_sources.tcl"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
NLDM = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"

# BUMP ARRAY
# These must match flow/dsp_segment/power_sources.tcl, which is run at the worst phases as a cross-check.
BUMP_PITCH = 50.0
PAD_SIZE = 16.0
FEED_STEP = 2.0
VDD_OFFSET = 25.0

# SAMPLING
COARSE_X = 16
COARSE_Y = (0.0, 25.0)
REFINED_CONFIGS = 2
FIRST_Y_STEP = 12.5
CONVERGED_PCT = 0.05
# Feed points lie 2 um apart along a strap, which puts a ripple of that period into the drop over y. Convergence is
# only accepted once the step is below it.
CONVERGED_Y_STEP = 1.0
SMALLEST_Y_STEP = 0.2
ANALYSIS_SECONDS = 180

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
REPORT_DROP = re.compile(r"^Percentage drop\s*:\s*([-\d.eE+]+)\s*%", re.M)
REPORT_WORST = re.compile(r"^Worstcase voltage\s*:\s*([-\d.eE+]+)\s*V", re.M)


class SweepError(Exception):
    pass


def fail(message):
    raise SweepError(message)


def existing(path, what):
    path = Path(path)
    if not path.is_file():
        fail(f"{what} {path} does not exist")
    return path


def openroad(stage, environment, log, timeout):
    """Starts one stage of the Tcl script on a single thread."""
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(SCRIPT)]
    with open(log, "w") as out:
        try:
            process = subprocess.Popen(command, env=dict(os.environ, SWEEP_STAGE=stage, **environment),
                                       stdout=out, stderr=subprocess.STDOUT)
        except FileNotFoundError:
            fail("openroad is not on the PATH")
    return process, log, timeout


def finish(process, log, timeout, started):
    try:
        code = process.wait(timeout=max(1.0, timeout - (time.monotonic() - started)))
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        fail(f"{log} timed out after {timeout} s")
    text = Path(log).read_text(errors="replace")
    if code != 0:
        fail(f"openroad exited with {code}, see {log}")
    if re.search(r"^\[ERROR", text, re.M) or re.search(r"^Error:", text, re.M):
        fail(f"openroad reported an error, see {log}")
    return text


def run_one(stage, environment, log, timeout):
    started = time.monotonic()
    process, log, timeout = openroad(stage, environment, log, timeout)
    return finish(process, log, timeout, started)


# INPUTS
def signoff_table(script):
    """Reads the layer resistances and the supply that sign-off's ir item used, from its generated script."""
    text = existing(script, "sign-off's ir script").read_text(errors="replace")
    ohms = re.search(r"^set ::so::ohms \[list (.*)\]$", text, re.M)
    volts = re.search(r'^set ::so::volts "([\d.]+)"$', text, re.M)
    if not ohms or not volts:
        fail(f"{script} has no ::so::ohms or ::so::volts line")
    words = re.findall(r'"([^"]*)"', ohms.group(1))
    if len(words) % 2 or not words:
        fail(f"{script}: unparsed layer table")
    table = dict(zip(words[0::2], map(float, words[1::2])))
    for layer in ("M7", "M8", "M9", "V7", "V8"):
        if layer not in table:
            fail(f"{script}: layer table has no {layer}")
    return table, float(volts.group(1))


def macro_extras(limits, tile_report):
    """Power added to each macro instance: the limits' macro_mw, and the tile's own sign-off power."""
    with open(existing(limits, "limits file"), "rb") as file:
        extras = {name: mw / 1e3 for name, mw in tomllib.load(file).get("power", {}).get("macro_mw", {}).items()}
    report = json.loads(existing(tile_report, "tile sign-off report").read_text())
    tile_mw = report.get("figures", {}).get("power_mw")
    if not isinstance(tile_mw, (int, float)) or tile_mw <= 0:
        fail(f"{tile_report} has no power_mw figure")
    extras.setdefault("dsp_tile", tile_mw / 1e3)
    return extras


def read_power(raw, extras, out):
    rows = []
    with open(existing(raw, "instance power table")) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "master", "total_w"]:
            fail(f"{raw}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, master, watts = fields[0], fields[1], float(fields[2])
            except (IndexError, ValueError):
                fail(f"{raw}:{number}: unparsed line")
            if len(fields) != 3:
                fail(f"{raw}:{number}: unparsed line")
            rows.append((name, master, watts + extras.get(master, 0.0)))
    masters = {master for _, master, _ in rows}
    for master in extras:
        if master in ("dsp_tile", "fakeregfile_128x64") and master not in masters:
            fail(f"{raw} has no instance of {master}")
    table = out / "power.tsv"
    with open(table, "w") as file:
        file.write("instance\tmaster\ttotal_w\n")
        for name, master, watts in rows:
            file.write(f"{name}\t{master}\t{watts!r}\n")
    by_master = {}
    for _, master, watts in rows:
        if master in ("dsp_tile", "fakeregfile_128x64", "row_driver"):
            by_master[master] = by_master.get(master, 0.0) + watts
    return table, sum(watts for _, _, watts in rows), by_master


def read_straps(path):
    straps = {"VDD": [], "VSS": []}
    die = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "die" and len(fields) == 3:
                    die = (float(fields[1]), float(fields[2]))
                elif fields[0] in straps and len(fields) == 5:
                    straps[fields[0]].append(tuple(map(float, fields[1:])))
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: unparsed line")
    if die is None or not straps["VDD"] or not straps["VSS"]:
        fail(f"{path} lacks the die or the M9 straps of a rail")
    return die, straps


# FEED POINTS
def first_bump(origin, pitch, pad):
    place = math.fmod(origin, pitch)
    if place < 0:
        place += pitch
    if place - pitch + pad / 2 > 0:
        place -= pitch
    return place


def bump_columns(origin, width):
    x = first_bump(origin, BUMP_PITCH, PAD_SIZE)
    while x - PAD_SIZE / 2 < width:
        yield x
        x += BUMP_PITCH


def rail_origin(net, phase):
    x, y = phase
    return (x + VDD_OFFSET, y + VDD_OFFSET) if net == "VDD" else (x, y)


def feed_points(net, phase, die, straps):
    """The feed points of power_sources.tcl, as (x, y, strap width) in um."""
    width, height = die
    x0, y0 = rail_origin(net, phase)
    points = []
    for x in bump_columns(x0, width):
        y = first_bump(y0, BUMP_PITCH, PAD_SIZE)
        while y - PAD_SIZE / 2 < height:
            for sx0, sy0, sx1, sy1 in straps[net]:
                centre = (sx0 + sx1) / 2
                if abs(centre - x) > PAD_SIZE / 2:
                    continue
                seen = set()
                offset = -PAD_SIZE / 2
                while offset <= PAD_SIZE / 2:
                    along = "%.3f" % max(sy0, min(sy1, y + offset))
                    if abs(float(along) - y) <= PAD_SIZE / 2 and along not in seen:
                        seen.add(along)
                        points.append(("%.3f" % centre, along, sx1 - sx0))
                    offset += FEED_STEP
            y += BUMP_PITCH
    return tuple(points)


def fed_straps(net, phase_x, die, straps):
    """The straps that bumps feed, which is all that the phase in x changes."""
    x0, _ = rail_origin(net, (phase_x, 0.0))
    fed = set()
    for x in bump_columns(x0, die[0]):
        for index, (sx0, _, sx1, _) in enumerate(straps[net]):
            if abs((sx0 + sx1) / 2 - x) <= PAD_SIZE / 2:
                fed.add(index)
    return frozenset(fed)


def x_intervals(die, straps):
    """Splits [0, 50) into intervals over which neither rail's set of fed straps changes."""
    step = 0.01
    intervals = []
    start = 0.0
    previous = None
    for index in range(int(round(BUMP_PITCH / step))):
        x = (index + 0.5) * step
        key = (fed_straps("VDD", x, die, straps), fed_straps("VSS", x, die, straps))
        if key != previous:
            if previous is not None:
                intervals.append((start, index * step, previous))
            start, previous = index * step, key
    intervals.append((start, BUMP_PITCH, previous))
    return intervals


# ANALYSIS
class Sweep:
    def __init__(self, args, die, straps, power, ohms, volts):
        self.args, self.die, self.straps = args, die, straps
        self.power, self.ohms, self.volts = power, ohms, volts
        self.work = args.out / "work"
        self.work.mkdir(parents=True, exist_ok=True)
        self.cache = {}
        self.samples = {}
        self.analyses = 0
        self.serial = 0

    def key(self, net, phase):
        return net, feed_points(net, phase, self.die, self.straps)

    def evaluate(self, requests):
        """Fills self.samples for each (net, phase), analysing each distinct set of feed points once."""
        pending = {}
        for net, phase in requests:
            key = self.key(net, phase)
            if not key[1]:
                fail(f"{net} has no feed point at phase {phase}")
            if key not in self.cache and key not in pending:
                self.serial += 1
                pending[key] = f"{net}_{self.serial:04d}"
        if pending:
            self.run(pending)
        for net, phase in requests:
            self.samples[(net, phase)] = self.cache[self.key(net, phase)]

    def run(self, pending):
        jobs = list(pending.items())
        chunks = [jobs[index::self.args.jobs] for index in range(self.args.jobs)]
        running = []
        started = time.monotonic()
        for number, chunk in enumerate(chunk for chunk in chunks if chunk):
            listing = self.work / f"jobs_{number}.txt"
            with open(listing, "w") as file:
                for (net, points), tag in chunk:
                    boxes = self.work / f"{tag}.boxes"
                    with open(boxes, "w") as out:
                        for x, y, width in points:
                            x, y, half = float(x), float(y), width / 2
                            out.write(f"M9 {x - half:.4f} {y - half:.4f} {x + half:.4f} {y + half:.4f}\n")
                    file.write(f"{tag} {net} {boxes}\n")
            environment = {"SWEEP_ODB": str(self.args.odb), "SWEEP_OUT": str(self.work),
                           "SWEEP_POWER": str(self.power), "SWEEP_VOLTS": repr(self.volts),
                           "SWEEP_OHMS": " ".join(f"{layer} {value!r}" for layer, value in self.ohms.items()),
                           "SWEEP_JOBS": str(listing)}
            log = self.work / f"ir_{self.serial:04d}_{number}.log"
            running.append((openroad("ir", environment, log, 30 + ANALYSIS_SECONDS * len(chunk)), chunk))
        for (process, log, timeout), chunk in running:
            text = finish(process, log, timeout, started)
            if not re.search(r"^SWEEP POWER SET [1-9]", text, re.M):
                fail(f"{log}: the instance power was not set")
            for (net, points), tag in chunk:
                self.cache[(net, points)] = self.parse(net, tag, text, log)
                self.analyses += 1

    def parse(self, net, tag, text, log):
        block = re.search(rf"^SWEEP BEGIN {tag}$(.*?)^SWEEP END {tag}$", text, re.M | re.S)
        if not block:
            fail(f"{log}: the analysis {tag} did not finish")
        drop = REPORT_DROP.search(block.group(1))
        worst = REPORT_WORST.search(block.group(1))
        if not drop or not worst:
            fail(f"{log}: no IR report for {tag}")
        voltages = self.work / f"{tag}.voltage.csv"
        if not voltages.is_file():
            fail(f"{voltages} was not written")
        extreme = None
        with open(voltages, newline="") as file:
            reader = csv.reader(file)
            if next(reader, None) != VOLTAGE_HEADER:
                fail(f"{voltages}: unexpected header")
            for number, row in enumerate(reader, 2):
                try:
                    if len(row) != 6:
                        raise ValueError
                    volts = float(row[5])
                except ValueError:
                    fail(f"{voltages}:{number}: unparsed line")
                drop_v = self.volts - volts if net == "VDD" else volts
                if extreme is None or drop_v > extreme[0]:
                    extreme = (drop_v, row)
        if extreme is None:
            fail(f"{voltages} holds no node")
        drop_pct = 100 * extreme[0] / self.volts
        # The report rounds to two decimals.
        if abs(drop_pct - float(drop.group(1))) > 0.011:
            fail(f"{tag}: the node table gives {drop_pct:.3f}% and the report {drop.group(1)}%")
        if self.args.keep:
            voltages.rename(self.work / f"{tag}.{net}.voltage.csv")
        else:
            voltages.unlink()
        row = extreme[1]
        node = f"{row[0].replace(chr(92), '')}/{row[1]} {row[2]} ({float(row[3]):.3f}, {float(row[4]):.3f})"
        return {"tag": tag, "drop_pct": drop_pct, "drop_mv": 1e3 * extreme[0], "node": node}


# SEARCH
def wrap(y):
    return round(y % BUMP_PITCH, 4)


def refine(sweep, targets, notes):
    """Halves the y step around the worst y of each (net, x interval) until its neighbours are within
    CONVERGED_PCT. The targets advance together, so that every round fills the jobs."""
    def drop(net, x, y):
        return sweep.samples[(net, (x, y))]["drop_pct"]

    sweep.evaluate([(net, (x, wrap(y))) for net, x, _ in targets for y in COARSE_Y + (FIRST_Y_STEP, 3 * FIRST_Y_STEP)])
    active = {(net, x): (label, FIRST_Y_STEP) for net, x, label in targets}
    while active:
        rounds = {}
        for (net, x), (label, step) in active.items():
            sampled = [y for rail, (px, y) in sweep.samples if rail == net and px == x]
            worst = max(sampled, key=lambda y: drop(net, x, y))
            rounds[(net, x)] = (worst, wrap(worst - step), wrap(worst + step))
        sweep.evaluate([(net, (x, y)) for (net, x), ys in rounds.items() for y in ys[1:]])
        for (net, x), (worst, below, above) in rounds.items():
            label, step = active[(net, x)]
            gap = max(abs(drop(net, x, worst) - drop(net, x, y)) for y in (below, above))
            better = max(drop(net, x, below), drop(net, x, above)) > drop(net, x, worst)
            if not better and gap < CONVERGED_PCT and step <= CONVERGED_Y_STEP:
                notes.append(f"{net} {label}: worst y {worst:g} um, neighbours at +-{step:g} um within {gap:.3f} pp")
                del active[(net, x)]
            elif step / 2 < SMALLEST_Y_STEP:
                notes.append(f"{net} {label}: stopped at a y step of {step:g} um, neighbours {gap:.3f} pp apart")
                del active[(net, x)]
            else:
                active[(net, x)] = (label, step / 2)
        print(f"refining: {len(active)} open, {sweep.analyses} analyses", flush=True)


def circular(a, b):
    return min(abs(a - b), BUMP_PITCH - abs(a - b))


def search(sweep, intervals):
    notes = []
    columns = [(round((low + high) / 2, 3), low, high) for low, high, _ in intervals]
    coarse = columns
    if len(columns) > COARSE_X:
        picks = {min(columns, key=lambda column: circular(column[0], (index + 0.5) * BUMP_PITCH / COARSE_X))
                 for index in range(COARSE_X)}
        coarse = sorted(picks)
    sweep.evaluate([(net, (x, y)) for x, _, _ in coarse for y in COARSE_Y for net in ("VDD", "VSS")])
    print(f"coarse: {len(coarse)} of {len(columns)} x intervals by {len(COARSE_Y)} y, {sweep.analyses} analyses",
          flush=True)

    def worst_of(net, x):
        return max(sample["drop_pct"] for (rail, (px, _)), sample in sweep.samples.items() if rail == net and px == x)

    def ranked(net, candidates):
        # Intervals with the same fed straps give the same drop, so only distinct ones are kept.
        order, seen = [], set()
        for column in sorted(candidates, key=lambda column: -worst_of(net, column[0])):
            config = fed_straps(net, column[0], sweep.die, sweep.straps)
            if config not in seen:
                seen.add(config)
                order.append(column)
        return order

    # X NEIGHBOURS
    # Each of the worst coarse intervals is joined by every interval up to halfway to the next coarse one, at the
    # coarse y that was worst there.
    reach = BUMP_PITCH / len(coarse) / 2
    requests = []
    for net in ("VDD", "VSS"):
        for x, _, _ in ranked(net, coarse)[:REFINED_CONFIGS]:
            worst_y = max(COARSE_Y, key=lambda y: sweep.samples[(net, (x, y))]["drop_pct"])
            requests += [(net, (other, worst_y)) for other, _, _ in columns if circular(other, x) <= reach]
    sweep.evaluate(requests)
    print(f"x neighbours: {sweep.analyses} analyses", flush=True)

    targets = []
    for net in ("VDD", "VSS"):
        sampled = [column for column in columns if any((net, (column[0], y)) in sweep.samples for y in COARSE_Y)]
        targets += [(net, x, f"x {low:.2f} to {high:.2f} um") for x, low, high in ranked(net, sampled)[:REFINED_CONFIGS]]
    refine(sweep, targets, notes)
    return columns, coarse, notes


def check_sources(args, worst, straps, die):
    """Runs power_sources.tcl at the worst phases and compares its points with the sweep's."""
    out = args.out / "sources.toml"
    environment = {"SOURCES_ODB": str(args.odb), "SOURCES_OUT": str(out),
                   "SUPPLY_PHASE_VDD": "%g %g" % worst["VDD"], "SUPPLY_PHASE_VSS": "%g %g" % worst["VSS"]}
    log = args.out / "work" / "sources.log"
    with open(log, "w") as file:
        result = subprocess.run(["openroad", "-no_splash", "-exit", str(SOURCES_SCRIPT)],
                                env=dict(os.environ, **environment), stdout=file, stderr=subprocess.STDOUT,
                                timeout=300)
    if result.returncode != 0 or not out.is_file():
        fail(f"power_sources.tcl failed, see {log}")
    text = out.read_text()
    for net in ("VDD", "VSS"):
        line = re.search(rf"^sources\.{net} = (\[.*\])$", text, re.M)
        if not line:
            fail(f"{out} has no sources.{net}")
        theirs = sorted((x, y) for _, x, y in json.loads(line.group(1)))
        ours = sorted((float(x), float(y)) for x, y, _ in feed_points(net, worst[net], die, straps))
        if theirs != ours:
            fail(f"power_sources.tcl and the sweep place different {net} feed points at {worst[net]}")
    return out


def committed_phases():
    """The default phases that power_sources.tcl gives sign-off's sources."""
    text = SOURCES_SCRIPT.read_text()
    match = re.search(r"^set phase \{VDD \{(\S+) (\S+)\} VSS \{(\S+) (\S+)\}\}$", text, re.M)
    if not match:
        fail(f"{SOURCES_SCRIPT} has no line 'set phase {{VDD {{x y}} VSS {{x y}}}}'")
    values = [float(value) for value in match.groups()]
    return {"VDD": (values[0], values[1]), "VSS": (values[2], values[3])}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=Path, required=True, help="routed segment database")
    parser.add_argument("--out", type=Path, required=True, help="folder for the table and the summary")
    parser.add_argument("--jobs", type=int, default=4, help="single-thread analyses side by side")
    parser.add_argument("--signoff", type=Path, default=ROOT / "build" / "signoff" / "dsp_segment",
                        help="sign-off's folder for the segment (activity, and the ir item's layer table)")
    parser.add_argument("--tile-report", type=Path, default=ROOT / "build" / "signoff" / "dsp_tile" / "report.json",
                        help="the tile's sign-off report, for its power")
    parser.add_argument("--tile-views", type=Path, default=ROOT / "build" / "dsp_tile" / "views")
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff" / "dsp_segment.limits.toml")
    parser.add_argument("--spef", type=Path, help="default: 6_final.spef beside the database")
    parser.add_argument("--sdc", type=Path, help="default: 6_final.sdc beside the database")
    parser.add_argument("--power", type=Path, help="an instance power table of an earlier run, to reuse")
    parser.add_argument("--keep", action="store_true", help="keep every node voltage table")
    parser.add_argument("--check-committed", action="store_true",
                        help="fail unless power_sources.tcl's default phases read within the tolerance of the worst")
    args = parser.parse_args()
    if args.jobs < 1:
        parser.error("--jobs must be at least 1")
    started = time.monotonic()
    try:
        summary = sweep_all(args)
    except (SweepError, subprocess.TimeoutExpired, OSError) as error:
        print(f"supply_phase_sweep: FAIL: {error}", file=sys.stderr)
        return 1
    print(summary)
    print(f"runtime {time.monotonic() - started:.0f} s")
    return 0


def sweep_all(args):
    args.odb = existing(args.odb, "database").resolve()
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    work = args.out / "work"
    work.mkdir(exist_ok=True)
    started = time.monotonic()
    ohms, volts = signoff_table(args.signoff / "ir" / "VDD.tcl")
    extras = macro_extras(args.limits, args.tile_report)

    run_one("straps", {"SWEEP_ODB": str(args.odb), "SWEEP_OUT": str(work)}, work / "straps.log", 300)
    die, straps = read_straps(existing(work / "straps.tsv", "strap table"))

    if args.power:
        raw = existing(args.power, "instance power table")
    else:
        spef = existing(args.spef or args.odb.parent / "6_final.spef", "parasitics")
        sdc = existing(args.sdc or args.odb.parent / "6_final.sdc", "constraints")
        activity = existing(args.signoff / "activity" / "activity.tcl", "sign-off's activity")
        libs = sorted(NLDM.glob("asap7sc7p5t_*_[RLS]*VT_TT_nldm_*.lib*"))
        libs = [lib for lib in libs if re.search(r"_(RVT|LVT|SLVT)_TT_", lib.name)]
        libs += [existing(NLDM / "fakeregfile_128x64.lib", "SRAM Liberty"),
                 existing(ROOT / "views" / "row_driver_tt.lib", "row driver Liberty"),
                 existing(args.tile_views / "dsp_tile_tt.lib", "tile Liberty")]
        text = run_one("power", {"SWEEP_ODB": str(args.odb), "SWEEP_OUT": str(work), "SWEEP_SPEF": str(spef),
                                 "SWEEP_SDC": str(sdc), "SWEEP_ACTIVITY": str(activity),
                                 "SWEEP_LIBS": " ".join(map(str, libs))}, work / "power.log", 1800)
        if not re.search(r"^SWEEP POWER END annotated [1-9]", text, re.M):
            fail(f"{work / 'power.log'}: the power analysis did not finish")
        raw = work / "power_raw.tsv"
    power, total_w, by_master = read_power(raw, extras, work)
    power_seconds = time.monotonic() - started
    print(f"power {1e3 * total_w:.2f} mW in {power_seconds:.0f} s", flush=True)

    sweep = Sweep(args, die, straps, power, ohms, volts)
    intervals = x_intervals(die, straps)
    columns, coarse, notes = search(sweep, intervals)

    # TABLE
    phases = sorted({phase for _, phase in sweep.samples})
    table = args.out / "phase_sweep.csv"
    with open(table, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["phase_x_um", "phase_y_um", "vdd_drop_pct", "vss_drop_pct", "vdd_worst", "vss_worst"])
        for phase in phases:
            cells = []
            for net in ("VDD", "VSS"):
                sample = sweep.samples.get((net, phase))
                cells.append(("%.4f" % sample["drop_pct"], sample["node"]) if sample else ("", ""))
            writer.writerow(["%g" % phase[0], "%g" % phase[1], cells[0][0], cells[1][0], cells[0][1], cells[1][1]])

    worst = {}
    lines = [f"# Supply phase sweep of {args.odb}",
             "",
             f"Written by scripts/supply_phase_sweep.py. Static drop by OpenROAD analyze_power_grid, one net at a time,",
             f"with sign-off's layer table (from {args.signoff / 'ir' / 'VDD.tcl'}) and {volts} V.",
             "",
             f"Instance power {1e3 * total_w:.2f} mW at TT: " + ", ".join(
                 f"{master} {1e3 * watts:.2f} mW" for master, watts in sorted(by_master.items())) + ".",
             f"Macro additions: " + ", ".join(f"{name} {1e3 * watts:.3f} mW" for name, watts in sorted(extras.items())),
             "",
             "| rail | worst phase x (um) | worst phase y (um) | drop (%) | drop (mV) | worst node |",
             "|---|---|---|---|---|---|"]
    for net in ("VDD", "VSS"):
        (phase, sample) = max(((phase, sample) for (rail, phase), sample in sweep.samples.items() if rail == net),
                              key=lambda item: (item[1]["drop_pct"], -item[0][0], -item[0][1]))
        worst[net] = phase
        lines.append(f"| {net} | {phase[0]:g} | {phase[1]:g} | {sample['drop_pct']:.3f} | {sample['drop_mv']:.2f} "
                     f"| {sample['node']} |")
    lines += ["", "The phase is the place of a VSS bump from the die's south-west corner; VDD bumps sit at (+25, +25).",
              "In x the drop only changes where a strap centre crosses a pad edge, which splits [0, 50) um into",
              f"{len(columns)} intervals, each sampled at its middle. {len(coarse)} of them were sampled at y " +
              ", ".join(f"{y:g}" for y in COARSE_Y) + " um, then every interval near the",
              f"{REFINED_CONFIGS} worst of each rail, and y was refined by halving around the worst y of the",
              f"{REFINED_CONFIGS} worst distinct intervals of each rail until, at a step of {CONVERGED_Y_STEP:g} um or less, both",
              f"neighbours of the worst are within {CONVERGED_PCT:g} pp (or the step reaches {SMALLEST_Y_STEP:g} um).",
              "A rail left blank in the table was not analysed at that phase.", ""]
    lines += [f"- {note}" for note in notes]
    sources = check_sources(args, worst, straps, die)
    lines += ["", f"power_sources.tcl at the worst phases gives the sweep's feed points ({sources}).",
              f"{sweep.analyses} analyses on {args.jobs} jobs, {len(phases)} phases in {table.name}; "
              f"instance power took {power_seconds:.0f} s."]
    if args.check_committed:
        committed = committed_phases()
        sweep.evaluate([(net, committed[net]) for net in ("VDD", "VSS")])
        lines += ["", "| rail | committed phase (um) | drop there (%) | worst found (%) | difference (pp) |",
                  "|---|---|---|---|---|"]
        short = []
        for net in ("VDD", "VSS"):
            there = sweep.samples[(net, committed[net])]["drop_pct"]
            found = sweep.samples[(net, worst[net])]["drop_pct"]
            lines.append(f"| {net} | {committed[net][0]:g}, {committed[net][1]:g} | {there:.3f} | {found:.3f} "
                         f"| {found - there:+.3f} |")
            if found - there > CONVERGED_PCT:
                short.append(f"{net} reads {found:.3f}% at {worst[net]} against {there:.3f}% at the committed "
                             f"phase {committed[net]}")
        summary = "\n".join(lines)
        (args.out / "summary.md").write_text(summary + "\n")
        if short:
            fail("sign-off's sources are not the worst phase: " + "; ".join(short))
    summary = "\n".join(lines)
    (args.out / "summary.md").write_text(summary + "\n")
    (args.out / "worst_phase.txt").write_text(
        "".join(f"SUPPLY_PHASE_{net}={worst[net][0]:g} {worst[net][1]:g}\n" for net in ("VDD", "VSS")))
    return summary


if __name__ == "__main__":
    sys.exit(main())
