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

![Routed segment](runs/release_1_3_1.png)

The routed segment (124.8 x 615.9 um, tiles to the east of the strip,
buffer SRAMs on the west edge), run record `runs/release_1_3_1.rst`.

**Status.** The release to take is 1.3.1 (commit `46a07cb`,
runs/release_1_3_1.rst). `make signoff` from a clean checkout of that
commit ran in one pass in 2 h 56 min: the tile gave SIGNOFF PASS, the
segment SIGNOFF OPEN on the macro-overlap 'tool:' row alone, every project
script passed (the phase sweep among them), and both metal-only rehearsals
were signed off with `frozen` passing (tile SIGNOFF PASS, segment OPEN on
the same row). The segment gives 144.9 mW at TT, +11.7 ps setup at SS,
+8.2 ps hold at FF and a static drop of 1.76% on VDD and 1.67% on VSS at the
worst phase of each rail, DRC and LVS clean. The segment is not signed off
while the 'tool:' row stands, and `signoff run --release` fails on it.

Release 1.3 added the drop at every phase of the bump array (M9 supply
pairs at 5.12 um, the worst phase of each rail as sign-off's supply
sources, found by `scripts/supply_phase_sweep.py`), spare cells at both
levels (about 1% of each level's standard-cell area in fixed groups within
20 um of every control register) and a scripted metal-only change stage
(`make tile-eco`, `make segment-eco`). Its segment margins fell to +8.2 ps
setup and +1.2 ps hold. Release 1.3.1 changes the segment's hold ECO, which
now times the tiles' views as sign-off does, repeats its timing after each
pass and removes a hold cell on a path near a setup miss where hold allows
it, and runs fewer steps beside the segment's sign-off in `make signoff`.
The setup margin is still 1.2 ps under release 1.2.1's (+12.9 ps). A
metal-only change of the segment started from a release commit needs the
stage and ECO configuration of main, since release 1.3.1's stopped on two
faults that were fixed after it (runs/release_1_3_1.rst).

Every release is named by commit in `doc/releases.csv`, and `make
release-tags` makes the tags, which a clone does not hold. Release 1.3
(`681e192`, runs/release_1_3.rst), release 1.2.1 (`5caf7a9`,
runs/release_1_2_1.rst) and the earlier ones stay buildable from their
commits. The RTL is frozen at commit `8f172a0`, which moved it from
`67ff322` for the slice's power change. A formal check proves every output
unchanged with `scan_en` low, with the arithmetic blocks cut to equal free
values (`tests/formal`). Figures below name their run records.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS, tile | 1,111 ps | sign-off: +18.5 ps setup (worst corner, FF; +28.4 ps at SS), +6.4 ps hold at FF | runs/release_1_3_1.rst (clean run of the release commit) |
| Main clock at SS, segment | 1,111 ps | sign-off: +11.7 ps setup, +8.2 ps hold (both modes, SS to FF); flat timing: +12.5 ps setup at SS, +6.5 ps hold at FF | runs/release_1_3_1.rst (clean run of the release commit) |
| Power at TT on the workload | segment at most 148 mW (10% below release 1.1) | segment 144.9 mW (164.4 mW in release 1.1); tile 10.50 mW (12.94 mW) | runs/release_1_3_1.rst (clean run of the release commit) |
| FMA latency, operand registers to result port | at most 8 cycles | 7 cycles | doc/interface.rst, testbench |
| Throughput | 16 FMA per cycle | 16.0 per cycle (`FIGURE fma_per_cycle`) | testbench run `workload` |
| Tile utilization (core less notch) | 58% | 58.7%, spare cells included | runs/release_1_3_1.rst (clean run of the release commit) |
| SLVT share | at most 28% | 13.1% of the whole macro (256,568 cells); tile 14.6% | runs/release_1_3_1.rst (clean run of the release commit) |
| Spare cells | about 1% of each level's cell area, every control register within 20 um of a group | tile 18 groups, 37.5 um2 (0.99%), farthest register 13.8 um; segment 20 groups, 41.7 um2 (0.99%), 17.1 um | runs/release_1_3_1.rst (clean run of the release commit) |
| Tile outline | about 4:3 | 100 x 75 um | runs/tile_outline.rst |
| Segment outline | about 5:1, at most 82,130 um2 | 124.768 x 615.936 um (4.94), 76,849 um2 | runs/area_recovery.rst |
| Channel between tiles | at most 10 um | 1.992 um (south margin 1.152 um, north 0.840 um) | runs/area_recovery.rst |
| Clock insertion at SS | at most 600 ps | 566.8 ps, flat timing of the routed segment (tile pins 306.9 ps against the 320 ps share, tiles 260.0 ps against 270) | runs/release_1_3_1.rst (clean run of the release commit) |
| Clock skew | within 100 ps | 60.1 ps at SS (clk, flat timing), 34.4 ps (fabric_clk); segment registers within 15.8 / 13.6 / 14.3 ps (SS, TT, FF) of the tiles' mean arrival | runs/release_1_3_1.rst (clean run of the release commit) |
| Cascade flops | within 30 ps at every corner | flat timing of the segment 13.5 / 10.8 / 9.6 ps (SS, TT, FF); tile 7.5 / 5.5 / 4.5 ps | runs/release_1_3_1.rst (clean run of the release commit) |
| Static IR drop | at most 3% (1% tile, 2% segment), at every bump phase | tile 0.28%; segment VDD 1.76%, VSS 1.67%, each at its worst phase | runs/release_1_3_1.rst (clean run of the release commit) |
| Liberty against flat timing | within 10 ps | segment models and tile views: every compared arc within 10 ps at SS, TT and FF | runs/release_1_3_1.rst (clean run of the release commit) |
| Two-instance stack | setup and hold met at SS and FF | cascade setup +547.1 ps (SS), hold +114.9 ps (FF), on the segment's views | runs/release_1_3_1.rst (clean run of the release commit) |
| Metal-only change | rehearsed on both levels, signed off with `frozen` | tile SIGNOFF PASS, segment OPEN on the macro-overlap row alone; 0 cells added, removed, resized or moved (90 and 49 nets rerouted) | runs/release_1_3_1.rst (clean run of the release commit) |

