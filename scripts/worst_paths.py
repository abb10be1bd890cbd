#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import FLOW_HOME, NLDM, ROOT, standard_cells  # noqa: E402

SCRIPT = ROOT / "scripts" / "worst_paths.tcl"
ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}
SIDES = {"setup": "max", "hold": "min"}
TABLE_CORNER = {"setup": "SS", "hold": "FF"}

FIGURE = re.compile(r"^(setup|hold)_slack_(\w+)_(SS|TT|FF)_ns$")
ROW = re.compile(r"^\s*(?:(-?\d+\.\d+)\s+)?(-?\d+\.\d+) ([\^v ]) (.+?)\s*$")
CLOCK_ROW = re.compile(r"^clock \S+ \((rise|fall) edge\)$|^clock source latency$|^clock network delay")
EXTERNAL = ("input external delay", "output external delay")


class SessionError(Exception):
    pass


# INPUTS
def resolve(name, root, build):
    """A configuration path: build/... lies in the sign-off run's build folder, the rest in the checkout."""
    parts = Path(name).parts
    if parts and parts[0] == "build":
        return build.joinpath(*parts[1:])
    return root / name


def shown(path, args):
    """A file's name in the tables, from $FLOW_HOME, the build folder or the checkout; None elsewhere."""
    path = Path(path).resolve()
    for base, prefix in ((FLOW_HOME.resolve(), "$FLOW_HOME/"), (args.build, "build/"), (args.root, "")):
        if path.is_relative_to(base):
            return prefix + path.relative_to(base).as_posix()
    return None


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def expand(value, names):
    """The configuration with each $NAME of its [vars] replaced, as the sign-off command reads it."""
    if isinstance(value, str):
        for name in sorted(names, key=len, reverse=True):
            value = value.replace(f"${name}", str(names[name]))
        return value
    if isinstance(value, list):
        return [expand(item, names) for item in value]
    if isinstance(value, dict):
        return {key: expand(item, names) for key, item in value.items()}
    return value


def macro_views(config, corner, root, build):
    """(configuration name, path) of each macro's Liberty at this corner."""
    views = []
    for macro in config.get("macro", []):
        lib = macro.get("lib")
        if lib is None:
            # A macro with a model and no lib of its own is timed by the platform's view.
            views.append((None, NLDM / f"{macro['name']}.lib"))
        else:
            name = lib[ROLES[corner]]
            views.append((name, resolve(name, root, build)))
    return views


def sessions(report, config):
    """(mode, sdc names, corner, sign-off setup and hold slack in ps) for each mode and corner of the report."""
    figures = report.get("figures", {})
    found = {}
    for key, value in figures.items():
        match = FIGURE.match(key)
        if match:
            check, mode, corner = match.groups()
            found.setdefault((mode, corner), {})[check] = value * 1000.0
    runs = []
    for mode in config.get("mode", []):
        corners = [corner for corner in ROLES if (mode["name"], corner) in found]
        for corner in corners:
            runs.append((mode["name"], mode["sdc"], corner, found[(mode["name"], corner)]))
    return runs


# SESSION
def run(args, session, libraries):
    mode, sdc, corner, _ = session
    folder = args.out / args.name / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ,
                       WORST_LIBERTY=" ".join(str(path) for path in libraries),
                       WORST_ODB=str(args.signoff / "layout" / "final.odb"),
                       WORST_SPEF=str(args.signoff / "parasitics" / f"{corner}.spef"),
                       WORST_SDC=" ".join(sdc),
                       WORST_ROOT=str(args.root),
                       WORST_VARIABLES=f"SIGNOFF_CORNER {corner} SIGNOFF_ROLE {ROLES[corner]} SIGNOFF_MODE {mode}",
                       WORST_PATHS=str(args.paths))
    log = folder / "session.log"
    with open(log, "w") as out:
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(SCRIPT)],
                                    cwd=folder, env=environment, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            out.write(f"\nError: no end after {args.timeout} s\n")
            return folder, log, None
    return folder, log, result.returncode


