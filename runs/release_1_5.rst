Release 1.5: new layout with the feeder and register port mends and scan_en timed
===================================================================================

Release 1.5 is a new layout of both levels. Its RTL is release 1.4's, with
the cascade subtract written into the slice in place of its patch, REVISION
at 2, and two faults of release 1.4 mended. Both levels' shift modes now time
``scan_en``. A metal-only change on release 1.4's databases was not made:
the feeder fix touches the count logic of all sixteen slice lanes in the
eight feeders, and the register front end needs a new flop, while the spare
flops are off the scan chains.

.. image:: release_1_5.png
   :width: 160px

Faults and mends
----------------

Feeder start under traffic. With the start at edge e, the first word reached
the B register at e + 2 and the second entered the queue at e + 3, but
``pop`` was ``running & op_valid`` and ``running`` rose only at the edge
after slice 0 held two words (e + 4). Operations presented at e + 3, e + 4
and e + 5 all captured word 0, and every later operation of the run took the
word two places behind its count. A slice now counts an operation once it
holds a word (``held != 0``), and ``running`` rises at the edge after slice 0
holds its first word. While a feeder fetches, a slice that holds one word
always has the next in flight, so the count can start at the first word
without underflow.

Register request after a fabric reset. ``armed`` was cleared at every edge
of the reset and set only by a low ``reg_req`` after it, so a request first
sampled high at j + 2, the first edge after the reset, was never served. A
low ``reg_req`` at any edge of the reset now arms the front end, and a new
flop (``resetting``, the reset delayed by one edge) lets the first edge of
the reset drop an arming from before it, so a request held high through the
whole reset still waits for ``reg_req`` to fall.

Timing of ``scan_en``. Both levels' shift SDCs held ``scan_en`` at 1 by
case analysis, so no sign-off mode timed it. The shift SDCs now give it the
5 ns shift budget (against both clocks in the segment, with the arrival
counted from one clock bounded to a shift period at the other clock's
flops), and ``test_mode`` stays a constant as a static control.

Tests
-----

``tb/`` stays as it was frozen. ``changes/release_1_5/tb.patch`` applies
after release 1.4's patch and adds:

- to the ``feeder`` run, a start of tile 0's stopped feeder (base 0, stride
  1, count 128) and a restart of the running feeder onto base 102, stride 3,
  count 11, each with both slices operating in every cycle from 20 cycles
  before the request to 60 after the acknowledge (A = 1, integer mode, a zero
  addend). Each SRAM lane is distinct and nonzero in bits 26:0, and the
  results are checked in order: zeros, then the window from its first word,
  one word per operation.
- to the ``fabric_reset`` run, an ID read around a fabric reset of four
  edges with ``reg_req`` high from j + 2, high from j, lowered inside the
  reset and raised again at j, and held high through the reset and beyond.

On release 1.4's RTL the feeder run fails on the repeated first word
(``result 54 of slice 0 is 0004162b, expected 000b2f5f (word 1 of window
0)``), and the three requests that must be served are never acknowledged
(``reg_ack not sampled high by edge k + 12``). On release 1.5's RTL every run
passes, and the served requests are acknowledged 5 edges after j + 2, as an
ordinary read is. Four planted mistakes of the mends (``[[fault]]`` in the
segment's configuration) each fail the bench.

@@RESULTS@@