## Layout of the repository

- `rtl/`: SystemVerilog RTL, one module per file (`dsp_segment`, `dsp_tile`,
  `dsp_slice` and their units).
- `tb/`: the self-checking testbench of `dsp_segment` (twelve runs).
- `model/`: the bit-exact Python reference model and the vector generator.
- `tests/`: model and hand-off tests, generated vectors (`tests/cases/`),
  and the formal check of the slice's power change (`tests/formal`, outside CI).
- `models/`, `views/`: simulation models of the SRAM and the row driver,
  and the row driver's LEF and Liberty.
- `flow/`: ORFS configurations, constraints and hooks of both levels.
- `signoff/`: sign-off configuration of each level.
- `scripts/`: the project's own sign-off scripts (flat timing and clock
  figures, scan shift and four-state simulations, floorplan and scan
  check, Vt share, stack and view checks, worst paths), the hand-off and
  its SDCs, power analysis (budget tables, trial power report, clock trunk
  parasitics, database dump), the stage guard, and the CI and sign-off
  drivers.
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
sign-off check, and ends with a line `ci: N passed, N failed`. It took 16
minutes on 15 cores in a clean clone of `efc29df` ("ci: 9 passed, 0
failed"), beside the segment's `--release` run and a segment build.

`make signoff` rebuilds both levels to GDS from a clean checkout, runs
`signoff run` on the tile and then the segment, then the project's own
scripts, listed in the specification's verification section, and last
`make handoff`. It takes hours (2 h 56 min for the clean run of release
1.3.1 in runs/release_1_3_1.rst) and runs outside CI. Where the command itself cannot serve the design, the item
stands in `signoff/pending` with a reason that starts with `tool:`, and a
project script stands in for it.

The sign-off command's macro-overlap item compares bounding boxes, so each
row driver in its tile's notch reads as an overlap. That item stays open as
a `tool:` row, and `scripts/check_floorplan.py` stands in for it.

Other targets: `make bench`, `make mutants`, `make coverage`, `make
tile-place`, `make handoff` (GDS, LEF, Liberty, netlist, SPEF and one SDC
for each mode and corner of the final segment in `build/handoff`, with a
checksum manifest; it needs the segment's sign-off to have run, and compares
its SDCs with the project's on every port), `make handoff-compare`,
`make -f flow/dsp_tile/tile.mk tile-views-flat`, `make -f
flow/dsp_tile/tile.mk tile-port-cells` (every port cell of the routed tile
within 10 um of its pin), `make -f flow/dsp_tile/tile.mk tile-spares` and
`make segment-spares` (every spare group complete, fixed and unused, and
within 20 um of every control register), `make tile-eco` and `make
segment-eco` (a metal-only change on the spares by an ECO list, from the
database just built or with `ECO_BASE_COMMIT` from a release's commit; see
the integration notes), `make eco-refusals`, and `make release-tags` (tags
from `doc/releases.csv`, since a clone holds none).
