Sign-off of the routed segment
==============================

The segment reached GDS for the first time in this round, on tile views
written from the signed-off tile database (runs of :doc:`segment_route`).
Each sign-off run below is ``signoff run signoff/dsp_segment.toml -j 8
--record`` on the segment's ``6_final`` database and GDS.

First sign-off run
------------------

The first run took about 10 minutes. The flow was started again for the grid
fix while it ran, which removed the GDS before the DRC check read it, so DRC
did not run::

   SIGNOFF FAIL dsp_segment (not signed off): 20 passed; failed: equiv, rtl, structure, crossings, macros, grid, ir, drc, clocks

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack (36 items, both modes, SS, TT and FF)
     - pass, +11.9 ps setup, +0.3 ps hold
   * - lvs, routing, placement, parasitics, electrical, power, gatesim, bench,
       coverage, mutants, sdc, constrained, exceptions, levels, goals
     - pass (power 166.2 mW with the eight SRAMs at 3 mW each)
   * - grid
     - fail: ``42 supply pins are on no net of their kind``, the 21 trunk
       cells; ir could not run for the same reason
   * - structure
     - fail: 9 ``reg_rdata`` bits that always read 0, 11 ``reg_wdata`` bits
       that no register holds
   * - crossings
     - fail: 129 crossings with no ``[[crossing]]`` entry (register port
       handshake and data, feeder interlock, fabric reset state)
   * - clocks
     - fail: ``slew/func/TT: 221.94 ps (at most 60),
       u_fabric_reset_sync.stage_2$_DFF_P_/CLK; 47 of 5746 pins over``
   * - macros
     - fail: ``8 overlaps: u_driver[0] and u_tile[0] at (28.224, 2.496)``
       and so on, the row drivers in their notches
   * - equiv, rtl
     - fail: ``28 of 3456 macro inputs differ from the synthesised netlist:
       u_tile[6]/scan_in[0]`` and so on

Causes and fixes
----------------

- The trunk cells are kept from change, and ``global_connect`` passes over
  such cells. The clock script now ties their supplies first.
- The register map leaves those bits unused (interface document, register
  map), so they are listed under ``[[allow]]`` with that reason.
- The crossings are listed by scheme: the sequence bit, its echo and the
  fabric reset state as synchronizers, the held request fields and read data
  as qualified by them, and the interlock levels both ways as synchronizers.
- The tree builder spread the 50 or so ungated fabric registers of the central
  block over a tree as tall as the column, and leaf nets ran 100 to 200 um
  from their buffer to the registers. Registers more than 40 um from their
  leaf buffer now hang on a copy of that buffer placed among them and fed from
  the same net, so that every fabric register has the same number of stages.
  After the tree the fabric registers arrive within 402 to 448 ps at SS
  (67 ps of spread before), and hold at FF is -0.1 ps before repair
  (-1.8 ps before).
- The overlap item compares bounding boxes, which is wrong for a driver in a
  notch. It stands in ``signoff/pending`` with a reason that starts with
  ``tool:``, and the project's floorplan check stands in (driver notch,
  driver clearance and driver pins pass on the final database).
- The tiles' ``scan_in`` pins are wired by the scan stitch, which puts each
  row's segment flops ahead of its tile, where the RTL links tile to tile.
  In functional mode they reach only the tiles' scan multiplexers.

Second sign-off run
-------------------

On the rebuild with those fixes (commit ``6f02d44`` with the pad feed points
of ``1d668fe``), in about 22 minutes::

   SIGNOFF FAIL dsp_segment (not signed off): 23 passed; failed: equiv, rtl, ir, drc, slack; open: macros

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - fail: ``hold/func/FF: -0.005057 ns, scan_in[4] to
       u_write_port.u_hold_sync[0].data_out$_DFF_P_/SI; 2 of 14927 endpoints
       miss``, setup +10.7 ps
   * - clocks, crossings, structure, grid, lvs, routing
     - pass (the fabric clock slew is fixed)
   * - ir
     - fail: ``drop/VDD: 3.7343 %`` with one feed point at each bump's
       centre; 2.2144 % with feed points every 2 um along each M9 strap
       under the 16 um pad (VSS passes); worst at the SRAMs' supply pins
       at x = 4.2 um
   * - drc
     - fail: ``rule/M4.W.3: 2 of 'M4 vertical width may not be an even
       integer multiple of its minimum width' at (0.00, 0.14)``, the
       ``fabric_clk`` pin (0.288 um, twelve minimum widths)
   * - equiv, rtl
     - open: the tiles' ``scan_in`` pins, listed as tool rows

