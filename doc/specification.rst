Segment specification
=====================

The Prespa-DSP segment (``dsp_segment``) is an ASAP7 hard macro that the
fabric stacks up every DSP column. It holds eight identical tiles
(``dsp_tile``) in one column and, along its west side, a strip with the eight
buffer SRAMs, their feeders and the segment's control. Each tile holds two
DSP slices, so a segment does 16 fused multiply-adds per cycle on a 900 MHz
main clock. The largest device carries 216 segments, so area spent here is
paid 216 times over.

We harden two levels. ``dsp_tile`` is placed eight times, and
``dsp_segment`` is the top and the hand-off macro. The RTL is SystemVerilog,
and the flow is OpenROAD-flow-scripts with our floorplan, power grid,
clock and repair steps in Tcl and Python.

What is seen at the ports and registers is specified in :doc:`interface`.
That document owns the rules for the slices, the feeders, the write port,
the register port and the resets. The sections below give the architecture
around those rules, the floorplan and the clocking.

Sizing
------

The number of slices per tile is ``SLICES_PER_TILE`` in ``dsp_pkg`` (1 to
3). It is set once, after the first synthesis of the full design, to the
value whose total cell count lies nearest 184,000. At 3, each tile gets a
second buffer SRAM and the write address gains a bank bit. Until then it is
2, and the sizes in this document are for 2 (8 tiles, 16 slices).

.. note::

   ``SLICES_PER_TILE`` is 2. With two slices the first synthesis totals
   about 222,000 cells. One slice would give roughly half a tile (about
   13,000 cells, estimated by halving, not synthesized) and about 118,000 in
   all, and three slices about 325,000, so two lies nearest the 184,000 of
   the requirements. The counts are recorded in the run record
   ``tile_synthesis``.

.. list-table:: Cell estimate
   :header-rows: 1

   * - Part
     - Cells
   * - ``dsp_tile``
     - about 21,000 each, 168,000 for eight (first synthesis: 25,983)
   * - segment logic outside the tiles
     - about 16,000 (first synthesis: 14,097)
   * - total
     - about 184,000 (first synthesis: 221,961)

The segment also contains eight buffer SRAMs and eight row drivers, which
are macros and are not counted above.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Drives
   * - ``clk``
     - 1,111 ps
     - 33 ps, 8 ps
     - tiles, feeders, SRAM read side, register file
   * - ``fabric_clk``
     - 2,222 ps
     - 67 ps, 8 ps
     - write port, SRAM write side, register port front end

- The two clocks are asynchronous to each other.
- Setup is checked at SS (0.63 V, 100 C). Hold is checked at SS and FF.
- The modes are ``func`` and ``shift``. In ``shift`` both clocks run at
  10 ns with ``test_mode`` at 1, and ``scan_en`` is timed against the
  shift mode's 5 ns port budget.

The clock domains meet only at these crossings:

- the register port request and acknowledge (four-phase handshake with a
  synchronizer each way, address and data held stable by the protocol),
- the feeder interlock between the write port and each feeder (a handshake
  per tile),
- the ``wr_error`` bits of STATUS, which are kept in the fabric domain and are
  read and cleared through the register port,
- the buffer SRAMs, written on ``fabric_clk`` and read on ``clk``,
- the two resets.

Resets
~~~~~~

``rst_n`` resets the main domain and ``fabric_rst_n`` the fabric domain.
Each pin enters a two-flop synchronizer in its own domain, and the logic
behind it uses a synchronous reset, because the ASAP7 scan flops have no
asynchronous reset. Only valid bits, state machines and configuration are
reset. Datapath registers are not.

Each domain's synchronized reset state is carried to the other side of each
crossing, so a domain does not wait across a crossing on logic that is in
reset. No port accepts a transfer while the logic behind it is in reset.
The minimum length of each reset, the edge at which it takes effect, and
what each reset does alone are given in :doc:`interface`, section "Resets".

Slice pipeline
--------------

Each slice has a 27x27 signed multiplier, an FP32 adder with its accumulate
loop, a 64-bit integer accumulator and cascade selection. The multiplier also
forms the exact 24x24 mantissa product for FP32. The adder takes that
product unrounded, so a fused multiply-add rounds once.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - OP
     - operand registers: A, B, C, valid bits and the slice mode, captured
       together
   * - 1
     - M1
     - FP unpack, subnormal flush, special-case flags, exponent sum, Booth
       radix-4 recoding, first compressor levels
   * - 2
     - M2
     - remaining compressor levels, product in carry-save form
   * - 3
     - M3
     - 54-bit carry-propagate add, fresh addend selection (zero, C or the
       cascade input)
   * - 4
     - A1
     - feedback mux (fresh addend, channel register or accumulator),
       exponent difference, swap, alignment shift with sticky (FP), 64-bit
       accumulate (integer)
   * - 5
     - A2
     - wide add or subtract, leading-zero anticipation
   * - 6
     - A3
     - normalize, round to nearest even, flush, NaN and infinity, pack,
       channel register write and read
   * - 7
     - RES
     - result register driving ``fab_result``, cascade output register

