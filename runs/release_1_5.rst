Release 1.5: new layout with the feeder and register port mends and scan_en timed
===================================================================================

Release 1.5 is a new layout of both levels. Its RTL is release 1.4's, with
the cascade subtract written into the slice in place of its patch, REVISION
at 2, and two faults of release 1.4 mended. Both levels' shift modes now time
``scan_en``. A metal-only change on release 1.4's databases was not made:
the feeder fix touches the count logic of all sixteen slice lanes in the
eight feeders, and the register front end needs a new flop, while the spare
flops are off the scan chains.

.. image:: release_1_5.png
   :width: 160px

Faults and mends
----------------

Feeder start under traffic. With the start at edge e, the first word reached
the B register at e + 2 and the second entered the queue at e + 3, but
``pop`` was ``running & op_valid`` and ``running`` rose only at the edge
after slice 0 held two words (e + 4). Operations presented at e + 3, e + 4
and e + 5 all captured word 0, and every later operation of the run took the
word two places behind its count. A slice now counts an operation once it
holds a word (``held != 0``), and ``running`` rises at the edge after slice 0
holds its first word. While a feeder fetches, a slice that holds one word
always has the next in flight, so the count can start at the first word
without underflow.

Register request after a fabric reset. ``armed`` was cleared at every edge
of the reset and set only by a low ``reg_req`` after it, so a request first
sampled high at j + 2, the first edge after the reset, was never served. A
low ``reg_req`` at any edge of the reset now arms the front end, and a new
flop (``resetting``, the reset delayed by one edge) lets the first edge of
the reset drop an arming from before it, so a request held high through the
whole reset still waits for ``reg_req`` to fall.

Timing of ``scan_en``. Both levels' shift SDCs held ``scan_en`` at 1 by
case analysis, so no sign-off mode timed it. The shift SDCs now give it the
5 ns shift budget, against both clocks in the segment, where its setup is a
bound of one shift period from the pin and its hold is checked against each
clock's arrival. ``test_mode`` stays a constant as a static control.

Tests
-----

``tb/`` stays as it was frozen. ``changes/release_1_5/tb.patch`` applies
after release 1.4's patch and adds:

- to the ``feeder`` run, a start of tile 0's stopped feeder (base 0, stride
  1, count 128) and a restart of the running feeder onto base 102, stride 3,
  count 11, each with both slices operating in every cycle from 20 cycles
  before the request to 60 after the acknowledge (A = 1, integer mode, a zero
  addend). Each SRAM lane is distinct and nonzero in bits 26:0, and the
  results are checked in order: zeros, then the window from its first word,
  one word per operation.
- to the ``fabric_reset`` run, an ID read around a fabric reset of four
  edges with ``reg_req`` high from j + 2, high from j, lowered inside the
  reset and raised again at j, and held high through the reset and beyond.

