Segment floorplan
=================

The segment's floorplan is derived from its tile. ``flow/dsp_segment/outline.py``
reads the tile outline from the tile's LEF and sizes the die, and the floorplan
script ``flow/dsp_segment/floorplan.tcl`` places the tiles, the buffer SRAMs,
the row drivers and every pin by querying the netlist and the macros' views.
Nothing in the scripts holds a coordinate that the tile outline could change.
The architecture behind this layout is in :doc:`specification`, section
"Segment outline".

Outline
-------

The tile is 100 x 75 um. The channel, the south margin and the strip width
are set in ``flow/dsp_segment/config.mk`` from the derivation in
:doc:`specification` (Segment outline), and ``outline.py`` snaps them to the
track grids.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Value
   * - tile pitch
     - H + 1.992 um, rounded up to a multiple of 0.192 um
     - 76.992 um
   * - channel c
     - pitch less H
     - 1.992 um
   * - south margin
     - two rows above the first, and the 0.27 um row halo
     - 1.152 um
   * - north margin
     - c less the south margin, one row
     - 0.840 um
   * - height
     - eight tile pitches
     - 615.936 um
   * - west strip
     - from the strip's routing demand, a multiple of 0.576 um
     - 24.768 um
   * - width
     - strip plus W
     - 124.768 um

The rounding keeps each tile's tracks on the segment's tracks. 0.192 um is the
least common multiple of the M4 and M6 pitches, and 0.576 um that of the M1,
M3, M5 and M7 pitches, so a tile whose origin sits on these grids has its pins
on segment tracks. The two margins add up to one channel, so the tile pitch
holds across the boundary between abutted segments. The aspect ratio is 4.94
and the die 76,850 um2.

The floorplan script stops when the channel is over 10 um, when the south
margin is off the grid, or when the margins keep fewer than two rows south
and one row north.

The core rows start one row (0.27 um) above the south edge, because pdngen
drops the vias of a rail lying on the die edge (PDN-0195), as the first
floorplan showed. The core also ends 0.028 um short of the east edge, because
the site width does not divide the die width. The tiles, which are flush with
the die edge, reach past the core by that much.

Blocks
------

All macros are placed fixed by the floorplan script, so the macro placer
skips the design (MPL-0013).

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Origin of row t (um)
     - Rule
   * - ``u_tile[t]``
     - R0
     - (24.768, 1.152 + 76.992 t)
     - flush with the east edge, tile 0 at the south
   * - ``u_ram[t].u_sram``
     - MY
     - (0, 21.84 + 76.992 t)
     - against the west edge, centred on the tile's row, pins facing east
   * - ``u_driver[t]``
     - R0
     - (100.752, 52.128 + 76.992 t)
     - centred in the tile's notch, origins on the 0.048 um grid

Rows are cut 2 um beside each macro and 0.27 um above and below it. Each
channel keeps four or five rows, of which the clock tap takes one, the south
margin two rows for the cascade input buffers and their hold padding, and the
north margin one row for the output buffers. No row lies inside a tile's outline, so the
notch holds the row driver and nothing else.

The floorplan script stops with an error when a driver does not fit its notch
with 0.2 um to spare, or when it comes within 0.1 um of any pin or obstruction
of its tile. Both checks were seen to fail, once on a row driver generated for
a 120 x 90 um tile and once on a tile abstract that obstructed its notch.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Placement
   * - ``clk``
     - south-west corner
     - M6
     - first M6 track, x = 0 to 0.384 um
   * - ``fabric_clk``
     - south-west corner
     - M4
     - first M4 track, x = 0 to 0.384 um
   * - ``fab_*``
     - west
     - M6
     - in the tile's row, on the free track nearest the tile pin of the same
       net, with one empty track between pins
   * - ``wr_*``, ``reg_*``, ``rst_n``, ``fabric_rst_n``, ``scan_en``,
       ``test_mode``
     - west
     - M4
     - every third track, centred between rows 3 and 4 (y = 296 to 320 um)
   * - ``scan_in``
     - west
     - M4
     - every third track upwards from 1 um above the south margin
   * - ``scan_out``
     - west
     - M4
     - every third track downwards from 1 um below the north margin
   * - ``casc_in_*``
     - south
     - M5
     - at the x of tile 0's pin of the same net
   * - ``casc_out_*``
     - north
     - M5
     - at the x of tile 7's pin of the same net, which equals that of
       ``casc_in_*``
   * - ``drv_*``
     - east
     - M4
     - at the y of the row driver's pin of the same net