- The result register is loaded seven edges after the operand registers
  (cycle n + 8 in the counting of :doc:`interface`). The fused multiply-add
  latency is 7 cycles, one under the limit of 8. Integer operations and reads
  take the same 7 cycles, so all modes have one latency.
- FP multiply-accumulate closes A1, A2 and A3 into a three-cycle loop. Each
  slice keeps three 32-bit channel registers, written from the rounded A3
  result of a valid operation and read by the feedback mux at the head of A1.
  Channels are taken in turn by operation count (mod 3), which the loop
  allows because two operations on one channel are at least three cycles
  apart. A channel keeps its value across gaps of any length.
- The integer accumulator is one 64-bit register with a one-cycle add in A1.
- An integer read returns the high half of the accumulator. An FP read
  takes its data from a channel register at A3. FP reads use a separate
  pointer, which each operation sets to channel 0 and each read advances.
  Because the channel is sampled at A3, a read directly after an operation on
  the same channel sees that operation's result.
- Each operation carries a copy of the mode bits through the pipeline,
  so a mode write does not change an operation in flight.
- Cascade selection picks the fresh addend and what the slice drives on its
  cascade output (its own result, or the cascade input passed through with
  the same latency).

The operation, read and cascade rules are in :doc:`interface`, sections
"Slice operations" and "Cascade". The arithmetic is in section "FP
arithmetic" there. Results are bit-exact against the Python reference model.

Tile
----

The tile holds the two slices, the cascade capture register at its south
edge and the cascade launch register at its north edge. The cascade runs from
the capture register through slice 0, then slice 1, to the launch register.
The cycle offsets between a slice's operands and the cascade word that it
adds are given in :doc:`interface`, section "Cascade". They let slices chain
into adder trees and systolic sums across tiles and across abutted segments.

Tile outline
~~~~~~~~~~~~

The tile is about 4:3 with a notch at its north-east corner, a quarter of
its width by a third of its height, kept free of rows, cells, supply straps
and routing on M1 to M6. The fabric's clock-leaf and configuration-frame
driver (the row driver) sits there in each tile row.

Utilization is the area of placed standard cells, taps included and fill and
decap excluded, over the core area less the notch. It must come to 58%, as
measured by our script on the final placement. We size the outline from the
cell area of the first synthesis (run record ``tile_synthesis``):

- Synthesis gives 25,983 cells of 3,293 um2 before scan. Scan flops, taps,
  the clock tree and repair bring this to about 3,810 um2.
- At 58%, that needs about 6,560 um2 of core outside the notch.
- The notch takes 1/12 of the rectangle, so the rectangle is about 7,150 um2.
- At 4:3, that is 100 x 75 um (about 277 rows of 0.27 um). The notch is
  25 x 25 um, from x = 75 to 100 um and y = 50 to 75 um.

The core is inset by 1.08 um on every side, which leaves 6,537 um2 outside
the notch. Note that sign-off's ``utilisation_pct`` divides by the whole core
rectangle and reads lower (58% x 11/12 = 53.2%).

Slice bands
~~~~~~~~~~~

Each slice has one horizontal band, slice 0 to the south. The band boundary
is set so that both bands have equal area outside the notch, which puts it
at y = 34.56 um. Band 1 runs from there to the north edge, less the notch.

In each band the data flows west to east. The operand and result registers
lie along the west edge, the multiplier in the middle and the adder east of
it. Band 1 has only about 390 um2 (25 x 15.4 um) south of the notch, so
slice 1's adder wraps under the notch and takes the east end of the band both
beside and below it.

Tile pins
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Placement
   * - south
     - ``clk``, ``casc_in_data``, ``casc_in_valid``, ``scan_in``
     - ``clk`` at the centre of the un-notched span (x = 37.5 um)
   * - north
     - ``casc_out_data``, ``casc_out_valid``, ``scan_out``
     - same x offsets as the matching south pins
   * - west
     - ``fab_*``, ``feed_b``, ``cfg_mode``, ``rst_n``, ``scan_en``,
       ``test_mode``
     - each slice's pins in its band

The cascade and scan pins lie within the un-notched span (x = 0 to 75 um) on
both edges, at identical x offsets, so an abutted tile's pins meet them with
no wire. The east edge has no pins. The west edge carries about 275 pins in
75 um, far below the track count of M4 and M6.

Cascade flops
~~~~~~~~~~~~~

The 65 capture flops (64 data bits and the valid bit) sit in two rows of
about 44 um (33 and 32 scan flops of 1.35 um) centred under the south pins.
The launch flops sit likewise under the north pins. Hold padding lies between
the south pins and the capture flops, because the input budget's minimum is 0
and an abutted neighbour drives the pins with almost no wire.

Inside the tile the capture and launch flops are clocked within 20 ps of
each other at every corner. The remaining 10 ps of the 30 ps window belong to
the segment's tile clock pins (see `Clock structure`_).

Tile power
~~~~~~~~~~

The tile uses M1 and M2 rails and M5 and M6 straps. Its supply pins are the
M6 straps. No strap enters the notch.

The tile's port budgets are derived in :doc:`tile_budgets`.

Segment
-------

The segment contains:

- 8 tiles (``u_tile[0]`` to ``u_tile[7]``),
- 8 ``buffer_ram`` wrappers of ``fakeregfile_128x64`` (two clocks, 128 x 64,
  one read and one write port, bit write mask),
