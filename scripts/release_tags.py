#!/usr/bin/env python3
"""Make an annotated tag vRELEASE for each release of doc/releases.csv."""

import argparse
import csv
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COLUMNS = ["release", "commit", "run record", "what changed"]
RELEASE = re.compile(r"^\d+(\.\d+)+$")
COMMIT = re.compile(r"^[0-9a-f]{7,40}$")
PENDING = "pending"


class TableError(Exception):
    pass


def git(repository, *arguments, input=None):
    return subprocess.run(["git", "-C", str(repository), *arguments], capture_output=True, text=True, input=input)


# TABLE
def read_table(path):
    if not path.is_file():
        raise TableError(f"{path} does not exist")
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] != COLUMNS:
        raise TableError(f"{path} does not start with the columns {','.join(COLUMNS)}")
    releases = []
    seen = set()
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(COLUMNS):
            raise TableError(f"{path} line {number} has {len(row)} fields, expected {len(COLUMNS)}")
        release, commit, record, changed = (field.strip() for field in row)
        if not RELEASE.match(release):
            raise TableError(f"{path} line {number}: {release!r} is not a release number")
        if release in seen:
            raise TableError(f"{path} line {number} repeats release {release}")
        seen.add(release)
        if commit != PENDING and not COMMIT.match(commit):
            raise TableError(f"{path} line {number}: release {release} has {commit!r} for its commit")
        if not changed:
            raise TableError(f"{path} line {number}: release {release} says nothing of what changed")
        releases.append({"release": release, "commit": commit, "record": record, "changed": changed})
    if not releases:
        raise TableError(f"{path} lists no release")
    return releases


# HISTORY
def resolve(repository, release):
    """The full commit of a release, or the reason why it cannot be tagged."""
    found = git(repository, "rev-parse", "--verify", "--quiet", f"{release['commit']}^{{commit}}")
    if found.returncode:
        return None, f"commit {release['commit']} is not in the history"
    commit = found.stdout.strip()
    # An object that the current branch cannot reach is no release of it.
    if git(repository, "merge-base", "--is-ancestor", commit, "HEAD").returncode:
        return None, f"commit {release['commit']} is not an ancestor of HEAD"
    return commit, None


def tag_commit(repository, tag):
    found = git(repository, "rev-parse", "--verify", "--quiet", f"refs/tags/{tag}^{{commit}}")
    return found.stdout.strip() if found.returncode == 0 else None


def message(release):
    text = f"Release {release['release']}\n\n{release['changed']}"
    if release["record"] and release["record"] != PENDING:
        text += f"\n\nRun record: {release['record']}"
    return text + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", type=Path, default=ROOT / "doc" / "releases.csv")
    parser.add_argument("--repository", type=Path, default=ROOT)
    parser.add_argument("--check", action="store_true", help="check the table against the history and make no tag")
    args = parser.parse_args()

    try:
        releases = read_table(args.table)
    except (TableError, OSError, csv.Error) as error:
        print(f"release_tags: FAIL, {error}")
        return 1
    if git(args.repository, "rev-parse", "--git-dir").returncode:
        print(f"release_tags: FAIL, {args.repository} is not a git repository")
        return 1

    # Every row is checked before the first tag is made, so a bad table leaves no tag behind.
    plan = []
    for release in releases:
        tag = f"v{release['release']}"
        if release["commit"] == PENDING:
            plan.append((tag, "skip", "commit pending, no tag", release))
            continue
        commit, reason = resolve(args.repository, release)
        if commit is None:
            plan.append((tag, "FAIL", f"release {release['release']}: {reason}", release))
            continue
        present = tag_commit(args.repository, tag)
        if present is None:
            plan.append((tag, "make", commit, release))
        elif present == commit:
            plan.append((tag, "keep", f"already at {commit[:7]}", release))
        else:
            plan.append((tag, "FAIL", f"release {release['release']}: tag {tag} is at {present[:7]}, "
                                      f"the table gives {commit[:7]}", release))
    counts = {"made": 0, "kept": 0, "skipped": 0, "failed": 0}
    refused = any(action == "FAIL" for _, action, _, _ in plan)

    for tag, action, detail, release in plan:
        if action == "make" and (refused or args.check):
            note = "no tag made (--check)" if args.check else "no tag made, the table has a failed row"
            print(f"{tag:8} ok    {detail[:7]}, {note}")
            continue
        if action == "make":
            result = git(args.repository, "tag", "--annotate", tag, detail, "--file", "-", input=message(release))
            if result.returncode:
                print(f"{tag:8} FAIL  release {release['release']}: git tag: {result.stderr.strip()}")
                counts["failed"] += 1
                continue
            print(f"{tag:8} made  at {detail[:7]}")
            counts["made"] += 1
            continue
        print(f"{tag:8} {action:5} {detail}")
        counts[{"skip": "skipped", "keep": "kept", "FAIL": "failed"}[action]] += 1
    print("release_tags: " + ", ".join(f"{number} {name}" for name, number in counts.items()))
    return 1 if counts["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
