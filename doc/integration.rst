Integration notes
=================

``dsp_segment`` is an ASAP7 hard macro of 124.768 x 615.936 um that the chip
stacks up every DSP column, each segment abutted to the one below in
orientation R0. It runs its slices, feeders and cascade on ``clk`` (1,111 ps)
and its write and register ports on ``fabric_clk`` (2,222 ps). Its function,
ports and registers are specified in :doc:`interface`, and the derivation of
its outline in :doc:`specification`, section "Segment outline".

The segment has not signed off: sign-off's macro-overlap item stays open on
a 'tool:' row, and every other item passes. The release to take is 1.5, a
new layout of both levels (section "Release 1.5" below), whose hand-off comes
from ``make handoff`` of the run of its commit (run record "Release 1.5").
Figures below come from that run unless they name another, and the items
that are still open are listed at the end of these notes.

Hand-off folder
---------------

``make handoff`` gathers the views of the final database into
``build/handoff`` (``HANDOFF=DIR`` writes elsewhere). It runs ``make
segment-views`` first, which writes the LEF and the Liberty models from the
same database, and it stops on any missing input, on views written from
another database, and on a corner without a Liberty model.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``dsp_segment.gds``
     - layout of the segment and its tiles. The buffer SRAMs and row drivers
       are empty cells, because the kit has no layout of the SRAM and the
       fabric supplies the driver.
   * - ``dsp_segment.lef``
     - outline, signal pins, M9 supply straps, and obstructions over the whole
       outline on M1 to M9
   * - ``dsp_segment.v``
     - gate-level netlist with the tiles, SRAMs and row drivers as instances
   * - ``dsp_segment.spef``
     - extracted parasitics of the routed segment
   * - ``dsp_segment_ss_early.lib``, ``dsp_segment_ss_late.lib`` and the
       same pair for ``tt`` and ``ff``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), an early and a late library per corner
   * - ``dsp_segment_func_ss.sdc`` to ``dsp_segment_shift_ff.sdc``
     - constraints of the functional and the shift mode, one file for each
       mode and corner, with every port budget resolved to a figure
   * - ``MANIFEST.sha256``
     - checksums of every file, which ``sha256sum -c`` reads, and comment
       lines with the source commit, the database's checksum, the Liberty
       files of each corner and how to read them

The manifest also says, stage by stage, whether the database was built from
the flow inputs of the checkout that wrote the folder, so a hand-off from an
older database is marked as such.

Hand-off SDCs
-------------

The hand-off folder holds one SDC for each mode and corner, from
``dsp_segment_func_ss.sdc`` to ``dsp_segment_shift_ff.sdc``. Each SDC can be
read on its own. It sources no file, sets no variable and needs nothing from
the sign-off installation, and ``scripts/handoff.py`` stops if any SDC in the
folder sources or reads a file that is not in the folder.

An SDC holds the project's constraints of its mode (clocks, uncertainty,
derates, drivers and loads, port budgets, reset bounds and crossings), with
every port budget written as a figure. In the project's SDCs a port budget
counts from the clock's arrival at the register nearest the mean arrival of
that clock's registers, which the sign-off helper's ``at_mean_arrival``
passes to OpenSTA as a ``-reference_pin``. In the hand-off SDCs this arrival
is part of the figure:

- An input delay holds the budget plus the arrival at the reference register.
- An output delay holds the budget less that arrival.
- ``-max`` takes the late arrival and ``-min`` the early one, both with the
  SDC's derates.

The cascade's output budget of 555 ps, for example, becomes
``set_output_delay -clock clk -max -18.0317`` at SS, and its hold budget of
0 ps becomes ``-min -473.8261``. A comment in each SDC lists its reference
registers and their arrivals, and the SDC ends in the same reset bounds and
crossing exceptions as the project's.

