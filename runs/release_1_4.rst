Release 1.4: cascade subtract as a metal-only change
====================================================

Release 1.4 gives FP mode ``addend`` code 3 the meaning A x B minus the
cascade word, and adds a REVISION register at 0x01 that reads 1. Both are
made on the spare cells of release 1.3.1's databases, so the base layers of
both levels are release 1.3.1's and only metal and via masks change. The
frozen design's RTL, scripts and testbench are those of 1.3.1, and the RTL,
model and testbench changes are patches in ``eco/subtract`` that ``make
subtract-sources`` applies to a copy.

.. image:: release_1_4.png
   :width: 160px

The change
----------

In each slice the D input of ``m3_addend[31]`` takes ``fresh_addend[31] ^
(m2_fp & m2_addend == 3 & casc_in_valid)`` from four spares of one group,
and in the segment bit 0 of the register file's read data register takes
``read_value[0] | (command_addr == 8'h01)`` from four spares beside the
register file (specification, section "Cascade subtract (release 1.4)"). The lists are ``flow/dsp_tile/eco_subtract.txt`` and
``flow/dsp_segment/eco_subtract.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Spares used
     - Nets routed
     - Layers changed
     - Cells added, removed, resized, moved
   * - ``dsp_tile``
     - ``s0_5`` and ``s1_3``: NAND2, AOI21 (B on tie-low), NOR2, XOR2
     - 20 (8 new, 12 whose pins changed, the two groups' tie-low nets among them)
     - M1 (V1 enclosures), V1, M2, V2, M3, V3, M4 on 20 nets; V4, M5 on 6; V5, M6 on 4
     - 0, 0, 0, 0
   * - ``dsp_segment``
     - ``regfile_1``: NAND2, AOI21 (B on tie-low), NOR2, AO22 (B2 on tie-high)
     - 12 (4 new, 8 whose pins changed)
     - M1 (V1 enclosures), V1, M2, V2, M3, V3 on 12 nets; M4 on 9
     - 0, 0, 0, 0

The layers come from ``scripts/changed_layers.py`` on each level's start and
final database, which compares every net's shapes: the nets whose wiring
changed are exactly the touched nets on both levels. The tile's touched nets
were guided on M2 to M4, and the detailed router left the guides for M5 and
M6 on six and four of them. The segment's change stays on M1 to M4.

Sign-off's ``frozen`` kept the base layers, placement, pins and their order,
outline, ports and clock tree, and the layers above those routed (V6 up in
the tile, V4 up in the segment), with ``nets_rerouted`` equal to the touched
nets.

Routing of the change
---------------------

The 1.3.1 rehearsals changed wires of nets that their lists did not touch
(90 in the tile, 49 in the segment). Dumps of the rehearsals against their
starts, and unedited reruns of their routing, showed why:

- The router reloads a routed database without the TAPER flags of the pin
  stubs of the clock nets that carry a non-default rule. It then holds those
  stubs to the rule's double spacing and reports fixed markers, 369 in the
  tile (M1 141, M2 228) and 47 in the segment (M2), with or without edits.
- Passes 0 to 2 route only nets without wires and rip up no net that has
  them. In the tile (stopped after pass 1) no untouched metal moved, but the
  write-back dropped the TAPER flags of 109 clock nets, which sign-off
  counted as 83 rerouted nets.
- The segment's rehearsal ran to pass 3, which repairs markers by ripping up
  any net in their windows. It rerouted 28 trunk clock nets, 10 other nets
  named in those markers and 7 neighbours, M7 of the trunk's branches among
  them. None of it came from the edits.

The stage now routes in a session of its own (``flow/eco/route_held.py``):
global routes for the touched nets alone on M2 to M4, with every other net
made special for that step, then the detailed router's passes 0 to 2, and
only the touched nets' wires are copied back into the edited database. The
session stops if any held net's shapes changed. Two other forms were tried
on the trial build first:

- Holding every other net as special wires kept the router on M2 to M4 in
  three minutes, but sign-off's routing check found 9 M3 corner spacings and
  its DRC 5 of rule M3.S.6 between new wires and held ones, which the router
  does not check against special wires.
- Limiting the detailed router to M2 to M4 on the regular nets stopped it
  with DRT-0415 on a held net whose wires leave that range.

Base of the change
------------------

Release 1.3.1's final databases and the tools that built them are recorded
in ``doc/release_databases.csv`` (``scripts/release_base.py record``), and
each level's change stops unless its start matches. The tools' fingerprint
was taken on 2026-12-27 on the machine that built release 1.3.1, whose tools
had not changed since. The check was seen to fail on the tile rehearsal's
database:

.. code-block:: text

   release base 1.3.1 dsp_tile: sha256 differs: recorded cb508ce37ac0..., found a92f4259a3ac...
   release base: .../dsp_tile/eco/6_final.odb is not release 1.3.1's dsp_tile (sha256 differ); a metal-only change must start from the released database

Two more builds of release 1.3.1's segment were made. One, from ``46a07cb``
with the tile copied from the release build, matched the release at every
stage, from ``1_synth.odb`` to ``6_final.odb`` (``d407c481``); only dates in
the SPEF and GDS and the order of two derate lines in the floorplan SDCs
differed. The other, the clean run below, matched up to global routing and
then gave other database bytes (``a764294c``), as the first build of release
1.3 did, and the base check stopped the segment's change:

.. code-block:: text

   release base 1.3.1 dsp_segment: sha256 differs: recorded d407c4814a58..., found a764294c3e0d...
   release base: build/dsp_segment/results/asap7/dsp_segment/base/6_final.odb is not release 1.3.1's dsp_segment (sha256 differ); a metal-only change must start from the released database

The two databases are the same design. Their ``6_final.def`` and
``6_final.v`` are identical, ``scripts/changed_layers.py`` finds no net whose
shapes differ, and ``scripts/dump_database.py`` writes identical text for
both (2,180,088 lines). With ``--ids`` the dumps differ in 67 lines, all in
the numbering of the pin access points of ``BUFx4f_ASAP7_75t_R``, a cell
type that only the slew ECO brings into the segment, and in its instances'
references to them. The points and each pin's preferred point are equal. This is the cause of the byte differences from detailed routing
on, which the router's incremental pass numbers in an order that varies from
run to run, as in release 1.1.

The base check therefore requires the DEF and Verilog written from the
database, the tool versions and the tools' fingerprint to match, and reports
the database's own checksum. The frozen design's scripts are unchanged.

Function and its tests
----------------------

The patched bench keeps every test and check of release 1.3.1 and adds
directed code-3 and REVISION cases to existing runs (still twelve): FP
classes on both sides of the subtraction, the zero-sign cases with valid and
invalid words, inf - inf and a NaN word in ``fp_arith``, integer code 3 with
bits 31 and 63 set against code 2 in ``int_mac``, accumulate restarts with
code 3 in ``fp_mac``, subtract chains through every tile and across
``casc_in`` and ``casc_out``, code 3 with ``pass`` 1 and mode writes between
2 and 3 on back-to-back operations in ``cascade``, and REVISION reads in
``regport`` and the three reset runs. Each new check was seen to fail, the
release 1.3.1 RTL failing eight of the twelve runs. On the patched RTL, from
the trial build:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - bench (``make subtract-bench``)
     - 16 of 16 items, with 100 model tests of the patched model
   * - mutants
     - 29 of 30 (all), 20 of 20 (control); the survivor is mutant 29 again
   * - coverage
     - lines 100% (397 of 397), branches 98.8% (160 of 162, the release's two)
   * - faults
     - 3 of 3: code 3 inverting an invalid word, inverting in integer mode,
       and inverting the passed word each fail the bench

Mutant 29 of the segment's draw forces bit 0 of a level-1 zero count in the
product shifter's trailing-zero counter. It changes ``trailing_zeros`` only
for a product significand with exactly 28 trailing zeros and the sticky bit
only at a shift of exactly 29. Every nonzero product reaches the aligner
normalized, with its leading one at bit 47, so at a shift of 29 the flipped
bit lies below the guard bit and the sticky bit is 1 either way. A Yosys SAT
miter over the aligner, adder and rounder proved the packed result equal
under that invariant, so no test can kill the mutant. The tile's own draw
leaves the same three survivors within its bars as release 1.3.1's tile
sign-off (25, 94 and 105, a zero count of the product shifter and two
read-path enables); they were not analysed here.

Clean run
---------

``make signoff`` ran from a clean clone with an empty build folder. It
started at ``51661da``, and the clone was fast-forwarded four times while
the tile's flow and the segment's flow ran, to ``58bfe5a``; the commits
between change only the metal-only change stage, the change's
configurations, the base check, the pending list and documents. The tile's
change ran with the earlier base check, by the database's checksum, which it
passed.

The tile's part ran in one pass: the released tile rebuilt byte for byte
(``cb508ce3``), its sign-off, the base check, the change, its spare check,
synthesis, views and sign-off:

.. code-block:: text

   tile-signoff | SIGNOFF PASS dsp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   tile-subtract-signoff | SIGNOFF PASS dsp_tile-subtract: 29 passed; not applicable: macros, antenna, rebuilt, levels, record

The segment's released database rebuilt with other bytes (below), and the
base check as it then stood, by the database's checksum, stopped the
segment's change and every step after it that reads the changed segment.
The base check was changed to the DEF and Verilog, and a second pass ran the
remaining steps in the same build folder, beside the released segment's
sign-off, with the commands of ``scripts/signoff.sh`` (flat timing with two
sessions in place of three).

Every project script passed on the changed design: flat timing (43 checks
for the segment, 16 for the tile), both floorplan checks (30 and 26), the Vt
mix, both spare checks, both scan shift simulations (8,304 and 1,312
cycles), both four-state simulations, the tile's views against flat timing
of the changed segment, the changed segment's views against its flat timing,
the two-instance stack and the refusals of the change stage.

.. list-table::
   :header-rows: 1

   * - Flat timing and clock
     - Release 1.3.1
     - Release 1.4
   * - Setup at SS, hold at FF
     - +12.5 ps, +6.5 ps
     - +13.4 ps, +6.5 ps
   * - Insertion at SS (tile pins, tile)
     - 566.8 ps (306.9, 260.0)
     - 567.0 ps (306.9, 260.2)
   * - Skew, ``clk`` and ``fabric_clk``
     - 60.1 ps, 34.4 ps
     - 59.9 ps, 34.4 ps
   * - Register offsets, SS, TT, FF
     - 15.8, 13.6, 14.3 ps
     - 15.7, 13.6, 14.4 ps
   * - Cascade window, segment (tile)
     - 13.5, 10.8, 9.6 ps (7.5, 5.5, 4.5)
     - 13.5, 10.8, 9.6 ps (7.5, 5.5, 4.5)
   * - Stack, cascade setup at SS and hold at FF
     - +547.1 ps, +114.9 ps
     - +547.1 ps, +114.9 ps
   * - SLVT share of the macro
     - 13.1%
     - 13.1% (33,520 of 256,568)

The changed segment's own sign-off followed the released segment's:

.. code-block:: text

   segment-signoff | SIGNOFF OPEN dsp_segment (not signed off): 28 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults, record
   segment-subtract-signoff | SIGNOFF OPEN dsp_segment-subtract (not signed off): 30 passed; open: macros; not applicable: antenna, rebuilt, record

Both tables of worst paths passed (14 and 20 checks). The hand-off first
failed, because its SDC step took every database that the sign-off read to
be the judged one, and a change's sign-off also reads its start. With that
fixed (the clone fast-forwarded once more, to ``400c424``) ``make
handoff-subtract`` passed: six SDCs resolved from the changed database, the
largest difference against the project's SDCs 0.0010 ps, and every stage
built from the checkout's inputs. The changed segment's database in the
clean run has the trial's DEF and Verilog, with other database bytes.

The phase sweep on the changed segment found the committed bump phases the
worst again (VDD 1.736% at 19.26, 0 um; VSS 1.645% at 42.02, 39.84 um;
difference 0.000 points, 1,246 s), and sign-off's drop was 1.76% on VDD and
1.67% on VSS. Counted over the step records of both passes, after the hand-off's rerun,
the run ended "signoff: 36 passed, 2 failed", the two failed steps being the
segment sign-offs, which the driver counts as failed at SIGNOFF OPEN.


Sign-off of the change
----------------------

The change was first made and signed off on a trial build, a byte-for-byte
copy of release 1.3.1's build folder, with the commit's stage. The clean run
below made the same tile database (sha256 ``880bd221``) from an empty build
folder.

.. code-block:: text

   SIGNOFF PASS dsp_tile-subtract: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   SIGNOFF FAIL dsp_segment-subtract (not signed off): 30 passed; failed: macros; not applicable: antenna, rebuilt, record

The segment's trial run started before the macro-overlap 'tool:' row of
``dsp_segment-subtract`` was added to ``signoff/pending``, so it reads FAIL on
that item alone; with the row it is OPEN, as the clean run shows. ``levels``
passed on the changed tile's own run, which release 1.3.1's segment change
from a commit failed (H3).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1
     - Release 1.4 change
   * - Tile setup at SS, worst corner
     - +28.4 ps, +18.5 ps
     - +28.3 ps, +18.3 ps (shift, FF)
   * - Tile hold at FF
     - +6.4 ps
     - +6.4 ps
   * - Tile power at TT, static drop
     - 10.50 mW, 0.28%
     - 10.50 mW, 0.28%
   * - Tile cell area
     - 3,813.4 um2
     - 3,813.4 um2
   * - Segment setup at SS
     - +11.664 ps
     - +11.664 ps
   * - Segment hold at FF
     - +8.159 ps
     - +8.159 ps
   * - Segment power at TT
     - 144.89 mW
     - 144.91 mW
   * - Segment drop, VDD and VSS
     - 1.76%, 1.67%
     - 1.76%, 1.67%
   * - Segment cell area
     - 4,225.7 um2
     - 4,225.7 um2
   * - DRC and LVS, both levels
     - pass
     - pass

The changed paths have large margins. At the ECO pins, from the stage's own
extraction (setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup
     - Hold
   * - ``spare_s0_5_xor2/Y`` (slice 0 sign into ``m3_addend[31]``)
     - +519.0 ps
     - +51.9 ps
   * - ``spare_s1_3_xor2/Y`` (slice 1)
     - +554.1 ps
     - +69.4 ps
   * - ``spare_regfile_1_mux2/Y`` (read data bit 0)
     - +37.6 ps
     - +46.3 ps

The read data bit has the smallest margin, because ``read_value[0]``
already ORs the eight tiles' read words from the whole column. The
segment's worst paths are release 1.3.1's, ``fab_a_valid[9]`` to
``u_feeder[4].remaining[5]`` at SS and a feeder scan input at FF, which the
change does not reach. Its setup margin therefore stays 1.2 ps under release
1.2.1's (H4): the worst setup path moved in release 1.3 from the fabric reset
synchronizer into the feeders (+12.9 ps) to the fabric valid inputs into the
feeders' counters, which had +17.2 ps in 1.2.1. Release 1.3 placed spare
groups among the feeders' registers and changed the segment's hold ECO; which
of the two took the 5 ps was not traced. A metal-only change moves no cell,
so recovering the margin needs a placement change in a later release.

``signoff run --release`` on the trial build:

.. code-block:: text

   SIGNOFF PASS dsp_tile-subtract: 30 passed; not applicable: macros, antenna, rebuilt, levels

Spare cells after the change
----------------------------

.. code-block:: text

   dsp_tile: Used cells (releases up to 1.4): 8
   dsp_tile: Control registers: 228, farthest 17.9 um from a group with a free nand2 (u_slice\[1\].u_dsp_slice/a3_pass$_DFF_P_), limit 20.0 um
   dsp_segment: Used cells (releases up to 1.4): 4
   dsp_segment: Control registers: 988, farthest 17.1 um from a group with a free inv1 (u_feeder\[4\]...u_entry_gate.u_icg), limit 20.0 um

Without the release's list, the check fails on the changed tile (16
problems, each used cell "has a load but is not listed as used"). The
nearest group to slice 0's addend selection, ``s0_4``, was not used: with its
four cells gone, the clock gate of ``m1_data`` would lie 22.7 um from a free
NAND2.

Findings of the records of release 1.3.1
----------------------------------------

- H1: the segment's byte differences between builds come from the
  numbering of the access points of a cell type that the slew ECO brings in;
  the design is identical. Closed, and the base check compares the DEF and
  Verilog.
- H2: the rehearsals' untouched nets came from the router's reload of the
  clock nets' tapered stubs. The change now routes only the nets that it
  names, and no clock net was rerouted (20 and 12 nets, all touched).
- H3: ``make signoff`` signs off the tile's change before the segment's, and
  the segment's ``levels`` passed on the changed tile's run.
- H4: the setup margin stays 1.2 ps under release 1.2.1's for the reason
  given above; not recovered.

Tables of this run
------------------

.. include:: power_budget_1_4.inc

Worst paths
-----------

From ``scripts/worst_paths.py`` in the clean run, on the changed levels.

.. include:: worst_paths_tile_1_4.inc

.. include:: worst_paths_segment_1_4.inc

Open items and what was not checked
-----------------------------------

- The segment is not signed off: the macro-overlap item stays open on its
  'tool:' row for ``dsp_segment`` and ``dsp_segment-subtract``, and
  ``--release`` fails on it alone (trial build: "SIGNOFF FAIL
  dsp_segment-subtract (not signed off): 31 passed; failed: macros").
- ``make signoff`` needed a second pass for the segment's change, because
  the base check stopped it on the database's bytes. The clean run therefore
  did not go through in one pass.
- In the tile the detailed router left the guides of ten touched nets for M5
  and M6, so the tile's change cuts M5, M6, V4 and V5 as well. Limiting the
  router to M4 stopped it (DRT-0415), and the guides were on M2 to M4; why it
  climbs was not traced.
- The routing session stops after pass 2 and relies on the touched nets
  being clean by then (0 markers on them in both levels). A change whose
  touched nets keep markers after pass 2 fails the stage.
- The held nets are compared by their shapes after routing; the TAPER flags
  that the router drops on write-back are not copied, since only the touched
  nets are copied back.
- The new wires keep the LEF's spacing to the clock trunk's nets, not the
  double spacing of their non-default rule (sign-off's routing check notes
  the same for every net).
- The read data bit 0 of the register file has +37.6 ps of setup at SS
  after the change, the smallest margin of the changed paths.
- The segment's setup margin stays 1.2 ps under release 1.2.1's (H4); the
  share of the spare groups and of the hold ECO in that loss was not traced.
- The tools' fingerprint was recorded after release 1.3.1 was built, on the
  same machine with the same tools.
- Earlier weaknesses stand: one-copy tile activity for power, the fitted 0.90
  early derate of the tile views, the SRAM's typical-only Liberty, the row
  driver's stand-in views, the surviving mutant, and the scan reorder (E3)
  not done.
