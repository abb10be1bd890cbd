"""Applies the testbench patches of later releases, in order, to a copy of tb/ and writes design files that use it."""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

DESIGNS = {"design.json": "dsp_segment.json", "designs/dsp_tile.json": "dsp_tile.json"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", action="append", required=True, help="testbench patch, repeated in release order")
    parser.add_argument("--out", required=True, help="output folder, e.g. build/bench")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree("tb", out / "tb")

    # PATCH
    for name in args.patch:
        patch = Path(name).resolve()
        if not patch.is_file():
            sys.exit(f"bench sources: no patch {name}")
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-", "-i", str(patch)],
                                cwd=out, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"bench sources: {name} does not apply\n{result.stdout}{result.stderr}")
        if "offset" in result.stdout or "fuzz" in result.stdout:
            sys.exit(f"bench sources: {name} applies only with offset or fuzz\n{result.stdout}")
        print(f"bench sources: applied {name}")

    # DESIGN FILES
    # Only the bench files move to the copy. The RTL, the model and the test
    # data stay where they are.
    for design, name in DESIGNS.items():
        data = json.loads(Path(design).read_text())
        bench = data["bench"]
        bench["files"] = [str(out / path) if path.startswith("tb/") else path for path in bench["files"]]
        (out / name).write_text(json.dumps(data, indent=2) + "\n")
        print(f"bench sources: wrote {out / name}")


if __name__ == "__main__":
    main()