The arrival changes with the corner, and so does the register nearest the
mean, so every corner has its own SDC. The figures are resolved from the
database that the segment's sign-off judged. One OpenROAD session for each
mode and corner reads that database with the sign-off's SPEF and the
corner's libraries, tile views and row driver views, reads the project's SDC
as sign-off does and writes it back resolved (``scripts/handoff_sdc.py
write``). The script stops unless the sign-off report names the same
database, libraries and SDCs. The first line of each SDC names its mode,
corner, database with checksum and SPEF, and ``scripts/handoff.py`` takes
only SDCs resolved from the database that it hands off. ``make handoff``
therefore needs the segment's sign-off to have finished.

Release 1.5 gives the same reference registers in both modes:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Reference register
     - Late arrival (ps)
     - Early arrival (ps)
   * - SS
     - ``clk``
     - ``u_feeder[2].g_slice[0].g_entry[0].word[15]$_DFF_P_``
     - 573.03
     - 473.83
   * - SS
     - ``fabric_clk``
     - ``u_write_port.u_hold_sync[9].stage_1$_DFF_P_``
     - 448.79
     - 398.87
   * - TT
     - ``clk``
     - ``u_feeder[6].g_slice[0].g_entry[1].word[2]$_DFF_P_``
     - 446.36
     - 367.91
   * - TT
     - ``fabric_clk``
     - ``u_write_port.ram_wdata[5]$_DFF_P_``
     - 337.50
     - 296.97
   * - FF
     - ``clk``
     - ``u_feeder[6].g_slice[0].g_entry[1].word[5]$_DFF_P_``
     - 374.67
     - 307.81
   * - FF
     - ``fabric_clk``
     - ``u_write_port.ram_wdata[41]$_DFF_P_``
     - 271.14
     - 238.98

These are the registers that sign-off's own sessions of release 1.5 took as
reference at each corner. The figures hold for the segment's netlist and
SPEF, timed with propagated clocks and the SDC's derates. They are not meant
for the Liberty models, and a run with other derates moves the arrivals, so
it needs SDCs resolved again.

We check that the hand-off SDCs time the segment exactly as the project's
SDCs do before the folder is written. ``make handoff`` runs
``scripts/handoff_sdc.py compare`` on the resolved SDCs, and ``make
handoff-compare HANDOFF_BUILD=DIR HANDOFF=DIR`` runs it on the SDCs of any
build folder against that folder's database. The comparison times each mode
and corner twice on the routed database with the sign-off's SPEF, once with
the project's SDC and once with the hand-off SDC, both as sign-off times
them (propagated clocks, on-chip variation, recovery, removal and
clock-gating checks). For every port it compares the worst setup and hold
slack of the paths that start or end at the port, as well as the design's
worst slacks, and it fails on any difference over 0.1 ps.

We ran it on the database of release 1.1 (sha256 ``af86a74a``, from ``make
signoff`` of a clean checkout of ``32ef4dc``) with the sign-off's SPEFs, the
release's tile views and the row driver views. All 1,969 ports matched in
both modes at every corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Largest setup difference (ps)
     - Largest hold difference (ps)
     - Worst setup (ps)
     - Worst hold (ps)
   * - func
     - SS
     - 0.0002
     - 0.0000
     - +4.16
     - +26.77
   * - func
     - TT
     - 0.0002
     - 0.0000
     - +174.21
     - +14.23
   * - func
     - FF
     - 0.0003
     - 0.0001
     - +263.21
     - +5.40
   * - shift
     - SS
     - 0.0010
     - 0.0000
     - +117.78
     - +26.77
   * - shift
     - TT
     - 0.0010
     - 0.0000
     - +435.09
     - +14.23
   * - shift
     - FF
     - 0.0010
     - 0.0001
     - +610.43
     - +5.40

The largest difference, 0.0010 ps on setup in shift mode, comes from writing
the figures to 0.1 fs and from the timer's single-precision times, which are
near 5 ns on the shift budgets. A hand-off SDC whose cascade and scan output
figures were moved by 0.2 ps on purpose failed the comparison at SS.
In the release run of 1.5 the comparison gave 0.0010 ps at most (shift,
SS, setup at ``casc_out_data[26]``), with ``scan_en`` timed in shift mode.
Each hand-off SDC lists its reference registers in a comment.

