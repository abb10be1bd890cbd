Release 1.3.1: segment hold ECO in passes
==========================================

Release 1.3.1 (``46a07cb``) carries the change to the segment's hold and
slew ECO that runs/segment_margins.rst traced and tried on a trial build.
The hold list now also takes every endpoint within the margin on the tiles'
views, as sign-off times them, the timing is repeated after each pass while
any pin is left (at most three passes), and a hold cell on a path within
20 ps of a setup miss is removed where its output keeps 18 ps of hold slack
without it. ``scripts/signoff.sh`` also runs fewer steps beside the
segment's sign-off. The RTL (``8f172a0``), the testbench, the tile's flow
and the grid are those of release 1.3.

``make signoff`` ran once from a clean clone of ``46a07cb`` with an empty
build folder and needed no second pass. The tile's database is release
1.3's (sha256 ``cb508ce3``), so every tile figure is release 1.3's.

.. image:: release_1_3_1.png
   :width: 160px

Clean run
---------

The driver ended "signoff: 31 passed, 2 failed" after 2 h 56 min. The two
failed steps are the segment's sign-off and its rehearsal's sign-off, which
both gave SIGNOFF OPEN on the macro-overlap 'tool:' row alone and count as
failed because the driver passes a sign-off step only at SIGNOFF PASS:

.. code-block:: text

   segment-signoff | SIGNOFF OPEN dsp_segment (not signed off): 28 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults, record
   segment-eco-signoff | SIGNOFF OPEN dsp_segment-eco (not signed off): 29 passed; open: macros; not applicable: antenna, rebuilt, faults, record
   tile-signoff | SIGNOFF PASS dsp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   tile-eco-signoff | SIGNOFF PASS dsp_tile-eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The overlap item, tried again under signoff 1.6d, reported the same 8
overlaps, one for each row driver in its tile's notch.
``scripts/check_floorplan.py`` passed on both levels (26 and 30 checks).
Every project script passed: flat timing (43 and 16 checks), the tile's
port cells, clock and spare checks, the segment's spare check, the Vt mix,
both scan shift simulations, both four-state simulations, the view and
stack checks, the phase sweep, the hand-off with its SDC comparison
(largest difference 0.0010 ps), both worst-path tables and the refusals of
the metal-only change stage.

Two jobs ran beside the run: a build of release 1.3's tile from its commit
through ``scripts/eco_base.sh`` with its metal-only change (below), during
the tile's and the segment's flows, and the tile's ``--release`` run during
the last 22 minutes. A 30 s sampler of the machine's memory read 28.3 GB used at most, and
no step was killed.

In the segment's flow the hold ECO ran three passes, as in the trial build:

.. code-block:: text

   Hold ECO pass 1: 43 pins within 8.0 ps of a hold miss at the fast corner in flat timing or on the tile views
   Hold cell removal: hold9678 (HB4xp67_ASAP7_75t_R) of 106.9 ps at the slow corner, 30.2 ps of hold slack left at the fast corner
   Hold ECO pass 1: added 44 buffers
   Slew ECO pass 1: resized 8 drivers
   Hold ECO pass 2: 11 pins within 8.0 ps of a hold miss at the fast corner in flat timing or on the tile views
   Hold ECO pass 2: added 11 buffers
   Hold ECO pass 3: 0 pins within 8.0 ps of a hold miss at the fast corner in flat timing or on the tile views

Figures against the earlier releases
------------------------------------

