Tile budgets
============

The tile is timed on its own, so every tile pin needs an input or output
delay that stands for the part of the cycle spent outside it. We derive these
delays from the segment's port budgets, which are the specification's, by
adding the segment's own buffers and wire between a segment pin and the tile
pin. Both levels count port delays from the mean clock arrival at the
registers, and the segment's registers are clocked at the tiles' mean
arrival (see :doc:`specification`, section "Clock structure"). A delay at the
segment's pin therefore carries over to the tile's pin with only the path in
between added.

Segment paths
-------------

We timed the segment's side of each tile pin at SS (0.63 V, 100 C) with the
5% late derate, an input slew from ``BUFx2_ASAP7_75t_L`` and LVT buffers:

- A cascade pin passes one ``BUFx4_ASAP7_75t_L`` in the south or north margin
  and a few microns of wire. The buffer takes 36 ps into 4 fF. We allow 40 ps.
- A fabric pin passes a buffer at the segment's west edge, about 25 um of M6
  across the strip (300 ohm and 4.4 fF) and a second buffer at the tile. The
  two buffers and the wire take 76 ps. We allow 80 ps.
- ``feed_b``, ``cfg_mode`` and ``rst_n`` come from registers of the segment
  (the feeder, ``tile_config`` and the reset synchronizer) next to the tile.
  They have no budget of the specification's, so we split the period in
  half.

Port delays
-----------

.. list-table::
   :header-rows: 1

   * - Tile pins
     - Segment budget (ps)
     - Segment path (ps)
     - Tile delay, max (ps)
     - Tile delay, min (ps)
   * - ``casc_in_data``, ``casc_in_valid`` (input)
     - 555
     - 40
     - 595
     - 0
   * - ``casc_out_data``, ``casc_out_valid`` (output)
     - 555
     - 40
     - 595
     - 0
   * - ``fab_a``, ``fab_a_valid``, ``fab_c``, ``fab_c_valid`` (input)
     - 500
     - 80
     - 580
     - 0
   * - ``fab_result``, ``fab_result_valid`` (output)
     - 500
     - 80
     - 580
     - 0
   * - ``feed_b``, ``cfg_mode``, ``rst_n`` (input)
     -
     -
     - 555
     - 0
   * - ``scan_en``, ``test_mode``, ``scan_in`` (input), ``scan_out`` (output)
     -
     -
     - 555
     - 0

The minimum delays are 0, the least that the segment can give. Hold at the
cascade pins is then met inside the tile, by padding between the south pins
and the capture flops, since an abutted neighbour drives them with almost no
wire.

Between two stacked tiles the cascade crosses a 5 um channel. The launching
tile keeps its path from the launch flop to the pin within 1111 - 595 - 33 =
483 ps, and the capturing tile keeps its path from the pin to the capture flop
within the same. The two halves and the channel wire fit in one period.

In scan shift the clock period is 10,000 ps and the segment gives 5,000 ps to
every port. The tile adds the same segment paths, so its delays are 5,040 ps
on the cascade pins, 5,080 ps on the fabric pins and 5,000 ps elsewhere.

Drivers and loads
-----------------

Every input, the clock included, is driven by ``BUFx2_ASAP7_75t_L``. The
cascade outputs carry 4 fF, which is the abutted tile's pin, and the other
outputs carry 10 fF.

Area
----

The first synthesis of the tile gave about 26,000 cells, 3,290 um2 before
scan. With the scan flops (3,191 flops, 0.073 um2 more each) and the taps,
the detailed placement holds 25,200 cells of 3,410 um2. At the first estimate
of 80 x 60 um this would be 82% of the core outside the notch.

The outline is therefore 100 x 75 um. Its core (1.08 um margin on each side)
less the notch is 6,537 um2, and the detailed placement reads 52% of it. The
remaining six points are left for the clock tree, hold padding and timing
repair. The band boundary lies at y = 34.56 um, and the notch runs from
x = 75 um and y = 50 um to the corner.

Once the chains are stitched, the repair after the clock tree adds about
3,000 hold buffers, most of them on shift paths between neighbouring flops
that hang on different clock gates. The routed tile reads 59.5%, which is
inside the floorplan check's band of 55 to 61%.