Outline and abutment
--------------------

The segments of a column are placed at a pitch of 615.936 um, with no gap,
all in R0 and at the same x. The following rules hold at each boundary:

- The south margin (1.152 um) and the north margin (0.840 um) add up to one
  channel between tiles (1.992 um), so the tile pitch of 76.992 um continues
  across the boundary.
- ``casc_out_*`` on the north edge lie at the x offsets of ``casc_in_*`` on
  the south edge, on M5. The pin shapes of neighbours meet at the shared edge,
  so the cascade connects by abutment without wire.
- The M9 supply straps stop 0.261 um short of the south edge and 0.057 um
  short of the north edge, so the supplies of neighbours do not join by
  abutment. Each segment is fed from
  its own bumps.
- The LEF obstructs M1 to M9 over the whole outline. The chip routes nothing
  across the segment and meets every signal at its edge pins.
- The origin should lie on a multiple of 0.576 um in x and 0.192 um in y.
  These are the least common multiples of the vertical (M1, M3, M5, M7) and
  horizontal (M4, M6) track pitches, which the segment's own floorplan keeps
  for its tiles, so the segment's pins stay on tracks that start at the
  chip's origin.

At the bottom of a column ``casc_in_valid`` must be tied low. A cascade word
whose valid bit is low counts as zero. At the top, ``casc_out_*`` may be left
open.

Pins
----

The west edge carries the fabric operands and results in the row of their
slice, and the write, register, reset and scan control pins at mid-height.
The cascade runs south to north, and the ``drv_*`` pins of the row drivers
sit on the east edge. ``scripts/pin_table.py`` writes the table below from
the LEF in the views folder::

   python3 scripts/pin_table.py --lef build/dsp_segment/views/dsp_segment.lef \
       --out doc/integration_pins.inc

.. include:: integration_pins.inc

The port budgets are given in :doc:`specification`, section "Segment pins".

Clocks
------

``clk`` and ``fabric_clk`` are asynchronous, and every crossing between them
is synchronized inside the segment. The chip declares them as asynchronous
clock groups and times no path between them. Each clock may run at any
frequency up to its rated one, in any phase to the other, but ``clk`` must
run at least as fast as ``fabric_clk`` around a fabric reset
(:doc:`interface`, section "Segment ports"). Either clock may stop outside a
reset. Work that crosses to it waits until it runs again. The segment closed with 33 ps
setup and 8 ps hold uncertainty on ``clk`` and 67 ps and 8 ps on
``fabric_clk``, so the chip's jitter at the pins must stay within these.

Both clock pins sit at the south-west corner, ``clk`` on M6 and
``fabric_clk`` on M4, each 0.384 um wide and touching both the south and the
west edge. The south edge of every segment but the lowest faces the segment
below, so the chip reaches both pins from the west, where M4 and M6 run
straight onto them.

The insertion delay from ``clk`` to the latest register is 559.0 ps at SS in
flat timing of the routed segment, against the specification's 600 ps. The
Liberty models contain the segment's own tree from the clock pins to the
registers, so the chip balances its column tree to the segments' clock pins
only.

The ``fabric_clk`` pin is 0.264 um tall, eleven M4 minimum widths, as the
deck requires (M4.W.3).

Cascade timing
--------------

The cascade splits the ``clk`` period between the two abutted segments:

- The launching segment leaves 555 ps of the period to the receiver
  (``casc_out_*`` output delay of 555 ps).
- The receiving segment captures ``casc_in_*`` that arrive up to 555 ps after
  its clock edge (input delay of 555 ps).
- The minimum delay is 0 ps on both sides, so hold rests on the padding
  inside each tile between its ``casc_in`` pins and the capture flops.