Sign-off of both levels (segment database sha256 ``d407c481``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1
     - Release 1.3
     - Release 1.3.1
   * - Tile verdict
     - PASS (27 passed)
     - PASS (27 passed)
     - PASS (27 passed)
   * - Tile setup, worst corner (SS)
     - +19.5 ps (+23.7 ps)
     - +18.5 ps (+28.4 ps)
     - +18.5 ps (+28.4 ps)
   * - Tile hold at FF
     - +6.2 ps
     - +6.4 ps
     - +6.4 ps
   * - Tile power at TT
     - 10.50 mW
     - 10.50 mW
     - 10.50 mW
   * - Tile static drop
     - 0.26%
     - 0.28%
     - 0.28%
   * - Segment verdict
     - OPEN, macros alone (28 passed)
     - OPEN, macros alone (28 passed)
     - OPEN, macros alone (28 passed)
   * - Segment setup at SS
     - +12.9 ps
     - +8.2 ps
     - +11.7 ps
   * - Segment hold at FF
     - +7.2 ps
     - +1.2 ps
     - +8.2 ps
   * - Segment power at TT
     - 144.9 mW
     - 144.9 mW
     - 144.9 mW
   * - Segment drop, VDD and VSS
     - 1.73%, 0.79% (one phase)
     - 1.76%, 1.67% (worst phases)
     - 1.76%, 1.67% (worst phases)
   * - Segment cell area
     - 4,186.8 um2
     - 4,224.8 um2
     - 4,225.7 um2
   * - SLVT share of the macro
     - 13.2%
     - 13.1%
     - 13.1% (33,520 of 256,568)
   * - DRC and LVS, both levels
     - pass
     - pass
     - pass

The worst setup path at SS runs from the input ``fab_a_valid[9]`` to
``u_feeder[4].remaining[5]``. The worst hold path at FF is a scan input,
from a lane register of ``u_feeder[3]`` to the scan input of one in
``u_feeder[2]``. The write port's SRAM data inputs, which set release 1.3's
hold, were buffered in the first two passes. The setup margin stays 1.2 ps under release 1.2.1's, on
the fabric-input to feeder paths, and after the first pass no hold cell on a
path within 20 ps of a setup miss kept 18 ps of hold slack without it.

Project scripts on the same databases:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1
     - Release 1.3
     - Release 1.3.1
   * - Flat setup at SS, hold at FF
     - +12.9 ps, +6.2 ps
     - +7.8 ps, +1.2 ps
     - +12.5 ps, +6.5 ps
   * - Insertion at SS (tile pins, tile share)
     - 555.3 ps (299.0, 256.3)
     - 567.1 ps (307.1, 260.0)
     - 566.8 ps (306.9, 260.0)
   * - Skew at SS, clk and fabric_clk
     - 66.9 ps, 33.2 ps
     - 59.5 ps, 34.5 ps
     - 60.1 ps, 34.4 ps
   * - Register offsets at SS, TT, FF
     - 19.5, 17.7, 17.8 ps
     - 15.5, 13.4, 14.2 ps
     - 15.8, 13.6, 14.3 ps
   * - Cascade window, segment at SS, TT, FF
     - 17.6, 14.1, 12.1 ps
     - 12.9, 10.4, 9.3 ps
     - 13.5, 10.8, 9.6 ps
   * - Tile clock at SS (latest, skew, window)
     - 260.3, 60.7, 11.5 ps
     - 264.0, 54.1, 7.5 ps
     - 264.0, 54.1, 7.5 ps
   * - Two-instance stack, setup at SS and hold at FF
     - +552.0 ps, +114.5 ps
     - +547.5 ps, +114.8 ps
     - +547.1 ps, +114.9 ps
   * - Tile port cells, farthest from its pin
     - 6.4 um
     - 6.6 um
     - 6.6 um
   * - Tile views and segment models against flat timing
     - pass
     - pass
     - pass
   * - Spare groups, farthest control register
     - none
     - tile 13.8 um, segment 17.1 um (limit 20 um)
     - tile 13.8 um, segment 17.1 um (limit 20 um)
   * - Phase sweep, committed phases against the worst found
     - not run
     - VDD 1.736%, VSS 1.645%, difference 0.000 points
     - VDD 1.736%, VSS 1.645%, difference 0.000 points

The spare cells are release 1.3's: 18 groups of 37.53 um2 in the tile
(0.99% of its standard cells) and 20 groups of 41.70 um2 in the segment
(0.99%). The sweep table before and after the grid change is in the record
of release 1.3.

Rehearsals
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Segment
   * - Sign-off
     - PASS (28 passed)
     - OPEN on the macro-overlap row alone (29 passed)
   * - ``frozen``
     - pass, 15 of 15
     - pass, 13 of 13
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - 90
     - 49
   * - Layers changed
     - as in release 1.3 (the same database, sha256 ``a92f4259``)
     - M1 (35 via enclosures), V1 to V6, M2 to M7 (14 changes on M7, all
       on the clock trunk's branches)
   * - ECO paths, setup at SS and hold at FF (stage report)
     - slice 0 +427.6 ps and +74.5 ps, slice 1 +503.4 ps and +65.7 ps
     - +137.4 ps and +82.9 ps
   * - Sign-off setup and hold
     - +18.3 ps, +6.4 ps
     - +11.4 ps, +7.4 ps

The segment's layers come from a ``--only frozen`` run, with its own
``--out``, of a scratch copy of the rehearsal's configuration that held
every layer. Release 1.3's record gives M2 to M6 for the segment. Here M7
changed too, where the router moved V6 vias and patches of the trunk's
branches. ``equiv`` and
``rtl`` passed on both levels against the unchanged RTL.

A change from a release commit
------------------------------

The stage was run from release 1.3's commit on both levels, in a clone of
``46a07cb`` with a build folder of its own, as a receiving team would run
it (``make tile-eco ECO_BASE_COMMIT=681e192``, then ``segment-eco``).
``scripts/eco_base.sh`` cloned ``681e192`` and built its tile in 2,083 s
(placement to the final database, 8 threads, beside the clean run). The
database was release 1.3's byte for byte (sha256 ``cb508ce3``), and the
rehearsal's change on it gave the same database as both clean runs of
release 1.3 and this one (sha256 ``a92f4259``).

The segment failed twice before it was built:

- Its flow stopped at the clock tree, because ``eco_base.sh`` had not run
  the tile's clock report, which the segment's tree reads:

  .. code-block:: text

     Error: cts.tcl, 90 .../build/dsp_tile/reports/asap7/dsp_tile/base/clock_6_final_ss.rpt does not exist: run the tile's clock report for stage 6_final

  The script now runs it before the segment's flow, as ``make signoff``
  does.
- The change itself then stopped before it began, since the segment's
  configuration sized the outline from the tile views of the checkout that
  ran the stage, which held none:

  .. code-block:: text

     flow/dsp_segment/config.mk:60: *** cannot size the segment from .../build/dsp_tile/views/dsp_tile.lef.  Stop.

  A segment built from a commit now takes the tile views of its own clone,
  which also puts that clone's tile into the changed GDS.

With both fixes the segment of ``681e192`` came out byte for byte the final
database of release 1.3's second clean run (sha256 ``f40d659e``; the first
clean run's is ``766010a1``, and all three match up to global routing). The
rehearsal's list then took up 3 nets, with the ECO pin at +137.3 ps setup
and +82.9 ps hold, as in release 1.3.

The changed segment was then signed off from the checkout that ran the
stage, with ``-D start=`` and the clone's tile views:

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 67 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail dsp_tile: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       20 of 21 items passed, 0 s
           fail power_mw: 60.906, recorded as 144.89 (within 2.9)
   SIGNOFF FAIL dsp_segment-eco (not signed off): 28 passed; failed: levels, record; open: macros; not applicable: antenna, rebuilt, faults

``frozen``, ``equiv`` and ``rtl`` passed, and setup and hold were met
(+6.8 ps and +1.1 ps, release 1.3's margins). The two failures have one
cause: no sign-off run of the clone's tile was at hand, so ``levels`` had
no tile verdict and power counted each tile at its Liberty figure alone.
Signing off such a change needs the tile's sign-off of the same commit
first, and that step is not scripted.

The two fixes, and the ``tile_views`` setting of the segment's ECO
configuration that names the clone's tile views at sign-off, came after the
release commit. A segment change started from a commit must therefore use
the stage and configuration of a later commit than ``46a07cb``. The tile's
stage is the same in both.

Release runs
------------

``signoff run --release`` on the databases of the clean run, each with its
own ``--out``: the tile gave SIGNOFF PASS (28 passed). The segment gave
SIGNOFF FAIL on the macro-overlap item alone (29 passed, the same 8
overlaps), since ``--release`` admits no pending row, with the clean run's
figures (setup +11.664 ps, hold +8.159 ps, 144.89 mW).

Tables of this run
------------------

.. include:: power_budget_1_3_1.inc

Worst paths
-----------

.. include:: worst_paths_tile_1_3_1.inc

.. include:: worst_paths_segment_1_3_1.inc

Not met or not checked
----------------------

- The segment is not signed off while the macro-overlap 'tool:' row stands
  (signoff 1.6d, the same 8 overlaps), and ``--release`` fails on it.
- The segment's setup margin is 1.2 ps under release 1.2.1's (+11.7 against
  +12.9 ps). The hold cell removal margin of 18 ps rests on the drift seen in
  two builds.
- The rehearsals change wires of nets that their lists do not touch (90 in
  the tile, 49 in the segment), so a patch reaches more masks than its edits
  need.
- The segment's database differed in its bytes between the two clean runs
  of release 1.3 from detailed routing on, with the same ECO decisions and
  sign-off figures, and a third build of that commit matched the second.
  The cause was not found. This release's segment was built once.
- Release 1.3.1's own stage cannot start a segment change from a commit
  (above); the fixes are on main, in no release. The sign-off of a segment
  change made from a commit fails ``levels`` and ``record`` until the tile
  of that commit has its own sign-off run, which no script makes.
- A used spare flop's clock move and the stage's retry on a pin without an
  access point in the tile were not exercised.
- Earlier weaknesses stand: sign-off counts every tile at one copy's
  activity; fitted early derate 0.90 of the tile views; SRAM typical-only
  Liberty, so power and drop are estimates; row driver stand-in views; one
  surviving mutant; E3 scan reorder not done.