- 8 feeders and 8 ``tile_config`` register blocks,
- the write port, the register port front end and the register file,
- the reset synchronizers,
- 8 ``row_driver`` black boxes.

Segment outline
~~~~~~~~~~~~~~~

The segment is a rectangle about 5:1 tall. The tiles are stacked flush with
the east edge, all in orientation R0, tile 0 at the south. Because the
largest device carries 216 segments, the outline is set by what must sit
between and beside the tiles, not by the aspect ratio:

- A channel between two tiles holds the tile's clock tap (one BUFx24 on one
  row), the M6 supply pair under it, and the cascade wires, which run
  straight from a tile's north pins to the next tile's south pins at the
  same offsets and need no cell. Rows are cut 0.27 um from each tile, so a
  channel of 1.08 um or more always keeps one full row.
- The south margin holds the cascade input port buffers and their hold
  padding, which took 293 BUFx2 in two rows' worth of length under tile 0 in
  the first closure. Its rows start one row above the die edge, so it is
  0.27 + 2 x 0.27 + 0.27 = 1.08 um, or 1.152 um on the 0.192 um grid.
- The north margin holds the 65 output port buffers on one row. It is the
  channel less the south margin, so abutted segments keep one tile pitch.
- The smallest tile pitch on the 0.192 um grid that leaves the north margin
  one full row below the die edge is 76.992 um, so the channel is
  c = 1.992 um, against a limit of 10 um.
- The west strip is limited by routing, not by cells. The tiles block M1 to
  M6, so the segment's vertical wires run in the strip on M3 and M5, and
  the write, configuration and register buses make most of that demand.
  At global route the busiest tile row of the 28.224 um strip used 27.7% of
  the free M3 tracks and 26.0% of M5, with 5 um windows up to 44.3% and
  35.4%. Six M1 to M7 track groups narrower, at 24.768 um, the same row uses
  32.8% and 30.4%, the windows reach 48.7% and 40.5%, global routing has no
  overflow, and the router finishes without violations. M7 over the strip
  stays at 7% of its tracks. The die target of 77,000 um2 allows at most
  25.0 um at this height, and 24.768 um is the widest width on the grid
  below it, so the strip is 24.768 um (run record "Segment area recovery").
  A narrower strip was not tried.

The segment is then 8 x 76.992 = 615.936 um tall and 124.768 um wide, an
aspect ratio of 4.94 and a die of 76,850 um2.

Each tile row of the strip holds its SRAM against the west edge in
orientation MY, so the SRAM pins face east. The SRAM is 8.36 x 33.6 um,
which leaves 16.4 um between it and the tile for the feeder and
``tile_config``. The write port, the register port and the register file sit
in the strip between rows 3 and 4, beside the port pins at mid-height.

The rows of the strip, outside the SRAMs and the 2 um row halos beside the
SRAMs and tiles, cover about 11,200 um2. The first closure placed 4,626 um2
of cells in the segment, so the strip has room for its cells and is sized
by its wires.

Each row driver sits in its tile's notch. Its signal pins face east and run
straight to the segment's ``drv_*`` ports on the east edge.

Every segment port meets a buffer of the segment before any tile pin. The
cascade port buffers sit in the south and north margins.

::

   north edge   casc_out_* (tile 7 x offsets), scan_out near the west
   +---------+-----------------------------+
   | strip   | tile 7              | drv 7 |--> drv_* (east)
   | SRAM 7  |                     +-------|
   | feeder7 |                             |
   +  ...    +-----------------------------+ channel 1.992 um
   | control | tiles 6 .. 1                |
   +  ...    +-----------------------------+
   | SRAM 0  | tile 0              | drv 0 |
   | feeder0 |                     +-------|
   +---------+-----------------------------+
   ^ clk, fabric_clk (south-west corner)
     south edge   casc_in_* (tile x offsets)

The coordinates of the blocks are in :doc:`segment_floorplan`.

Segment pins
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Placement
     - Budget
   * - ``clk``, ``fabric_clk``
     - south-west corner
     - shapes touch the south edge and are open to routing from the west edge
     -
   * - ``fab_a``, ``fab_c``, ``fab_result`` and their valid bits
     - west
     - in the row of their tile, crossing the strip on M6
     - 500 ps
   * - ``wr_*``, ``reg_*``
     - west
     - mid-height
     - 1,110 ps
   * - ``rst_n``, ``fabric_rst_n``
     - west
     -
     - asynchronous
   * - ``casc_in_data``, ``casc_in_valid``
     - south
     - at the tiles' cascade x offsets
     - 555 ps
   * - ``casc_out_data``, ``casc_out_valid``
     - north
     - same x offsets as ``casc_in_*``
     - 555 ps
   * - ``scan_in``, ``scan_out``
     - west
     - ``scan_in`` near the south, ``scan_out`` near the north
     -
   * - ``scan_en``, ``test_mode``
     - west
     -
     -
   * - ``drv_*``
     - east
     - in the row of their driver
     - not timed (only the row driver meets them)