Both budgets count from the clock edge at the segment's own registers (the
SDC takes the one nearest their mean arrival as its reference), not from the
``clk`` pin. Every segment is the same macro, so neighbours whose ``clk`` pins
see the same arrival also clock their cascade flops together. Any skew that the chip adds
between the ``clk`` pins of neighbours comes out of the stack's margin.

The two-instance stack on the Liberty models (``make segment-stack``) gives
+557.9 ps of cascade setup slack at SS and +114.6 ps of hold slack at FF, with
both ``clk`` pins at the same arrival. The models' clock-to-output on ``casc_out_*`` meets flat timing
within 10 ps (see the last section). The column tree should give neighbouring
segments matched arrival, since any skew between their ``clk`` pins comes out
of these margins.

Supply and bumps
----------------

The supply pins are the M9 straps of the segment's M8 and M9 mesh, 24 for
each rail, 1.6 um wide and 5.12 um apart (a VDD and a VSS strap in every
pair). The static IR analysis assumes:

- package bumps on M9 on a 50 um pitch for each rail, with the VDD array
  offset by 25 um in x and y from the VSS array, each bump with a 16 um pad,
- any phase of that array against the segment, in x and in y,
- that each pad feeds every M9 strap of its rail beneath it over the pad's
  whole length (feed points every 2 um along the strap), and a pad that
  overhangs the die's edge feeds the straps under the part on the die,
- 3 mW for each buffer SRAM.

The segment's height is not a multiple of 50 um, so each segment of a column
sits 15.936 um further along the array than the one below, and every phase
in y occurs. The column's place across the chip sets the phase in x.
``scripts/supply_phase_sweep.py`` sweeps both and refines around the worst of
each rail. The worst phase of each rail is the supply source of sign-off's
analysis, written by ``flow/dsp_segment/power_sources.tcl``:

.. list-table:: Worst bump phase (VSS bump from the south-west corner)
   :header-rows: 1

   * - Rail
     - Phase x, y (um)
     - Drop
     - At
   * - VDD
     - 19.26, 0 (VDD bumps at 44.26 + 50 i, 25 + 50 j)
     - 1.76%
     - supply pin of ``u_ram[7]`` on the west edge
   * - VSS
     - 42.02, 39.84 (VSS bumps at 42.02 + 50 i, 39.84 + 50 j)
     - 1.67%
     - supply pin of ``u_ram[0]`` on the west edge

The worst comes when the nearest bump column of a rail stands about 40 um
east of the SRAMs, whose current crosses the strip on M8. The static drop is
shared as 2% for the segment and 1% for each tile, 3% per rail in all, and
the chip's own drop to the bumps is not included. A chip whose bumps sit
otherwise, or more sparsely, must repeat the sweep with its own array. The
segment draws 144.9 mW at TT on the workload of the testbench, 24 mW of it
the SRAM estimate (run record "Release 1.3").

Resets
------

``rst_n`` resets the main domain and ``fabric_rst_n`` the fabric domain.
Both are active low and may be asserted and released asynchronously, because
each enters a two-flop synchronizer in its own domain. At power-up both must
be asserted together, with both clocks running, and either may later be
asserted alone. Each must stay low for at least 4 edges of its own clock.
The effect of each reset is given in :doc:`interface`, section "Resets".

Scan
----

The segment has four chains on ``clk`` and one on ``fabric_clk``. In
functional use ``scan_en`` and ``test_mode`` are 0. For a test, ``test_mode``
is set to 1 before the first clock edge of the test and held until after the
last. Both clocks then run at 10 ns, and ``scan_en`` is 1 while the chains
shift and 0 in capture cycles. With ``test_mode`` at 1 the reset
synchronizers pass ``rst_n`` and ``fabric_rst_n`` straight to the logic, so
the tester controls reset in capture. Clock gates take their test enable from
``scan_en``.

