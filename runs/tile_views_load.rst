Tile views without the SDC's output loads
=========================================

The tile's Liberty views missed flat timing of the routed segment on their
clock-to-output arcs: ``scripts/check_tile_views_flat.py`` failed 810 arcs in
the ``make signoff`` run of :doc:`release_1_0`, early arcs up to 46.8 ps
easier than flat timing and late arcs up to 35.2 ps harder. Both sides read
the view's delay as too long. We found two causes, changed the view writer
and the segment's SDCs at commit ``1765cda``, and wrote the views again from
the same tile database (``6_final``, sha256 ``d84a7b43``). Flat timing came
from the routed segment of :doc:`segment_closure` (sha256 ``9f843332``),
which was not rebuilt for this comparison.

First cause: the output loads
-----------------------------

``write_timing_model`` timed each output with the SDC's ``set_load`` still
on the port, and its table then added the table's own load on top. We timed
``fab_result[6]`` of the tile alone at SS, without derates, in a scratch
OpenSTA session on the same database:

.. list-table::
   :header-rows: 1

   * - Case
     - Load on the port
     - Arrival or table value (ps)
   * - report_checks, SDC load
     - 10.565 fF (10 fF and the wire)
     - 424.19
   * - report_checks, no SDC load
     - 0.565 fF (the wire)
     - 399.96
   * - model written with the SDC load, table at 1.44 fF
     - table axis
     - 426.77
   * - model written without it, table at 1.44 fF
     - table axis
     - 398.99
   * - model written without it, table at 10 fF
     - table axis
     - 421.8 (interpolated; report_checks at 10 fF: 421.75)

So the old table carried the output buffer's delay into the SDC's 10 fF
once more, 27.8 ps on this pin; the ``casc_out`` pins, whose SDC load is 4 fF,
carried about 11 ps. The earlier trace in :doc:`segment_views` found the
tables independent of the port load because a ``set_load`` lower than the
SDC's did not replace it: after ``set_load 1.44`` the net still read a total
capacitance of 10.565 fF.

Fix: ``flow/dsp_tile/corner_session.tcl`` leaves ``set_load`` out of the SDC
when it loads the tile for the views, as it already left out the input
drivers and the port delays.

Second cause: the early side compounds
--------------------------------------

With the loads left out, the late arcs came within 5 ps of flat timing, and
the early arcs were still up to 20.7 ps easier (SS). In flat timing the
early side sees derated slews as well as derated delays: in the tile alone at
SS the first clock buffer's input slew is 28.30 ps at the early side and
29.91 ps at the late side. Each cell's early delay therefore shrinks by more
than the 5%, and along a path of a dozen cells the early arrival ends well
below 0.95 of the underated table. In flat timing the earliest arcs take
0.893 (SS), 0.898 (TT) and 0.896 (FF) of their table on ``fab_result``, and
0.906 to 0.909 on ``casc_out`` (its worst arc at each corner).

Fix: the segment's SDCs (``dsp_segment.sdc``, which the functional and flow
SDCs source, and ``dsp_segment_shift.sdc``) give the ``dsp_tile`` library
cell an early cell-delay derate of 0.90 and keep its late derate at 1.05.
The tile is a library cell only where its views are read, so the derate is
set only when ``get_lib_cells -quiet */dsp_tile`` finds it; in flat timing the
tiles are netlists and the global derates apply to their cells.
``scripts/check_tile_views_flat.py`` reads the tile's derates from the SDC
and fails on any ``set_timing_derate`` line that it does not parse. It was
seen to fail on the SDC without the tile's derate (the middle column below).

Results
-------

Worst optimism of a view arc against flat timing, in ps (negative where the
view is harder), at the tile pins of all eight instances. Before: the
``make signoff`` run of :doc:`release_1_0`. Middle: the views without the
output loads, global derates only. After: both fixes.

.. list-table::
   :header-rows: 1

   * - Corner, arcs
     - Before
     - Loads left out
     - After
   * - SS, early clock-to-output
     - +46.8 (``fab_result[61]``)
     - +20.7
     - +2.7
   * - SS, late clock-to-output
     - -35.2 (``scan_out[3]``)
     - -6.9
     - -6.9
   * - TT, early
     - +32.8
     - +15.8
     - +2.3
   * - TT, late
     - -25.8
     - -7.2
     - -7.2
   * - FF, early
     - +25.3
     - +13.0
     - +2.7
   * - FF, late
     - -20.2
     - -6.7
     - -6.7
   * - arcs over 10 ps easier (three corners)
     - 810
     - 635
     - 0

The check's lines after both fixes, at SS::

   derates on the tile's arcs from flow/dsp_segment/dsp_segment.sdc: early 0.9, late 1.05
   ss  pass  cascade  early   130     -2.4     -5.0  u_tile[1]/casc_out_data[61] fall (301.9, 304.3); u_tile[4]/casc_out_data[40] rise (316.3, 321.2)
   ss  pass  fabric   late    132     +3.6     -4.5  u_tile[4]/fab_result[18] rise (418.7, 422.3); u_tile[1]/fab_result[63] fall (376.7, 372.2)
   ss  pass  fabric   early   132     +2.7     -9.2  u_tile[4]/fab_result[61] fall (323.2, 320.4); u_tile[4]/fab_result_valid[0] rise (345.3, 354.5)
   check_tile_views_flat: pass, 0 failed

The setup and hold arcs did not change: at most 3.0 ps easier and up to
81.5 ps harder at every corner, line for line as before.
``flow/dsp_tile/check_views.py`` passes on the new views (abstract, and clock to ``casc_out_data[0]`` of 329.1, 245.5 and
197.8 ps at SS, TT and FF).

What follows
------------

Every clock-to-output arc of the tile is now shorter, by about 27 ps on
the 10 fF pins and 11 ps on the cascade, and the early arcs shorter again
by the derate. The segment's flow and sign-off read these views, so the
segment was built again from a clean checkout; that run is recorded in
:doc:`closure_signoff`.