The ``fab_*`` pins of one tile row number 198 in 65 um, well within the M6
track count. The SRAM has obstructions on M1 to M4 only, and the strip's M5
straps run north to south, so the ``fab_*`` wires cross the SRAMs on M6.

The clock pins sit at the south-west corner because the south edge of every
segment but the lowest abuts the segment below. A pin inside the strip on
the south edge would face the lower segment's north edge and could not be
reached. At the corner, the chip's clock route reaches the pin from the
west.

Every output comes straight from a register, and no path runs from an input
port to an output port without one.

Clock structure
---------------

``clk`` runs from its pin up the strip to mid-height, then through a
balanced binary tree along the column with one tap per tile, placed in the
channel or margin under the tile's ``clk`` pin. The tree's buffers are placed
by our clock script, and the standard tree builder fills in the leaves of the
segment's registers. The SRAM read clocks hang on the register tree, not
on a separate macro tree.

The segment's ``clk`` registers and the SRAM read clocks must be clocked
at the tiles' mean register arrival (the tile pin plus the tile's mean
internal latency), within 30 ps. The tree builder ignores pin latencies and
cannot see inside the tile, so the clock script adds that delay after the
tree is built. The delay common to a register tap's tree goes in once, in
front of the tap, and a branch or leaf gets delay cells of its own only
where it is still more than half a cell short. The tree builder uses BUFx8
for its root and leaf buffers. The tile's port budgets then
follow from the segment's by subtracting only the segment's buffer and wire,
and flat timing confirms them at SS and FF.

.. list-table:: Clock budget
   :header-rows: 1

   * - Item
     - Budget
     - Limit
   * - segment ``clk`` pin to tile ``clk`` pin (SS)
     - 320 ps
     -
   * - tile ``clk`` pin to flop (SS), pin driven by the tile tap
     - 270 ps
     -
   * - insertion delay, pin to any flop (SS)
     - 590 ps
     - 600 ps
   * - skew
     -
     - 100 ps
   * - eight tile ``clk`` pins, at every corner
     - 10 ps
     -
   * - cascade flops inside a tile, at every corner
     - 20 ps
     -
   * - cascade capture and launch flops, at every corner
     - 30 ps (20 + 10)
     - 30 ps
   * - segment registers against the tiles' mean arrival
     - 30 ps
     -

The insertion budget leaves 10 ps of margin under the 600 ps limit. Both
shares are measured in flat timing of the routed segment, the tile's from
its pin as the segment's BUFx24 tap drives it. The first split (300 and
250 ps) was set before the trunk existed. The routed trunk, whose shortest
balanced path runs about 628 um from the corner pin through nine INVx13 and
BUFx24 stages, reaches the tile pins in 304 ps, while the tiles added at
most 233 ps, so the segment's share became 320 ps. The tile's share then
rose from 250 to 270 ps for power (see `Power budget`_), because its tree
of BUFx8 and BUFx4 cells adds about 30 ps over the earlier BUFx24 tree, and
the margin under the limit fell from 30 to 10 ps. The 270 ps come from the
routed tile of the first trial with the smaller tree (270.0 ps latest,
235.7 ps mean, at the tile pin as the tap drives it), whose tree reached
272 ps at CTS, against 263 ps for the tree that was kept. The segment's own
registers follow the tiles' mean arrival, at most 30 ps after it, so they
stay under the tiles' latest flops: 320 + 236 + 30 = 586 ps on the budget. The tree script still aims the tile pins at 300 ps on its
placement estimate, which read about 24 ps above the routed figure.

The trunk is built of INVx13 repeaters at most 90 um apart in a column midway
between the SRAMs and the tiles, with a BUFx24 tap under each tile's pin and
a BUFx8 register tap beside it. Clock nets are routed on M6 and M7, whose
resistance is about half that of M5. On M5 the shortest balanced path, about
628 um from the pin to the farthest tile, arrived 50 ps over the 300 ps
budget in a trial tree. The trunk cells are fixed before the standard tree
builder runs, so that neither the builder nor legalization moves them.

``fabric_clk`` runs up the strip to the eight SRAM write clocks and the
central block. The 600 ps insertion limit applies to it too.

Power
-----

The segment has M1 and M2 rails in the strip and channels, M5 straps over
the SRAMs to reach their M4 pins, M7 straps stitched to the tiles' M6 pins,
and an M8 and M9 mesh, whose pairs stand at 5.12 um on both layers. The M9
straps are the supply pins.

Supply enters from package bumps on M9, with each rail on a 50 um pitch and
a 16 um pad, the VDD array offset by 25 um in x and y from the VSS array.
These points are the sources of the static IR analysis, and
:doc:`integration` carries them as the chip's assumption. Each buffer SRAM
counts 3 mW.

The drop limit holds at every phase of the bump array. A segment is
615.936 um tall, so each segment of a column sits 15.936 um further along
the array than the one below, and over 216 segments every phase in y
occurs. The column's place across the chip is not known, so every phase in
x occurs as well. ``scripts/supply_phase_sweep.py`` samples the phase of
both rails together over the 50 x 50 um cell of the array and refines
around the worst of each rail until neighbouring samples differ by less
than 0.05 points. Sign-off's supply sources are the worst phase of each
rail.

The static drop is at most 3% per rail. The tile's drop adds to the
segment's, so the limit is shared out:

.. list-table:: IR-drop budget
   :header-rows: 1

   * - Level
     - Share
     - Measured from
   * - ``dsp_segment``
     - 2%
     - the bump points to the cell rails and the tiles' M6 pins
   * - ``dsp_tile``
     - 1%
     - the tile's M6 pins to its cell rails

Power budget
~~~~~~~~~~~~

Power is judged at TT on the testbench's workload run, in which every slice
runs FP32 multiply-accumulate at 16 FMA per cycle. Release 1.1 drew
164.4 mW there. The fabric stacks 216 segments, so we aim at 148 mW, 10%
less. The budget below comes from sign-off's power item of release 1.1 at
both levels, and the generated tables at the end of this section give its
figures by class and unit.

.. list-table:: Segment power of release 1.1
   :header-rows: 1

   * - Part
     - Power (mW)
     - Share
   * - eight tiles, each at its own run's 12.94 mW
     - 103.48
     - 63%
   * - eight buffer SRAMs, 3.81 mW of Liberty power and 3.0 mW stated each
     - 54.46
     - 33%
   * - eight row drivers
     - 0.04
     -
   * - the segment's own cells
     - 6.37
     - 4%

The SRAMs and row drivers are fixed at 54.5 mW, so 148 mW leaves 93.5 mW
for the tiles and the top's own cells, 16.4 mW (15%) below their 109.9 mW.
Leakage is 1.0% of the total, so the cut has to come from switching. In
the tile the clock tree draws 4.07 mW (31%), the flops 3.09 mW, the hold
buffers 0.37 mW and the other logic 5.34 mW.

We read each cause in the power report before changing it:

.. list-table:: Causes and their estimated gain
   :header-rows: 1
   :widths: 34 26 16 24

   * - Cause
     - Figure at release 1.1
     - Gain per segment
     - Taken
   * - The tile's tree builder put a BUFx24 at every node of its 52 trees:
       363 leaf buffers with a median of 8 flops each.
     - 4.07 mW per tile
     - 14.6 mW (trial tree at CTS: 3.93 to 2.10 mW)
     - yes, BUFx12 roots, BUFx8 branches and BUFx4 sink buffers
   * - Slice 1's pass chain loaded every cascade word from slice 0 with the
       pass mode off.
     - 0.65 mW per tile (four gated trees and the chain's logic)
     - about 3.5 mW on the smaller tree
     - yes, the chain loads only while the pass bit that will select its
       word is set
   * - In FP operations the upper word of ``m3_addend`` took C's sign,
       read only by the integer accumulate.
     - 0.09 mW per tile
     - 0.7 mW
     - yes
   * - The integer accumulator's adder follows ``m3_product`` in FP.
     - 0.16 mW per tile
     - 1.3 mW
     - no, isolation would put a gate level into the 64-bit accumulate path
   * - Hold cells switch with the functional nets, 3.2 mW over the macro.
     - tile 0.37 mW, segment 0.24 mW; on scan inputs 0.09 mW per tile
     - at most 0.8 mW from a scan order within each clock leaf
     - no
   * - SLVT cells in place of LVT
     - SLVT leakage 0.35 mW over the macro
     - at most 0.3 mW
     - no
   * - The top's own cells: feeders 2.15 mW, clock tree 2.21 mW, fabric
       operand feed 0.81 mW
     - 6.37 mW
     - below 1 mW from BUFx4 register tree leaves
     - no, the register trees hold the 30 ps alignment with the tiles

The three causes taken add up to about 19 mW, or about 146 mW for the
segment. Release 1.2 drew 144.7 mW, each tile 10.47 mW (run record
"Segment power recovery"), and release 1.2.1, with the tile's port cells
beside their pins, 144.9 mW and 10.50 mW (run record "Release 1.2.1: tile
port cells"). The pass chain's gated trees are counted once, on the smaller
tree. The smaller tile tree costs insertion delay, 242 to 263 ps at SS in
the trial at CTS, which the clock budget in `Clock structure`_ takes up.
The changes to the slice keep every output cycle for cycle, so the locked
testbench and the interface are unchanged. A miter of the two RTL versions
proves it with ``scan_en`` low, unbounded by k-induction and by PDR
(``tests/formal``). The multiplier, alignment, adder and rounding blocks are
cut there to free values that are equal where their inputs are, so the
proof covers the registers and selection around them and not the
arithmetic, which both versions share unchanged.

Sign-off counts every tile at the power of one copy's run, whose cascade
input is idle in the workload. In the other seven tiles slice 0's pass chain
took a cascade word in every cycle as well, so release 1.1 drew more than
its 164.4 mW (about 5 mW by the chain's figures), and the pass chain change
saves that too. The figures here stay sign-off's, because the target is
judged on them.

.. include:: power_budget_1_1.inc

Threshold voltages
------------------

LVT is the first flavour, for flops and clock buffers among others. SLVT is
used only where timing needs it, at most 28% of all cells across the macro.
RVT may be used for leakage. The tiles hold about 91% of the cells (168,000
of 184,000), so the tile's SLVT share must stay close to 28%.

Spare cells
-----------

Both levels carry spare cells, so that a functional fix after tape-out needs
new metal and via masks only, not new base layers for every segment. The
spares serve the control logic, where change requests are expected:

- in each slice, the mode decode, operand and addend selection, sign and
  flag logic, result and cascade muxes, and the clock-gate enables
- in the segment, the register file's decode, the feeders' address and
  count logic, the tile configuration and the write port.

Each group holds one cell of every kind below, all LVT, so that the SLVT
share is not raised. The 2:1 mux is the AO22 with the group's inverter on
its select.

.. list-table:: Spare group
   :header-rows: 1

   * - Role
     - Cell
     - Area (um2)
   * - inverters
     - ``INVx1``, ``INVx2``
     - 0.044, 0.058
   * - buffers
     - ``BUFx2``, ``BUFx4``
     - 0.073, 0.102
   * - NAND, NOR, AND, OR
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 0.087 each
   * - XOR, XNOR
     - ``XOR2x1``, ``XNOR2x1``
     - 0.175 each
   * - AOI, OAI
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 0.117, 0.117, 0.146, 0.146
   * - mux
     - ``AO22x1``
     - 0.131
   * - flop
     - ``SDFHx1``
     - 0.365
   * - ties
     - ``TIELOx1``, ``TIEHIx1``
     - 0.044 each

A group is 18 cells and 2.085 um2. Every cell is named
``spare_<group>_<role>`` and is placed fixed. Every input, the flop's clock,
data and scan pins included, is tied to ``spare_<group>_low`` from the
group's own ``TIELOx1``. Outputs are open, and the ``TIEHIx1`` drives
``spare_<group>_high`` with no load, as a constant 1 for a later change. The
cells count in cell totals, area, utilization, power and the SLVT share. The
power tables list them as a class of their own.

The spare flops are not on the scan chains, so the chains and their lengths
are unchanged. A change that uses a spare flop moves its clock pin from the
tie net to the leaf net of the nearest clock-tree buffer, and its data pin to
the new logic. Its ``SE`` stays tied low, so the flop captures its data pin
in shift mode and is not scanned. A change that must scan it can move
``SI`` and ``SE`` onto a chain beside it, between two neighbouring flops.

.. list-table:: Spare groups
   :header-rows: 1

   * - Level
     - Groups
     - Placed at
     - Cells
     - Area (um2)
   * - ``dsp_tile``
     - 18
     - per slice, 8 at the centres of its control registers and 1 at the
       centre of its cascade output register
     - 324
     - 37.53
   * - ``dsp_segment``
     - 20
     - 2 per tile row among its feeder's and configuration's control
       registers, 2 by the register file, 1 by the write port, 1 by the
       register port
     - 360
     - 41.70

This is about 1% of each level's standard-cell area. The tile keeps its
outline and stays within 58.9% utilization (section `Tile outline`_).

The groups are placed after global placement, at the centres that k-means
clustering finds among the control registers of each region, so they follow
the logic that they serve. Control registers are those of at most three bits
in a slice (ten in a segment module), and the clock gates. In the segment no
group enters the 5 um column of the clock trunk, whose cells the tree step
places on the first free sites beside their wanted points.

Every control register must lie within 20 um (x plus y) of a complete group.
A spare gate 20 um away brings about 40 um of wire into the path, which is
7 fF at 0.173 fF/um. At SS a ``BUFx2`` then takes about 46 ps and a
``NAND2x1`` about 62 ps (27 and 30 ps at 2 fF), and the driver of the net
some 10 ps more. Release 1.2.1 had at least 116 ps of setup slack at SS into
every control register of the tile, and at least 161 ps into the register
file, write port, register port and tile configuration of the segment, so a
gate added in series fits anywhere in reach. The feeders' pointers and
clock-gate enables had 45 ps, where a spare fits only in place of an
existing gate, or within about 8 um of a group when it is added in series.
``flow/common/check_spares.tcl`` checks the rule, and that every group is
complete, fixed, tied and unused, on each level's final database.

After a change, the rule counts each kind on its own. The cells that a
release's change uses are listed in ``flow/<level>/spares_used.txt``, with
the release and their use, and the check of that release's database takes
them as used. A used cell must drive a load, and every other cell must still
be tied and unloaded. A group then serves a kind while its cell of that kind
is free, and every control register must lie within 20 um of a group with a
free cell of every kind. A change therefore takes its cells from a group
whose neighbours still cover its registers, which is not always the nearest
group.

The metal-only change procedure is in :doc:`integration`.

Cascade subtract
----------------

Systolic and difference kernels need A x B minus the cascade word, which FP
mode gives with ``addend`` code 3 (:doc:`interface`). In each slice the
fresh addend's bit 31 is ``selected_addend[31] ^ (m2_fp & m2_addend == 3 &
casc_in_valid)``, formed beside the M3 addend selection, so the FP adder and
its rules are unchanged. Integer mode keeps code 3 equal to code 2. REVISION
at 0x01 is a constant of the register file's read multiplexer.

Control
-------

The register map and the visible behaviour of the ports are in
:doc:`interface`. The notes below say how the segment implements them.

Register port
~~~~~~~~~~~~~

The front end is in the fabric domain and the registers are in the main
domain. The front end accepts a request once it has seen ``reg_req`` low
since the last acknowledge. It flips its sequence bit and sends the request
with that bit to the main side through a synchronizer. Address, write data
and ``reg_write`` cross without synchronizers, because the protocol holds
them stable until the acknowledge.

The main side performs a request whose sequence bit differs from its record
of the last served bit. It then updates the record and returns the bit
through a second synchronizer. The front end raises ``reg_ack`` when the
returned bit matches its own, and holds it high until ``reg_req`` falls, also
while the main domain is in reset. Read data is held stable on the main side
until the front end has registered it for ``reg_rdata``.

- The served-sequence record is not reset by the main reset. An access
  acknowledged before a main reset is therefore not performed again, and an
  access not yet served is performed once after the reset ends.
- While the main side sees the fabric domain in reset, it reloads the record
  from the front end's sequence bit, abandons a pending access, withdraws any
  hold request to the write port and reports idle.
- A low sample of ``reg_req`` at any edge of a fabric reset arms the front
  end, and the first edge of the reset clears an arming from before it. After
  the reset the front end accepts a request once it is armed and the main
  side reports idle, so a request raised as the reset ends is served and one
  held high through the whole reset waits for ``reg_req`` to fall.
- At power-up the record takes its value during the fabric reset, which is
  one reason both resets are asserted together then.

Write port
~~~~~~~~~~

``wr_ready`` comes from a register in front of a one-entry skid buffer. It
depends only on that buffer, the fabric reset and the refill of the hold
synchronizers, never on a feeder. ``wr_addr`` selects the tile and the SRAM
word, and the byte mask is expanded to the SRAM's bit mask. A write to a half
that a running feeder owns is dropped and sets ``wr_error``.

Feeders
~~~~~~~

A start copies base, stride and count from FEED into the feeder. The
addresses and the owned halves come from that copy, so a FEED write during a
run takes effect at the next start and cannot move the window outside the
halves that the write port holds back.

Each slice counts its own operations, so the B that an operation gets does
not depend on the other slice's traffic. The feeder reads a word when the
leading slice first needs it and keeps the other slices' lanes in a queue of
8 entries per slice. B sits in a register at the tile's ``feed_b`` pins before
the edge that captures A. The pairing rules and the overflow condition are in
:doc:`interface`, section "Feeders".

A slice counts an operation once its B register holds a word of the run,
also while the feeder is still fetching its first words, so an operation
presented during a start takes the word that it sees and the next one takes
the following word. An operation presented before the first word arrives gets
a B of 0 and is not counted. The feeder reports running, which ends the
start's prefetch step, once slice 0 holds its first word.

Interlock
~~~~~~~~~

Each running feeder owns the halves of its SRAM (word address bit 6) that
its window touches. The write port holds back writes to those halves, and a
read and a write never meet on one SRAM word. The other half stays writable,
so a tile can take its next coefficients while it runs.

- A start signals the owned halves to the write port as a level per half.
  The feeder runs, and the CTRL write is acknowledged, only after the write
  port has confirmed the hold across the clocks.
- The write port's hold for each half is the synchronized ownership level.
  Those synchronizer flops are not reset, so a fabric reset alone leaves
  running feeders running and their halves held. ``wr_ready`` stays low for
  three fabric cycles after a fabric reset while the synchronizers refill.
- A main reset stops all feeders and releases their halves.

The start and stop sequence is in :doc:`interface`, section "Feeder start
and stop".

Verification
------------

The specification and a bit-exact Python reference model (all three modes,
the cascade, the feeders and both ports) come before the RTL. The
self-checking top-level testbench is written from the specification by
someone other than the RTL's author. The tile is tested where it stands,
through the segment. The testbench has at most twelve runs, under 40 s
together.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Checks
   * - ``workload``
     - every slice valid in every cycle, printing ``FIGURE fma_per_cycle`` and
       ``FIGURE slices``, and the activity for power
   * - ``fp_arith``
     - FP32 fused multiply-add against the model, special values included
   * - ``int_mac``
     - integer multiply-accumulate and 64-bit readout
   * - ``fp_mac``
     - FP multiply-accumulate on the three channels with gaps, and reads
   * - ``cascade``
     - chains within a tile, across tiles and through ``casc_in`` and
       ``casc_out``
   * - ``feeder``
     - B pairing with unequal slice traffic, wrap, stride and overflow, and a
       start and a restart with both slices operating in every cycle
   * - ``write_port``
     - writes during runs, owned and free halves, ``wr_error``
   * - ``regport``
     - register map, handshake and ordering
   * - ``main_reset``
     - ``rst_n`` alone in mid-traffic, at minimum length, in each cycle of a
       register transfer
   * - ``fabric_reset``
     - ``fabric_rst_n`` alone, likewise, and requests raised at set edges
       around a reset of minimum length
   * - ``resets_together``
     - both resets from a random start state

Each reset run also makes an access in the first cycle after its reset
ends. The tests of releases 1.4 and 1.5 are patches of the frozen testbench
(``eco/subtract/tb.patch`` and ``changes/release_1_5/tb.patch``), which ``make
bench-sources`` applies in that order to a copy in ``build/bench``. Mutants run in CI once the testbench passes, and coverage from RTL
freeze on.

Project scripts cover what sign-off does not measure. ``make signoff`` runs
them after the sign-off command, and each fails on a miss and on an input
that it cannot read.

.. list-table::
   :header-rows: 1

   * - Script
     - Measures
   * - ``scripts/flat_timing.py``
     - setup and hold of the segment across the hierarchy at SS and FF (tile
       netlists and SPEF by ``read_spef -path``), clock insertion at SS, skew,
       the cascade flop window at SS, TT and FF, on both levels
   * - ``scripts/scan_shift.py``
     - a shift of a known pattern through every chain of the gate netlist
   * - ``scripts/four_state.py``
     - no control output unknown after both resets, in Icarus, on the RTL
       and the synthesized netlist
   * - ``scripts/check_floorplan.py``
     - utilization (core less notch), bands, outline ratios, channels, pin
       sides and cascade pin offsets, keep-outs, macro orientation, row
       drivers in their notches, chains, routing layers
   * - ``scripts/check_vt_mix.py``
     - SLVT share of the whole macro
   * - ``scripts/stack_check.py``
     - setup and hold across the cascade of two stacked segments on the
       segment's views at SS and FF
   * - ``scripts/check_views_flat.py``
     - each boundary arc of the segment's views against flat timing
   * - ``scripts/check_tile_views_flat.py``
     - each boundary arc of the tile's views against flat timing of the
       routed segment at every tile's pins
   * - ``flow/dsp_tile/check_port_cells.tcl``
     - every port cell of the routed tile within 10 um of its pin
   * - ``flow/common/check_spares.tcl``
     - every spare group of each level complete, fixed, tied and unused, and
       every control register within 20 um of a complete group
   * - ``scripts/supply_phase_sweep.py``
     - static drop of each rail over every phase of the bump array, and that
       sign-off's sources are the worst phase within 0.05 points
   * - ``make eco-refusals``
     - the metal-only change stage refuses a list that names a spare in use
       or a cell that is not a spare

RTL freeze
----------

The RTL is frozen at commit ``67ff322``. The last changes before freeze
came from runs: the feeder window halves are registered in the register
file (placement of the segment, -142.7 ps to the farthest row), and the
cascade launch register loads only valid words (the ``main_reset`` run, data
changing with valid low). Coverage runs in CI from here on. After freeze an
RTL change needs a reason from a report, a review finding or a failing test,
named in its commit.

The freeze moved once, to commit ``8f172a0``, for the slice's power change
(section "Power budget"): sign-off's instance power named the pass chain's
registers and the FP addend's upper word as switching that no output reads.
A formal check (``tests/formal``) proves every output unchanged with
``scan_en`` low, with the arithmetic blocks cut to equal free values, and
the locked testbench passes on the changed RTL.

The freeze moved again, to commit ``dfa0b0f``, for release 1.5: the cascade
subtract of release 1.4 went from its patch into the slice, REVISION reads
2, and two faults found by directed tests were mended in the feeder's
operation count during a start and in the register front end's arming
around a fabric reset. The frozen testbench in ``tb/`` takes the tests of
releases 1.4 and 1.5 as patches (``make bench-sources``).

Sign-off and flow
-----------------

- The levels are ``dsp_tile`` and ``dsp_segment``, each with a sign-off
  configuration that includes its locked limits. The modes are ``func`` and
  ``shift``.
- Each level has one flow SDC with ``scan_en`` and ``test_mode`` free, and a
  sign-off SDC per mode. The functional SDC holds both at 0 by case
  analysis. The shift SDC holds ``test_mode``, a static control, at 1 and
  times ``scan_en`` with the 5 ns shift budget. The SDCs are in ps and fF.
- Scan is full scan with chains per clock domain. The chains of each tile run
  south to north, so the segment's four main-clock chains pass through all
  eight tiles, with a lockup latch at each tile's ``scan_out``. The fabric
  domain has a separate chain. Clock gates are ``ICGx*`` cells behind the
  ``clock_gate`` wrapper, with their test enable on ``scan_en``.
- The row driver is a black box. We supply its LEF, Liberty at SS, TT and
  FF, and a stub model. The ``drv_*`` ports are declared as analog ports.
- Sign-off's macro overlap item compares bounding boxes, so each row driver
  in its notch is reported as overlapping its tile. That item stays pending
  with a reason that starts with ``tool:``, and a project script checks that
  each driver lies inside its notch and clear of the tile's pins and
  obstructions.
- The SRAM has a typical Liberty only. Sign-off derates it by 10%, and
  figures that rest on it are marked as estimates.
- The hand-off views are listed in :doc:`integration`. Each boundary arc of
  the Liberty models must be within 10 ps of flat timing of the routed macro,
  and a two-instance stack must close setup and hold across the cascade at
  SS and FF.

Known risks
-----------

- The FP accumulate loop (align, add, normalize, round, feedback mux) must
  close in three cycles under the SLVT cap.
- Cascade hold between abutted neighbours at FF, with almost no wire. We pad
  the path from the ``casc_in`` pins to the capture flops inside the tile.
- Matched cascade pins on a north edge shortened by the notch.
- Clock insertion through a column of about 640 um within 600 ps.
- Static drop at the power density of eight tiles in a narrow column.
