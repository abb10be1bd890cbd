Closure of the routed segment
=============================

This run put every fix that the fourth sign-off run of :doc:`segment_signoff`
called for into one rebuild of the segment, from synthesis to GDS, on the
signed-off tile database (``6_final``, sha256 ``d84a7b43``) with tile views
from the new view writer. The flow ran at commit ``a4efd2f`` with eight
threads, and the sign-off command and the project's scripts ran on its
database with the scripts of commit ``ad712cc``, which differ from
``a4efd2f`` only in the segment's view writer and checks, the hand-off
target and the clock budget split.

.. image:: segment_closure.png
   :width: 160

Fixes
-----

- **Static IR drop.** The SRAMs reached the mesh only through the core grid's
  0.12 um M5 straps. A macro grid over each SRAM now adds six M5 pairs
  (0.312 um), which cross all of its M4 supply bars and stop 1.5 um short of
  its pin edge, and an M6 mesh stitched to the M7 straps. Re-gridding the
  run-4 placement and solving it with the sign-off's feed points and
  instance powers gave 2.16% with the M5 pairs alone, 1.52% with an M6 mesh
  at 1.536 um and 1.82% at 4.608 um. The dense mesh overflowed global routing
  (165 on M6 and M7, all over the SRAM of row 3, where the fabric ports cross
  on M6), so the 4.608 um mesh was built. The bump plan of the specification
  (each rail on a 50 um pitch, 16 um pads on M9) was kept, and the committed
  feed points matched the new grid unchanged.
- **DRC on the fabric_clk pin.** The pin is eleven M4 minimum widths tall.
- **Tile views.** ``write_timing_model`` leaves the tile's own OCV derates out
  of setup and hold arcs, and the views had ideal clock and data edges.
  The writer now sets the in-place slews and puts the derated constraint into
  each arc (``casc_in_data[4]`` hold at FF 94.6 ps before, 106.5 ps after,
  105.4 ps in flat timing). ``scripts/check_tile_views_flat.py`` compares
  every arc with flat timing at the tile pins: 3,553 arcs over 10 ps before,
  810 after, all of them early clock-to-output (see below).
- **Hold ECO on flat timing.** After detailed routing the ECO extracts the
  segment in a session of its own and times it flat at FF in both modes
  (``scripts/flat_timing.py --hold-list``), and a tile input within the margin
  is repaired at the tile pin through which its data enters.
- **Register target (R10).** The clock script aimed the segment's registers
  at the tile pins plus the tile's mean latency from the tile's clock report,
  which drove ``clk`` with the SDC's BUFx2 (253.4 ps at SS). The report now
  drives the pin with the BUFx24 tile tap, as in place: 220.9 ps mean and
  238.8 ps latest at SS. Flat timing of the run-4 database gave 218 ps from
  the tile pins (299 ps at SS) to the tiles' mean (517 ps).
- **Scan order.** Each main chain runs from ``scan_in`` through tiles 0 to 7
  as the RTL links them, then through the segment's own ``clk`` flops to
  ``scan_out``.
- **Clock budget split.** Flat timing now measures both levels' shares.
  The routed trunk reaches the tile pins in 304 to 307 ps and the tiles add
  at most 233 ps, so the specification's split became 320 ps for the segment
  and 250 ps for the tile, 570 ps in all under the 600 ps limit.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - clock tree (estimated wires)
     - tile pins 323.6 to 323.9 ps at SS, register target 544.7 ps, segment
       registers 538.3 to 563.1 ps, 8,451 hold repair cells
   * - global route
     - no overflow (``Total ... 0 / 0 / 0``), 324,596 um, setup +0.3 ps after
       repair, 6 min
   * - detailed route
     - 0 violations, 36 min including the ECO
   * - hold ECO
     - ``Hold ECO: 28 pins within 8.0 ps of a hold miss at the fast corner in
       flat timing``, flat hold TNS -0.8 ps before it, 28 buffers, rerouted
       to 0 violations
   * - final report
     - design area 71,263 um2, worst setup slack +4.86 ps

Before and after
----------------

