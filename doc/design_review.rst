Design review
=============

The segment's architecture was reviewed before design work by reviewers who
had no part in it and read only the requirements and the plan. They worked
concrete cases through it (area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards) and reported only faults that they could show. R1 to
R14 come from the first review, S1 to S5 from a second review of the plan,
O1 to O6 from a review of the reduced outline (1.992 um channels, a
24.768 um strip), the clock tree and hold repair changes of release 1.1,
F1 to F4 from a reading of the records of release 1.1, P1 to P4 from a
review of the power changes of release 1.2 (the tile's clock tree and
insertion share, the slice's pass chain and addend), and G1 to G4 from a
reading of the records of release 1.2.1. CS1 to CS4 come from a review of the
cascade subtract change of release 1.4 by a reviewer who read the
requirements, the plan and the interface's slice, cascade and FP sections
and the specification's spare-cell section, and H1 to H4 from a reading of
the records of release 1.3.1. V1 to V3 come from a review of release 1.5's
feeder, register front end and shift-mode changes, with a sweep of clock
ratios, phases and request edges around a fabric reset of minimum length on
the front end and register file in simulation.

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
     - covered: flat timing of the routed segment gives 551.4 ps of
       insertion and 54.3 ps of skew at SS, and the segment registers lie
       within 18.4 ps (SS), 13.7 ps (TT) and 15.5 ps (FF) of the tiles' mean
       arrival, since the target takes the tile's latency with its pin driven
       by the tile tap (run record "Segment power recovery", clean run at
       1753beb)
   * - R11
     - The cascade flop window added up to 40 ps against 30 (10 ps between
       tile pins at SS only, 30 ps inside the tile). The 65 flops also did not
       fit one row beside the notch.
     - medium
     - 20 ps inside the tile and 10 ps between tile pins, at every corner, with
       two rows of about 44 um per edge.
     - cascade flop window in ``scripts/flat_timing.py`` at SS, TT and FF on
       the tile and on flat timing of the segment
     - covered: tile 5.6, 5.0 and 4.7 ps, flat timing of the routed segment
       12.0, 11.4 and 11.2 ps at SS, TT and FF (run record "Segment power
       recovery", clean run at 1753beb)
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
   * - O1
     - At 124.768 x 615.936 um the VDD bump column at x = 125 um and the row
       at y = 625 um fall outside the die, so VDD keeps 24 bumps where VSS
       keeps 39, and the east edge lies 49.8 um from the nearest VDD column.
     - high
     - The bump plan stays as the integration notes state it, because
       sign-off's static analysis puts the worst drop at the SRAM supply pins
       on the west edge, not at the east edge. It follows the distance from
       the SRAMs to the nearest bump column of each rail: four other
       alignments tried on the same database gave 1.43 to 1.92% on VDD and
       1.15 to 2.60% on VSS, against 1.92% and 1.15% for the stated one
       (run record "Segment area recovery").
     - ``ir`` in sign-off of the final segment
     - closed: VDD 1.20% and VSS 0.82% in ``make signoff`` at ``5c8a912``,
       with the M8 pairs at a 5.12 um pitch (2.0044% on VDD at ``u_ram[7]``
       in the clean run at ``ea49ba4``)
   * - O2
     - The segment is 12 x 50 + 15.936 um tall, so a 50 um bump array cannot
       line up with every segment of a column. Each segment sees another
       phase of the array, and the analysed phase is the best one for VSS.
     - high
     - Release 1.3: the drop is swept over every phase of the array in x and
       y, both rails moved together. On release 1.2.1 the worst phase read
       VDD 2.26% and VSS 2.14% in sign-off's ``ir`` item, most of it in M8
       west of a bump column 40 um from the SRAMs. The M9 pairs now stand at
       5.12 um, and sign-off's sources are the worst phase of each rail.
     - ``scripts/supply_phase_sweep.py --check-committed`` and sign-off's
       ``ir`` in the clean run of release 1.3
     - closed: VDD 1.76% and VSS 1.67% at the worst phases in sign-off's ``ir`` (make signoff of ``681e192``)
   * - O3
     - A ninth of the 76.992 um tile pitch (8.555 um) is off the M6 track
       grid, so the M6 pairs would drift out of the channels and leave some
       clock taps on M1 and M2 rails only.
     - high
     - No fault. pdngen places the straps at the computed pitch on the
       0.001 um manufacturing grid, not on tracks, and a query of the placed
       database finds a VDD and a VSS pair in each of the seven channels and
       in both margins.
     - query of the database (run record "Segment area recovery")
     - closed, not a fault
   * - O4
     - The grid table listed M5 in the strip and channels only, so the margin
       rows east of the strip would have no via path to their M6 pair.
     - medium
     - No fault in the layout, whose M5 straps run through both margins (70
       in the south margin, 62 in the north). The table now lists the margins.
     - query of the database
     - closed, table corrected
   * - O5
     - The channel's M5 straps (2.88 um pitch) lie over some cascade pins
       (0.624 um pitch), so those wires cannot run straight across the
       1.992 um channel.
     - low
     - None. The router takes those wires round the straps within the
       channel, and the routed segment has no DRC violation.
     - detailed routing and sign-off DRC
     - covered: see the run record
   * - O6
     - The trial figures of the floorplan notes (row area, trunk length)
       belong to the first outline.
     - low
     - The notes mark them as figures of the first outline.
     - none needed
     - closed
   * - F1
     - Segment setup at SS fell from +12.9 to +4.2 ps and the tile pins'
       clock arrival rose from 299.9 to 311.3 ps when the M8 pairs went from
       a 10.24 to a 5.12 um pitch over the M7 clock trunk. It was not
       measured.
     - medium
     - Measured on edited copies of release 1.1: the pairs added 13.6 fF to
       the trunk's nets and 8.8 ps to the tile pins. Every other M8 pair is
       now cut over a 10.4 um column at the trunk.
     - ``scripts/trunk_parasitics.py``; flat timing and ``ir`` of the clean
       run of release 1.2
     - closed: tile pins 300.8 ps in flat timing (311.3 ps in release 1.1),
       segment setup +16.4 ps, VDD drop 1.73% (make signoff of ``1753beb``)
   * - F2
     - The hand-off's mode SDCs source the sign-off installation's SDC
       helper, which the folder does not hold, so a receiving team cannot
       read them.
     - high
     - One SDC per mode and corner with every port budget resolved to a
       figure from the signed-off database. ``make handoff`` compares them
       with the project's SDCs on every port and refuses an SDC that reads a
       file from outside the folder.
     - ``make handoff``, ``tests/test_handoff_sdc.py``
     - closed: largest difference 0.0010 ps on release 1.1 and in make
       signoff of ``1753beb``
   * - F3
     - The run records give the sign-off slacks but not the paths.
     - low
     - ``make signoff`` writes the five worst setup and hold paths of each
       mode at each level, with the launch and capture clock parts, and
       fails unless their worst slack equals sign-off's within 0.5 ps.
     - ``scripts/worst_paths.py`` in ``make signoff``
     - closed: runs/power_recovery.rst holds the tables of make signoff of
       ``1753beb``
   * - F4
     - Two clean runs of the same inputs gave the same netlist, DEF and
       SPEF, but the routed database differed in 568 bytes and the GDS in
       1,404.
     - low
     - No fault in the layout. The database bytes are the ids of the pin
       access points of BUFx4f, which the slew ECO's second routing pass
       numbers in two interleaved rounds; placement, wires and the set of
       access points are identical. The GDS bytes are the BGNLIB and BGNSTR
       dates.
     - ``scripts/dump_database.py`` on both runs (run record "Segment
       power recovery")
     - closed, ids and dates only
   * - P1
     - Sign-off counts every tile at one copy's run, whose cascade input is
       idle in the workload, while slice 0 of the seven other tiles takes a
       cascade word in every cycle. Release 1.1 really drew about 5 mW more.
     - medium
     - The power budget says so, and its figures stay sign-off's because the
       target is judged on them. The pass chain change removes that
       switching as well.
     - the specification, section "Power budget"
     - closed, documented
   * - P2
     - The gains of the tree and of the pass chain both counted the four
       BUFx24 trees under slice 1's pass gates, 1.7 mW per segment twice.
     - low
     - The pass chain's gain is counted on the smaller tree, and the estimate
       is about 146 mW.
     - the specification, section "Power budget"
     - closed
   * - P3
     - The tile's share rose by 20 ps for a stated 30 ps rise, and the
       segment's own registers had no row in the insertion budget.
     - low
     - The 270 ps come from the routed tile of the first trial (270.0 ps),
       and the segment's registers are bounded by the tile pin, the tiles'
       mean and the 30 ps window (586 ps).
     - flat timing of the clean run of release 1.2
     - closed: tile 254.7 ps against 270 ps, flat insertion 551.4 ps (make
       signoff of ``1753beb``)
   * - P4
     - The segment's registers are aligned to the tiles' mean arrival, which
       moves by about 7 ps at SS with the new tree. If the clock script kept its
       delays, ``feed_b`` registers would launch early and lose hold.
     - medium
     - No fault. The clock script reads the tile's mean latency from the
       tile's clock reports of the views' stage and derives its delay cells
       from it, and flat timing measures each register's offset from the
       tiles' mean at SS, TT and FF.
     - flat timing of the clean run of release 1.2
     - closed: register offsets 18.4, 13.7 and 15.5 ps at SS, TT and FF,
       122 delay cells (make signoff of ``1753beb``)
   * - G1
     - The README names releases by tags, but a clone of the repository holds
       no tags, so a release could not be found from a clone.
     - low
     - Each release is named by commit in ``doc/releases.csv`` (commit, run
       record, what changed). ``make release-tags`` makes the tags from it and
       fails on a commit that the history does not hold.
     - ``tests/test_release_tags.py`` (a throw-away repository, an unknown
       commit), and a run on a fresh clone
     - closed: 5 tags made on a fresh clone, the second run kept them; the
       test fails on an unknown commit
   * - G2
     - The tile's clock skew rose from 47.9 to 60.7 ps at SS and its cascade
       window from 5.6 to 11.5 ps when the port cells moved, with the cause
       not traced.
     - medium
     - Traced at SS on both routed tiles (:doc:`tile_budgets`, section
       "Clock tree"): the port buffers drew slice 0's control and result gates to
       the west edge, behind a slower leaf, and the builder regrouped slice
       1's ``m2_data`` gate without its delay buffer. The capture flops' leaves
       lost the control registers that shared them. Three fixes in the trim
       and the balancing each cost 5 to 6 ps of setup at SS and none moved the
       window, so none was taken.
     - the project's clock report on the routed tile of the clean run of
       release 1.3
     - closed: traced; skew 54.1 ps and window 7.5 ps at SS on the routed tile (make signoff of ``681e192``)
   * - G3
     - Generated records, the worst-path tables among them, wrote the
       installation's absolute path of the platform's Liberty.
     - low
     - ``scripts/worst_paths.py`` and ``scripts/pin_table.py`` name every file
       from ``$FLOW_HOME``, the build folder or the checkout, and fail on a
       path elsewhere.
     - ``tests/test_record_paths.py``; the worst-path tables of the clean run
       of release 1.3
     - closed: no absolute path in the worst-path tables of ``681e192``
   * - G4
     - ``scripts/cell_classes.py`` counted ``scan_in_buffer_*`` and
       ``scan_out_buffer_*`` as other logic.
     - low
     - They count as port buffers, and the spare cells as a class of their
       own, in the power tables, the floorplan check and the VT mix, which now
       share the class rules.
     - ``tests/test_cell_classes.py`` (fails on the old rules); the power
       table of release 1.3
     - closed: port buffers and spare cells in their own rows of the power tables of ``681e192``
   * - CS1
     - Code 3 of ``addend`` was documented as a second name for code 2, so an
       FP adder tree configured with mode 0x0D returns A x B + c on release
       1.3.1 and A x B - c on 1.4, and no register told the two apart (ID is
       fully used).
     - high
     - The interface states the incompatible change (section "Changes
       between releases"), and a read-only REVISION register at 0x01, an
       unlisted address up to 1.3.1, reads 1 from 1.4. It is made on the
       segment's spares by the register file, so the segment's change is
       metal-only too and its ``[frozen]`` leaves out ``netlist``.
     - ``regport``, ``main_reset``, ``fabric_reset`` and ``resets_together``
       of the patched bench; the frozen figures of ``dsp_segment-subtract``
     - see run record "Release 1.4"
   * - CS2
     - A group holds one NAND2, NOR2, AOI21 and XOR2, so the group that a
       change uses is no longer complete, and registers on the far side of
       its cluster can be 20 to 25 um from the next complete group.
     - medium
     - The rule counts each kind on its own, with the used cells listed per
       release in ``flow/<level>/spares_used.txt``, and the change's groups
       are chosen by coverage with those cells removed (:doc:`specification`,
       section "Spare cells"). In slice 0 the nearest group, ``s0_4``, would
       have left a clock gate 22.7 um from a free NAND2, so ``s0_5`` is used.
     - ``make tile-subtract-spares`` and ``make segment-subtract-spares``
       (each fails without the release's used cells)
     - see run record "Release 1.4"
   * - CS3
     - Old tests with new expectations reach the new gate by chance only. A
       mutant that drops ``casc_in_valid`` from the gate changes the result
       only for a negative zero product with an invalid word (0x80000000
       against 0x00000000).
     - medium
     - Directed code-3 cases in existing runs: zero signs with valid and
       invalid words, inf - inf, NaN, mode switches between 2 and 3, ``pass``
       1, integer code 3 with bit 31 set, an accumulate restart and chains
       across tiles and abutted segments. Three planted mistakes are
       ``[[fault]]`` entries of both change configurations.
     - ``fp_arith``, ``int_mac``, ``fp_mac``, ``cascade`` and ``regport`` of
       the patched bench; ``faults`` of ``dsp_tile-subtract`` and
       ``dsp_segment-subtract``
     - see run record "Release 1.4"
   * - CS4
     - A frozen start that is only a rebuild cannot catch a base that
       differs from the released one, for example after a tool changed its
       mapping or placement; ``frozen`` would pass against the rebuild.
     - medium
     - ``doc/release_databases.csv`` records the checksums of each
       release's final database and of the DEF and Verilog written from it,
       with the tool versions and fingerprint, and the change stops unless
       the DEF, Verilog and tools match (``scripts/release_base.py check``).
     - the check on the rehearsal's database (fails on the checksum); the
       match of both levels' rebuilds in ``make signoff``
     - see run record "Release 1.4"
   * - H1
     - The segment's routed database differed between the two clean runs of
       release 1.3 from detailed routing on, and release 1.3.1's was built
       once, so the base of a metal-only change might not be the released
       database.
     - medium
     - Of two more builds of release 1.3.1's segment, one matched
       ``d407c481`` at every stage and the other gave other bytes from
       detailed routing on, with identical DEF, Verilog and wiring. The
       databases differ only in the numbering of the access points of
       ``BUFx4f_ASAP7_75t_R``, which only the slew ECO brings in. The base
       check (CS4) compares the DEF and Verilog and reports the database's
       bytes.
     - two rebuilds of ``46a07cb``'s segment, compared by
       ``scripts/dump_database.py`` with and without ids
     - closed: cause found, see run record "Release 1.4"
   * - H2
     - The rehearsals rerouted 90 (tile) and 49 (segment) nets that their
       lists did not touch, and the segment's changed M7 on the clock
       trunk's branches.
     - medium
     - The router's reload of a routed database loses the TAPER flags of
       the clock nets' pin stubs, which raises fixed markers and rewrites
       those nets; later passes repair the markers by ripping up clock nets.
       The stage now routes the touched nets in a session of their own,
       stops after pass 2, which rips up no routed net, and copies only the
       touched nets' wires back.
     - the frozen figures of both change configurations
     - see run record "Release 1.4"
   * - H3
     - No script signed off a commit's tile before the segment's change was
       signed off, so that sign-off failed ``levels`` and ``record`` in
       release 1.3.1.
     - medium
     - ``make signoff`` runs the tile's change, its sign-off and its views
       before the segment's change, whose configuration names the changed
       tile's run under ``[[macro]]``.
     - ``make signoff`` of the release 1.4 commit
     - see run record "Release 1.4"
   * - H4
     - The README's setup figure for the segment stayed 1.2 ps under
       release 1.2.1's without a stated reason.
     - low
     - The worst setup path moved from the fabric reset synchronizer into
       the feeders (+12.9 ps in 1.2.1) to ``fab_a_valid`` into the feeders'
       counters (+11.7 ps from 1.3 on), whose paths had +17.2 ps in 1.2.1.
       Release 1.3 placed spare groups among the feeders' registers and
       changed the segment's hold ECO; which of the two took the 5 ps was
       not traced. A metal-only change moves no cell, so release 1.4 keeps
       the margin, and recovering it needs a placement change in a later
       release.
     - the worst-path tables of releases 1.2.1, 1.3.1 and 1.4
     - stated; not recovered
   * - V1
     - With ``clk`` at 2 or 3 times the ``fabric_clk`` period, a write in
       flight when a 4-edge fabric reset starts, and a new request raised at
       any edge from k + 3 to k + 7, the main side sees the reset while its
       synchronized sequence bit still holds the old request's value. It
       loads ``served`` from that bit, so the new request's bit reads as
       served, and ``reg_ack`` rises before the access is performed (330 of
       1,764 cases; release 1.4 failed only at k + 7).
     - high
     - A known fix is to load ``served`` with 0, the front end's reset value
       of its sequence bit, while the main side sees the fabric reset. It
       needs a new layout and is not in release 1.5. The interface requires
       ``clk`` to run at least as fast as ``fabric_clk`` around a fabric
       reset, where the sweep found no fault (0.25 to 1.5 times the
       ``fabric_clk`` period).
     - the review's sweep with the fix in a copy of ``register_file.sv``
       (no fault); planned: a testbench run at a slow ``clk``
     - open
   * - V2
     - With ``clk`` at 5 times the ``fabric_clk`` period, a write
       acknowledged before a 4-edge fabric reset is performed again, because
       the main side sees the reset for one edge only, at which its
       synchronized sequence bit is still 1. Release 1.4 does the same.
     - medium
     - The fix of V1 covers it, and the interface's clock rule of V1
       excludes the case.
     - the review's sweep with the fix (no fault)
     - open
   * - V3
     - The flop that delays the fabric reset for the front end's arming is
       not reset, so at power-up with ``reg_req`` high through the reset the
       arming takes an unknown or arbitrary value, and a request high
       through the whole reset can be served.
     - low
     - The interface requires ``reg_req`` low at one edge of the fabric
       reset at power-up, as a requester that starts idle gives it.
     - ``scripts/four_state.py`` (``reg_req`` low at power-up)
     - closed by the stated rule