On release 1.4's RTL the feeder run fails on the repeated first word
(``result 54 of slice 0 is 0004162b, expected 000b2f5f (word 1 of window
0)``), and the three requests that must be served are never acknowledged
(``reg_ack not sampled high by edge k + 12``). On release 1.5's RTL every run
passes, and the served requests are acknowledged 5 edges after j + 2, as an
ordinary read is. Four planted mistakes of the mends (``[[fault]]`` in the
segment's configuration) each fail the bench.

Release run
-----------

``make signoff`` ran from a clean clone of ``c3b51de`` with an empty build
folder. Every step up to the segment's sign-off passed: both flows, the
tile's views, port cells, spares and clock report, the tile's sign-off, the
refusals of the metal-only change stage, the bump feed points, the segment's
spares, flat timing of both levels, both floorplan checks, the Vt mix, both
view checks, the segment's views and the stack, both scan shift simulations
and both four-state simulations.

.. code-block:: text

   tile-signoff | SIGNOFF PASS dsp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   segment-signoff | SIGNOFF FAIL dsp_segment (not signed off): 27 passed; failed: crossings, exceptions; open: macros; not applicable: frozen, antenna, rebuilt, record

Both failures came from timing ``scan_en`` in shift mode:

.. code-block:: text

   fail paths: 2 of 21 exceptions match no path in any mode: set_max_delay at flow/dsp_segment/dsp_segment_shift.sdc:95, set_max_delay at flow/dsp_segment/dsp_segment_shift.sdc:96
   fail unlisted/shift: 28 crossings with no [[crossing]] entry: fabric_rst_n (asynchronous) to u_register_file.u_fabric_reset_sync.stage_1 (clk), ...

- The two exceptions bounded a ``scan_en`` arrival counted from one clock at
  the other clock's flops, written ``-from`` a clock ``-through`` the port
  ``-to`` the other clock. A timing session of our own on the routed segment
  reports 190 paths for the first, but the sign-off's audit session, which
  holds the exceptions back and searches each one's paths, finds none, and a
  ``-through`` on the ``scan_en`` net crashed the timer there (signal 11 in
  ``ExceptionThru::matches``). The bound is now written ``-from`` the port
  ``-to`` each clock, which the audit matches at 11,460 and 380 endpoints.
  It also bounds the same-clock paths, whose hold stays checked against each
  clock's arrival.
- With ``scan_en`` no longer held at 1, the crossing check searches
  functional paths in shift mode and finds the reset pins reaching the logic
  past their synchronizers, which ``test_mode`` bypasses so that the tester
  controls reset in capture. The segment's configuration lists them for
  shift mode as scheme ``other`` with that reason.

The fixes change the segment's shift SDC and its sign-off configuration
only (``ec64434``, ``b253434``). The clone was fast-forwarded to
``b253434``, and a second pass in the same build folder ran the segment's
sign-off and every step that reads it or the shift SDC, with the commands of
``scripts/signoff.sh``: flat timing of the segment, the phase sweep, the
hand-off and both tables of worst paths. The segment's flow was not run
again. It reads the shift SDC only in the hold ECO's flat timing, and the
changed lines bound setup alone; the stage guard hashes every segment SDC
into synthesis, so a rebuild would have run the whole flow again, which this
session did not do. The tile's database of the release run is byte for byte
the working build's (``d82938fc``), and the segment's has the same DEF and
Verilog with other database bytes, as in release 1.4.

Second pass:

.. code-block:: text

   segment-signoff | SIGNOFF OPEN dsp_segment (not signed off): 29 passed; open: macros; not applicable: frozen, antenna, rebuilt, record
   handoff | compare: PASS, largest difference 0.0010 ps (shift SS setup at casc_out_data[26])
   segment-flat-timing | flat_timing segment: 43 passed, 0 failed

The sign-off reran the macro-overlap 'tool:' row and found the same 8
overlaps. The hand-off's manifest notes that the stage-1 inputs differ from
those the segment's database was built from, which is the shift SDC above.
Counting both passes, with the first pass's segment sign-off and its
unfinished hand-off replaced by the second pass's steps, every step passed
but the segment's sign-off, which the driver counts as failed at SIGNOFF
OPEN.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Tile setup at SS, worst corner
     - +28.3 ps, +18.3 ps
     - +34.3 ps, +17.4 ps (shift, FF)
   * - Tile hold at FF
     - +6.4 ps
     - +7.6 ps
   * - Tile power at TT, static drop
     - 10.50 mW, 0.28%
     - 10.46 mW, 0.25%
   * - Tile cell area, utilization (core less notch)
     - 3,813.4 um2, 58.7%
     - 3,753.1 um2, 57.8%
   * - Segment setup at SS, hold at FF
     - +11.7 ps, +8.2 ps
     - +9.4 ps, +8.0 ps
   * - Segment power at TT
     - 144.91 mW
     - 144.58 mW
   * - Segment drop, VDD and VSS
     - 1.76%, 1.67%
     - 1.76%, 1.67%
   * - Segment cell area
     - 4,225.7 um2
     - 4,215.0 um2
   * - ``scan_en`` in shift mode, segment
     - not timed
     - +3,136 ps setup at SS, +46.5 ps hold at FF
   * - ``scan_en`` in shift mode, tile
     - not timed
     - +4,497 ps setup at SS, +9.3 ps hold at FF
   * - Flat timing, setup at SS and hold at FF
     - +13.4 ps, +6.5 ps
     - +8.1 ps, +7.6 ps
   * - Insertion at SS (tile pins, tile)
     - 567.0 ps (306.9, 260.2)
     - 559.0 ps (296.6, 262.4)
   * - Skew, ``clk`` and ``fabric_clk``
     - 59.9 ps, 34.4 ps
     - 66.5 ps, 47.3 ps
   * - Register offsets, SS, TT, FF
     - 15.7, 13.6, 14.4 ps
     - 18.2, 14.5, 14.9 ps
   * - Cascade window, segment (tile)
     - 13.5, 10.8, 9.6 ps (7.5, 5.5, 4.5)
     - 13.2, 9.9, 8.2 ps (7.2, 5.4, 4.2)
   * - Stack, cascade setup at SS and hold at FF
     - +547.1 ps, +114.9 ps
     - +557.9 ps, +114.6 ps
   * - SLVT share of the macro
     - 13.1%
     - 12.7% (32,080 of 252,085)
   * - Spares, farthest control register (tile, segment)
     - 17.9, 17.1 um (8 and 4 cells used)
     - 11.6, 18.8 um (none used)
   * - Chain lengths (flops in all)
     - 7,776, 7,784, 7,784, 7,792, 186
     - 7,777, 7,784, 7,783, 7,792, 187

The worst setup path of the segment is again ``fab_a_valid`` into the
feeders' queue-entry clock-gate enables (``u_feeder[5].g_slice[1]``, +9.4
ps), whose logic now also takes the slice's held count. The tile's worst
corner is the output setup of ``scan_out`` at FF in shift mode, as before.