``scan_en`` may change only within the first 5 ns after a rising edge of
``clk`` and ``fabric_clk``, counted from that edge's mean arrival at the
segment's registers (at SS 474 to 573 ps after the edge at the ``clk`` pin
and 399 to 449 ps at the ``fabric_clk`` pin, early and late, as each hand-off
SDC lists). It is then
stable for at least 5 ns before the next edge, and until that edge has
reached the registers. Sign-off times it in shift mode at SS and FF, hold
against each clock's arrival and setup as a bound of one shift period from
the pin, budget included. The least margins are +3,136 ps of setup at SS and
+46.5 ps of hold at FF in the segment, and +4,497 ps and +9.3 ps inside the
tile (run record "Release 1.5").

Each main chain runs from its ``scan_in`` pin through the same chain of
``u_tile[0]`` to ``u_tile[7]``, linked tile to tile as in the RTL, and then
through the segment's own ``clk`` flops to its ``scan_out`` pin. The segment
flops of a chain are taken from a stripe of every tile row. The chain runs
down the east half of its stripes from the north and back up the west half to
``scan_out`` at the north end of the west edge. Each tile ends its chains in
a lockup latch, which opens on the falling edge, so the first segment flop
after ``u_tile[7]`` has half a period of hold margin. No chain ends on the
first stage of a synchronizer.

The ``fabric_clk`` chain runs from ``scan_in[4]`` through the fabric
domain's flops in bands that climb the segment, east in one band and west in
the next, to ``scan_out[4]``. ``flow/dsp_segment/scan_stitch.tcl`` builds
all five chains and writes their order to ``scan_chains.txt`` in the flow's
reports.

.. list-table:: Chains in the final database of release 1.5
   :header-rows: 1

   * - Chain
     - Clock
     - Flops per tile
     - Segment flops
     - Flops in all
   * - 0
     - ``clk``
     - 799
     - 1,385
     - 7,777
   * - 1
     - ``clk``
     - 799
     - 1,392
     - 7,784
   * - 2
     - ``clk``
     - 799
     - 1,391
     - 7,783
   * - 3
     - ``clk``
     - 800
     - 1,392
     - 7,792
   * - 4
     - ``fabric_clk``
     -
     - 187
     - 187

Every scan flop has an inverting output only, so a chain inverts once per
flop. Chains 0, 2 and 4 have odd counts and unload the inverse of what they
were loaded with, and chains 1 and 3 unload it unchanged.
``scripts/scan_shift.py`` shifted through all five chains of the routed
netlist (run record "Release 1.5"), and a rebuilt database's own
``scan_chains.txt`` is the reference.

Spare cells and metal-only changes
----------------------------------

Both levels carry fixed groups of spare cells for a change after tape-out
that needs new metal and via masks only. The groups, their cells and the
rule that places them within 20 um of every control register are in
:doc:`specification`, section "Spare cells". Every spare is named
``spare_<group>_<role>``, its inputs are tied to its group's ``TIELOx1`` on
the net ``spare_<group>_low``, and its outputs are open. The spare flops are
off the scan chains.

A change is written as an ECO list, one line a connection:

.. list-table:: ECO list lines
   :header-rows: 1

   * - Line
     - Effect
   * - ``buffer SPARE NET SINK...``
     - the named loads of ``NET`` move behind the spare buffer
   * - ``invpair FIRST SECOND NET SINK...``
     - the same through two spare inverters in series
   * - ``connect SPARE/PIN NET [SINK...]``
     - a spare's pin joins ``NET``; for an output pin, ``NET`` is a new net
       and the named loads move onto it

Names are written as in the Verilog netlist, and a lone ``*`` stands for
every load of the net. A used spare flop has its clock pin moved to the
nearest leaf net of the clock tree that traces back to ``clk`` through
buffers and inverters only.

