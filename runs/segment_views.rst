Segment views on the model's own pin loads
==========================================

The segment's early and late Liberty views of the closure database
(:doc:`segment_closure`, ``6_final`` sha256 ``9f843332``) missed flat timing
on 18 ``scan_in`` arcs. We found the cause, changed the view writer at commit
``74d9c57`` and wrote the views again from the same database. No layout was
rebuilt.

Cause
-----

The writer takes the SDC's input drivers out of every check, so that the
chip adds its own. It measured each driver's delay in the flat session, into
the extracted wire of the port net. On ``scan_in[2]`` and ``scan_in[3]`` the
first buffer sits at tile 0, 85 um east of the port, and the flat driver
delay then carries that wire's RC as well. The chip's timer sees the same
driver into the model's lumped pin capacitance (15.1 fF on ``scan_in[3]``).
From the writer's log at SS::

   pin scan_in[3] rise max: driver 53.1 ps flat, 40.0 ps into the model's pin
   pin scan_in[2] rise max: driver 37.6 ps flat, 28.9 ps into the model's pin
   pin clk rise min: driver 14.9 ps flat, 20.2 ps into the model's pin

So 13 ps of wire came out of the arc, and the clock driver's 5 ps at the
early side made up the rest of the 18.4 ps. Every other data pin has its
first gate beside the port, where the two figures agree within 2 ps.

Fix
---

``flow/dsp_segment/write_views.tcl`` now writes the unedited model into a
wrapper with the segment's ports, and a second OpenSTA session
(``flow/dsp_segment/model_drivers.tcl``) times the SDC's drivers into the
model's pins. Those delays are taken out of the checks. The clock-to-output
tables, timed flat after the flat clock driver, are moved by the difference
between the two clock driver delays. The views' ``SOURCE.txt`` now also holds
a hash of the writer and the functional SDC, so that a change to either
writes the views again.

Results
-------

``scripts/check_views_flat.py`` on views from the same database. The worst
figure is the model's optimism in ps, negative where the model is harder.

.. list-table::
   :header-rows: 1

   * - Corner
     - Arcs over 10 ps, before
     - Worst scan_in setup, before
     - Arcs over 10 ps, after
     - Worst check, after
     - Worst clock-to-output, after
   * - SS
     - 6
     - 18.4
     - 0
     - 0.0
     - 4.2 (``scan_out[3]``)
   * - TT
     - 6
     - 16.2
     - 0
     - 0.0
     - 4.7 (``scan_out[3]``)
   * - FF
     - 6
     - 15.5
     - 0
     - 0.0
     - 5.0 (``scan_out[3]``)

The check's last line::

   check_views_flat: pass, 0 failed, 60 port entries without arcs on either side listed as not compared

The 60 entries are the 20 tied or unread ``reg_rdata`` and ``reg_wdata``
bits at each corner.

The two-instance stack on the new views (``make segment-stack``) passes.
Setup across the cascade is +559.7 ps at SS (+565.5 before) and hold +115.1 ps
at FF (+118.0 before), +257.6 ps at SS and +170.7 ps at TT. Both geometric
items (clock pins on the west edge, 65 of 65 cascade pins on their partners)
pass.

Tile views, read again
----------------------

The tile's clock-to-output arcs still fail ``scripts/check_tile_views_flat.py``
(270 arcs at SS, up to 45.0 ps easier at the early side). A session of the
tile alone at SS (``fab_result[6]``, no load) gives 424.2 ps on the latest
path and 405.6 ps on the falling output without derates. The view's
``cell_rise`` starts at 426.8 ps and its ``cell_fall`` at 425.1 ps (at
1.44 fF), so the falling table lies near the rising path's figure and about
17 ps above the falling path. In place, flat timing gives
arcs about 33 ps faster than the tile alone on both sides (``fab_result[61]``
late, 410.2 ps in the view against 377.2 ps flat), close to the 32.5 ps by
which the tile's clock tree is faster with the in-place BUFx24 tap. We have
not found why the view session, which sets the in-place clock slew, does not
reproduce that. Sign-off reads one Liberty view per corner for a hardened
block and scales it by the segment's 5% derates, so even without the offset
the early side would stay about 20 ps easier than flat timing. The row stays
in ``signoff/pending``. The segment's own timing figures come from flat
timing and do not rest on these arcs.

Not run
-------

The views were written and checked in the working build, not from a clean
checkout; the clean ``make signoff`` at ``74d9c57`` runs both steps again.