The phase sweep found the committed bump phases the worst again (VDD 1.736%
at 19.26, 0 um; VSS 1.644% at 42.02, 39.84 um; difference 0.000 points,
1,179 s).

Review of the change
--------------------

A reviewer who had no part in the change worked the feeder, the front end
and the shift constraints through concrete cases and swept the front end and
register file in simulation over clock ratios of 0.25 to 5, six phases and
every request edge around a 4-edge fabric reset. The feeder and the
constraints held up. Two faults of the register port appear only with
``clk`` slower than ``fabric_clk`` (review table V1 and V2): the main side
can load its served record from a sequence bit that has not yet come back to
its reset value, so a request raised as the reset ends is acknowledged
before it is performed (at 2 and 3 times the ``fabric_clk`` period), or an
acknowledged write is performed again (at 5 times, as in release 1.4).
Loading the record with 0 during the reset removed every fault in the
reviewer's sweep, but it needs a new layout and is not in this release. The
interface now requires ``clk`` at least as fast as ``fabric_clk`` around a
fabric reset. V3, the power-up arming, is closed by a stated rule.

Tables of this run
------------------

.. include:: power_budget_1_5.inc

Worst paths
-----------

.. include:: worst_paths_tile_1_5.inc

.. include:: worst_paths_segment_1_5.inc

Open items and what was not checked
-----------------------------------

- A single-pass ``make signoff`` of ``b253434`` was not run. The segment's
  database of the release run was built with the earlier shift SDC, and its
  sign-off, flat timing, hand-off, phase sweep and worst paths were rerun
  with the commands of ``scripts/signoff.sh`` after the two fixes.
- V1 and V2 (register port with ``clk`` slower than ``fabric_clk`` around a
  fabric reset) stay open, with the known fix for a later layout. No
  testbench run exercises a slow ``clk``.
- The segment's setup margin is 2.3 ps under release 1.4's, on the same
  ``fab_a_valid`` paths into the feeders (H4), and was not recovered.
- The tile's shift budget for ``scan_en`` is the segment's 5 ns, without
  the segment's own buffers in front of the tile pin. The tile keeps 4.5 ns
  of margin there, and the segment times its part to the tile pins.
- The ``feeder`` and ``fabric_reset`` tests check the new rules in
  directed cases only. The reference model covers starts at the
  acknowledge and not operations during a CTRL write.
- Earlier open items stand: one-copy tile activity, the 0.90 early derate of
  the tile views, the SRAM's typical-only Liberty, the row driver's stand-in
  views, the E3 scan reorder, the three tile mutant survivors (25, 94 and
  105) that were not analysed, and the macro-overlap 'tool:' row.
