#!/usr/bin/env python3
"""Write the segment's self-contained hand-off SDCs, or compare their timing with the project's SDCs."""

import argparse
import concurrent.futures
import hashlib
import json
import math
import os
import re
import subprocess
import sys

DESIGN = "dsp_segment"
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION = os.path.join(PROJECT, "scripts", "handoff_sdc.tcl")
SESSION_TIMEOUT = 1800
TOLERANCE = 0.1  # ps
HEADER = re.compile(rf"# {DESIGN} (\w+) mode at the (\w+) corner, resolved from (\S+) sha256 ([0-9a-f]{{64}}) ")


class SdcError(Exception):
    pass


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def require(path, what):
    if not os.path.isfile(path):
        raise SdcError(f"missing {what}: {path}")
    return path


def sdc_name(mode, corner):
    return f"{DESIGN}_{mode}_{corner}.sdc"


def resolved_from(path):
    """Mode, corner, database name and its sha256 from a hand-off SDC's first line."""
    with open(path, errors="replace") as handle:
        first = handle.readline()
    match = HEADER.match(first)
    if not match:
        raise SdcError(f"{path} does not begin with the line that names its database and corner")
    mode, corner, database, digest = match.groups()
    return mode, corner.lower(), database, digest


# RELEASED DATABASE
# The figures come from the routed database that the segment's sign-off
# judged, with the sign-off's SPEF of each corner. The sign-off report names
# the database, libraries and SDCs that it read, and each must be the file
# that the sessions here read.
def release(build, stage, variant="base", signoff_name=DESIGN, tile_views=None):
    build = os.path.abspath(build)
    results = os.path.join(build, DESIGN, "results", "asap7", DESIGN, variant)
    database = require(os.path.join(results, f"{stage}.odb"), "routed database")
    signoff = os.path.join(build, "signoff", signoff_name)
    tile_views = tile_views or os.path.join(build, "dsp_tile", "views")
    report = require(os.path.join(signoff, "report.json"), "sign-off report of the segment (run its sign-off first)")
    with open(report) as handle:
        inputs = json.load(handle).get("inputs", {})
    digest = sha256(database)
    # A change's sign-off also reads its start, the variant base.
    signed = [name for name in inputs if name.endswith(f"/{variant}/{stage}.odb")]
    if [inputs[name] for name in signed] != [digest]:
        raise SdcError(f"{report} does not name {database} (sha256 {digest[:12]}) as the database it judged")
    for name, recorded in sorted(inputs.items()):
        if not name.endswith((".lib", ".sdc")):
            continue
        local = os.path.join(build, name[len("build/"):]) if name.startswith("build/") else os.path.join(PROJECT, name)
        if sha256(require(local, f"input of the sign-off ({name})")) != recorded:
            raise SdcError(f"{local} differs from the {name} that the sign-off read")
    corners = {}
    for corner in CORNERS:
        corners[corner] = {
            "spef": require(os.path.join(signoff, "parasitics", f"{corner.upper()}.spef"), f"sign-off SPEF at {corner}"),
            "tile": require(os.path.join(tile_views, f"dsp_tile_{corner}.lib"), f"tile view at {corner}"),
        }
    return {"database": database, "digest": digest, "corners": corners}


# SESSIONS
# One OpenROAD session for each mode and corner, one thread each.
def session(name, work, released, mode, corner, sdc, resolved=None):
    log = os.path.join(work, f"{name}.log")
    slacks = os.path.join(work, f"{name}.tsv")
    for stale in (log, slacks):
        if os.path.exists(stale):
            os.remove(stale)
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    env.update({
        "HANDOFF_MODE": mode,
        "HANDOFF_CORNER": corner,
        "HANDOFF_WORK": os.path.join(work, name),
        "HANDOFF_DATABASE": released["database"],
        "HANDOFF_SPEF": released["corners"][corner]["spef"],
        "HANDOFF_TILE_LIBERTY": released["corners"][corner]["tile"],
        "HANDOFF_SDC": sdc,
        "HANDOFF_SLACKS": slacks,
    })
    if resolved:
        env["HANDOFF_RESOLVED"] = resolved
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", SESSION]
    try:
        with open(log, "w") as handle:
            code = subprocess.run(command, cwd=PROJECT, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=SESSION_TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        raise SdcError(f"{name} did not finish within {SESSION_TIMEOUT} s, see {log}")
    except OSError as error:
        raise SdcError(f"cannot run openroad: {error}")
    with open(log, errors="replace") as handle:
        text = handle.read()
    if code != 0 or not re.search(r"^SESSION END$", text, re.M):
        errors = re.findall(r"^(?:\[ERROR.*|Error.*)$", text, re.M)
        raise SdcError(f"{name} failed ({errors[0] if errors else f'exit {code}'}), see {log}")
    return slacks


def run_all(jobs, calls):
    results = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(session, *call): call[0] for call in calls}
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except SdcError as error:
                failures.append(str(error))
    if failures:
        raise SdcError("; ".join(sorted(failures)))
    return results


def write(args):
    released = release(args.build, args.stage, args.variant, args.signoff, args.tile_views)
    out = os.path.abspath(args.out)
    work = os.path.abspath(args.work or out + "_work")
    os.makedirs(out, exist_ok=True)
    os.makedirs(work, exist_ok=True)
    calls = []
    for mode in MODES:
        sdc = require(os.path.join(PROJECT, "flow", DESIGN, f"{DESIGN}_{mode}.sdc"), f"{mode} SDC")
        for corner in CORNERS:
            resolved = os.path.join(out, sdc_name(mode, corner))
            if os.path.exists(resolved):
                os.remove(resolved)
            calls.append((f"write_{mode}_{corner}", work, released, mode, corner, sdc, resolved))
    run_all(args.jobs, calls)
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(out, sdc_name(mode, corner))
            named = resolved_from(require(path, "hand-off SDC"))
            if named != (mode, corner, os.path.basename(released["database"]), released["digest"]):
                raise SdcError(f"{path} names another database or corner")
    print(f"handoff_sdc: {len(calls)} SDCs in {out}, resolved from {released['database']} sha256 {released['digest']}")


