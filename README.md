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

![Routed segment](runs/release_1_5.png)

The routed segment (124.8 x 615.9 um, tiles to the east of the strip,
buffer SRAMs on the west edge), run record `runs/release_1_5.rst`.

**Status.** The release to take is 1.5 (commit `b253434`,
runs/release_1_5.rst), a new layout of both levels. Its RTL is release
1.4's, with the cascade subtract (FP `addend` code 3) written into the slice
and two faults of 1.4 mended: operations presented while a CTRL write starts
a feeder now take its words in order, one per operation, and a register
request raised as a fabric reset ends is served. REVISION at 0x01 reads 2.
Both levels' shift modes now time `scan_en`. In the run of the release commit the tile gave
SIGNOFF PASS and the segment SIGNOFF OPEN on the macro-overlap 'tool:' row
alone, after a second pass for two shift-mode constraint fixes, and every
project script passed (runs/release_1_5.rst). The segment gives 144.6 mW at
TT, +9.4 ps setup at SS, +8.0 ps hold at FF and 1.76% of static drop on VDD.
The register port's rules around a fabric reset need `clk` at least as fast
as `fabric_clk` (doc/design_review.rst, V1 and V2, open). The segment
is not signed off while the macro-overlap 'tool:' row stands, and `signoff
run --release` fails on it.

The metal-only change of release 1.4 (`eco/subtract`, its targets in
`eco/subtract/subtract.mk`, `scripts/eco_sources.py`,
`scripts/release_base.py` with `doc/release_databases.csv`,
`flow/*/eco_subtract.txt` and `signoff/*_subtract.toml`) is no longer built
and runs at commit `400c424`. The testbench in `tb/` stays as it was frozen,
and the tests of releases 1.4 and 1.5 are patches that `make
bench-sources` applies in order to a copy (`eco/subtract/tb.patch`, then
`changes/release_1_5/tb.patch`). The metal-only change stage and its spare
cells serve later changes of 1.5's databases.

Every release is named by commit in `doc/releases.csv`, and `make
release-tags` makes the tags, which a clone does not hold. Earlier releases
stay buildable from their commits. A formal check proves every output of
the slice's power change unchanged with `scan_en` low, with the arithmetic
blocks cut to equal free values (`tests/formal`). Figures below name their
run records.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS, tile | 1,111 ps | tile sign-off: +34.3 ps setup at SS (+17.4 ps at the worst corner, FF, shift), +7.6 ps hold at FF | runs/release_1_5.rst (run of the release commit) |
| Main clock at SS, segment | 1,111 ps | segment sign-off: +9.4 ps setup at SS, +8.0 ps hold at FF (both modes, SS to FF); flat timing: +8.1 ps setup at SS, +7.6 ps hold at FF | runs/release_1_5.rst (run of the release commit) |
| `scan_en` in shift mode, both levels | setup and hold at SS and FF with the 5 ns budget | tile +4,497 ps setup at SS, +9.3 ps hold at FF; segment +3,136 ps setup at SS, +46.5 ps hold at FF | runs/release_1_5.rst (run of the release commit) |
| Power at TT on the workload | segment at most 148 mW (10% below release 1.1) | segment 144.6 mW (164.4 mW in release 1.1); tile 10.46 mW (12.94 mW) | runs/release_1_5.rst (run of the release commit) |
| FMA latency, operand registers to result port | at most 8 cycles | 7 cycles | doc/interface.rst, testbench |
| Throughput | 16 FMA per cycle | 16.0 per cycle (`FIGURE fma_per_cycle`) | testbench run `workload` |
| Tile utilization (core less notch) | 58% | 57.8%, spare cells included | runs/release_1_5.rst (run of the release commit) |
| SLVT share | at most 28% | 12.7% of the whole macro (252,085 cells); tile 14.3% | runs/release_1_5.rst (run of the release commit) |
| Spare cells | about 1% of each level's cell area, every control register within 20 um of a group with each kind free | tile 18 groups, 37.5 um2 (1.00%), farthest register 11.6 um; segment 20 groups, 41.7 um2 (0.99%), 18.8 um; none used | runs/release_1_5.rst (run of the release commit) |
| Tile outline | about 4:3 | 100 x 75 um | runs/tile_outline.rst |
| Segment outline | about 5:1, at most 82,130 um2 | 124.768 x 615.936 um (4.94), 76,849 um2 | runs/area_recovery.rst |
| Channel between tiles | at most 10 um | 1.992 um (south margin 1.152 um, north 0.840 um) | runs/area_recovery.rst |
| Clock insertion at SS | at most 600 ps | 559.0 ps, flat timing of the routed segment (tile pins 296.6 ps against the 320 ps share, tiles 262.4 ps against 270) | runs/release_1_5.rst (run of the release commit) |
| Clock skew | within 100 ps | 66.5 ps at SS (clk, flat timing), 47.3 ps (fabric_clk); segment registers within 18.2 / 14.5 / 14.9 ps (SS, TT, FF) of the tiles' mean arrival | runs/release_1_5.rst (run of the release commit) |
| Cascade flops | within 30 ps at every corner | flat timing of the segment 13.2 / 9.9 / 8.2 ps (SS, TT, FF); tile 7.2 / 5.4 / 4.2 ps | runs/release_1_5.rst (run of the release commit) |
| Static IR drop | at most 3% (1% tile, 2% segment), at every bump phase | tile 0.25%; segment VDD 1.76%, VSS 1.67% (sign-off); the committed bump phases are the worst of the sweep (VDD 1.736%, VSS 1.644%) | runs/release_1_5.rst (run of the release commit) |
| Liberty against flat timing | within 10 ps | segment's models and tile's views: every compared arc within 10 ps at SS, TT and FF | runs/release_1_5.rst (run of the release commit) |
| Two-instance stack | setup and hold met at SS and FF | cascade setup +557.9 ps (SS), hold +114.6 ps (FF) | runs/release_1_5.rst (run of the release commit) |

