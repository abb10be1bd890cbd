#!/usr/bin/env python3
"""Collect the segment's hand-off views from one routed database into one folder."""

import argparse
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_sdc import SdcError, resolved_from, sdc_name  # noqa: E402
from stage_guard import digest  # noqa: E402

DESIGN = "dsp_segment"
CORNERS = ("ss", "tt", "ff")
SIDES = {"early": "early", "min": "early", "late": "late", "max": "late"}
MODES = ("func", "shift")
MANIFEST = "MANIFEST.sha256"


class HandoffError(Exception):
    pass


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def require(path, what):
    if not os.path.isfile(path):
        raise HandoffError(f"missing {what}: {path}")
    return path


def contains(path, pattern, what):
    with open(path, errors="replace") as handle:
        if not re.search(pattern, handle.read(1 << 20), re.M):
            raise HandoffError(f"{path} is not {what}")


# LIBERTY
# A corner has either one library or an early and a late one, read with
# read_liberty -min and -max.
def liberty_files(views):
    found = {}
    for path in sorted(glob.glob(os.path.join(views, "*.lib"))):
        name = os.path.basename(path)
        match = re.fullmatch(rf"{DESIGN}_({'|'.join(CORNERS)})(?:_(\w+))?\.lib", name)
        if not match:
            raise HandoffError(f"cannot tell the corner of {path}")
        corner, role = match.groups()
        if role is not None and role not in SIDES:
            raise HandoffError(f"{path}: '{role}' is neither early nor late")
        side = SIDES[role] if role else "both"
        if side in found.setdefault(corner, {}):
            raise HandoffError(f"two {side} libraries for {corner} in {views}")
        contains(path, rf"^\s*cell\s*\(\s*\"?{DESIGN}\"?\s*\)", f"a Liberty model of {DESIGN}")
        found[corner][side] = path
    for corner in CORNERS:
        sides = set(found.get(corner, {}))
        if not sides:
            raise HandoffError(f"no Liberty model for {corner} in {views}")
        if sides not in ({"both"}, {"early", "late"}):
            raise HandoffError(f"{corner} has libraries {sorted(sides)}, expected one or an early and a late")
    return found


# CONSTRAINTS
# The mode SDCs are the resolved ones of scripts/handoff_sdc.py, one for each
# mode and corner, and each must come from the database handed off.
def resolved_sdcs(folder, database, database_hash):
    found = []
    for mode in MODES:
        for corner in CORNERS:
            path = require(os.path.join(folder, sdc_name(mode, corner)), f"{mode} SDC at {corner}")
            try:
                named = resolved_from(path)
            except SdcError as error:
                raise HandoffError(str(error))
            if named != (mode, corner, os.path.basename(database), database_hash):
                raise HandoffError(f"{path} was resolved for {named[0]} at {named[1]} from {named[2]} "
                                   f"sha256 {named[3][:12]}, not from this database; run scripts/handoff_sdc.py write")
            found.append((mode, corner, path))
    return found


# A hand-off SDC may read only files that travel with it. Each command that
# sources or reads a file must name one in the folder, by its bare name or
# beside the SDC itself.
READS = re.compile(r"(?:^|[\s\[;{])(source|read_\w+|include|open|load|exec)\s+(\S.*)")
BESIDE = re.compile(r"\[file join \[file dirname \[info script\]\] ([\w.+-]+)\]")


def self_contained(path, names):
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.split(";#", 1)[0]
        if words.lstrip().startswith("#"):
            continue
        for match in READS.finditer(words):
            command, rest = match.groups()
            beside = BESIDE.match(rest)
            if beside:
                target = beside.group(1)
            elif command.startswith("read_"):
                target = rest.split()[-1].rstrip("]}")
            else:
                target = rest.split()[0].rstrip("]}")
            if command == "exec" or target not in names:
                raise HandoffError(f"{path}:{number}: '{command}' reads {target}, which is not in the hand-off folder")


def stage_report(stages, record):
    if not stages:
        return ["stage inputs: not compared"]
    require(record or "", "stage record (--stage-record)")
    with open(record) as handle:
        recorded = json.load(handle)
    differ = []
    for argument in stages:
        stage, _, patterns = argument.partition("=")
        paths = []
        for pattern in patterns.split(","):
            matches = glob.glob(pattern)
            if not matches:
                raise HandoffError(f"no stage input matches {pattern}")
            paths.extend(matches)
        if recorded.get(stage) != digest(paths):
            differ.append(stage)
    if not differ:
        return ["stage inputs: the database was built from this checkout's inputs at every stage"]
    label = "stage" if len(differ) == 1 else "stages"
    return [f"stage inputs: the inputs of {label} {', '.join(differ)} differ from those the database was built from"]


