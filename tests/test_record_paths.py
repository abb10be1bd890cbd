import subprocess
import sys
from pathlib import Path
from types import SimpleNamespace

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import worst_paths  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent


def arguments(tmp_path):
    build = tmp_path / "run_build"
    root = tmp_path / "clone"
    build.mkdir()
    root.mkdir()
    return SimpleNamespace(build=build.resolve(), root=root.resolve())


def test_worst_paths_names(tmp_path):
    args = arguments(tmp_path)
    sram = worst_paths.NLDM / "fakeregfile_128x64.lib"
    assert worst_paths.shown(sram, args) == "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
    assert worst_paths.shown(args.build / "dsp_tile" / "views" / "dsp_tile_ss.lib", args) == \
        "build/dsp_tile/views/dsp_tile_ss.lib"
    assert worst_paths.shown(args.build / "signoff" / "dsp_tile", args) == "build/signoff/dsp_tile"
    assert worst_paths.shown(args.root / "views" / "row_driver_ss.lib", args) == "views/row_driver_ss.lib"
    assert worst_paths.shown(tmp_path / "elsewhere" / "x.lib", args) is None


def test_pin_table_refuses_a_lef_outside(tmp_path):
    lef = tmp_path / "elsewhere" / "dsp_segment.lef"
    lef.parent.mkdir()
    lef.write_text("MACRO dsp_segment\n  SIZE 10 BY 10 ;\nEND dsp_segment\n")
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "pin_table.py"), "--lef", str(lef),
                             "--build", str(tmp_path / "run_build"), "--out", str(tmp_path / "pins.inc")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "lies outside" in result.stderr
    assert not (tmp_path / "pins.inc").exists()