The stage (``flow/eco/metal_eco.tcl``) reads a routed database and the list,
and refuses, writing nothing, a list that names a spare already in use, a
cell that is not a free spare of its role, or a sink that is not on its net.
It makes the connections and takes up the wires of every touched net. A
routing session of its own (``flow/eco/route_held.py``) then makes global
routes for the touched nets alone on ``ECO_BOTTOM_LAYER`` to
``ECO_TOP_LAYER`` (M2 to M4 by default) and runs the detailed router's first
three passes, which route only nets without wires and rip up none that has
them. The touched nets' new wires are copied into the edited database, and
every other net keeps its wires as they were, clock nets and their
non-default rules included. The session stops if any held net's wiring
changed. The result is written as a variant of the level's flow
(``FLOW_VARIANT``), whose report and GDS come from the flow's own targets. No
cell is added, removed, resized or moved.

A receiving team makes a change as follows:

1. Build the release's database from its commit in a folder of its own,
   ``make tile-eco ECO_BASE_COMMIT=<commit> ECO_LIST=<list> ECO_NAME=<name>``
   (or ``segment-eco``), or start from a database at hand with
   ``ECO_START=<6_final.odb>``. ``doc/releases.csv`` names each release's
   commit. The clone is ``ECO_BASE_DIR/<full hash>``. Built this way from
   ``681e192``, both levels matched a release database of that commit byte
   for byte, and so did the tile's rehearsal (run record "Release 1.3.1").
2. The stage writes ``build/<level>/results/asap7/<level>/<name>/6_final.odb``
   and ``6_final.gds``.
