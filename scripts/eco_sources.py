"""Applies a functional change's patches to a copy of the sources and writes its design files."""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "models", "model", "tb", "tests/cases", "tests/test_model.py"]
PATCHES = ["rtl.patch", "model.patch", "test_model.patch", "tb.patch"]
DESIGNS = {"design.json": "dsp_segment.json", "designs/dsp_tile.json": "dsp_tile.json"}


def moved(path, source):
    for folder in COPIED:
        if path == folder or path.startswith(folder + "/"):
            return f"{source}/{path}"
    return path


def rewrite(entry, source):
    if isinstance(entry, str):
        return moved(entry, source)
    if isinstance(entry, list):
        return [rewrite(item, source) for item in entry]
    return entry


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--change", required=True, help="folder of the change's patches, e.g. eco/subtract")
    parser.add_argument("--out", required=True, help="output folder, e.g. build/subtract")
    args = parser.parse_args()

    change = Path(args.change)
    out = Path(args.out)
    source = out / "src"
    missing = [name for name in PATCHES if not (change / name).is_file()]
    if missing:
        sys.exit(f"eco sources: {change} has no {', '.join(missing)}")

    # COPY
    if out.exists():
        shutil.rmtree(out)
    for name in COPIED:
        if Path(name).is_dir():
            shutil.copytree(name, source / name)
        else:
            (source / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(name, source / name)

    # PATCH
    for name in PATCHES:
        patch = (change / name).resolve()
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-", "-i", str(patch)],
                                cwd=source, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"eco sources: {patch} does not apply\n{result.stdout}{result.stderr}")
        if "offset" in result.stdout or "fuzz" in result.stdout:
            sys.exit(f"eco sources: {patch} applies only with offset or fuzz\n{result.stdout}")
        print(f"eco sources: applied {change / name}")

    # DESIGN FILES
    # Sources, bench files and data move to the copy. The specification and
    # the flow settings stay where they are.
    for design, name in DESIGNS.items():
        data = json.loads(Path(design).read_text())
        data["files"] = rewrite(data["files"], str(source))
        data["model"] = rewrite(data["model"], str(source))
        bench = data["bench"]
        bench["files"] = rewrite(bench["files"], str(source))
        bench["data"] = rewrite(bench["data"], str(source))
        (out / name).write_text(json.dumps(data, indent=2) + "\n")
        print(f"eco sources: wrote {out / name}")


if __name__ == "__main__":
    main()
