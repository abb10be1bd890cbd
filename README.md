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

![Placed tile](doc/tile_layout.png)

The tile after detailed placement (100 x 75 um, notch at the north-east
corner for the row driver), run record `runs/tile_place.rst`.

**Status: not signed off.** The tile gives SIGNOFF PASS with the frozen RTL
(runs/tile_signoff.rst). The segment has been routed to GDS and through
whole sign-off runs (runs/segment_signoff.rst): the last one meets setup
(+10.0 ps) and hold (+5.5 ps) in both modes at every corner, LVS, routing,
crossings, clocks and gate-level simulation, and fails static IR drop on VDD
(2.21% against the segment's 2%) and DRC on the `fabric_clk` pin (M4.W.3,
fixed in the floorplan after that run and not yet rebuilt). Flat timing of
the routed segment misses hold at FF by 7.3 ps and the segment-register
offset of R10. Every miss stands in `signoff/pending`. The RTL is frozen at
commit `67ff322`; figures below come from the commits named in their run
records.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS, tile | 1,111 ps | sign-off: +11.3 ps setup at SS, +6.7 ps hold at FF | runs/tile_signoff.rst |
| Main clock at SS, segment | 1,111 ps | sign-off: +10.0 ps setup, +5.5 ps hold (both modes, SS to FF); flat timing: +12.0 ps setup at SS, -7.3 ps hold at FF | runs/segment_signoff.rst |
| FMA latency, operand registers to result port | at most 8 cycles | 7 cycles | doc/interface.rst, testbench |
| Throughput | 16 FMA per cycle | 16.0 per cycle (`FIGURE fma_per_cycle`) | testbench run `workload` |
| Tile utilization (core less notch) | 58% | 59.4% | runs/tile_signoff.rst |
| SLVT share | at most 28% | 14.2% of the whole macro (253,860 cells); tile 16.1% | runs/segment_signoff.rst |
| Tile outline | about 4:3 | 100 x 75 um | runs/tile_outline.rst |
| Segment outline | about 5:1 | 128.2 x 640.5 um (5.0) | runs/segment_anchors.rst |
| Channel between tiles | at most 10 um | 5.064 um | runs/segment_anchors.rst |
| Clock insertion at SS | at most 600 ps | 582.8 ps, flat timing of the routed segment | runs/segment_signoff.rst |
| Clock skew | within 100 ps | 84.2 ps at SS (clk, flat timing), 53.1 ps (fabric_clk); segment registers up to 65.7 ps from the tiles' mean arrival against the plan's 30 ps | runs/segment_signoff.rst |
| Cascade flops | within 30 ps at every corner | flat timing of the segment 12.7 / 11.0 / 10.3 ps (SS, TT, FF); tile 8.2 / 7.6 / 7.4 ps | runs/segment_signoff.rst, runs/tile_signoff.rst |
| Static IR drop | at most 3% (1% tile, 2% segment) | tile 0.37%; segment VDD 2.21%, VSS under 2% | runs/tile_signoff.rst, runs/segment_signoff.rst |
| Liberty against flat timing | within 10 ps | fails on 110 items: early clock-to-output up to 105.5 ps, late up to 48.1 ps, setup up to 15.8 ps | runs/segment_signoff.rst |
| Two-instance stack | setup and hold met at SS and FF | cascade setup +629.7 ps (SS), hold +118.9 ps (FF), on the segment's views | runs/segment_signoff.rst |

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
`signoff run` on the tile and then the segment, and then the project's own
scripts, listed in the specification's verification section. It takes hours
and runs outside CI. Where the command itself cannot serve the design, the
item stands in `signoff/pending` with a reason that starts with `tool:`, and
a project script stands in for it.

Other targets: `make bench`, `make mutants`, `make coverage`, `make
tile-place`.