Run 4 is the fourth run of :doc:`segment_signoff`.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - This run
   * - sign-off setup (SS) / hold (FF)
     - +10.0 / +5.5 ps
     - +15.8 / +2.6 ps
   * - static drop VDD / VSS
     - 2.21% / under 2%
     - 1.83% / 1.52%
   * - DRC beyond a stock block's
     - 2 markers, M4.W.3 on the ``fabric_clk`` pin
     - none
   * - equiv and rtl on the tile scan inputs
     - 28 inputs differ (tool rows)
     - pass, 6 of 6 each
   * - flat setup at SS / hold at FF
     - +12.0 / -7.3 ps (TNS -752 ps)
     - +12.0 / +7.4 ps
   * - insertion at SS, skew at SS
     - 582.8, 84.2 ps
     - 539.3, 45.4 ps
   * - segment registers from the tiles' mean (SS, TT, FF)
     - 65.7, 39.1, 22.6 ps
     - 21.7, 14.2, 16.9 ps
   * - tile clk pins / tile share at SS, flat
     - 304.0 / 232.8 ps
     - 306.5 / 232.8 ps
   * - tile insertion alone, pin driven by the tap
     - 271.3 ps (BUFx2 driver)
     - 238.8 ps
   * - cascade window (SS, TT, FF)
     - 12.7, 11.0, 10.3 ps
     - 19.9, 16.6, 15.2 ps
   * - views against flat timing
     - 110 items over 10 ps
     - 18 scan_in arcs over 10 ps, 0 others
   * - stack setup (SS) / hold (FF)
     - +629.7 / +118.9 ps
     - +565.5 / +118.0 ps
   * - scan chains through tiles in RTL order
     - 4 of 32 tile inputs
     - 32 of 32

The sign-off run (``signoff run signoff/dsp_segment.toml -j 4``, without
``--record``, with the pending list of that time) ended::

   FAIL  ir           2 of 3 items passed, 1106 s
           fail pending/drop/VDD: nothing fails under the pending row dsp_segment:ir:drop/VDD: remove the row
   FAIL  drc          3 of 4 items passed, 2831 s
           fail pending/rule/M4.W.3: nothing fails under the pending row dsp_segment:drc:rule/M4.W.3: remove the row
   FAIL  record       20 of 21 items passed, 0 s
           fail cell_area_um2: 4620.9, recorded as 4501.4 (within 90)
   SIGNOFF FAIL dsp_segment (not signed off): 26 passed; failed: ir, drc, record; open: macros; not applicable: frozen, antenna, rebuilt, faults

Both pending rows were removed, since nothing failed under them. The
record item compares with the figures that run 4 recorded, and the cell
area grew by the hold cells (4,501.4 to 4,620.9 um2). Only ``macros`` stays
open, on its 'tool:' row. Power was 166.9 mW.

A second sign-off run on the same database, at commit ``088f1b1`` with
those rows removed and ``--record``, ended::

   SIGNOFF OPEN dsp_segment (not signed off): 28 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing gave ``flat_timing segment: 43 passed, 0 failed``. The scan
shift simulation of the routed netlist passed through all five chains
(``scan shift: PASS (verilator, 8304 cycles, 1716 s)``), the floorplan check
gave 30 pass, the scan order check 32 of 32, and the SLVT share was 14.2%. The views
check and the stack ran on views written from this database by ``make
segment-views``; the stack's geometry items read::

   lef  PASS  clk_west             M6 x 0..0.384 y 0..0.288, on the west edge
   lef  PASS  fabric_clk_west      M4 x 0..0.384 y 0..0.264, on the west edge
   lef  PASS  cascade_offsets      65 of 65 casc_out pins land on their casc_in pin

Left open
---------

- The cascade window grew from 12.7 to 19.9 ps at SS, within its 30 ps.
  The new tile views raised hold requirements at the tile inputs, and the
  clock-tree stage placed 8,451 hold cells where run 4 placed 5,703.
- The segment views miss on 18 ``scan_in`` arcs (setup up to 18.4 ps easier
  in the model, hold up to 12.2 ps harder). The cause was not found.
- The tile views' early clock-to-output is up to 47.0 ps (SS) easier than flat
  timing, because ``write_timing_model`` writes one table from the latest
  path. The segment's own figures come from flat timing, which times the
  tiles by their netlists.
- The hold ECO's margin of 8 ps rests on the flow's extraction. Sign-off's
  hold at FF came out at +2.6 ps and flat timing's at +7.4 ps.