## Layout of the repository

- `rtl/`: SystemVerilog RTL, one module per file (`dsp_segment`, `dsp_tile`,
  `dsp_slice` and their units).
- `tb/`: the self-checking testbench of `dsp_segment` (twelve runs), as it
  was frozen; later tests are patches (`eco/subtract/tb.patch`,
  `changes/release_1_5/tb.patch`) applied to a copy by `make bench-sources`.
- `model/`: the bit-exact Python reference model and the vector generator.
- `tests/`: model and hand-off tests, generated vectors (`tests/cases/`),
  and the formal check of the slice's power change (`tests/formal`, outside CI).
- `models/`, `views/`: simulation models of the SRAM and the row driver,
  and the row driver's LEF and Liberty.
- `eco/`: release 1.4's metal-only change (patches, planted mistakes and
  its make targets in `eco/subtract/subtract.mk`), which runs at `400c424`;
  its testbench patch is still applied.
- `changes/`: the testbench patch of release 1.5 and the planted mistakes of
  both levels' sign-off.
- `flow/`: ORFS configurations, constraints and hooks of both levels, and
  the metal-only change stage with the ECO lists of the rehearsals of
  releases 1.3 and 1.3.1 and of the change of release 1.4.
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
runs the model tests, the vector check, the testbench (with the patches of
releases 1.4 and 1.5), the mutants, the coverage, the tile flow through
placement, the early sign-off check of the placed tile, the floorplan check,
and the segment's synthesis with its early sign-off check, and ends with a
line `ci: N passed, N failed`. It took 21 minutes on 15 cores in a clean
clone of `cd4d653` ("ci: 9 passed, 0 failed"), beside the phase sweep of the
release run, and 22 minutes at `ec64434` beside a sign-off run of the
segment.

`make signoff` rebuilds both levels to GDS from a clean checkout, runs
`signoff run` on the tile and then the segment, then the project's own
scripts, listed in the specification's verification section, and last `make
handoff`. It takes hours and runs outside CI (runs/release_1_5.rst). Where
the command itself cannot serve the design, the item stands in
`signoff/pending` with a reason that starts with `tool:`, and a project
script stands in for it.

The sign-off command's macro-overlap item compares bounding boxes, so each
row driver in its tile's notch reads as an overlap. That item stays open as
a `tool:` row, and `scripts/check_floorplan.py` stands in for it.

Other targets: `make bench`, `make mutants`, `make coverage`, `make
bench-sources`, `make tile-place`, `make handoff` (GDS, LEF, Liberty,
netlist, SPEF and one SDC for each mode and corner of the final segment in
`build/handoff`, with a checksum manifest; it needs the segment's sign-off to
have run, and compares its SDCs with the project's on every port), `make
handoff-compare`, `make -f flow/dsp_tile/tile.mk tile-views-flat`, `make -f
flow/dsp_tile/tile.mk tile-port-cells` (every port cell of the routed tile
within 10 um of its pin), `make -f flow/dsp_tile/tile.mk tile-spares` and
`make segment-spares` (every spare group complete, fixed and unused, and
within 20 um of every control register), `make tile-eco` and `make
segment-eco` (a metal-only change on the spares by an ECO list, from the
database just built or with `ECO_BASE_COMMIT` from a release's commit; see
the integration notes), `make eco-refusals`, and `make release-tags` (tags
from `doc/releases.csv`, since a clone holds none).