def checkout():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], check=True, capture_output=True, text=True).stdout.strip()
        changes = subprocess.run(["git", "--no-optional-locks", "status", "--porcelain", "--untracked-files=no"],
                                 check=True, capture_output=True, text=True).stdout.split("\n")
    except (OSError, subprocess.CalledProcessError) as error:
        raise HandoffError(f"cannot read the git checkout: {error}")
    changed = [line[3:] for line in changes if line.strip()]
    if changed:
        return [f"commit: {commit}, with local changes in {', '.join(changed)}"]
    return [f"commit: {commit}"]


def prepare(out):
    out = os.path.abspath(out)
    if os.path.exists(out):
        if not os.path.isdir(out):
            raise HandoffError(f"{out} exists and is not a folder")
        entries = os.listdir(out)
        if entries and MANIFEST not in entries:
            raise HandoffError(f"{out} exists and holds no {MANIFEST}, so it is left alone")
    staging = out + ".partial"
    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(staging)
    return out, staging


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="folder of the routed database")
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--views", required=True, help="output folder of make segment-views")
    parser.add_argument("--sdc", required=True, help="output folder of scripts/handoff_sdc.py write")
    parser.add_argument("--out", required=True)
    parser.add_argument("--stage-record", help="stage_inputs.json of the database's work folder")
    parser.add_argument("stages", nargs="*", help="STAGE=FILE[,FILE...] as given to stage_guard.py")
    args = parser.parse_args()

    # DATABASE
    database = require(os.path.join(args.results, f"{args.stage}.odb"), "database")
    database_hash = sha256(database)
    layout = require(os.path.join(args.results, f"{args.stage}.gds"), "GDS")
    netlist = require(os.path.join(args.results, f"{args.stage}.v"), "netlist")
    parasitics = require(os.path.join(args.results, f"{args.stage}.spef"), "SPEF")
    contains(netlist, rf"^module {DESIGN}\b", f"a netlist of {DESIGN}")
    contains(parasitics, rf"^\*DESIGN \"?{DESIGN}\"?", f"a SPEF of {DESIGN}")

    # VIEWS
    # The views must come from the same database, which SOURCE.txt names.
    source = require(os.path.join(args.views, "SOURCE.txt"), "views record")
    with open(source) as handle:
        written_from = handle.read().split()
    if written_from[:2] != [args.stage, database_hash]:
        raise HandoffError(f"{source} names '{' '.join(written_from)}', not {args.stage} {database_hash}; "
                           "run make segment-views")
    abstract = require(os.path.join(args.views, f"{DESIGN}.lef"), "LEF")
    contains(abstract, rf"^MACRO {DESIGN}$", f"a LEF of {DESIGN}")
    libraries = liberty_files(args.views)

    # CONSTRAINTS
    constraints = resolved_sdcs(args.sdc, database, database_hash)

    header = [f"{DESIGN} hand-off"]
    header += checkout()
    header.append(f"database: {database} sha256 {database_hash}")
    header.append(f"views: {os.path.abspath(args.views)}")
    header += stage_report(args.stages, args.stage_record)
    for corner in CORNERS:
        for side, path in sorted(libraries[corner].items()):
            role = "every check" if side == "both" else f"read_liberty -{'min' if side == 'early' else 'max'}"
            header.append(f"liberty {corner}: {os.path.basename(path)} ({role})")
    for mode, corner, path in constraints:
        header.append(f"sdc {mode} {corner}: {os.path.basename(path)}, resolved from the database above")

    # COPY
    files = [(f"{DESIGN}.gds", layout), (f"{DESIGN}.lef", abstract), (f"{DESIGN}.v", netlist),
             (f"{DESIGN}.spef", parasitics)]
    files += [(os.path.basename(path), path) for _, _, path in constraints]
    for corner in CORNERS:
        files += [(os.path.basename(path), path) for _, path in sorted(libraries[corner].items())]
    names = dict(files)
    if len(names) != len(files):
        raise HandoffError("two hand-off files share a name")
    out, staging = prepare(args.out)

    # MANIFEST
    try:
        sums = {}
        for name, path in names.items():
            copied = os.path.join(staging, name)
            shutil.copyfile(path, copied)
            sums[name] = sha256(copied)
            if sums[name] != sha256(path):
                raise HandoffError(f"{copied} differs from {path} after the copy")
        for name in names:
            if name.endswith(".sdc"):
                self_contained(os.path.join(staging, name), set(names))
        with open(os.path.join(staging, MANIFEST), "w") as handle:
            for line in header:
                handle.write(f"# {line}\n")
            for name in sorted(names):
                handle.write(f"{sums[name]}  {name}\n")
    except (HandoffError, OSError):
        shutil.rmtree(staging, ignore_errors=True)
        raise

    shutil.rmtree(out, ignore_errors=True)
    os.rename(staging, out)
    print(f"handoff: {len(names)} files in {out}")
    for line in header:
        print(f"handoff: {line}")


if __name__ == "__main__":
    try:
        main()
    except HandoffError as error:
        sys.exit(f"handoff: {error}")
