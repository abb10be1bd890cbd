import hashlib
import subprocess
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parents[1]
HANDOFF = REPOSITORY / "scripts" / "handoff.py"
sys.path.insert(0, str(REPOSITORY / "scripts"))

import handoff  # noqa: E402

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")


# A HAND-OFF OF STAND-IN FILES
# The files carry only what handoff.py reads of them, so that the run takes
# no tool and no build.
def resolved_sdc(mode, corner, digest):
    return (f"# dsp_segment {mode} mode at the {corner.upper()} corner, resolved from 6_final.odb sha256 {digest} "
            f"with {corner.upper()}.spef; written by scripts/handoff_sdc.tcl from flow/dsp_segment/dsp_segment_{mode}.sdc\n"
            "create_clock -name clk -period 1111 [get_ports clk]\n"
            "set_input_delay -clock clk -max 1079.4301 [get_ports {fab_a[*]}]\n")


@pytest.fixture
def release(tmp_path):
    results = tmp_path / "results"
    views = tmp_path / "views"
    sdc = tmp_path / "sdc"
    for folder in (results, views, sdc):
        folder.mkdir()
    (results / "6_final.odb").write_bytes(b"routed database")
    (results / "6_final.gds").write_bytes(b"layout")
    (results / "6_final.v").write_text("module dsp_segment (clk);\nendmodule\n")
    (results / "6_final.spef").write_text('*SPEF "ieee 1481-1999"\n*DESIGN "dsp_segment"\n')
    digest = hashlib.sha256(b"routed database").hexdigest()
    (views / "SOURCE.txt").write_text(f"6_final {digest} 0123456789abcdef\n")
    (views / "dsp_segment.lef").write_text("MACRO dsp_segment\nEND dsp_segment\n")
    for corner in CORNERS:
        (views / f"dsp_segment_{corner}.lib").write_text(f'library (dsp_segment_{corner}) {{\n  cell ("dsp_segment") {{\n  }}\n}}\n')
        for mode in MODES:
            (sdc / f"dsp_segment_{mode}_{corner}.sdc").write_text(resolved_sdc(mode, corner, digest))
    return tmp_path


def hand_off(release):
    command = [sys.executable, str(HANDOFF), "--results", str(release / "results"), "--views", str(release / "views"),
               "--sdc", str(release / "sdc"), "--out", str(release / "handoff")]
    return subprocess.run(command, cwd=REPOSITORY, capture_output=True, text=True)


# END TO END
def test_resolved_sdcs_are_handed_off(release):
    run = hand_off(release)
    assert run.returncode == 0, run.stderr
    manifest = (release / "handoff" / "MANIFEST.sha256").read_text()
    for mode in MODES:
        for corner in CORNERS:
            assert f"  dsp_segment_{mode}_{corner}.sdc\n" in manifest
    assert "sdc.tcl" not in manifest


def test_sdc_that_sources_the_helper_fails(release):
    bad = release / "sdc" / "dsp_segment_shift_tt.sdc"
    bad.write_text(bad.read_text() + "source /opt/signoff/sdc.tcl\nset outside [at_mean_arrival clk]\n")
    run = hand_off(release)
    assert run.returncode != 0
    assert "dsp_segment_shift_tt.sdc:4: 'source' reads /opt/signoff/sdc.tcl, which is not in the hand-off folder" in run.stderr
    assert not (release / "handoff").exists()
    assert not (release / "handoff.partial").exists()


def test_sdc_of_another_database_fails(release):
    other = release / "sdc" / "dsp_segment_func_ff.sdc"
    other.write_text(resolved_sdc("func", "ff", "0" * 64))
    run = hand_off(release)
    assert run.returncode != 0
    assert "not from this database" in run.stderr


# READS
INSIDE = {"dsp_segment_func_ss.sdc", "dsp_segment_func_tt.sdc", "dsp_segment.lef"}


@pytest.mark.parametrize("line", [
    "source /opt/signoff/sdc.tcl",
    "source [file join [file dirname [info script]] ../dsp_segment.sdc]",
    "source $::env(SIGNOFF_ROOT)/sdc.tcl",
    "read_sdc -echo /work/main/flow/dsp_segment/dsp_segment.sdc",
    "set budgets [open /tmp/budgets.txt r]",
    "if {1} { source dsp_segment_shift_ss.sdc }",
    "set_load [exec cat dsp_segment.lef] [all_outputs]",
])
def test_read_from_outside_the_folder_fails(tmp_path, line):
    path = tmp_path / "dsp_segment_func_ss.sdc"
    path.write_text(f"# MODE\nset_case_analysis 0 [get_ports scan_en]\n{line}\n")
    with pytest.raises(handoff.HandoffError, match=r"dsp_segment_func_ss\.sdc:3: .* which is not in the hand-off folder"):
        handoff.self_contained(str(path), INSIDE)


@pytest.mark.parametrize("line", [
    "# source /opt/signoff/sdc.tcl was read when these figures were resolved",
    "source [file join [file dirname [info script]] dsp_segment_func_tt.sdc]",
    "source dsp_segment_func_tt.sdc",
    "set_load 10 [get_ports {reg_ack load_done}]",
    "set_case_analysis 0 [get_ports open_drain_en] ;# source /opt/signoff/sdc.tcl",
])
def test_read_from_inside_the_folder_passes(tmp_path, line):
    path = tmp_path / "dsp_segment_func_ss.sdc"
    path.write_text(f"# MODE\n{line}\n")
    handoff.self_contained(str(path), INSIDE)
