Segment area recovery
=====================

Release 1.0.1 spent 27% of the segment's 82,129 um2 outside its eight
tiles: a 28.224 um west strip, 5.064 um channels and margins, and 4,626 um2
of the segment's own cells, 8,656 of them hold buffers and 1,810 clock
buffers and delay cells. This record covers the work that took the die to
76,850 um2 (-6.4%) and the segment's cells to 4,172.8 um2, with the tile
database (``6_final`` sha256 ``d84a7b43``) and the RTL unchanged. ``make
signoff`` from a clean checkout of ``ea49ba4`` reached the area and every
timing target, and missed three items by small margins. The slew ECO and
the denser M8 pairs of ``5c8a912`` cleared the two that remained, and its
clean ``make signoff`` failed only on the pending rows of those items, now
removed (last section).

.. image:: area_recovery.png
   :width: 200

Outline
-------

The outline was derived from what the channels, margins and strip must
hold (the specification, section "Segment outline"):

- In release 1.0.1 the seven channels held one cell each, the tile's BUFx24
  clock tap, and the south margin 293 BUFx2 (the 65 cascade input buffers
  and 228 hold cells in front of tile 0's ``casc_in`` pins), the north margin
  67 cells. The cascade between tiles needs no cell, since the pins face
  each other at the same offsets.
- With the row halo at 0.27 um, a channel of 1.08 um always keeps a full
  row. The south margin needs two rows above the unused first one
  (1.152 um on the 0.192 um grid), and the north margin one row below the
  die edge. The smallest pitch that gives the north row is 76.992 um, so
  the channel is 1.992 um.
- The strip is limited by routing. In the 6_final database of release
  1.0.1, vertical wire in the strip used at most 28.5% of the free M3
  tracks (tile row 3) and 26.1% of M5 (row 2), with 5 um windows up to
  45.7% (M3) and single 1.15 um columns up to 88%. The write, configuration
  and register buses make 69% of that demand, and M7 over the strip carried
  5% of its free tracks. This OpenROAD has no per-net layer range, so the
  buses could not be moved to M7 by rule. We judged the narrower strip at
  global route instead. Counted from the global-route guides, the busiest
  tile row uses 27.7% of the free M3 tracks and 26.0% of M5 at 28.224 um
  and 32.8% and 30.4% at 24.768 um (E2), with 5 um windows up to 48.7% and
  40.5%, and M7 over the strip 7.3%.

Runs
----

Each trial ran from the changed stage on the tile views of release 1.0.1
(trial databases in ``build/`` of separate checkouts, not kept).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - E1
     - outline 124.768 x 615.936 um, HB delay cells for hold repair,
       ``scan_in`` buffers at the ports
     - global route: no overflow, M3 30.7% and M5 28.3% of the resource,
       303.7 mm of wire, setup +0.8 ps after repair; hold repair 5,819 cells
   * - E2
     - E1 and the clock tree changes
     - global route: no overflow, M3 31.2%, M5 27.0%, 298.2 mm, setup
       +1.0 ps, hold +9.4 ps (margin 10); hold repair 4,569 cells, 114 delay
       cells
   * - E3
     - E2 and the scan chains reordered after the tree
     - hold repair 1,656 cells; global route M3 33.8%, M5 33.3%, 323.7 mm;
       routed without DRC violations, but 18 pins over the 320 ps slew
       limit at SS (up to 404 ps), so the reorder was left out
   * - clean run
     - E2, ``make signoff`` at ``ea49ba4``
     - see below

Clean run
---------

``make signoff`` (``JOBS=4``) ran in a fresh clone of ``ea49ba4`` with an
empty ``build/`` from 10:01 to 12:25 (2 h 24 min), with other work on the
machine. It ended ``signoff: 20 passed, 2 failed``. The tile rebuilt sha for
sha (``d84a7b43``) and gave ``SIGNOFF PASS dsp_tile: 27 passed``, and
``signoff run --release`` on it gave ``SIGNOFF PASS dsp_tile: 28 passed``.
The segment is a new database (``6_final`` sha256 ``589a2485``)::

   FAIL  electrical   11 of 13 items passed, 218 s
           fail slew/func/SS: 2 pins over; worst _19233_/A1 0.3292 ns (at most 0.32), _19263_/A1 0.3224 ns (at most 0.32)
   FAIL  ir           1 of 2 items passed, 963 s
           fail drop/VDD: 2.0044 % (at most 2), 14 mV at u_ram[7].u_sram (4.18, 577.728)
   SIGNOFF FAIL dsp_segment (not signed off): 26 passed; failed: ir, electrical; open: macros; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (``a95d360d``)
     - Clean run (``589a2485``)
   * - die
     - 128.224 x 640.512 um, 82,129 um2
     - 124.768 x 615.936 um, 76,849 um2
   * - segment cell area (sign-off)
     - 4,626.4 um2
     - 4,172.8 um2
   * - hold cells
     - 8,656 BUFx2, 631.0 um2
     - 4,882 (HB and BUFx2), 488.8 um2
   * - clock buffers and delay cells
     - 1,005 and 805, 490.3 um2
     - 1,008 and 114, 187.5 um2
   * - signal wire
     - 271.3 mm
     - 250.5 mm
   * - power (TT, workload)
     - 166.9 mW
     - 164.3 mW
   * - sign-off setup (SS) and hold (FF)
     - +11.2 ps, +1.6 ps
     - +12.9 ps, +4.3 ps
   * - flat setup (SS) and hold (FF)
     - +12.0 ps, +7.4 ps
     - +12.0 ps, +7.4 ps
   * - insertion, tile pins, tile share (SS)
     - 549.8, 314.9, 232.8 ps
     - 536.4, 299.9, 232.7 ps
   * - skew (SS), segment registers off the tiles' mean (SS, TT, FF)
     - 45.0 ps; 25.5, 18.6, 21.5 ps
     - 45.8 ps; 25.2, 16.7, 22.8 ps
   * - cascade window (SS, TT, FF)
     - 17.4, 15.2, 14.2 ps
     - 16.5, 15.5, 15.2 ps
   * - static drop VDD, VSS
     - 1.83%, 1.52%
     - 2.0044%, 1.1646%
   * - two-instance stack, cascade setup (SS) and hold (FF)
     - +565.2, +110.1 ps
     - +568.6, +113.9 ps
   * - SLVT share
     - 14.2%
     - 14.4% of 251,025 cells

The project's scripts passed except one: flat timing (43 of 43 items), the
tile's flat clocks (16 of 16), both floorplan checks (30 and 26 items), the
Vt share, the stack, the segment's views against flat timing, scan shift
through every chain (8,304 cycles), four-state on RTL and netlist, the
committed feed points, and the hand-off. The tile views check failed on
``rst_n`` alone (5 items), and every other arc of the tile views, the
early derate of 0.90 included, stayed within 10 ps of the new flat timing.


Hold cells
----------

The hold cells of release 1.0.1 were traced forward to the pins their
buffer chains reach (``scripts/cell_classes.py --hold-endpoints``):

.. list-table::
   :header-rows: 1

   * - Pins reached
     - Release 1.0.1
     - Clean run
   * - scan inputs of segment flops
     - 4,425
     - 3,159
   * - tile ``fab_a`` and ``fab_c`` pins
     - 2,857
     - 1,024
   * - D pins of segment flops
     - 628
     - 132
   * - SRAM pins
     - 192
     - 317
   * - tile ``casc_in_data`` pins
     - 223
     - 64
   * - other tile inputs
     - 66
     - 35
   * - logic gates only, or several classes
     - 265
     - 151
   * - all
     - 8,656
     - 4,882

Nearly every scan input needed one BUFx2 (1.04 on average), not two. A
copy of the clock-tree database with the hold cells removed, timed at FF in
shift mode, gave the cause. The stitch orders the chains by location at
global placement, before the tree exists, so only 1,016 of the 5,741
flop-to-flop links shared a clock leaf. A link under another clock gate
loses about 12 ps of the 17.6 ps that an SDFH link keeps at FF (clock to QN
30 ps, hold 4.4 ps, uncertainty 8 ps): 8 ps of OCV on the roughly 80 ps of
uncommon clock path and 4 ps of skew between leaves. The remaining 5 ps lie
under the flow's 10 ps hold margin, so each such link took a buffer. CRPR
was on in every session and is not the cause.

Two fixes were tried:

- Hold repair may take the RVT HB delay cells, which the platform's ``*xp*``
  pattern had barred. At FF an HB4xp67 gives 35 ps in 0.378 um of row, a
  BUFx2 14 ps in 0.27 um. This fix is in the release.
- The main chains were put in clock-tree order within each register tap's
  part, before hold repair (E3). It took the scan-input hold cells from
  3,158 to 137, but the tree order links flops up to 121 um apart (feeder 2
  to feeder 3), and such a link also loads the launching flop's functional
  net. After routing, 18 pins exceeded the 320 ps slew limit at SS, with
  up to 404 ps on the scan input of ``u_feeder[3]``. An order that keeps
  each tap's run ends and bounds the link length was not tried.

Clock trees
-----------

The register trees below the eight register taps used 964 BUFx24. Given no
root or leaf buffer, the tree builder sizes them for a wire as long as the
core, which no cell in the list can drive within its derated limit, and it
then takes the largest. The delay script then moved each tap's subtree only
until its latest leaf was just short of the tiles' mean register arrival,
so after the second pass most leaf nets were one cell short and each got a
BUFx2 of its own (672 single cells, 805 in all).

The builder now takes BUFx8 for root and leaves, and the delay goes in once
in front of each subtree, to the mean of its leaves, with a branch padded
on its own only where it stays more than half a cell short. On the placed
design of E2 that gave 114 delay cells and 178 um2 of clock cells, against
805 and 480 um2, with the registers 21.7 ps (SS) and 17.3 ps (FF) off the
target.

Clock to the tile pins
----------------------

Between the closure run (``9f843332``) and release 1.0.1 (``a95d360d``) the
latest tile pin at SS grew from 302.7 to 311.0 ps in a trace with the
derates off. 5.5 ps of it lies on the trunk shared by all tiles, mostly at
``clock_trunk_repeater_3``, whose net grew from 16.7 to 19.6 fF, and the
rest on the branch stages (2.2 to 2.7 ps each). Cells, lengths (82.1 against
81.1 um), layers and the spacing rule are the same. The extracted grounded
capacitance of that net grew from 7.87 to 11.17 fF while its route went
from four jogged M7 tracks to one straight track at x = 21.712 um, with
M7 supply straps more than 2 um away and few signal wires nearby. The
source of the extra capacitance was not identified. In the clean run the latest tile pin arrives at 299.9 ps at SS in flat
timing, 15.0 ps earlier than in release 1.0.1, since the column is 24.6 um
shorter.

Bump plan
---------

At the new width the VDD bump column at x = 125 um and the row at
y = 625 um fall off the die, so VDD has 24 bumps and VSS 39. Sign-off's
static analysis on the routed database of E3 was run with five alignments
of the array:

.. list-table::
   :header-rows: 1

   * - Alignment (first VDD and VSS bump, um)
     - VDD drop
     - VSS drop
   * - (25, 25) and (0, 0), as stated
     - 1.92%, ``u_ram[7]``
     - 1.15%, ``u_ram[7]``
   * - (22.8, 25) and (47.8, 0)
     - 1.92%
     - 2.60%, ``u_ram[3]``
   * - (12.4, 25) and (37.4, 0)
     - 1.43%
     - 2.22%, ``u_ram[3]``
   * - (25, 15.936) and (0, 40.936)
     - 1.87%
     - 1.30%
   * - (25, 0) and (0, 25)
     - 1.89%
     - 1.15%

The worst drop sits at the SRAM supply pins on the west edge and follows
the distance from the SRAMs to the nearest bump column of each rail, not
the lost column at the east edge. The stated plan was kept.

Misses and open items
---------------------

The clean run missed three items. Commit ``93c2f45`` addresses the first two,
and was built as described in the next section.

- Slew (``electrical``). Two nets, each a BUFx2 at y = 150 um driving one
  gate input 135 um north, reached 329 and 322 ps against 320 ps after
  routing, where repair at global route had passed them on estimated wires.
  The segment's repair now keeps 10% of slew in hand (``SLEW_MARGIN``).
- Tile views against flat timing. One BUFx6f drove ``rst_n`` of tiles 4 to 7
  over 269 um of wire, so the pin's slew at tile 7 lay far above the 223 ps
  (SS) for which the tile's views are written, and its setup arc was 30.9 ps
  easier in the views than in flat timing. The views now give each input pin
  that the segment drives that slowest slew as its ``max_transition``, so
  the segment's repair keeps every such pin within the range the model
  holds for. On the rebuild, global route split the reset into six nets.
- Static drop on VDD, 2.0044% against 2% at ``u_ram[7]``. On the routed
  database of E3 it was 1.92%. The SRAM pins read 12 to 14 mV while the
  cells beside them read 8.4 mV, so about 5.6 mV of the drop lies in the
  SRAM's own supply path (M4 pins, the SRAM grid's M5 pairs and M6 mesh, two
  M7 straps), and the rest in the mesh from the bump column at x = 25 um. A
  denser M7 grid over the SRAMs was not tried. The item stands in
  ``signoff/pending``.
