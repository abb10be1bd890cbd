import csv
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "release_tags.py"
COLUMNS = ["release", "commit", "run record", "what changed"]
UNKNOWN = "0123456789abcdef0123456789abcdef01234567"


@pytest.fixture
def environment(tmp_path):
    # No user or system configuration, as in CI, and an identity of its own for the tags.
    home = tmp_path / "home"
    home.mkdir()
    return {"PATH": os.environ["PATH"], "HOME": str(home), "GIT_CONFIG_NOSYSTEM": "1",
            "GIT_CONFIG_GLOBAL": os.devnull, "GIT_AUTHOR_NAME": "test", "GIT_AUTHOR_EMAIL": "test@localhost",
            "GIT_COMMITTER_NAME": "test", "GIT_COMMITTER_EMAIL": "test@localhost", "LC_ALL": "C"}


@pytest.fixture
def repository(tmp_path, environment):
    folder = tmp_path / "repository"
    folder.mkdir()
    run_git(folder, environment, "init", "--quiet")
    commits = []
    for number in range(3):
        (folder / "notes.txt").write_text(f"step {number}\n")
        run_git(folder, environment, "add", "notes.txt")
        run_git(folder, environment, "commit", "--quiet", "-m", f"step {number}")
        commits.append(run_git(folder, environment, "rev-parse", "HEAD"))
    return folder, commits


def run_git(folder, environment, *arguments):
    result = subprocess.run(["git", "-C", str(folder), *arguments], env=environment, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return result.stdout.strip()


def write_table(path, rows):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    return path


def release_tags(folder, table, environment, *options):
    return subprocess.run([sys.executable, str(SCRIPT), "--repository", str(folder), "--table", str(table), *options],
                          env=environment, capture_output=True, text=True)


def tags(folder, environment):
    return run_git(folder, environment, "tag", "--list").split()


def test_tags_made_kept_and_pending_skipped(tmp_path, repository, environment):
    folder, commits = repository
    table = write_table(tmp_path / "releases.csv", [
        ["1.0", commits[0], "runs/release_1_0.rst", "First release."],
        ["1.1", commits[2][:7], "runs/release_1_1.rst", "Second release, short commit."],
        ["1.2", "pending", "pending", "Not built yet."],
    ])
    first = release_tags(folder, table, environment)
    assert first.returncode == 0, first.stdout + first.stderr
    assert "v1.2     skip  commit pending" in first.stdout
    assert "release_tags: 2 made, 0 kept, 1 skipped, 0 failed" in first.stdout
    assert tags(folder, environment) == ["v1.0", "v1.1"]
    assert run_git(folder, environment, "cat-file", "-t", "v1.0") == "tag"
    assert run_git(folder, environment, "rev-parse", "v1.1^{commit}") == commits[2]
    assert "Run record: runs/release_1_1.rst" in run_git(folder, environment, "tag", "-n99", "v1.1")

    second = release_tags(folder, table, environment)
    assert second.returncode == 0, second.stdout + second.stderr
    assert "release_tags: 0 made, 2 kept, 1 skipped, 0 failed" in second.stdout


def test_unknown_commit_fails_and_makes_no_tag(tmp_path, repository, environment):
    folder, commits = repository
    table = write_table(tmp_path / "releases.csv", [
        ["1.0", commits[0], "runs/release_1_0.rst", "First release."],
        ["1.0.1", UNKNOWN, "runs/release_1_0_1.rst", "A commit of another history."],
    ])
    result = release_tags(folder, table, environment)
    assert result.returncode == 1
    assert f"v1.0.1   FAIL  release 1.0.1: commit {UNKNOWN} is not in the history" in result.stdout
    assert tags(folder, environment) == []


def test_tag_at_another_commit_fails(tmp_path, repository, environment):
    folder, commits = repository
    run_git(folder, environment, "tag", "--annotate", "v1.0", commits[1], "-m", "Release 1.0")
    table = write_table(tmp_path / "releases.csv", [["1.0", commits[0], "runs/release_1_0.rst", "First release."]])
    result = release_tags(folder, table, environment)
    assert result.returncode == 1
    assert f"release 1.0: tag v1.0 is at {commits[1][:7]}, the table gives {commits[0][:7]}" in result.stdout
    assert run_git(folder, environment, "rev-parse", "v1.0^{commit}") == commits[1]


def test_malformed_table_fails(tmp_path, repository, environment):
    folder, commits = repository
    table = tmp_path / "releases.csv"
    table.write_text("release,commit\n1.0," + commits[0] + "\n")
    result = release_tags(folder, table, environment)
    assert result.returncode == 1
    assert "does not start with the columns" in result.stdout


def test_committed_table_matches_history(environment):
    # The checkout's own history, tagged nowhere: every release but a pending one must be an ancestor of HEAD.
    result = release_tags(ROOT, ROOT / "doc" / "releases.csv", environment, "--check")
    assert result.returncode == 0, result.stdout + result.stderr
    for release in ("1.0", "1.0.1", "1.1", "1.2", "1.2.1"):
        assert f"v{release:7} ok" in result.stdout
