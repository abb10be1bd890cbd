# Prespa-DSP segment

`dsp_segment` is the floating-point DSP column segment of an FPGA family,
hardened as an ASAP7 hard macro at 900 MHz. It holds eight stacked
`dsp_tile` instances of two slices each (a 27x27 multiplier, an FP32
fused multiply-add with a three-cycle accumulate loop, a 64-bit integer
accumulator and cascade selection), eight 128 x 64 buffer SRAMs, the
feeders that hand each slice its B operand, a valid/ready write port and a
request/acknowledge register port on the fabric clock. The fabric stacks the
segment up every DSP column, and the cascade runs from one abutted segment
to the next.

![Routed segment](runs/area_recovery.png)

The routed segment (124.8 x 615.9 um, tiles to the east of the strip,
buffer SRAMs on the west edge), run record `runs/area_recovery.rst`.

**Status.** The segment's area was recovered from 82,129 to 76,849 um2
(runs/area_recovery.rst). `make signoff` from a clean checkout of commit
`5c8a912` gave the tile SIGNOFF PASS on the same database as before
(`d84a7b43`), and the segment (`98a446f4`) met every sign-off item but the
macro-overlap 'tool:' row: setup +4.2 ps at SS, hold +5.4 ps at FF, static
drop 1.20% on VDD and 0.82% on VSS, no slew miss, DRC and LVS clean. Its
verdict was FAIL only because the pending rows of the drop and slew items,
which that commit cleared, still stood. They are removed, and
`signoff/pending` holds the macro-overlap row alone. Every project script
passed in that run. The segment is not signed off while that 'tool:' row
stands.

The release to take is 1.1 (tag `v1.1`, commit `32ef4dc`,
runs/release_1_1.rst), the design of the clean run at `5c8a912` with the
cleared pending rows removed. `make signoff` from a clean checkout of
`32ef4dc` gave the tile SIGNOFF PASS on `d84a7b43` and the segment SIGNOFF
OPEN on the macro-overlap row alone, with every project script passing.
`signoff run --release` gives SIGNOFF PASS on the tile and fails the
segment on that item alone. Release 1.0.1 (`5ac6c28`, tag `v1.0.1`,
runs/release_1_0_1.rst) is the design of runs/closure_signoff.rst on the
larger outline, and release 1.0 (`74d9c57`, runs/release_1_0.rst) predates
the tile views' fix. The RTL is frozen at commit `67ff322`; figures below
name their run records.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS, tile | 1,111 ps | sign-off: +11.3 ps setup at SS, +6.7 ps hold at FF | runs/tile_signoff.rst |
| Main clock at SS, segment | 1,111 ps | sign-off: +4.2 ps setup, +5.4 ps hold (both modes, SS to FF); flat timing: +7.4 ps setup at SS, +7.4 ps hold at FF | runs/area_recovery.rst (clean run at 5c8a912) |
| FMA latency, operand registers to result port | at most 8 cycles | 7 cycles | doc/interface.rst, testbench |
| Throughput | 16 FMA per cycle | 16.0 per cycle (`FIGURE fma_per_cycle`) | testbench run `workload` |
| Tile utilization (core less notch) | 58% | 59.4% | runs/tile_signoff.rst |
| SLVT share | at most 28% | 14.4% of the whole macro (251,079 cells); tile 16.1% | runs/area_recovery.rst, runs/tile_signoff.rst |
| Tile outline | about 4:3 | 100 x 75 um | runs/tile_outline.rst |
| Segment outline | about 5:1, at most 82,130 um2 | 124.768 x 615.936 um (4.94), 76,849 um2 | runs/area_recovery.rst |
| Channel between tiles | at most 10 um | 1.992 um (south margin 1.152 um, north 0.840 um) | runs/area_recovery.rst |
| Clock insertion at SS | at most 600 ps | 545.2 ps, flat timing of the routed segment (tile pins 311.3 ps against the 320 ps share, tiles 232.7 ps against 250) | runs/area_recovery.rst |
| Clock skew | within 100 ps | 43.2 ps at SS (clk, flat timing), 48.8 ps (fabric_clk); segment registers within 23.2 / 15.8 / 20.2 ps (SS, TT, FF) of the tiles' mean arrival | runs/area_recovery.rst |
| Cascade flops | within 30 ps at every corner | flat timing of the segment 16.5 / 14.4 / 13.4 ps (SS, TT, FF); tile 8.2 / 7.6 / 7.4 ps | runs/area_recovery.rst, runs/tile_signoff.rst |
| Static IR drop | at most 3% (1% tile, 2% segment) | tile 0.37%; segment VDD 1.20%, VSS 0.82% (2.0044% on VDD at ea49ba4, before the M8 pairs were doubled) | runs/tile_signoff.rst, runs/area_recovery.rst |
| Liberty against flat timing | within 10 ps | segment models and tile views: every compared arc within 10 ps at SS, TT and FF in the clean run at 5c8a912 (`rst_n` at tile 7 was 30.9 ps easier in the clean run at ea49ba4) | runs/area_recovery.rst |
| Two-instance stack | setup and hold met at SS and FF | cascade setup +568.0 ps (SS), hold +113.2 ps (FF), on the segment's views; clock pins on the west edge, cascade pins on their partners | runs/area_recovery.rst |