def report_blocks(path):
    """Rows of the source and target sections and the closing figures of each path in a report_checks file."""
    blocks = []
    if not path.is_file():
        raise SessionError(f"{path.name} was not written")
    for text in path.read_text(errors="replace").split("Startpoint: ")[1:]:
        endpoint = re.search(r"^Endpoint: (\S+)", text, re.M)
        if not endpoint:
            raise SessionError(f"a path in {path.name} has no endpoint")
        block = {"endpoint": endpoint.group(1), "source": [], "target": []}
        section = "source"
        for line in text.splitlines():
            match = ROW.match(line)
            if not match:
                continue
            _, time, mark, description = match.groups()
            if description == "data arrival time":
                block.setdefault("arrival", float(time))
                section = "target"
            elif description == "data required time":
                block.setdefault("required", float(time))
                section = "closed"
            elif description.startswith("slack ("):
                block["slack"] = float(time)
            elif section != "closed":
                block[section].append((float(time), mark.strip(), description))
        blocks.append(block)
    return blocks


def launch_clock(rows, start):
    """The clock's arrival where the data leaves: the register's clock pin, or the clock reference of an input delay."""
    names = [description.split(" (")[0] if mark else None for _, mark, description in rows]
    if start not in names:
        raise SessionError(f"startpoint {start} not in its report")
    index = names.index(start) - 1
    while index >= 0 and rows[index][2] in EXTERNAL:
        index -= 1
    if index < 0:
        raise SessionError(f"no clock row ahead of {start}")
    return rows[index][0]


def capture_clock(rows):
    """The capture clock's arrival at its pin, or None for a path timed by set_max_delay alone."""
    arrival = None
    for time, mark, description in rows:
        if not (mark or CLOCK_ROW.match(description)):
            break
        arrival = time
    return arrival


def read_session(log, folder, paths):
    """{side: worst ps} and {check: [path]} of a finished session."""
    lines = log.read_text(errors="replace").splitlines()
    if not any(line == "SESSION END" for line in lines):
        errors = [line for line in lines if line.startswith("Error")]
        raise SessionError(errors[-1] if errors else "session ended before its end: " + " | ".join(lines[-3:]))
    worst = {}
    listed = {"max": [], "min": []}
    for line in lines:
        if line.startswith("WORST "):
            _, side, value = line.split()
            worst[side] = float(value)
        elif line.startswith("PATH\t"):
            fields = line.split("\t")
            if len(fields) != 11:
                raise SessionError(f"unparsed line: {line}")
            _, side, _, role, slack, arrival, required, start, end, launch, capture = fields
            listed[side].append({"role": role, "slack": float(slack), "arrival": float(arrival), "required": float(required),
                                 "start": start, "end": end, "launch_name": launch, "capture_name": capture})
        elif line.startswith("PATH"):
            raise SessionError(f"unparsed line: {line}")
    for side in ("max", "min"):
        if side not in worst:
            raise SessionError(f"no worst {side} slack")
    found = {}
    for check, side in SIDES.items():
        blocks = report_blocks(folder / f"{check}.rpt")
        if not listed[side]:
            raise SessionError(f"no {check} path")
        if len(listed[side]) < min(paths, len(blocks)) or len(blocks) < len(listed[side]):
            raise SessionError(f"{len(listed[side])} {check} paths listed, {len(blocks)} in {check}.rpt")
        for path, block in zip(listed[side], blocks):
            end = path["end"]
            if block["endpoint"] != end and not end.startswith(block["endpoint"] + "/"):
                raise SessionError(f"{check}.rpt has {block['endpoint']} where the search gave {end}")
            for key in ("slack", "arrival", "required"):
                if key not in block or abs(block[key] - path[key]) > 0.001:
                    raise SessionError(f"{check}.rpt gives {key} {block.get(key)} ps for {end}, the search {path[key]} ps")
            path["launch"] = launch_clock(block["source"], path["start"])
            path["capture"] = capture_clock(block["target"])
        found[check] = listed[side]
    return worst, found


# TABLES
def ps(value):
    return "n/a" if value is None else f"{value:.1f}"


def path_table(paths, caption):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", "",
             "   * - #", "     - Startpoint", "     - Endpoint", "     - Check", "     - Clocks",
             "     - Launch clock (ps)", "     - Data arrival (ps)", "     - Capture clock (ps)", "     - Required (ps)",
             "     - Slack (ps)"]
    for rank, path in enumerate(paths, 1):
        clocks = path["launch_name"] if path["launch_name"] == path["capture_name"] else f"{path['launch_name']} to {path['capture_name']}"
        lines += [f"   * - {rank}", f"     - ``{path['start']}``", f"     - ``{path['end']}``", f"     - {path['role']}",
                  f"     - {clocks}", f"     - {ps(path['launch'])}", f"     - {ps(path['arrival'])}",
                  f"     - {ps(path['capture'])}", f"     - {ps(path['required'])}", f"     - {ps(path['slack'])}"]
    return lines + [""]


