Release 1.1
===========

Release 1.1 is commit ``32ef4dc`` (tag ``v1.1``). Its design is that of the
clean run at ``5c8a912`` in :doc:`area_recovery`: the commit after it
removes the pending rows that the run cleared and updates documents and run
records, not the design or the flow. The outline is 124.768 x 615.936 um
(76,849 um2, against 82,129 um2 in release 1.0.1), with the tile unchanged.

The databases are tile ``6_final`` sha256 ``d84a7b43`` (that of releases
1.0 and 1.0.1) and segment ``6_final`` sha256 ``98a446f4``.

Clean run of the release commit
-------------------------------

``make signoff`` (``JOBS=4``) ran in a fresh clone of ``32ef4dc`` with an
empty ``build/`` from 17:10 to 19:09 (1 h 59 min), with other work on the
machine. It ended ``signoff: 21 passed, 1 failed``; the failed step is the
segment's sign-off, which the driver counts as passed only at SIGNOFF PASS::

   SIGNOFF PASS dsp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   OPEN  macros       14 of 15 items passed, 754 s
   SIGNOFF OPEN dsp_segment (not signed off): 28 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults, record

Every project script passed (flat timing 43 of 43 items, the tile's flat
clocks 16 of 16, both floorplan checks, the Vt share, the stack, both views
checks, scan shift on both levels, four-state on RTL and netlist, the
committed feed points and the hand-off). The sign-off figures equal those
of the run at ``5c8a912`` (setup +4.2 ps, hold +5.4 ps, 164.35 mW,
4,182.2 um2 of cells), and ``runs/signoff.csv`` came out unchanged.

The tile rebuilt sha for sha (``d84a7b43``). The segment's netlist
(``6_final.v``), DEF (``6_final.def``) and SPEF (but for its date line) are
identical byte for byte to those of the run at ``5c8a912``, and so are the
databases up to global route. ``5_2_route.odb`` differs in 568 bytes and the
final database's sha256 is ``af86a74a``, not ``98a446f4``; the GDS differs
in 1,404 bytes. Which fields those bytes hold was not traced.

Release bars
------------

``signoff run --release`` ran on both levels in the clone of the clean run
at ``5c8a912``, checked out at ``32ef4dc`` (its ``build/`` held that run's
results), one level after the other, each with ``-j 4`` and its own
``--out``.

Segment (``--out build/signoff_release/dsp_segment``, 35 min)::

   FAIL  macros       14 of 15 items passed, 570 s
           fail overlap: 8 overlaps: u_driver[0] and u_tile[0] at (24.768, 1.152), ...
   SIGNOFF FAIL dsp_segment (not signed off): 29 passed; failed: macros; not applicable: frozen, antenna, rebuilt, faults

Under the release bars nothing may be open, so the macro-overlap item, open
on its 'tool:' row in an ordinary run, fails here with the same 8 overlaps
as in every run since signoff 1.6d. Every other item passed, the mutants,
the deck, the static drop and the slew limits included, with the figures
of the clean run (setup +4.2 ps, hold +5.4 ps, 164.4 mW, 4,182.2 um2 of
cells, VDD drop 1.20%).

Tile (``--out build/signoff_release/dsp_tile``, 9 min)::

   SIGNOFF PASS dsp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Open at release
---------------

- ``dsp_segment:macros:overlap`` ('tool:'). ``scripts/check_floorplan.py``
  stands in and passes. The release is not signed off while it stands.
- Sign-off margins are thin on the segment: setup +4.2 ps at SS, hold
  +5.4 ps at FF, flat setup +7.4 ps.
