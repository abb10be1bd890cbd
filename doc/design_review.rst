Design review
=============

The segment's architecture was reviewed before design work by reviewers who
had no part in it and read only the requirements and the plan. They worked
concrete cases through it (area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards) and reported only faults that they could show. R1 to
R14 come from the first review, S1 to S5 from a second review of the plan.

Every fix is part of :doc:`specification` or :doc:`interface`. A finding is
open until the run that covers it has passed. Testbench runs are named by
their ``+test`` argument. A cover that does not exist yet is marked planned.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - R1
     - The feeder advanced on any slice's operation. In a two-slice cascade
       the partner operation of slice 1 runs 5 cycles after slice 0's, so it
       took word w + 1 when isolated and w + 5 inside a stream.
     - high
     - Each slice counts its own operations and takes its lane of word m,
       with an 8-entry lane queue per slice and a sticky overflow bit.
     - ``feeder``, ``cascade``
     - covered, all runs pass
   * - R2
     - A write to a running tile waited in the skid buffer with ``wr_ready``
       low, so writes to stopped tiles were refused and an in-order host hung.
     - high
     - A write to an owned half is dropped and sets ``wr_error``.
       ``wr_ready`` does not depend on a feeder.
     - ``write_port``
     - covered, all runs pass
   * - R3
     - With the A3 register as the only store, an FP accumulate after a
       one-cycle gap read another channel's value.
     - medium
     - Three channel registers per slice, written from A3 and read by the A1
       feedback mux, picked by operation count.
     - ``fp_mac``
     - covered, all runs pass
   * - R4
     - Reading the high half of a 64-bit integer sum took a register-port
       round trip of about 14 cycles and an extra operation that moved the
       feeder.
     - medium
     - A cycle with ``fab_c_valid`` high and ``fab_a_valid`` low is a read,
       with no state change and no feeder advance.
     - ``int_mac``, ``workload``
     - covered, all runs pass
   * - R5
     - Holding the whole SRAM during a run forced stop, 64 writes and restart
       for every coefficient swap.
     - medium
     - Ownership by SRAM half (word bit 6), so the free half is written while
       the tile runs.
     - ``write_port``, ``feeder``
     - covered, all runs pass
   * - R6
     - With ``reg_req`` still high after ``reg_ack``, a main reset cleared the
       main side, which then took the request again and repeated the write on
       reset state.
     - high
     - A sequence bit is sent with each request and echoed with its
       acknowledge, and the main side serves each bit once. Completed by the
       fix for S4.
     - ``main_reset``
     - covered, all runs pass
   * - R7
     - After a fabric reset alone, the main side waited on a hold
       confirmation from logic in reset, finished late, and its acknowledge
       answered the next request.
     - high
     - The main side abandons a pending access when it sees the fabric reset,
       and the front end accepts a request only once the main side reports
       idle.
     - ``fabric_reset``
     - covered, all runs pass
   * - R8
     - A fabric reset alone cleared the write port's hold while a feeder kept
       running, so a write could meet a feeder read for one or two cycles.
     - high
     - The hold is the synchronized ownership level, its synchronizer is not
       reset, and ``wr_ready`` stays low for three fabric cycles after a
       fabric reset.
     - ``fabric_reset``
     - covered, all runs pass
   * - R9
     - Ports accepted transfers for two or three edges after a reset pin fell,
       then dropped them.
     - medium
     - Reset is counted from the edge at which the synchronized reset takes
       effect. ``wr_ready``, ``reg_ack`` and acceptance fall at that edge, and
       a write already accepted is drained to the SRAM.
     - ``main_reset``, ``fabric_reset``, ``resets_together``
     - covered, all runs pass
   * - R10
     - Leaves added below the trunk taps clocked the segment's registers at
       350 to 380 ps at SS against about 550 ps at the tile flops. That breaks
       the 100 ps skew limit and costs about 11,000 hold buffers at FF.
     - high
     - The clock script delays the segment's leaf nets to the tiles' mean
       register arrival (within 30 ps). Tile budgets follow from the segment's
       by buffer and wire only.
     - clock insertion and skew in ``scripts/flat_timing.py``, flat timing
       at SS and FF
     - covered: flat timing of the routed segment gives 549.8 ps of
       insertion and 45.0 ps of skew at SS, and the segment registers lie
       within 25.5 ps (SS), 18.6 ps (TT) and 21.5 ps (FF) of the tiles' mean
       arrival, since the target takes the tile's latency with its pin driven
       by the tile tap (run record "Closure sign-off on the new tile views")
   * - R11
     - The cascade flop window added up to 40 ps against 30 (10 ps between
       tile pins at SS only, 30 ps inside the tile). The 65 flops also did not
       fit one row beside the notch.
     - medium
     - 20 ps inside the tile and 10 ps between tile pins, at every corner, with
       two rows of about 44 um per edge.
     - cascade flop window in ``scripts/flat_timing.py`` at SS, TT and FF on
       the tile and on flat timing of the segment
     - covered: tile 12.0, 11.0 and 10.6 ps (run record "Sign-off of the
       routed tile"), flat timing of the routed segment 19.9, 16.6 and
       15.2 ps at SS, TT and FF (run record "Closure of the routed segment")
   * - R12
     - Selecting the channel in M3 made the FP accumulate loop four cycles and
       the integer loop two.
     - medium
     - M3 picks only zero, C or the cascade. A feedback mux at the head of A1
       picks the channel or the accumulator.
     - ``int_mac``, ``fp_mac``, placed timing of the tile
     - covered (tile placed at +67.5 ps, A1 the worst stage)
   * - R13
     - Equal-height bands left slice 1 about 200 um2 south of the notch
       against about 620 um2 for its adder.
     - medium
     - Bands split by equal area outside the notch, with slice 1's adder
       wrapping under the notch.
     - floorplan check (per-band utilization, layout picture)
     - covered on the finished tile (bands 59.4 and 59.7%,
       run record "Sign-off of the routed tile")
   * - R14
     - The 58% utilization had two meanings, over the whole core in sign-off
       and over the core less the notch in the plan.
     - medium
     - 58% is placed standard cells with taps, without fill and decap, over
       the core less the notch, measured by our own script.
     - utilization script, in CI and in each run record
     - covered in CI on the detailed placement and on the finished tile
       (59.6%, run record "Sign-off of the routed tile")
   * - S1
     - An FP read sampled the channel before the last operation on it had
       been written, so it returned the channel's sum without that
       operation.
     - high
     - FP reads take the channel register at A3, with a read pointer that
       every operation sets to channel 0 and every read advances.
     - ``fp_mac``
     - covered, all runs pass
   * - S2
     - With ``clk`` and ``fabric_clk`` on the south edge inside the strip,
       each upper segment's clock pins faced the north edge of its lower
       twin and could not be reached.
     - high
     - Both clock pins sit at the south-west corner, with shapes that touch
       the south edge and are open to routing from the west.
     - floorplan check (pin sides), two-instance stack (clock pins reached
       from the west edge, cascade pins at identical offsets)
     - covered: ``clk`` on M6 and ``fabric_clk`` on M4 at x 0 to 0.384 um on
       the west edge, 65 of 65 cascade pins land on each other, stack setup
       +565.2 ps (SS) and hold +110.1 ps (FF) on the segment's views (run
       record "Closure sign-off on the new tile views")
   * - S3
     - After a fabric reset alone, the front end restarted its sequence bit
       while the main side kept its record, so the first register access
       could hang or be acknowledged without being performed.
     - high
     - The main side reloads its record from the front end's sequence bit
       while it sees the fabric reset. A request is accepted only after
       ``reg_req`` has been seen low since the last acknowledge.
     - ``fabric_reset``, ``regport``
     - covered, all runs pass
   * - S4
     - A main reset cleared the served-sequence record and dropped
       ``reg_ack`` while ``reg_req`` was still high, so the acknowledged
       write was performed again.
     - high
     - The record is not reset by the main reset, and ``reg_ack`` stays high
       until ``reg_req`` falls, also during a main reset.
     - ``main_reset``
     - covered, all runs pass
   * - S5
     - A FEED write during a run moved the feeder's window into a half that
       the write port did not hold back, so a write could meet a feeder read.
     - high
     - Base, stride and count are copied when a start is accepted, and the
       addresses and owned halves come from the copy.
     - ``feeder``, ``write_port``
     - covered, all runs pass
