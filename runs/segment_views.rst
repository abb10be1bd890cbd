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
(270 arcs at SS, up to 46.8 ps easier at the early side and up to 35.2 ps
harder at the late side). We traced ``fab_result[6]`` of ``u_tile[5]`` at SS
without derates, in the tile alone and in flat timing:

- ``write_timing_model`` gives the same tables with and without the tile's
  derates and with and without the SDC's 10 fF port load (``cell_rise``
  426.8 ps at 1.44 fF in every case).
- The clock path from the tile pin to the launch flop takes 238.3 ps in the
  tile alone and 238.7 ps in place, and clock-to-Q 99.7 ps in both.
- The output buffer takes 50.6 ps in the tile alone at the SDC's 10 fF and
  38.2 ps in place, where it drives 6.1 fF.
- In place, the earliest path reaches the launch flop 48 ps before the latest
  one without any derate (36 ps of it before the tile pin), because the
  early side sees smaller slews along the whole tree.

So the early side of a tile arc is shorter in place than the derated late
side by more than the segment's 5% derates can express, and sign-off reads
one Liberty view per corner for a hardened block. We did not settle whether
the model's tables also carry an offset of their own. (They did: the tables counted the
SDC's output load twice, see :doc:`tile_views_load`.) The row stays in
``signoff/pending``. The segment's own timing figures come from flat timing
and do not rest on these arcs.

Not run
-------

The views were written and checked in the working build, not from a clean
checkout; the clean ``make signoff`` at ``74d9c57`` runs both steps again.