The hold miss comes after the fabric leaf copies: the capture flop's clock
arrives 44 ps after the port's reference register, and repair at global
routing saw the path inside its 10 ps margin on estimated wires.

Third sign-off run: hold ECO in the routing session
---------------------------------------------------

A hook after detailed routing (``eco_hold.tcl``) extracted the routed
segment, found 537 endpoints within 10 ps of a hold miss at FF, and put 545
BUFx2 cells in front of them before routing the changed nets again (no
router violation, about 35 minutes). Sign-off then passed slack in all 36
items, but::

   fail rules/Min_Area/M2: 13370 in .../routing/violations.txt: _00000_ at 5.049 308.565 um, ...
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS: on M2 at 13.116 188.307 um, ...

Extraction in the routing session removed the router's patch shapes from
every wire. The hook now writes the routed database and times it in a
session of its own (``eco_hold_timing.tcl``), which only lists the
endpoints. The ``fabric_clk`` pin fix (eleven minimum widths, 0.264 um) is
not in this round's build, because it would rebuild from the floorplan.

Fourth sign-off run
-------------------

The rebuild from global routing with the ECO's timing in its own session
(commit ``98fa6f7``) found the same 537 endpoints, added 545 buffers and
routed with no violation. Sign-off took 25 minutes::

   SIGNOFF FAIL dsp_segment (not signed off): 24 passed; failed: ir, drc; open: equiv, rtl, macros

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Fourth run
   * - setup slack (worst of both modes and corners)
     - +10.7 ps
     - +10.0 ps
   * - hold slack
     - -5.1 ps (2 endpoints)
     - +5.5 ps
   * - routing, lvs
     - pass
     - pass (no patch lost)
   * - static drop, VDD / VSS
     - 2.21% / under 2%
     - 2.21% / under 2%
   * - DRC markers beyond a stock block's
     - 2 (M4.W.3)
     - 2 (M4.W.3)
   * - power at TT on the workload
     - 166.3 mW
     - 166.4 mW
   * - standard-cell area
     - 4,461.6 um2
     - 4,501.4 um2

``ir`` and ``drc`` are on the pending list now, with ``macros`` and the
tiles' ``scan_in`` pins in ``equiv`` and ``rtl`` as tool rows.

The project's own scripts on this database:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``flat_timing.py --level segment``
     - SS: setup +12.0 ps, hold +21.8 ps, insertion 582.8 ps, skew 84.2 ps,
       cascade window 12.7 ps; FF: hold -7.3 ps (TNS -752 ps, tile input
       registers), cascade window 10.3 ps; segment registers up to 65.7 ps
       (SS), 39.1 ps (TT) and 22.6 ps (FF) from the tiles' mean register
       arrival (517.1 ps at SS), against 30 ps
   * - ``scan_shift.py``
     - pass on the routed netlist through all five chains
   * - ``check_floorplan.py --level segment --stage final``
     - 30 pass
   * - ``check_vt_mix.py``
     - SLVT 14.2% of 253,860 standard cells of the whole macro

The register offset is a miss of the clock script's target: it takes the
tile's mean latency from the tile's own clock report (253.4 ps at SS, with
the tile's clock pin driven by the SDC's driving cell), while in place the
tile's registers arrive 193 ps after their pins. Flat timing, views, stack
and the hold difference between the tile's views and flat timing are open
rows in ``signoff/pending``.

Hand-off views
--------------

``make segment-views`` wrote LEF, Liberty at SS, TT and FF (one corner per
session) and the netlist from the fourth run's database. The two-instance
stack on them (``stack_check.py``) meets cascade setup (+629.7 ps at SS) and
hold (+118.9 ps at FF). The comparison with flat timing
(``check_views_flat.py``) fails 110 items:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst difference, model against flat
   * - early clock-to-output
     - +105.5 ps (``fab_result[460]``, SS), +64.8 ps (``casc_out_data[63]``, SS)
   * - late clock-to-output
     - +48.1 ps (``fab_result[460]``, SS), +26.9 ps (``reg_rdata[8]``, SS)
   * - input setup and hold
     - -15.8 ps (``fab_a[289]`` setup, SS), -10.2 ps (``casc_in_data[41]`` hold, SS)
   * - arcs on one side only
     - 44 arcs of the unused ``reg_wdata`` bits in flat timing only;
       ``casc_in_valid`` gives a slack but no arrival on both sides

The early arcs come from write_timing_model, which writes one table from the
latest path. The late ones come from the session that writes the views,
which times the tiles by their own views rather than flat. Both stand in
``signoff/pending``.