- The macro-overlap item stays open on its 'tool:' row.
- The scan chain reorder of E3 is not in the release, for the slew reason
  above.
- O2 of the review (the bump array's phase along a stacked column) is
  open: the drop is analysed at the stated alignment only.

Rebuild at 93c2f45
------------------

``make signoff`` (``JOBS=4``) ran in a clone of ``93c2f45`` whose
``build/`` held only the clean run's tile results, from 11:58. The tile
stayed ``d84a7b43`` (``SIGNOFF PASS``, 27 passed), its views were written
again with the ``max_transition`` limits, and the segment was rebuilt from
synthesis (``6_final`` sha256 ``9dab88c5``, 4,181.5 um2 of cells, 4,838
hold cells). Global route had no overflow. The run took 1 h 36 min and
ended ``signoff: 21 passed, 1 failed``, the failed step being the
segment's sign-off::

   SIGNOFF FAIL dsp_segment (not signed off): 26 passed; failed: ir, electrical; open: macros; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off setup is +4.9 ps and hold +5.8 ps in both modes, power 164.3 mW,
and DRC, LVS and the mutants pass. In detail:

- The tile views check passes (``check_tile_views_flat: pass, 0 failed``):
  global route split the reset into six nets, and every tile arc is within
  10 ps of flat timing.
- ``electrical`` still fails on two pins at SS, ``place7003/A`` at 335.8 ps
  and ``_19280_/A1`` at 325.9 ps against 320 ps. Both are single-load nets
  of 144 and 125 um in the strip, each driven by a BUFx2 that placement's
  repair had set about 130 um from the next one. The 10% slew margin did not
  change that spacing, since repair judged it on estimated wires. A limit on
  the wire length that repair leaves unbuffered (``MAX_WIRE_LENGTH``) or a
  slew repair on the routed database is the next step.
- ``ir`` fails on VDD at 2.0051% at ``u_ram[7]``, as in the clean run.
- Every other sign-off item passes. Flat
  timing passes 43 of 43 items (setup +6.8 ps at SS, hold +7.4 ps at FF,
  insertion 535.7 ps, tile pins 302.7 ps, segment registers 22.3 / 16.7 /
  21.0 ps off the tiles' mean, cascade window 16.5 / 14.4 / 13.6 ps), as do
  the stack (+569.1 ps setup at SS, +113.4 ps hold at FF), the floorplan
  check, the Vt share (14.4%), the segment's views against flat timing,
  scan shift, four-state and the hand-off.

Clean run at 5c8a912
--------------------

Two changes followed from the rebuild of ``93c2f45``:

- Slew ECO (``flow/dsp_segment/eco_hold.tcl``, ``eco_hold_timing.tcl``).
  The post-route ECO extracts the routed segment and lists every pin whose
  slew at the slow corner lies within ``SLEW_ECO_MARGIN`` (15%) of its
  limit. The driver of each such net goes one size up (about twice the
  drive, same function and Vt), and its nets are routed again with the hold
  ECO's buffers. On the rebuild's routed database the flow's extraction gave
  the same slews as sign-off's (``place7003/A`` 335.78 ps in both), and a
  standalone run of the ECO there resized six drivers; the router then
  stopped with DRT-1231 on a scan-enable pin 15 um from the nearest of them.
  The ECO now reads the pin from the router's log, takes up that net's wires
  and routes again (at most three times); the second pass ended with 0
  violations, and the smallest slew slack at SS was then 11.8 ps, at a tile
  pin (63.2 ps of 75).
- M8 at a 5.12 um pitch (``flow/dsp_segment/pdn.tcl``). In sign-off's
  analysis of the rebuild, the SRAM of row 7 drew its VDD current over M8
  from the bump straps at x = 24.48 um: about 2 mA in each of two 1.6 um
  pairs over 17 um, about 8 of the 14 mV. No signal is routed on M8. An
  analysis of the rebuild's database with its grid regenerated both ways
  (own PSM session, uniform activity, not sign-off) gave 7.71 mV at 10.24 um
  and 4.52 mV at 5.12 um at the same SRAM pin.

``make signoff`` (``JOBS=4``) ran in a fresh clone of ``5c8a912`` with an
empty ``build/`` from 14:52 to 17:04 (2 h 12 min). The tile rebuilt sha for
sha (``d84a7b43``, ``SIGNOFF PASS dsp_tile: 27 passed``), and ``signoff run
--release`` on it gave ``SIGNOFF PASS dsp_tile: 28 passed`` (13 min). The
segment is ``6_final`` sha256 ``98a446f4``. The ECO listed 8 pins, resized
7 drivers and added 2 hold buffers, and the router needed no second pass.
The run ended ``signoff: 21 passed, 1 failed``, the segment's sign-off::

   FAIL  electrical   13 of 15 items passed, 233 s
           fail pending/slew/func/SS: nothing fails under the pending row dsp_segment:electrical:slew/func/SS: remove the row
           fail pending/slew/shift/SS: nothing fails under the pending row dsp_segment:electrical:slew/shift/SS: remove the row
   OPEN  macros       14 of 15 items passed, 801 s
   FAIL  ir           2 of 3 items passed, 873 s
           fail pending/drop/VDD: nothing fails under the pending row dsp_segment:ir:drop/VDD: remove the row
   SIGNOFF FAIL dsp_segment (not signed off): 26 passed; failed: ir, electrical; open: macros; not applicable: frozen, antenna, rebuilt, faults, record

So slew and drop passed, and only their pending rows failed. The rows are
removed, and ``signoff/pending`` holds the macro-overlap row alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (``a95d360d``)
     - Clean run at ``ea49ba4`` (``589a2485``)
     - Clean run at ``5c8a912`` (``98a446f4``)
   * - die
     - 82,129 um2
     - 76,849 um2
     - 76,849 um2
   * - segment cell area (sign-off)
     - 4,626.4 um2
     - 4,172.8 um2
     - 4,182.2 um2
   * - hold cells
     - 8,656, 631.0 um2
     - 4,882, 488.8 um2
     - 4,838, 487.9 um2 (3,270 on flop SI pins)
   * - clock buffers and delay cells
     - 1,005 and 805, 490.3 um2
     - 1,008 and 114, 187.5 um2
     - 1,008 and 115, 187.6 um2
   * - signal wire
     - 271.3 mm
     - 250.5 mm
     - 249.2 mm
   * - power (TT, workload)
     - 166.9 mW
     - 164.3 mW
     - 164.4 mW
   * - sign-off setup (SS) and hold (FF)
     - +11.2 ps, +1.6 ps
     - +12.9 ps, +4.3 ps
     - +4.2 ps, +5.4 ps
   * - flat setup (SS) and hold (FF)
     - +12.0 ps, +7.4 ps
     - +12.0 ps, +7.4 ps
     - +7.4 ps, +7.4 ps
   * - insertion, tile pins, tile share (SS)
     - 549.8, 314.9, 232.8 ps
     - 536.4, 299.9, 232.7 ps
     - 545.2, 311.3, 232.7 ps
   * - skew (SS), segment registers off the tiles' mean (SS, TT, FF)
     - 45.0 ps; 25.5, 18.6, 21.5 ps
     - 45.8 ps; 25.2, 16.7, 22.8 ps
     - 43.2 ps; 23.2, 15.8, 20.2 ps
   * - cascade window (SS, TT, FF)
     - 17.4, 15.2, 14.2 ps
     - 16.5, 15.5, 15.2 ps
     - 16.5, 14.4, 13.4 ps
   * - static drop VDD, VSS
     - 1.83%, 1.52%
     - 2.0044%, 1.1646%
     - 1.20%, 0.82%
   * - worst slew against its limit (SS)
     - within
     - 329.2 ps of 320
     - within
   * - two-instance stack, cascade setup (SS) and hold (FF)
     - +565.2, +110.1 ps
     - +568.6, +113.9 ps
     - +568.0, +113.2 ps
   * - SLVT share
     - 14.2%
     - 14.4% of 251,025 cells
     - 14.4% of 251,079 cells

Every project script passed: flat timing (43 of 43 items), the tile's flat
clocks (16 of 16), both floorplan checks, the Vt share, the stack, both
views checks (the tile views within 10 ps of flat timing for every arc,
``rst_n`` included), scan shift through every chain (8,304 cycles),
four-state on RTL and netlist, the committed feed points and the hand-off.
DRC and LVS pass, DRC with 0 markers beyond a stock block's.

The tile pins' clock arrival rose from 299.9 to 311.3 ps at SS, under the
320 ps share, and flat setup fell from +12.0 to +7.4 ps. Neither was traced
in this run. The M8 pairs lie directly above the M7 clock trunk, so
doubling them adds capacitance to the trunk's wires in extraction; that is
a likely cause, and it was not measured. Sign-off's setup margin is thin
(+4.2 ps at SS in functional mode).

