import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import cell_classes  # noqa: E402
import power_budget  # noqa: E402

SIGNAL_IN = ("INPUT", "SIGNAL")
SIGNAL_OUT = ("OUTPUT", "SIGNAL")
PINS = {
    "BUFx2": {"A": SIGNAL_IN, "Y": SIGNAL_OUT},
    "BUFx4": {"A": SIGNAL_IN, "Y": SIGNAL_OUT},
    "INVx1": {"A": SIGNAL_IN, "Y": SIGNAL_OUT},
    "NAND2x1": {"A": SIGNAL_IN, "B": SIGNAL_IN, "Y": SIGNAL_OUT},
    "SDFHx1": {"CLK": ("INPUT", "CLOCK"), "D": SIGNAL_IN, "SE": SIGNAL_IN, "SI": SIGNAL_IN, "QN": SIGNAL_OUT},
    "TIELOx1": {"L": SIGNAL_OUT},
}
MASTERS = {f"{cell}_ASAP7_75t_{flavour}": pins for cell, pins in PINS.items() for flavour in ("R", "L", "SL")}

# A scan flop behind its port buffers, one clock buffer, and a spare group
# whose flop is clocked by its tie cell.
NETLIST = """module dsp_segment (clk, scan_en, scan_in, scan_out, a, y);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  input a;
  output y;
  wire clk_0, si_0, a_0, q_0, y_0, spare_g1_low;
  BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk), .Y(clk_0));
  BUFx2_ASAP7_75t_R scan_in_buffer_0 (.A(scan_in), .Y(si_0));
  BUFx2_ASAP7_75t_R input1 (.A(a), .Y(a_0));
  SDFHx1_ASAP7_75t_R reg_0 (.CLK(clk_0), .D(a_0), .SE(scan_en), .SI(si_0), .QN(q_0));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(q_0), .Y(scan_out));
  INVx1_ASAP7_75t_R u_logic_1 (.A(q_0), .Y(y_0));
  BUFx2_ASAP7_75t_R output2 (.A(y_0), .Y(y));
  TIELOx1_ASAP7_75t_L spare_g1_tielo (.L(spare_g1_low));
  SDFHx1_ASAP7_75t_L spare_g1_flop (.CLK(spare_g1_low), .D(spare_g1_low), .SE(spare_g1_low), .SI(spare_g1_low), .QN());
  BUFx2_ASAP7_75t_L spare_g1_buf2 (.A(spare_g1_low), .Y());
  INVx1_ASAP7_75t_SL spare_g1_inv1 (.A(spare_g1_low), .Y());
  NAND2x1_ASAP7_75t_SL spare_g1_nand2 (.A(spare_g1_low), .B(spare_g1_low), .Y());
endmodule
"""

EXPECTED = {
    "clkbuf_0": "clock tree buffers",
    "scan_in_buffer_0": "port buffers",
    "input1": "port buffers",
    "reg_0": "flops and latches",
    "scan_out_buffer_0": "port buffers",
    "u_logic_1": "other logic",
    "output2": "port buffers",
    "spare_g1_tielo": "spare cells",
    "spare_g1_flop": "spare cells",
    "spare_g1_buf2": "spare cells",
    "spare_g1_inv1": "spare cells",
    "spare_g1_nand2": "spare cells",
}


@pytest.mark.parametrize("name, cell, sequential, drives_clock, expected", [
    ("scan_in_buffer_3", "BUFx4_ASAP7_75t_R", False, False, "port buffers"),
    ("scan_out_buffer_0", "BUFx2_ASAP7_75t_R", False, False, "port buffers"),
    ("input12", "BUFx2_ASAP7_75t_R", False, False, "port buffers"),
    ("output7", "BUFx4_ASAP7_75t_R", False, False, "port buffers"),
    ("spare_s0_1_flop", "SDFHx1_ASAP7_75t_L", True, False, "spare cells"),
    ("spare_s0_1_tielo", "TIELOx1_ASAP7_75t_L", False, False, "spare cells"),
    ("spare_s1_cascade_buf4", "BUFx4_ASAP7_75t_L", False, False, "spare cells"),
    ("\\spare_s0_2_inv1", "INVx1_ASAP7_75t_L", False, False, "spare cells"),
    ("hold123", "BUFx2_ASAP7_75t_R", False, False, "hold cells"),
    ("clkbuf_1_0", "BUFx8_ASAP7_75t_R", False, True, "clock buffers"),
    ("u_slice[0]/_123_", "NAND2x1_ASAP7_75t_R", False, False, "other logic"),
])
def test_class_by_name(name, cell, sequential, drives_clock, expected):
    assert cell_classes.class_of(name, cell, sequential, drives_clock) == expected
    assert expected in cell_classes.CLASSES


class Master:
    def __init__(self, name, sequential):
        self.name, self.sequential = name, sequential

    def getName(self):
        return self.name

    def isSequential(self):
        return self.sequential


class Instance:
    """The few calls of an odb instance that classify() makes, for an instance whose outputs drive no clock net."""

    def __init__(self, name, cell, sequential=False):
        self.name, self.master = name, Master(cell, sequential)

    def getName(self):
        return self.name

    def getMaster(self):
        return self.master

    def getITerms(self):
        return []


@pytest.mark.parametrize("name, cell, sequential, expected", [
    ("scan_in_buffer_2", "BUFx4_ASAP7_75t_R", False, "port buffers"),
    ("scan_out_buffer_1", "BUFx2_ASAP7_75t_R", False, "port buffers"),
    ("spare_s0_cascade_flop", "SDFHx1_ASAP7_75t_L", True, "spare cells"),
    ("spare_s0_cascade_nor2", "NOR2x1_ASAP7_75t_L", False, "spare cells"),
])
def test_database_classes(name, cell, sequential, expected):
    assert cell_classes.classify(Instance(name, cell, sequential), set()) == expected


@pytest.fixture
def level(tmp_path):
    path = tmp_path / "6_final.v"
    path.write_text(NETLIST)
    netlist = power_budget.Netlist(str(path), MASTERS)
    clock = power_budget.clock_tree(netlist)
    # 1 uW internal, 2 uW switching, 1 uW leakage for every cell
    table = {name: (master, [0.001, 0.002, 0.001, 0.004]) for name, master in netlist.cells.items()}
    classes = {name: power_budget.classify(netlist, clock, name) for name in netlist.cells}
    return {"level": "dsp_segment", "netlist": netlist, "clock": clock, "table": table, "classes": classes,
            "stated": {}, "signoff": str(tmp_path)}


def test_power_classes(level):
    assert level["classes"] == EXPECTED
    assert set(level["clock"]["cells"]) == {"clkbuf_0"}
    assert power_budget.unit_of("dsp_segment", level["clock"], "spare cells", {}, "spare_g1_flop", set()) == \
        "spare cells"


def test_power_rows_count_spares(level):
    rows = power_budget.class_rows(level, {})
    assert list(rows) == power_budget.CLASSES
    assert rows["spare cells"].cells == 5
    assert rows["port buffers"].cells == 4
    assert rows["other logic"].cells == 1
    assert sum(row.cells for row in rows.values()) == len(EXPECTED)
    assert sum(row.total for row in rows.values()) == pytest.approx(0.004 * len(EXPECTED))

    # The SLVT spares count in the threshold voltage table and so in the SLVT share.
    flavours = power_budget.flavour_rows(level)
    assert flavours["SLVT"].cells == 2
    assert flavours["LVT"].cells == 3
    assert sum(row.cells for row in flavours.values()) == len(EXPECTED)
