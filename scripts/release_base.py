"""Records a release's final databases with the tool versions, and checks a rebuild against the record."""
import argparse
import csv
import hashlib
import os
import shutil
import subprocess
import sys
from pathlib import Path

TABLE = Path("doc/release_databases.csv")
FIELDS = ["release", "level", "database", "def_sha256", "verilog_sha256", "sha256", "openroad", "yosys", "klayout",
          "tools_sha256"]
# The DEF and Verilog that the flow writes from the final database hold every
# cell, connection, wire and via, and must match. The database's own bytes
# also hold the router's numbering of pin access points, which differed
# between two builds whose DEF and Verilog were identical, so they are only
# reported.
REQUIRED = ["def_sha256", "verilog_sha256", "openroad", "yosys", "klayout", "tools_sha256"]
DATABASES = {
    "dsp_tile": "build/dsp_tile/results/asap7/dsp_tile/base/6_final.odb",
    "dsp_segment": "build/dsp_segment/results/asap7/dsp_segment/base/6_final.odb",
}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def version(command):
    result = subprocess.run(command, capture_output=True, text=True)
    lines = [line.strip() for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    if result.returncode != 0 or not lines:
        sys.exit(f"release base: {' '.join(command)} gave no version")
    return lines[-1]


# The tools' fingerprint covers the executables and the flow's own scripts
# and platform files, which decide placement and routing as much as the
# binaries do.
def tools_fingerprint():
    flow = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    hasher = hashlib.sha256()
    for name in ["openroad", "yosys", "klayout"]:
        executable = shutil.which(name)
        if executable is None:
            sys.exit(f"release base: {name} is not on PATH")
        real = Path(executable).resolve()
        if real.name == "openroad" and (real.parent / "openroad.bin").exists():
            real = real.parent / "openroad.bin"
        hasher.update(f"{name} {digest(real)}\n".encode())
    files = sorted(path for folder in ["scripts", "platforms/asap7", "util"] for path in (flow / folder).rglob("*")
                   if path.is_file() and path.suffix in {".tcl", ".py", ".mk", ".lef", ".lib", ".lyt", ".lyp", ".rules", ".v"})
    files.append(flow / "Makefile")
    for path in files:
        hasher.update(f"{path.relative_to(flow)} {digest(path)}\n".encode())
    return hasher.hexdigest()


def current(level, database):
    database = Path(database)
    return {
        "level": level,
        "database": DATABASES[level],
        "def_sha256": digest(database.with_suffix(".def")),
        "verilog_sha256": digest(database.with_suffix(".v")),
        "sha256": digest(database),
        "openroad": version(["openroad", "-version"]),
        "yosys": version(["yosys", "-V"]),
        "klayout": version(["klayout", "-v"]),
        "tools_sha256": tools_fingerprint(),
    }


def read_table():
    if not TABLE.is_file():
        sys.exit(f"release base: {TABLE} does not exist")
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    record = commands.add_parser("record", help="print the table rows of a release from a build")
    record.add_argument("--release", required=True)
    record.add_argument("--build", default="build", help="build folder holding both levels")
    check = commands.add_parser("check", help="stop unless a database and the tools equal a release's record")
    check.add_argument("--release", required=True)
    check.add_argument("--level", required=True, choices=sorted(DATABASES))
    check.add_argument("--odb", required=True)
    args = parser.parse_args()

    if args.command == "record":
        writer = csv.DictWriter(sys.stdout, FIELDS, lineterminator="\n")
        writer.writeheader()
        for level, database in DATABASES.items():
            path = Path(args.build) / Path(database).relative_to("build")
            writer.writerow({"release": args.release, **current(level, path)})
        return

    rows = [row for row in read_table() if row["release"] == args.release and row["level"] == args.level]
    if len(rows) != 1:
        sys.exit(f"release base: {TABLE} holds {len(rows)} rows for release {args.release}, {args.level}")
    expected = rows[0]
    found = current(args.level, args.odb)
    for key in FIELDS[3:]:
        mark = "differs" if found[key] != expected[key] else "matches"
        note = "" if key in REQUIRED else " (reported only)"
        print(f"release base {args.release} {args.level}: {key} {mark}{note}: recorded {expected[key]}, found {found[key]}")
    differences = [key for key in REQUIRED if found[key] != expected[key]]
    if differences:
        sys.exit(f"release base: {args.odb} is not release {args.release}'s {args.level} ({', '.join(differences)} differ);"
                 " a metal-only change must start from the released database")
    print(f"release base {args.release} {args.level}: {args.odb} is the released database")


if __name__ == "__main__":
    main()
