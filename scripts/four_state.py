#!/usr/bin/env python3
import argparse
import json
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(ROOT, "tb", "four_state", "four_state_tb.sv")
MACRO_MODELS = [os.path.join(ROOT, "models", "fakeregfile_128x64.sv"), os.path.join(ROOT, "models", "row_driver.sv")]


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of dsp_segment in Icarus Verilog.")
    parser.add_argument("--netlist", action="append", default=[],
                        help="gate-level netlist, the segment's first and then the tile's; RTL from --design without it")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="design file that names the RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cycles", type=int, default=200, help="clk cycles checked after the reset")
    parser.add_argument("--main-reset-edges", type=int, default=4)
    parser.add_argument("--fabric-reset-edges", type=int, default=4)
    parser.add_argument("--force-unknown", help="hierarchical name of a register to drive to X after the reset")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the build and for the simulation")
    arguments = parser.parse_args()

    start = time.time()
    os.makedirs(arguments.work, exist_ok=True)

    # SOURCES
    if arguments.netlist:
        cells, netlists = gate_netlist.prepare(arguments.netlist, arguments.work)
        sources = [cells] + netlists
        view = "netlist"
    else:
        with open(arguments.design) as handle:
            rtl = [os.path.join(ROOT, path) for path in json.load(handle)["files"]]
        sources = [gate_netlist.aliases(rtl, arguments.work)] + rtl
        view = "RTL"
    sources = [TESTBENCH] + sources + MACRO_MODELS + gate_netlist.model_files()

    # SIMULATION
    defines = []
    if arguments.force_unknown:
        defines.append(f"FORCE_UNKNOWN={arguments.force_unknown}")
    parameters = {"MAIN_CYCLES": arguments.cycles, "SEED": arguments.seed}
    plusargs = [f"+main_reset_edges={arguments.main_reset_edges}", f"+fabric_reset_edges={arguments.fabric_reset_edges}"]
    output = gate_netlist.compile_and_run(arguments.work, "four_state_tb", sources, defines, parameters, plusargs, arguments.timeout)
    print(output, end="")

    passed = any(line.startswith("FOUR STATE PASS") for line in output.splitlines())
    passed = passed and not any(line.startswith("FAIL") for line in output.splitlines())
    print(f"four state ({view}): {'PASS' if passed else 'FAIL'} ({time.time() - start:.0f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (gate_netlist.NetlistError, OSError) as error:
        print(f"four state: FAIL ({error})")
        sys.exit(1)