def write_tables(args, runs, results, report, views):
    name = args.name
    title = f"Worst paths of {name}"
    title_mark, section_mark = args.section_marks
    lines = [title, title_mark * len(title), "",
             f"Written by scripts/worst_paths.py. The sign-off run in {args.shown_signoff} (verdict "
             f"{report.get('verdict', '?')}) was timed again on its layout/final.odb, with its SPEF of each corner "
             f"and the checkout's mode SDCs.", "",
             "Times are in ps from time 0, where every clock rises. For a port, the launch or "
             "capture clock is the arrival at the register that its budget refers to. A path under "
             "set_max_delay -ignore_clock_latency starts at 0 and has no capture clock (n/a).", ""]
    if views:
        lines += ["The macros are timed by the Liberty views that the sign-off configuration names, so paths inside "
                  "them are not seen. At SS these are " + ", ".join(f"``{path}``" for path in views) + ".", ""]
    lines += ["Worst slack", section_mark * len("Worst slack"), "",
              ".. list-table:: Worst slack of each mode and corner, sign-off's report.json against this run (ps)",
              "   :header-rows: 1", "",
              "   * - Mode", "     - Corner", "     - Setup, sign-off", "     - Setup, this run",
              "     - Hold, sign-off", "     - Hold, this run"]
    for (mode, _, corner, figures), (worst, _) in zip(runs, results):
        lines += [f"   * - {mode}", f"     - {corner}", f"     - {figures['setup']:.3f}", f"     - {worst['max']:.3f}",
                  f"     - {figures['hold']:.3f}", f"     - {worst['min']:.3f}"]
    lines.append("")
    by_session = {(mode, corner): found for (mode, _, corner, _), (_, found) in zip(runs, results)}
    figures = {(mode, corner): values for mode, _, corner, values in runs}
    for mode in dict.fromkeys(mode for mode, _, _, _ in runs):
        heading = f"Mode {mode}"
        lines += [heading, section_mark * len(heading), ""]
        for check, corner in TABLE_CORNER.items():
            corners = [c for (m, c) in figures if m == mode]
            worst_corner = min(corners, key=lambda c: figures[(mode, c)][check])
            lines += path_table(by_session[(mode, corner)][check], f"Worst {check} paths of {mode} at {corner}")
            if worst_corner != corner:
                lines += [f"Sign-off's worst {check} slack of {mode} is at {worst_corner} "
                          f"({figures[(mode, worst_corner)][check]:.1f} ps against {figures[(mode, corner)][check]:.1f} ps "
                          f"at {corner}), so its worst paths there follow.", ""]
                lines += path_table(by_session[(mode, worst_corner)][check],
                                    f"Worst {check} paths of {mode} at {worst_corner}")
    path = args.out / f"{name}_worst_paths.rst"
    path.write_text("\n".join(lines))
    return path


