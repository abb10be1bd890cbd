Whole sign-off from a clean checkout
====================================

``make signoff`` (``JOBS=4``) ran in a fresh clone at commit ``ad712cc``,
with an empty ``build/``. It rebuilt the tile and the segment to GDS, ran
the sign-off command on both levels and then the project's scripts. The
tile came out identical to the signed-off tile (``6_final`` sha256
``d84a7b43``), with identical views, and the segment identical to the
database of :doc:`segment_closure` (sha256 ``9f843332``), so the two records
describe one layout.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - tile flow to placement, finish, views, clock report
     - pass
     - 11, 43, 2 and 2 min
   * - tile sign-off
     - ``SIGNOFF PASS dsp_tile: 27 passed``
     - 15 min
   * - segment flow to GDS, with the hold ECO
     - pass
     - 65 min
   * - committed feed points against the built grid
     - pass
     -
   * - segment sign-off
     - ``SIGNOFF FAIL dsp_segment (not signed off): 26 passed; failed: ir,
       drc; open: macros``
     - 45 min
   * - segment flat timing
     - ``flat_timing segment: 43 passed, 0 failed``
     - 8 min
   * - tile flat clocks
     - ``flat_timing tile: 16 passed, 0 failed`` (insertion 238.8 ps at SS)
     -
   * - scan shift, tile and segment
     - pass (1,312 and 8,304 cycles)
     - 2 and 26 min
   * - four-state, RTL and netlist
     - pass
     -
   * - floorplan checks, tile and segment
     - 26 and 30 pass
     -
   * - SLVT share
     - 14.2% of 255,496 cells
     -
   * - segment views, stack
     - pass (stack setup +565.5 ps at SS, hold +118.0 ps at FF)
     - 6 min
   * - views against flat timing
     - fail: ``check_views_flat: FAIL, 18 failed``, the ``scan_in`` arcs
       listed in ``signoff/pending``
     - 7 min

The run ended ``signoff: 18 passed, 2 failed``. Both sign-off failures are
rows of ``signoff/pending`` at that commit under which nothing failed any
more (``fail pending/drop/VDD: nothing fails under the pending row
dsp_segment:ir:drop/VDD: remove the row``, and the same for
``dsp_segment:drc:rule/M4.W.3``), with the static drop and the deck passing.
Those rows were removed at commit ``1fcd203``, and the equivalence and RTL
rows too, whose items passed with a note. The only open sign-off item is
``macros``, on its 'tool:' row. The views check fails on the 18 ``scan_in``
arcs, which stay listed.

``signoff run --release`` passed on the tile (run record of the tile's
sign-off). The segment cannot pass it while the ``macros`` item is open, so
release 1.0 has not been named.