## Layout of the repository

- `rtl/`: SystemVerilog RTL, one module per file (`dsp_segment`, `dsp_tile`,
  `dsp_slice` and their units).
- `tb/`: the self-checking testbench of `dsp_segment` (twelve runs).
- `model/`: the bit-exact Python reference model and the vector generator.
- `tests/`: model tests, generated vectors (`tests/cases/`).
- `models/`, `views/`: simulation models of the SRAM and the row driver,
  and the row driver's LEF and Liberty.
- `flow/`: ORFS configurations, constraints and hooks of both levels.
- `signoff/`: sign-off configuration of each level.
- `scripts/`: the project's own sign-off scripts (flat timing and clock
  figures, scan shift and four-state simulations, floorplan and scan
  check, Vt share, stack and view checks), the stage guard, and the CI and
  sign-off drivers.
- `doc/`: the specification (`doc/specification.rst`), the interface
  (`doc/interface.rst`), the review table and the integration notes.
- `runs/`: the run table and a record of each run.

## Tools

The project needs the `signoff` command, OpenROAD-flow-scripts (in
`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout as
installed on the chip machine, and Python 3 with pytest. The `signoff`
command is the project's sign-off; the project writes no check of its own
for what it judges.

## Tests

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the model tests, the vector check, the testbench, the mutants, the
coverage, the tile flow through placement, the early sign-off check of the
placed tile, the floorplan check, and the segment's synthesis with its early
sign-off check, and ends with a line `ci: N passed, N failed`. It took 20
minutes on 15 cores in a clean clone.

`make signoff` rebuilds both levels to GDS from a clean checkout, runs
`signoff run` on the tile and then the segment, then the project's own
scripts, listed in the specification's verification section, and last
`make handoff`. It takes hours (2 h 12 min for the clean run at 5c8a912 in runs/area_recovery.rst) and
runs outside CI. Where the command itself cannot serve the design, the item
stands in `signoff/pending` with a reason that starts with `tool:`, and a
project script stands in for it.

The sign-off command's macro-overlap item compares bounding boxes, so each
row driver in its tile's notch reads as an overlap. That item stays open as
a `tool:` row, and `scripts/check_floorplan.py` stands in for it.

Other targets: `make bench`, `make mutants`, `make coverage`, `make
tile-place`, `make handoff` (GDS, LEF, Liberty, netlist, SPEF and mode SDCs
of the final segment in `build/handoff`, with a checksum manifest), and
`make -f flow/dsp_tile/tile.mk tile-views-flat`.