Scan chains
-----------

The tile has four chains on ``clk``, one for each ``scan_in`` pin. Each chain
takes a vertical stripe holding a quarter of the scan flops, in the west to
east order of its pins, and runs from its ``scan_in`` pin on the south edge
to its ``scan_out`` pin on the north edge. Inside the stripe it climbs in
bands of four rows, going east in one band and west in the next. The stitch
script writes each chain's order to ``scan_chains.txt`` in the tile's report
folder.

- ``SDFHx1`` has only ``QN``, which goes straight to the next flop's ``SI``.
  After a shift, flop k (counted from 1 at ``scan_in``) holds the bit that
  entered ``scan_in`` inverted k - 1 times, and ``scan_out`` shows it
  inverted once per flop of the chain.
- The chains hold 799, 799, 799 and 800 flops, so chains 0 to 2 invert
  between ``scan_in`` and ``scan_out`` and chain 3 does not.
- Each ``scan_out`` is driven by a lockup latch (``DLLx1``, transparent while
  ``clk`` is low) through a ``BUFx2``.

The latches take their clock from the ``clk`` pin through one buffer of
their own, outside the tree, and are clocked about 120 ps ahead of the mean
register arrival at SS. A latch on the tree would open half a period after
the mean arrival and miss the 555 ps output budget by its own delay (about
90 ps at SS before the tree). Clocked early, it meets the budget with about
35 ps to spare after the tree, and the next tile's first flop keeps close to
half a period of hold margin, because the latch passes new data only after
the falling edge. These four latches are therefore registers on port paths
that are clocked far from the mean on purpose, and sign-off must list them
as such.

Cascade flops
-------------

A script places the 65 capture flops in the fifth and sixth rows above the
south core edge, and the 65 launch flops in the fifth and sixth rows below
the north core edge. It finds them by connectivity from the ``casc_in`` and
``casc_out`` pins. Each row is about 44 um wide (x = 15.2 to 59.2 um) and
centred on the pin span, and the flops alternate between the two rows in
pin order, so each lies within a flop's width of its pin. The flops are
fixed for global placement and released after it, since they already stand
on legal sites. The five rows between the south pins and the capture flops
hold the port buffers and the hold padding.

All 130 flops load in every cycle on the ungated clock, so the tree builder
puts them on the register tree. After the tree their clock arrivals spread
over 11 to 12 ps at SS, TT and FF, against 20 ps allowed inside the tile.

Port cells
----------

A port cell is a cell on a port's own net inside the tile: the port buffer,
or a hold buffer that repair puts on an input port's net. The tile's
Liberty views lump the wire of a port's net into the pin's capacitance and
lose the wire's resistance, so a port cell far from its pin makes the views
faster than flat timing of the segment. In the routed tile of release 1.2
the output buffers of four ``fab_result`` pins stood 30 to 58 um from their
pins, and their late arcs at SS read up to 18.7 ps faster in the views than
in flat timing (run record "Power recovery").

- The flow's own port buffering is off. The hook ahead of global placement
  (``pre_global_place.tcl``) inserts the port buffers and fixes each on the
  free site nearest to its pin, so the placer draws their logic towards the
  pins. The buffers are released with the cascade flops before repair.
- Each ``scan_in`` gets a port buffer at its pin when the chains are
  stitched, as each ``scan_out`` does.
- After hold repair at the tree, each port cell more than 2 um from its pin
  moves to the free site nearest to it, before legalization.
- No port cell may stand more than 10 um (x plus y, centre to centre) from
  its pin. The tree step stops otherwise, and ``make -f flow/dsp_tile/tile.mk
  tile-port-cells`` checks the routed tile in ``make signoff``. The check
  fails on the routed tile of release 1.2 (43 port cells beyond 10 um, the
  farthest at 57.7 um) and on that of release 1.1 (3 beyond 10 um, the
  farthest at 17.2 um), whose views met flat timing within 10 ps with at
  most 2.0 fF of output pin capacitance.

Clock tree
----------