# COMPARISON
def slack_table(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and len(fields) == 3:
                table[("design", fields[1])] = fields[2]
            elif fields[0] == "port" and len(fields) == 5:
                table[(fields[1], "setup")] = fields[3]
                table[(fields[1], "hold")] = fields[4]
            else:
                raise SdcError(f"{path}:{number}: cannot read '{line.strip()}'")
    if ("design", "setup") not in table or len(table) < 4:
        raise SdcError(f"{path} holds no port slacks")
    return table


def as_number(value):
    return math.inf if value == "inf" else float(value)


def compare(args):
    released = release(args.build, args.stage, args.variant, args.signoff, args.tile_views)
    handoff = os.path.abspath(args.handoff)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    calls = []
    for mode in MODES:
        project_sdc = require(os.path.join(PROJECT, "flow", DESIGN, f"{DESIGN}_{mode}.sdc"), f"{mode} SDC")
        for corner in CORNERS:
            path = require(os.path.join(handoff, sdc_name(mode, corner)), "hand-off SDC")
            named = resolved_from(path)
            if named != (mode, corner, os.path.basename(released["database"]), released["digest"]):
                raise SdcError(f"{path} was resolved for {named[0]} at {named[1]} from {named[2]} sha256 {named[3][:12]}, "
                               f"not from {released['database']} sha256 {released['digest'][:12]}")
            calls.append((f"project_{mode}_{corner}", work, released, mode, corner, project_sdc))
            calls.append((f"handoff_{mode}_{corner}", work, released, mode, corner, path))
    tables = run_all(args.jobs, calls)

    lines = [f"database {released['database']} sha256 {released['digest']}",
             f"hand-off SDCs {handoff}",
             f"tolerance {TOLERANCE} ps on each port's worst setup and hold slack",
             "",
             f"{'mode':6} {'corner':6} {'ports':>5} {'setup, ps':>10} {'at':24} {'hold, ps':>10} {'at':24} "
             f"{'worst setup':>12} {'worst hold':>12}"]
    failures = []
    largest = (-1.0, "")
    for mode in MODES:
        for corner in CORNERS:
            project = slack_table(tables[f"project_{mode}_{corner}"])
            resolved = slack_table(tables[f"handoff_{mode}_{corner}"])
            if set(project) != set(resolved):
                failures.append(f"{mode} {corner.upper()}: the two sessions list different ports")
                continue
            worst = {"setup": (-1.0, ""), "hold": (-1.0, "")}
            beyond = {"setup": [], "hold": []}
            for (port, check), value in sorted(project.items()):
                reference, candidate = as_number(value), as_number(resolved[(port, check)])
                if math.isinf(reference) or math.isinf(candidate):
                    if reference != candidate:
                        failures.append(f"{mode} {corner.upper()}: {check} slack at {port} is {value} against "
                                        f"{resolved[(port, check)]}")
                    continue
                difference = abs(candidate - reference)
                if port != "design" and difference > worst[check][0]:
                    worst[check] = (difference, port)
                if difference > TOLERANCE:
                    beyond[check].append("the worst path" if port == "design" else port)
            for check, ports in beyond.items():
                if ports:
                    listed = ", ".join(ports[:3]) + (", ..." if len(ports) > 3 else "")
                    failures.append(f"{mode} {corner.upper()}: {check} slack differs by more than {TOLERANCE} ps "
                                    f"at {len(ports)} ports ({listed})")
            ports = len({port for port, _ in project}) - 1
            lines.append(f"{mode:6} {corner.upper():6} {ports:5} {worst['setup'][0]:10.4f} {worst['setup'][1]:24} "
                         f"{worst['hold'][0]:10.4f} {worst['hold'][1]:24} "
                         f"{project[('design', 'setup')]:>12} {project[('design', 'hold')]:>12}")
            for check in ("setup", "hold"):
                if worst[check][0] > largest[0]:
                    largest = (worst[check][0], f"{mode} {corner.upper()} {check} at {worst[check][1]}")
    verdict = "FAIL" if failures else "PASS"
    lines += [""] + failures + [f"compare: {verdict}, largest difference {largest[0]:.4f} ps ({largest[1]})"]
    with open(os.path.join(work, "compare.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("write", "compare"):
        command = commands.add_parser(name)
        command.add_argument("--build", required=True, help="build folder of the signed-off segment")
        command.add_argument("--stage", default="6_final")
        command.add_argument("--variant", default="base", help="flow variant of the routed database")
        command.add_argument("--signoff", default=DESIGN, help="the sign-off run's folder under build/signoff")
        command.add_argument("--tile-views", help="tile views that the sign-off read; default build/dsp_tile/views")
        command.add_argument("--jobs", type=int, default=3)
    commands.choices["write"].add_argument("--out", required=True, help="folder for the hand-off SDCs")
    commands.choices["write"].add_argument("--work", help="folder for the session logs")
    commands.choices["compare"].add_argument("--handoff", required=True, help="folder that holds the hand-off SDCs")
    commands.choices["compare"].add_argument("--work", required=True, help="folder for the session logs and slacks")
    args = parser.parse_args()
    if args.command == "write":
        write(args)
        return 0
    return compare(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SdcError as error:
        sys.exit(f"handoff_sdc: {error}")