3. Sign it off with the level's ECO configuration,
   ``signoff run signoff/dsp_tile_eco.toml -D variant=<name>`` (or
   ``dsp_segment_eco.toml``). A change made from a commit also names the
   start in the clone, ``-D start=<clone>/build/<level>/results/asap7/<level>/base``,
   and for the segment the clone's tile views,
   ``-D tile_views=<clone>/build/dsp_tile/views``. That segment sign-off
   also needs a sign-off run of the clone's tile, or ``levels`` fails and
   power counts each tile at its Liberty figure (run record "Release
   1.3.1"); no script makes that run yet. Its ``[frozen]`` section
   compares the result with the start and keeps the base layers, placement, pins and their order,
   outline, ports and clock tree, and the layers above the routed ones.
   ``equiv`` and ``rtl`` compare the changed netlist with the synthesized
   netlist and the RTL, so a functional change also needs the changed RTL and
   its synthesized netlist in ``[files]``.
4. Frozen's figures (cells added, removed, resized and moved, nets rerouted)
   and the masks that changed go with the change.

Release 1.5
~~~~~~~~~~~

Release 1.5 is a new layout of both levels, so every mask changes. Its RTL
is release 1.4's, with the cascade subtract written into the slice and two
faults of 1.4 mended (:doc:`interface`, section "Changes between
releases"). The outline, the pins and the abutment are those of 1.4, and the
hand-off comes from ``make handoff`` (``build/handoff``). Software tells 1.5
from 1.4 by REVISION, which reads 2.

Release 1.4 was made as a metal-only change of release 1.3.1. Its patches,
ECO lists (``flow/*/eco_subtract.txt``), targets
(``eco/subtract/subtract.mk``), base check (``scripts/release_base.py`` with
``doc/release_databases.csv``) and sign-off configurations
(``signoff/*_subtract.toml``) stay in the tree and run at commit
``400c424``. The ECO rehearsal lists of releases 1.3 and 1.3.1
(``flow/*/eco_rehearsal.txt``) were written for those releases' netlists and
run at their commits.

Row driver
----------

Each tile's notch holds a ``row_driver``, the fabric's clock-leaf and
configuration-frame driver for that row. The segment treats it as a black
box, and its views serve only the segment's flow and checks:

- ``views/row_driver.lef`` gives a 22.992 x 22.992 um footprint with ten M4
  pins on its east edge, 0.48 um apart, VDD and VSS straps on M6, and
  obstructions on M1 to M6. M7 and above are free, so the segment's M7 straps
  drop onto its M6 straps.
- ``views/row_driver_{ss,tt,ff}.lib`` give 0.8 fF on every input and no
  timing arc.
- ``models/row_driver.sv`` passes each input to its output for simulation,
  and ``rtl/row_driver.sv`` is the synthesis stub with ports only.

The drivers are placed in R0 at (100.752, 52.128 + 76.992 t) um for tile row
t. Their pins run straight east to the ``drv_*`` ports (four configuration
bits and one leaf per row), which are not timed in the segment. The chip
times them with the fabric's own models of the driver, and merges its layout
into the empty ``row_driver`` cells of the GDS. The real driver must keep the
stand-in's footprint, its pin positions and its M6 strap positions, or the
segment must be rebuilt on the real views.

Reading the models
------------------

The Liberty models describe the functional mode only, because they were
written with the functional SDC. Each corner has an early and a late
library. The late one holds the latest clock-to-output and the setup
constraints, the early one the earliest clock-to-output and the hold
constraints, each timed flat across the tiles. They are read as a pair::

   read_lef dsp_segment.lef
   define_corners ss tt ff
   read_liberty -corner ss -min dsp_segment_ss_early.lib
   read_liberty -corner ss -max dsp_segment_ss_late.lib
   read_liberty -corner tt -min dsp_segment_tt_early.lib
   read_liberty -corner tt -max dsp_segment_tt_late.lib
   read_liberty -corner ff -min dsp_segment_ff_early.lib
   read_liberty -corner ff -max dsp_segment_ff_late.lib

Every arc starts at the segment's ``clk`` or ``fabric_clk`` pin, so the
receiving block adds only its own tree up to that pin. The receiving block
also adds its own driver of each pin, timed into the pin capacitance of the
model. The wire behind a pin stays inside the arc, so a long port wire (85 um
on ``scan_in[3]``, 15.1 fF) is not lost when the driver sees it as a lumped
load. The tables carry
neither OCV derates nor clock uncertainty, which the receiving block applies
as it does to its own cells. The comparison of the models with flat timing
takes both out on either side.
The segment itself is closed for setup at SS and for hold at SS and FF.
Shift-mode timing at the boundary uses the netlist, the SPEF and
``dsp_segment_shift.sdc``.

Estimates and open items
------------------------

These figures rest on estimates or stand in ``signoff/pending``:

- The buffer SRAM has a typical Liberty view only, which serves every
  corner. The SDCs derate its delays by 10% either way, so every SS and FF
  figure through an SRAM is an estimate, as is its 3 mW of power. The SRAM
  has no layout in the kit.
- The row driver's views are our own stand-in, as described above.
- The Liberty models meet flat timing of the routed segment within 10 ps on
  every compared arc at SS, TT and FF.
  Twenty tied or unread ``reg_rdata`` and ``reg_wdata`` bits have no arc.
- The segment's sign-off reads the tiles through their own Liberty views.
  Those views carry one table an arc, and the segment's SDCs give the tile an
  early derate of 0.90 on them, the ratio that flat timing shows along the
  tile's early paths (run record "Tile views without the SDC's output
  loads"). With it they meet flat timing within 10 ps at SS, TT and FF: no
  arc is more than 4.0 ps easier in the views than flat. The views lump the
  wire of each port's net into the pin's capacitance, so the tile keeps every
  port cell within 10 um of its pin (6.0 um at most). In release 1.2, whose
  output buffers stood up to 58 um from their pins, seven late ``fab_result``
  arcs at SS were up to 18.7 ps easier than flat.
- The static drop is 1.76% on VDD and 1.67% on VSS at the worst
  phase of each rail, on a bump plan that is an assumption of these notes,
  not the chip's.
- Sign-off's macro-overlap item compares bounding boxes, so each row driver
  in its tile's notch reads as an overlap. It stands in ``signoff/pending``
  as a 'tool:' row, and ``scripts/check_floorplan.py`` stands in for it.