def main():
    parser = argparse.ArgumentParser(description="The worst setup and hold paths of a sign-off run, timed again as sign-off timed them.")
    parser.add_argument("--level", choices=["tile", "segment"], required=True)
    parser.add_argument("--signoff", type=Path, help="the sign-off command's output folder; default build/signoff/dsp_LEVEL")
    parser.add_argument("--root", type=Path, default=ROOT, help="checkout with the SDCs and sign-off configuration")
    parser.add_argument("--build", type=Path, help="build folder of that sign-off run, for build/... views; default two above --signoff")
    parser.add_argument("--signoff-config", type=Path, help="default signoff/dsp_LEVEL.toml under --root")
    parser.add_argument("--name", help="the sign-off run's design name; default dsp_LEVEL")
    parser.add_argument("--paths", type=int, default=5, help="paths per mode, corner and check")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps between this run's worst slack and report.json's")
    parser.add_argument("--threads", type=int, default=3, help="openroad threads in each session")
    parser.add_argument("--jobs", type=int, default=1, help="sessions at once")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per session")
    parser.add_argument("--section-marks", default="=-",
                        help="underline characters of the title and the sections; ~^ for a table inside a run record")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "worst_paths")
    args = parser.parse_args()
    if len(args.section_marks) != 2:
        parser.error("--section-marks takes two characters")
    args.name = args.name or f"dsp_{args.level}"
    args.root = args.root.resolve()
    args.signoff = (args.signoff or args.root / "build" / "signoff" / args.name).resolve()
    args.build = (args.build or args.signoff.parent.parent).resolve()
    args.out = args.out.resolve()

    # SIGN-OFF RUN AND CONFIGURATION
    config_path = args.signoff_config or args.root / "signoff" / f"{args.name}.toml"
    report_path = args.signoff / "report.json"
    needed = [config_path, report_path, args.signoff / "layout" / "final.odb"]
    needed += [args.signoff / "parasitics" / f"{corner}.spef" for corner in ROLES]
    absent = [str(path) for path in needed if not path.is_file()]
    if absent:
        print(f"worst_paths {args.level}: FAIL, missing {', '.join(absent)}")
        return 1
    with open(config_path, "rb") as stream:
        config = tomllib.load(stream)
    config = expand(config, config.get("vars", {}))
    report = json.loads(report_path.read_text())
    if report.get("name") != args.name:
        print(f"worst_paths {args.level}: FAIL, {report_path} is of {report.get('name')}")
        return 1
    runs = sessions(report, config)
    passed = failed = 0
    for mode in config.get("mode", []):
        for corner in ROLES:
            seen = [run for run in runs if run[0] == mode["name"] and run[2] == corner]
            if not seen or len(seen[0][3]) != 2:
                print(f"{mode['name']}_{corner:3} FAIL  report.json has no setup and hold slack of this mode and corner")
                failed += 1
    if not runs:
        print(f"worst_paths {args.level}: FAIL, no mode of {config_path} has slack figures in {report_path}")
        return 1

    # Every file of the configuration that report.json lists must be the one sign-off read.
    inputs = report.get("inputs", {})
    libraries = {}
    checked = set()
    for corner in dict.fromkeys(run[2] for run in runs):
        folder = args.out / args.name / "liberty" / corner
        folder.mkdir(parents=True, exist_ok=True)
        views = macro_views(config, corner, args.root, args.build)
        libraries[corner] = standard_cells(corner.lower(), folder) + [path for _, path in views]
        checked.update(views)
    checked.update((sdc, args.root / sdc) for run in runs for sdc in run[1])
    for name, path in sorted(checked, key=lambda item: str(item[1])):
        if not path.is_file():
            print(f"inputs     FAIL  {path} is missing")
            failed += 1
        elif name is None:
            continue
        elif name not in inputs:
            print(f"inputs     FAIL  {name} is not among the inputs of {report_path}")
            failed += 1
        elif digest(path) != inputs[name]:
            print(f"inputs     FAIL  {path} is not the {name} that sign-off read")
            failed += 1
        else:
            passed += 1
    # The tables name no file by its absolute path, so that a record reads the same from any clone.
    named = [args.signoff] + [path for _, path in macro_views(config, "SS", args.root, args.build)]
    for path in named:
        if shown(path, args) is None:
            print(f"paths      FAIL  {path} lies outside $FLOW_HOME, {args.build} and {args.root}")
            failed += 1
    args.shown_signoff = shown(args.signoff, args)
    views = [shown(path, args) for path in named[1:]]
    if failed:
        print(f"worst_paths {args.level}: {passed} passed, {failed} failed")
        return 1

    # SESSIONS
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        finished = list(pool.map(lambda session: run(args, session, libraries[session[2]]), runs))
    results = []
    for (mode, _, corner, figures), (folder, log, code) in zip(runs, finished):
        label = f"{mode}_{corner}"
        try:
            worst, found = read_session(log, folder, args.paths)
        except SessionError as error:
            print(f"{label:10} FAIL  {error} (exit {code}, log {log})")
            failed += 1
            continue
        for check, side in SIDES.items():
            difference = worst[side] - figures[check]
            verdict = "pass" if abs(difference) <= args.tolerance else "FAIL"
            print(f"{label:10} {verdict.upper():5} {check:6} slack {worst[side]:9.3f} ps, report.json {figures[check]:9.3f} ps "
                  f"(within {args.tolerance} ps)")
            if verdict == "pass":
                passed += 1
            else:
                failed += 1
        results.append((worst, found))
    if failed:
        print(f"worst_paths {args.level}: {passed} passed, {failed} failed; no table written")
        return 1

    table = write_tables(args, runs, results, report, views)
    print(f"worst_paths {args.level}: {passed} passed, {failed} failed; table {table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
