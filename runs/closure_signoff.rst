Closure sign-off on the new tile views
======================================

``make signoff`` (``JOBS=4``) ran once in a fresh clone of commit
``1765cda`` with an empty ``build/``, and nothing else ran on the machine
during it except a CI run on the same commit in its first 21 minutes. The
commit carries the tile view writer and the segment SDCs of
:doc:`tile_views_load`.

The tile rebuilt sha for sha (``6_final`` sha256 ``d84a7b43``), since none of
its flow inputs changed. Its views changed, and the segment, built on them,
is a new database (``6_final`` sha256 ``a95d360d``, 128.2 x 640.5 um).

.. image:: closure_signoff.png
   :width: 200

Verdicts
--------

Tile (``build/signoff_logs/dsp_tile.log``)::

   SIGNOFF PASS dsp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Segment (``build/signoff_logs/dsp_segment.log``)::

   OPEN  macros       14 of 15 items passed, 455 s
   SIGNOFF OPEN dsp_segment (not signed off): 28 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults, record

The one open item is the macro-overlap item on its 'tool:' row in
``signoff/pending`` (8 overlaps, each row driver in its tile's notch, with
signoff 1.6d as before). ``scripts/check_floorplan.py`` stands in for it and
passed on the final database.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - tile flow to placement, finish, views, clock report
     - pass
     - 10, 38, 2 and 2 min
   * - tile sign-off
     - ``SIGNOFF PASS dsp_tile: 27 passed``
     - 16 min
   * - segment flow to GDS, with the hold ECO
     - pass; global route without overflow
     - 60 min
   * - committed feed points against the built grid
     - pass
     -
   * - segment sign-off
     - ``SIGNOFF OPEN``, only ``macros`` open; the step fails, because it
       passes only on ``SIGNOFF PASS``
     - 44 min
   * - segment flat timing
     - ``flat_timing segment: 43 passed, 0 failed``
     - 7 min
   * - tile flat clocks
     - ``flat_timing tile: 16 passed, 0 failed``
     -
   * - scan shift, tile and segment
     - pass (1,312 and 8,305 cycles)
     - 2 and 26 min
   * - four-state, RTL and netlist
     - pass
     -
   * - floorplan checks, tile and segment
     - 26 and 30 pass, 0 fail, 0 pending
     -
   * - SLVT share
     - 14.2% of 255,577 cells
     -
   * - segment views, stack
     - pass
     - 6 min
   * - segment views against flat timing
     - ``check_views_flat: pass, 0 failed``
     - 7 min
   * - tile views against flat timing
     - ``check_tile_views_flat: pass``
     - 3 min
   * - hand-off folder
     - ``handoff: 13 files in build/handoff``
     -

The run took 2 h 36 min and ended ``signoff: 21 passed, 1 failed``, the one
failed step being the segment's OPEN verdict above. Every project script
passed.

Figures
-------

Sign-off of the segment, worst of both modes (the tile's figures are those
of :doc:`tile_signoff`, from the same database):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (:doc:`segment_closure`)
     - This run
   * - setup at SS
     - +15.8 ps
     - +11.2 ps (``fab_a_valid[7]`` to a feeder clock gate's enable)
   * - hold, worst corner (FF)
     - +2.6 ps
     - +1.6 ps (``fab_a[350]`` to ``u_tile[5]/fab_a[30]``)
   * - static IR drop, VDD and VSS
     - 1.83%, 1.52%
     - 1.83%, 1.52% (at ``u_ram[3]``, 2% allowed)
   * - power (sign-off's figure)
     - 166.9 mW
     - 166.9 mW
   * - cell area
     - 4,620.9 um2
     - 4,626.4 um2

Flat timing of the routed segment (both netlists with their SPEF):

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Before (:doc:`segment_closure`)
     - This run
   * - setup at SS, hold at FF
     - 0
     - +12.0, +7.4 ps
     - +12.0, +7.4 ps
   * - clock insertion at SS
     - 600 ps
     - 539.3 ps
     - 549.8 ps
   * - segment share to the tile pins, tile share (SS)
     - 320, 250 ps
     - 306.5, 232.8 ps
     - 314.9, 232.8 ps
   * - clock skew at SS, clk and fabric_clk
     - 100 ps
     - 45.4, 52.2 ps
     - 45.0, 52.3 ps
   * - register offset (R10), SS / TT / FF
     - 30 ps
     - 21.7 / 14.2 / 16.9 ps
     - 25.5 / 18.6 / 21.5 ps
   * - cascade window, SS / TT / FF
     - 30 ps
     - 19.9 / 16.6 / 15.2 ps
     - 17.4 / 15.2 / 14.2 ps

The clock through the segment to the tile pins is 8.4 ps longer than in the
closure run, and the register offset grew by 3.8 to 4.6 ps at each corner.
We did not trace where on the tree the 8.4 ps arose; every item stays
inside its limit.

The views: the segment's Liberty models meet flat timing on every compared
arc (checks 0.0 ps, clock-to-output within 3.7 ps), and the tile's views
meet it within 10 ps at SS, TT and FF: no arc more than 5.6 ps easier
(``scan_out[3]``, early, at FF), none more than 102.7 ps harder (a
``scan_in`` hold arc at SS). The two-instance stack on the segment's views passes: cascade setup
+565.2 ps at SS and hold +110.1 ps at FF.

Not run
-------

The ``--release`` bars were not run on this commit. Under them the segment
fails on the macro-overlap item, as in :doc:`release_1_0`, because nothing
may be open there.