Both clock pins lie on the first track of their layer, so their shapes touch
the south edge. They are reached from the west, because the south edge of
every segment but the lowest faces the segment below, and a clock pin inside
the strip there could not be routed. We chose two layers so that both pins
can touch the edge at the corner. The ``fab_*`` pins cross the SRAMs on M6,
since the SRAMs obstruct M1 to M4 only. The host, reset and scan pins use M4
between the SRAMs of rows 3 and 4, and the script stops if one of them would
sit beside an SRAM.

Every port meets a buffer of the segment before any other cell. The flow's
``buffer_ports`` inserts them at global placement, and the cascade buffers
are then moved into the south and north margins under their pins, and the
``scan_in`` buffers next to their ports (the placer had drawn two of them
85 um east, next to tile 0's pins, leaving the port wires unbuffered). The
``drv_*`` nets are marked don't-touch, because they run straight from the
port to the row driver. The clock ports get their buffers from the clock
tree. Unused inputs (eleven ``reg_wdata`` bits and ``scan_in[4]``) and
outputs tied low in the RTL (nine ``reg_rdata`` bits and ``scan_out[4]``)
have no buffer, as nothing switches there.

Row driver views
----------------

``views/row_driver.py`` writes the LEF and the three Liberty files from the
tile's width and height. Run it again whenever the tile outline changes::

   python3 views/row_driver.py 100 75

For a 100 x 75 um tile the notch is 25 x 25 um and the driver 22.992 x 22.992
um, which leaves about 1 um all round.

.. list-table::
   :header-rows: 1

   * - Layer
     - Contents
   * - M1 to M3, M5
     - obstructed over the whole driver
   * - M4
     - ten signal pins on the east edge, 0.48 um apart around the middle,
       the rest obstructed
   * - M6
     - VDD and VSS straps 0.288 um wide, 1.92 um apart, the rest obstructed
   * - M7 and above
     - free, so the segment's M7 straps cross the driver and drop onto its
       M6 straps

The supply straps are on M6 because the segment's M7 straps run north to
south over the notch. The signal pins sit on M4 at the east edge and run
straight to the ``drv_*`` ports about 1 um away.

.. list-table::
   :header-rows: 1

   * - File
     - Role
     - Condition
   * - ``row_driver_ss.lib``
     - slow
     - PVT_0P63V_100C
   * - ``row_driver_tt.lib``
     - typical
     - PVT_0P7V_25C
   * - ``row_driver_ff.lib``
     - fast
     - PVT_0P77V_0C

The conditions are those of the kit's standard-cell Liberty files. Each
input pin has 0.8 fF and no pin has a timing arc, so the ``drv_*`` ports are
analog ports at sign-off. ``rtl/row_driver.sv`` is the stub with ports only.

``models/fakeregfile_128x64.sv`` is our simulation model of the buffer SRAM.
A write on the rising edge of ``wclk`` with ``wen_in`` high stores
``wdata_in`` in the bits that ``wmask_in`` selects. A read on the rising edge
of ``rclk`` with ``ren_in`` high loads ``rdata_out``, which holds while
``ren_in`` is low. It has no system task, so it passes the rules for RTL as
well as those for models.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Extent
   * - M1, M2
     - 0.018
     - 0.54
     - rails of the strip, channels and margins
   * - M5
     - 0.12
     - 2.88
     - strip, channels and margins, over the SRAMs, stopped by the tiles and
       drivers
   * - M6
     - 0.288 (north margin 0.16)
     - 8.555
     - strip, channels and margins, stopped by the tiles and drivers
   * - M7
     - 0.288
     - 5.76
     - full height, over the tiles and drivers
   * - M8
     - 1.6
     - 5.12
     - full width, every other pair cut over the clock trunk's column
   * - M9
     - 1.6
     - 10.24
     - full height, the supply pins

M8 carries the SRAMs' current across the strip from the VDD bump straps
(x = 24.48 um) to the SRAMs' M7 straps. At a 10.24 um pitch it held about
8 mV of the 14 mV of static drop at the SRAM of row 7, by the currents that
sign-off's analysis of the rebuild of 93c2f45 gives and the sheet
resistance of the layer, so the pairs stand at 5.12 um. No signal is routed
on M8. Over the clock trunk the added pairs cost 8.8 ps of clock arrival at
the tile pins (13.6 fF on the trunk's nets), so every other pair is cut over
a 10.4 um column centred midway between the SRAMs and the tiles, where the
clock script puts the trunk (``flow/dsp_segment/pdn_trunk_gap.tcl``, after
pdngen). The pairs on the 10.24 um pitch run whole and carry the SRAMs'
current across the column.

The M6 pitch is a ninth of the tile pitch (8.555 um) and the pairs are
centred on the channels, so every channel holds one VDD and VSS pair. One
more pair runs along each margin, 0.16 um wide in the north margin, which
has no room for the full width. The layers connect in the order M1, M2, M5, M6, M7, M8,
M9. V6 arrays use a cut pitch of 0.078 um to keep the deck's cut spacing,
and V8 arrays 0.114 um to keep the GDS clean. The tiles' and drivers' M6
straps join the M7 straps, and the SRAMs' M4 bars join the M5 straps. ``flow/dsp_segment/pdn_check.tcl`` runs after pdngen and stops the
flow if any segment strap below M7 lies over a tile or a row driver. It was
seen to fail on a strap drawn over tile 0. ``check_power_grid`` finds both
nets in one piece on the placed design, every instance included.

Supply enters from package bumps on M9. Each rail has bumps on a 50 um
pitch, VDD at (25 + 50 i, 25 + 50 j) um and VSS at (50 i, 50 j) um from the
south-west corner, each with a 16 um pad. ``flow/dsp_segment/power_sources.tcl``
writes the sign-off feed points, one on each M9 strap of the bump's net under
its pad, 39 for VDD and 65 for VSS::

   SOURCES_ODB=build/dsp_segment/results/asap7/dsp_segment/base/3_place.odb \
   SOURCES_OUT=build/dsp_segment/power_sources.toml \
   openroad -exit flow/dsp_segment/power_sources.tcl

It stops with an error when a net has no M9 strap or a bump has none of its
net under its pad.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - synthesis
     - ``config.mk``
     - RTL from ``design.json``, with the tile, row driver and SRAM as
       black boxes
   * - floorplan
     - ``floorplan.tcl``
     - tiles, SRAMs and drivers fixed, every pin placed
   * - power grid
     - ``pdn.tcl``, ``pdn_check.tcl``
     - the grid above, and its clearance from the tiles and drivers
   * - global placement
     - ``global_place_setup.tcl``, ``global_place_finish.tcl``
     - port buffers, placement, cascade buffers into the margins
   * - clock tree
     - ``clock_tree.tcl``, ``post_cts.tcl``
     - trunk and taps, register trees, register delays, repair
   * - routing
     - ``eco_hold.tcl``, ``eco_hold_timing.tcl``
     - hold and slew ECO on the routed segment

The hold and slew ECO runs after detailed routing. It extracts the routed
segment in a session of its own and times it at FF twice, flat with the
tiles' netlists and on the tiles' views as sign-off does, and every pin
within 8 ps of a hold miss in either gets BUFx2 delay buffers. Drivers of
nets within 15% of their slew limit at SS go one size up. In the first pass
a hold cell on a path within 20 ps of a setup miss is taken out where its
output keeps 18 ps of hold slack without it. Routing the changed nets moves
neighbouring wires, so the timing is repeated after each pass while any pin
is left, at most three passes (runs/segment_margins.rst). In the clean run
of release 1.3.1 the passes buffered 43, 11 and 0 pins and took out one
HB4xp67 of 106.9 ps (runs/release_1_3_1.rst).

The tile views are written into ``build/dsp_tile/views``, one session per
corner, before the segment is synthesised. CI writes them from the placed
tile and the full build from the finished one::

   make segment-tile-views TILE_VIEW_STAGE=6_final
   make segment-synth

The segment maps its logic to LVT and RVT cells only, which leaves the
macro's SLVT share to the tiles. Three steps work around the tools:

- The tile's RTL gives way to a ports-only module written from its Liberty
  view. With ``read_slang``, the RTL's local parameters reach the black-box
  instances, and Yosys then stops with "does not have a parameter named
  'index'".
- The tile's abstract obstructs its whole outline on M1 to M6, so that no
  segment strap or wire runs over the tile. That covers the notch as well.
  The views script first checks that no cell, supply strap or pin of the
  tile enters the notch, then cuts the notch out of the obstructions.
- Global placement diverges (GPL-0305) while a fixed macro overlaps another,
  and each driver lies inside its tile's outline. The drivers stand one die
  width to the east while it runs and return right after.

Constraints
-----------

``dsp_segment.sdc`` is the flow's SDC, with ``scan_en`` and ``test_mode``
free. ``dsp_segment_func.sdc`` holds both at 0 and reads it.
``dsp_segment_shift.sdc`` runs both clocks at 10 ns, holds ``test_mode`` at
1 and gives ``scan_en`` the 5 ns shift budget against both clocks. Each
exception carries its reason in the file.

Trial results
-------------

The trial ran the segment's RTL to detailed placement on the first outline
(128.224 x 640.512 um, 5.064 um channels), on tile views written from the
tile's placed database. The figures are estimates, because the tile
views rest on a placed tile without a clock tree, the SRAM has a typical view
only, and the clocks are ideal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells (taps and end caps aside)
     - 20,528, 3,039 um2
   * - taps and end caps
     - 5,676
   * - row area and utilization
     - 16,816 um2, 18.1%
   * - global placement overflow
     - 0.09 after 2,165 iterations
   * - detailed placement
     - legal, mean displacement 0.2 um, largest 9.9 um
   * - WNS and TNS at SS, ``clk``, flow SDC
     - -472 ps, -7,828 ps
   * - WNS at SS, functional mode
     - -139 ps
   * - worst hold at SS
     - -231 ps (``casc_out_*``)
   * - power grid
     - VDD and VSS each in one piece

The worst setup paths run from ``scan_en`` to the tiles' ``scan_en`` pins.
The tile model needs the signal 353 ps before the clock edge, so it must
arrive by 374 ps, while the input budget alone takes 555 ps and the segment's
buffer tree adds 291 ps. Functional sign-off holds ``scan_en`` at 0 and
shift mode times it against a 10 ns clock, so these paths were tight only in
the flow's SDC of the trial. Next come the paths from ``fab_a_valid`` through the
feeders' combinational logic (-139 ps) and from the west pins to the tiles'
``fab_a_valid`` pins (-31 ps). The hold misses on ``casc_out_*`` come from
the tile model's negative clock-to-output, which a model of a tile without a
clock tree does not describe well.

We have not yet checked routing, the clock tree, timing with propagated clocks,
static IR drop, and the row driver's LEF against any layout, since it has
none.