The tree is built with LVT buffers and with clock wires estimated on M5
(``set_wire_rc -clock -layer M5``), which matches the M4 to M6 layers that
the router gives the clock. The builder is told its cells: BUFx12 at the
roots and the cluster drivers, BUFx8 in the branches and BUFx4 sink
buffers, on clusters of up to 24 flops within 30 um. Left to choose, it put
a BUFx24 at every node of its 52 trees, which drew 4.07 of the tile's
12.94 mW in release 1.1 (runs/power_recovery.rst). The builder's latency
balancing puts delay buffers in front of clock gates from its own estimate.
After the tree, while the latest register is more than 10 ps later than
every register outside the fan-out of the delay buffer nearest to it, that
buffer is taken out (``clock_trim.tcl``). In release 1.2.1 this removed one
buffer, which had put six control flops 23.8 ps after every other register
(runs/release_1_2_1.rst), and in release 1.3 again one (``delaybuf_16_clk``
of slice 0, six registers 18.4 ps after the rest at the tree step). The figures below are
from the routed tile of release 1.3 (runs/release_1_3.rst), spare cells
included, with its extracted parasitics, one
corner per session, with the clock pin driven by the segment's BUFx24 tap.
Each register's arrival is the midpoint of its early and late arrival, as
sign-off measures it, and the lockup latches are left out.

.. list-table::
   :header-rows: 1

   * - Corner
     - Latest (ps)
     - Mean (ps)
     - Skew (ps)
     - Cascade flop window (ps)
   * - SS
     - 264.0
     - 234.2
     - 54.1
     - 7.5
   * - TT
     - 195.0
     - 173.5
     - 39.9
     - 5.5
   * - FF
     - 155.8
     - 139.0
     - 31.9
     - 4.5

In release 1.2 the same tree settings gave 254.7, 228.3, 47.9 and 5.6 ps at
SS, and in release 1.2.1 260.3, 232.0, 60.7 and 11.5 ps. The rise in
release 1.2.1 follows from the port buffers at their pins,
which drew the registers on the west-edge nets (``cfg_mode`` and
``fab_result``) to the west edge. We traced every register's clock path at SS
on both routed tiles:

- Latest end (+5.6 ps). Slice 0's ``m2_control``, ``m1_control`` and
  ``op_control`` gates moved from x = 46 um to x = 6 to 8 um, and its
  ``result`` gate from (51, 22) to (6, 8) um. Their branch now ends in a BUFx4
  leaf stage of 43.3 ps (35.3 ps before). The trim took out
  ``delaybuf_13_clk`` as intended, and the four gates then tie at 260 ps, so
  the trim stops there.
- Earliest end (-7.2 ps). The builder grouped the gates afresh. In
  release 1.2 ``delaybuf_12_clk`` stood ahead of slice 1's ``m2_data`` gate.
  In release 1.2.1 that gate shares a leaf with slice 1's ``op_control``,
  which took the leaf's delay buffers, and its gate arrives at 115.7 ps
  instead of 137.7 ps.
- Cascade window (+5.9 ps, all of it on the capture side). The capture
  flops arrive at 239.7 to 248.2 ps against 237.5 to 241.3 ps. With the slice
  control registers gone from the south-east of the tile, its leaves carry 22
  and 16 capture flops, or mix them with registers up to 20 um north.
- No port cell displaced a tree buffer (the largest move of a clock cell at
  legalization was 3.6 um), and the port-cell pull after the tree moved no
  buffer or clock gate.

Three fixes were tried by trial to global route from the placement of
release 1.2.1: a delay buffer ahead of the earliest gate with a 5 ps floor
(skew at SS 61.6 to 55.2 ps), the same without the floor (41.6 ps), and
removing delay buffers past the tie (45.3 ps, and 16.3 ps less insertion).
Each cost 5 to 6 ps of setup slack at SS, so none was taken, and the
cascade window did not change in any of them, since neither the trim nor
the port cells reach the capture flops' leaves. A clock buffer of their own
for each of the two cascade rows ahead of the tree would let the builder
balance them apart; it was not tried. In release 1.3 the
placement changed again with the spare cells, and skew and window fell back
to 54.1 and 7.5 ps. The latest arrival at SS stays 6.0 ps under the 270 ps
that the segment's clock budget gives the tile. Most of the insertion is the two-level
structure, a tree to the 50 clock gates followed by a tree below each gate.
