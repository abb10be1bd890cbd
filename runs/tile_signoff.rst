Sign-off of the routed tile
===========================

First sign-off run
------------------

``signoff run signoff/dsp_tile.toml -j 4`` on the routed tile of
:doc:`tile_route` (same flow, rebuilt on a new machine) took 8 minutes. DRC
and LVS were run again alone (``--only drc,lvs``) once the flow had written
the GDS, which the first run started without.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack (30 items, both modes, SS and FF)
     - pass, +13.4 ps setup at SS, +6.5 ps hold at FF
   * - lvs, drc
     - pass (DRC on 36 of 80 windows, 12,452 markers in the 15 rules that stock
       blocks also break)
   * - equiv, rtl, gatesim, bench, coverage, mutants, crossings, power, ir
     - pass (power 12.8 mW, workload run)
   * - structure
     - fail: ``unread_input: test_mode``
   * - electrical
     - fail: ``slew/func/SS: 48 pins over; worst
       u_slice[1].u_dsp_slice/m3_addend[61]$_DFF_P_/SE 0.3397 ns (at most 0.32)``
   * - clocks
     - fail: ``slew/func/TT: 68.241 ps (at most 60), scan_lockup_0/CLK; 4 of
       3201 pins over``
   * - record
     - fail: no row in ``runs/signoff.csv`` (the run was made without
       ``--record``)

Causes and fixes
----------------

- ``test_mode`` has no load in the tile, which has no reset bypass or clock
  mux. The port stays, so that the tile's scan interface matches the
  segment's, and is listed under ``[[allow]]`` with that reason.
- The scan enable tree meets the 320 ps slew limit at placement but not with
  the routed parasitics (340 ps on 48 SE pins). Repair now aims 20% under the
  slew limit and 10% under the capacitance limit (``SLEW_MARGIN``,
  ``CAP_MARGIN`` in the tile's configuration).
- The lockup latches took their clock from one BUFx4 at the clock pin, which
  drove about 120 um of wire to the four latches at the north edge. They now
  take it through a BUFx8 at the pin and a BUFx4 beside the latches.
- The ``[[timing.offset]]`` entry for the lockup latches was added before this
  run, and sign-off reports ``4 listed registers are not held to the mean
  arrival``.

Second sign-off run
-------------------

The tile was rebuilt from synthesis with those fixes on eight threads in 41
minutes and signed off with ``signoff run signoff/dsp_tile.toml -j 4
--record`` in 13 minutes::

   SIGNOFF PASS dsp_tile: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

.. image:: tile_signoff.png
   :width: 500

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup slack, sign-off (worst mode and corner)
     - +13.4 ps
     - +12.8 ps
   * - hold slack, sign-off
     - +6.5 ps
     - +5.3 ps
   * - scan enable slew, worst SE pin at FF
     - 351.7 ps (limit 320)
     - within the limit (electrical passes)
   * - lockup latch clock slew at TT
     - 68.2 ps (limit 60)
     - within the limit (clocks passes)
   * - cells, taps, utilization (core less notch)
     - 28,204, 900, 59.5%
     - 28,218, 900, 59.6%
   * - SLVT share
     - 15.8%
     - 15.8%
   * - power (workload)
     - 12.85 mW
     - 12.86 mW

The tile's clock report on the finished database (``tile-clock``, one corner
per session) gives:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion latest / mean (ps)
     - Skew (ps)
     - Cascade flop window (ps)
   * - SS
     - 269.7 / 247.6
     - 49.7
     - 12.0
   * - TT
     - 206.1 / 186.1
     - 42.7
     - 11.0
   * - FF
     - 170.3 / 151.3
     - 39.0
     - 10.6

The floorplan check on the finished database gives 26 pass and 0 fail.

Open after this run:

- Insertion at SS is 269.7 ps against the tile's own 250 ps budget. The
  macro's 600 ps limit still holds if the segment reaches the tile pins in
  330 ps.
- Mutant survivors, allowed by the bars: a trailing-zero bit of the product
  shifter (as before), ``reset_n_registered`` stuck at 1 in the A1 read term
  of slice 0, and ``a2_read`` stuck at 0 in the enable of slice 1's integer A3
  clock gate. The last two are new in this run's sample and have no better
  test yet.

Third sign-off run, frozen RTL
------------------------------

The cascade launch register was changed to load only valid words (the
``main_reset`` run had seen ``casc_out_data`` change with
``casc_out_valid`` low), and the tile was rebuilt from synthesis in 42
minutes on eight threads and signed off again in 12 minutes::

   SIGNOFF PASS dsp_tile: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run
   * - setup / hold slack, sign-off
     - +12.8 / +5.3 ps
     - +11.3 / +6.7 ps
   * - cells after synthesis
     - 25,355
     - 25,505
   * - standard cells, utilization (core less notch), SLVT
     - 28,218, 59.6%, 15.8%
     - 28,010, 59.4%, 16.1%
   * - insertion latest at SS, skew (``scripts/flat_timing.py --level tile``)
     - 269.7, 49.7 ps
     - 271.3, 33.7 ps
   * - cascade flop window at SS, TT, FF
     - 12.0, 11.0, 10.6 ps
     - 8.2, 7.6, 7.4 ps
   * - power (workload)
     - 12.86 mW
     - 12.94 mW

The picture above is of this run. The flat timing script passes 15 items
and fails one, the insertion against the tile's own 250 ps budget, which
stands in ``signoff/pending``. The floorplan check gives 26 pass. The mutant
sample left the same three survivors as the second run; no test within the
specification reaches the two in control logic (a read that escapes at A1
is cleared at the next edge of a reset of at least four edges, and a read
never changes the accumulator), as a 400,000-cycle comparison of the tile
against each mutant showed.

Empty region between the bands
-------------------------------

The routed picture shows a strip east of about x = 64 um, around the band
boundary at mid-height, that holds only filler cells. Global placement pulls
each slice towards its own cascade rows and the west port strip, so neither
band fills its east end at the boundary. Read off the picture, the strip is
about 24 um wide and 5 um tall, some 120 um2 or 1.7% of the core outside the
notch. We note it as area that a later tile revision can recover (a smaller
outline or a boundary that follows the placement), and leave the signed-off
tile as it is.

Release bars
------------

``signoff run signoff/dsp_tile.toml --release -j 3`` on the same database
(``6_final``, sha256 ``d84a7b43``), with the scripts of commit ``1fcd203``,
ended::

   SIGNOFF PASS dsp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

A tile rebuilt from a clean clone at commit ``ad712cc`` gave the same
database, sha256 for sha256, and the same views.
