Segment routing attempts
========================

The segment went from its clock tree into the flow's global and detailed
routing (``finish`` target) four times in one round without reaching a
finished database. The next round found the causes below and finished it;
its sign-off runs are in :doc:`segment_signoff`.

Detailed routing stopped at the clock pin
-----------------------------------------

Two builds stopped in the first worker of the first detailed routing
iteration::

   Failed to find a path between pin clk and source aps:
   ( 66 76 0 ) (Idx) / ( 801 855 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net clk in worker of routeBox ( 0 0 ) ( 3990 3990 ).

The ``clk`` pin was an M6 rectangle one track tall (0.384 x 0.032 um) at the
south-west corner, touching both die edges, and ``fabric_clk`` the same on
M4. A horizontal-layer pin one track tall at the south edge leaves no via
site whose enclosure stays inside the die, so the router could only leave it
sideways and then had nowhere to change layer. The clock entry inverter also
stood first against the pin and then, moved 0.8 um, under the M5 supply pair
at x = 0.73 to 1.04 um, which covers most of that global routing cell.

Fix: both clock pins are 0.288 um tall (``floorplan.tcl``), and the entry
inverter stands 1.6 um east of the pin and 0.81 um north
(``clock_tree.tcl``). A build with both changes routed past the corner
worker without an error.

Global routing congestion
-------------------------

Global routing ended with no overflow, but only after three rounds of 30
extra iterations (1,936 s in one build) and 47 clock nets whose non-default
rule was dropped::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_feeder\[3\].g_slice\[1\].g_entry\[2\].entry_clk

Every overflow in the congestion reports was a single routing cell in the
strip with one clock net as its source::

   srcs: net:clock_delay_net8638
   comment: capacity:16 usage:200 overflow:184
   bbox = (18.2400, 524.4000) - (18.8100, 524.9700) on Layer -

A trial that laid each delay chain out 1.5 um a cell from the driven pin back
toward its driver did not remove it (usage 200 against capacities of 13 to 19
after 180 extra iterations) and was not kept.

Cause. The tree builder gave 1,415 nets one of 183 rules ``CTS_NDR_*``, and
the delay cells inherited them from the leaf nets that they split (1,038
delay nets). Each rule doubles the minimum spacing of every layer of the
technology, the Pad layer's 2 um included, so it reads 4 um of spacing on a
layer with a pitch of 0.08 um. The global router charges a rule net the
largest track count over its layers, so every such net took about 200 tracks
in each routing cell that it crossed, until the router dropped its rule. The
trunk, the column's longest clock wires, had no rule at all.

Fix. The tree builder runs with ``-apply_ndr none`` (``clock_tree.tcl``).
After the leaf delays, ``post_cts.tcl`` gives the 29 nets of the trunk and
the taps a rule of its own (``clock_trunk_spacing``, twice the minimum spacing
on M2 to M7, none above) and clears every other net. A trial on the earlier
clock tree database, and then a rebuild from synthesis on tile views written
again from the signed-off tile database (the views on disk named another
write of it), both routed globally at once:

.. list-table::
   :header-rows: 1

   * - Figure
     - Builder's rule
     - Trunk rule
   * - extra congestion iterations
     - about 90
     - 10
   * - global routing time
     - 1,936 s
     - 44 s
   * - rules dropped (GRT-0273)
     - 47
     - 0
   * - overflow at the end
     - 0
     - 0
   * - wire length after global routing
     - 324,965 um
     - 320,215 um
   * - usage, M2 / M3 / M4 / M5 / M6 / M7
     - 16.0 / 26.9 / 14.7 / 18.0 / 5.9 / 7.0%
     - 14.6 / 23.6 / 14.4 / 22.0 / 5.3 / 6.4%
   * - setup WNS after repair at global route (estimate)
     - +0.29 ps
     - 0.0 ps, TNS 0
   * - hold WNS after repair at global route (estimate)
     - +10.0 ps
     - +10.0 ps, 5 hold buffers

The earlier detailed routing (builder's rule) stood at 10,524 violations
after its first iteration (22 minutes on eight threads)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing       73    273      0   1119      0    161      0    184      0    119      0    106
   Recheck              6   1390      0   1137      0    385      0    122      0     48      0     10
   Short                4    815     29    509     13     77     19    157      7     61      4     64
   eolKeepOut           0   1872      0    359      0    267      0    116      0      6      0     12

Supply pins of the register taps
--------------------------------

The first build with the trunk rule routed with no violation after 17
iterations of detailed routing (about 17 minutes on eight threads), and then
stopped in the final report's power grid check::

   [WARNING PSM-0039] Unconnected instance clock_register_tap_0/VDD at location (18.252um, 1.890um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The clock script placed its cells in orientation R0 on every row. Rows 0, 1,
4 and 5 of the register taps lie on flipped rows (MX), where R0 puts the
cell's VDD pin on the VSS rail and its VSS pin on the VDD rail. The detailed
router reported nothing, because both shapes are fixed. Fix: each trunk and
tap cell takes its row's orientation (``clock_tree.tcl``).

Supply connections of the trunk
-------------------------------

With the orientation fixed, the segment finished to GDS (detailed routing
with no violation, 6_report after a hook that gives M8 and M9 a resistance for
the flow's own drop analysis, which stopped with PSM-0021). The first sign-off
run on it failed the grid check::

   fail pins: 42 supply pins are on no net of their kind (global_connect ties cells that were added late): clock_branch_6_7/VDD, clock_branch_6_7/VSS, ...

The 21 trunk cells are created by the clock script and kept from change, and
``global_connect`` passes over such cells in every later stage. Fix: the clock
script runs ``global_connect`` before it marks them.

The finished segment's sign-off runs, flat timing, scan shift, IR drop and
floorplan check are recorded in :doc:`segment_signoff`.
