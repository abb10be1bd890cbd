Release 1.0
===========

Release 1.0 is commit ``74d9c57``. ``make signoff`` (``JOBS=4``) ran in a
fresh clone of that commit with an empty ``build/``, and ``signoff run
--release`` ran on each level in the same checkout. The release is not signed
off: the segment's sign-off is open on its macro-overlap item ('tool:' row),
and the tile views check fails. Both stand in ``signoff/pending``.

The flow rebuilt the tile identical to the signed-off tile (``6_final``
sha256 ``d84a7b43``) and the segment identical to the database of
:doc:`segment_closure` (sha256 ``9f843332``), so the figures of those records
hold for the release. The views were written with the writer of
:doc:`segment_views`.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - tile flow to placement, finish, views, clock report
     - pass
     - 9, 37, 2 and 2 min
   * - tile sign-off
     - ``SIGNOFF PASS dsp_tile: 27 passed``
     - 16 min
   * - segment flow to GDS, with the hold ECO
     - pass
     - 66 min
   * - committed feed points against the built grid
     - pass
     -
   * - segment sign-off
     - ``SIGNOFF FAIL dsp_segment (not signed off): 27 passed; failed:
       routing; open: macros``, routing killed for memory (see below)
     - 44 min
   * - segment flat timing
     - ``flat_timing segment: 43 passed, 0 failed`` (setup +12.0 ps at SS,
       hold +7.4 ps at FF, insertion 539.3 ps, skew 45.4 ps, cascade window
       19.9 / 16.6 / 15.2 ps, register offset 21.7 / 14.2 / 16.9 ps)
     - 8 min
   * - tile flat clocks
     - ``flat_timing tile: 16 passed, 0 failed``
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
     - pass (stack setup +559.7 ps at SS, hold +115.1 ps at FF)
     - 7 min
   * - segment views against flat timing
     - ``check_views_flat: pass, 0 failed``
     - 7 min
   * - tile views against flat timing
     - ``check_tile_views_flat: FAIL, 810 failed``, early clock-to-output up
       to 46.8 / 32.8 / 25.3 ps easier at SS / TT / FF
     - 3 min
   * - hand-off folder
     - ``handoff: 13 files in build/handoff``
     -

The run took 2 h 40 min and ended ``signoff: 20 passed, 2 failed``. The
first failure is the tile views check, listed in ``signoff/pending``. The
second is the segment's ``routing`` item, which did not judge the design::

   ERROR routing      5 of 6 items passed, 345 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 263 STEP 2428 ;; see .../routing/tile17.log

The kernel log shows ``Out of memory: Killed process 9848 (openroad.bin)``.
We had started the segment's ``--release`` run beside ``make signoff``, and
the two runs together with the project's scripts used up the machine's
47 GB. The same item passed in the ``--release`` run (``PASS routing 6 of 6
items passed``). The segment's sign-off was then run again in the same
checkout, alone, with the command of the ``make signoff`` step::

   SIGNOFF OPEN dsp_segment (not signed off): 28 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults, record

It took 50 min. The routing item passed (``PASS routing 6 of 6 items
passed``), the deck found nothing beyond a stock block's, and the figures
written to ``runs/signoff.csv`` equal the committed ones (setup +15.8 ps,
hold +2.6 ps, 166.9 mW). So at release 1.0 the tile gives SIGNOFF PASS, the
segment SIGNOFF OPEN with only its 'tool:' row open, and every project
script passes except the tile views check.

Release bars
------------

``signoff run --release`` on the tile (``--out build/signoff_release/dsp_tile``)::

   SIGNOFF PASS dsp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

On the segment (``--out build/signoff_release/dsp_segment``, 62 min)::

   SIGNOFF FAIL dsp_segment (not signed off): 29 passed; failed: macros; not applicable: frozen, antenna, rebuilt, faults

Under the release bars nothing may be open, so the macro-overlap item, open
on its 'tool:' row in an ordinary run, fails here. Every other item passed,
the mutants and the deck included.

Open at release
---------------

- ``dsp_segment:macros:overlap`` ('tool:'). The item compares bounding boxes,
  so each row driver in its tile's notch reads as overlapping that tile. It
  was tried again with signoff 1.6d and gave the same 8 overlaps.
  ``scripts/check_floorplan.py`` stands in and passes.
- ``tile_views_flat``. The tile's views give early clock-to-output up to
  46.8 ps easier than flat timing at SS, and late clock-to-output up to
  35.2 ps harder. In place the earliest path runs up to 48 ps ahead of the
  latest without any derate, more than one table scaled by the segment's 5%
  derates can carry (:doc:`segment_views`). The segment's own figures come
  from flat timing.

Weaknesses that stay listed: three surviving mutants and two branch-coverage
misses, the row driver's stand-in views, the SRAM's typical-only Liberty
(every figure through it is an estimate), the hold ECO's 8 ps margin, which
rests on the flow's extraction, and the tile views' in-place slews, which are
constants taken from the current routed segment.
