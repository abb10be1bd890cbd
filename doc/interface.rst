Interface specification
=======================

This note defines what is seen at the ports and registers of ``dsp_segment``
and of ``dsp_tile``. It is the reference for the testbench and for the Python
reference model (``model/dsp_model.py``). The sizes below are for the default
build, ``SLICES_PER_TILE`` S = 2 and eight tiles, so the segment has 16 slices.

Conventions
-----------

- Cycle n of a clock is the period that ends with rising edge n. A value
  "presented in cycle n" is sampled by the design at edge n.
- Slice g of the segment is slice ``g mod S`` of tile ``g / S``. It uses bits
  ``[32 g +: 32]`` of ``fab_a``, ``fab_c`` and ``fab_result``, and bit ``g`` of
  the valid buses.
- FP means IEEE 754 binary32. The integer A and B operands are the low 27
  bits of a 32-bit word, read as two's complement. The integer C operand is
  the whole 32-bit word.
- Every output port is driven straight from a register. While its valid bit is
  low, a data output holds the value it last had with its valid bit high.

Segment ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1,111 ps
   * - ``fabric_clk``
     - in
     - 1
     -
     - fabric clock, 2,222 ps, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - main reset, active low
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``fab_a``, ``fab_c``
     - in
     - 16 x 32
     - ``clk``
     - A and C operands
   * - ``fab_a_valid``, ``fab_c_valid``
     - in
     - 16
     - ``clk``
     - operand valid bits
   * - ``fab_result``
     - out
     - 16 x 32
     - ``clk``
     - slice results
   * - ``fab_result_valid``
     - out
     - 16
     - ``clk``
     - result valid bits
   * - ``casc_in_data``, ``casc_in_valid``
     - in
     - 64 + 1
     - ``clk``
     - cascade from the segment below
   * - ``casc_out_data``, ``casc_out_valid``
     - out
     - 64 + 1
     - ``clk``
     - cascade to the segment above
   * - ``wr_valid``, ``wr_addr``, ``wr_data``, ``wr_mask``
     - in
     - 1, 10, 64, 8
     - ``fabric_clk``
     - buffer SRAM write request
   * - ``wr_ready``
     - out
     - 1
     - ``fabric_clk``
     - write port ready
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 32
     - ``fabric_clk``
     - register request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - ``fabric_clk``
     - register acknowledge and read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable, test mode (0 in functional use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5
     - both
     - scan chains 0 to 3 on ``clk``, chain 4 on ``fabric_clk``
   * - ``drv_cfg_in``, ``drv_leaf_in``
     - in
     - 32, 8
     -
     - row driver inputs, four and one per tile row (not timed)
   * - ``drv_cfg_out``, ``drv_leaf_out``
     - out
     - 32, 8
     -
     - row driver outputs (not timed)

Each clock may run at any frequency up to its rated one, in any phase to
the other. ``clk`` must run at least as fast as ``fabric_clk`` around a
fabric reset. With a slower ``clk``, the main side can take the front end's
sequence bit as served, so a request raised as the reset ends may be
acknowledged before it is performed, and an acknowledged access may be
performed again. Either clock may stop outside a reset. Work that crosses to
it waits until it runs again.

``scan_out`` is low in the RTL. Scan chains are stitched by the flow.

Slice operations
----------------

Each slice accepts one operation or one read in every ``clk`` cycle. In cycle
n, slice g sees:

- an **operation** when ``fab_a_valid[g]`` is 1,
- a **read** when ``fab_c_valid[g]`` is 1 and ``fab_a_valid[g]`` is 0,
- nothing otherwise.

Its result appears on ``fab_result`` with ``fab_result_valid[g]`` high in cycle
n + 8, for operations and reads alike, in every mode. The operands
(``fab_a``, ``fab_c``, the feeder's B word and the slice's mode register) are
captured together at edge n. A mode register written later never changes an
operation already captured.

Mode register
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``fp``
     - 0: integer, 1: FP
   * - 1
     - ``accumulate``
     - 0: every operation restarts, 1: accumulate
   * - 3:2
     - ``addend``
     - fresh addend: 0 zero, 1 C, 2 cascade, 3 cascade subtracted (FP)
   * - 4
     - ``pass``
     - cascade output: 0 own result, 1 cascade input passed through

The reset value is 0: integer multiply with a zero addend, own result on the
cascade.

Operation
~~~~~~~~~

An operation **restarts** when ``fab_c_valid`` is 1 or ``accumulate`` is 0.
Otherwise it accumulates. P is the product of A and B, and F is the fresh
addend. F is taken from ``fab_c`` whenever ``addend`` is 1, whether
``fab_c_valid`` is 1 or not.

.. list-table::
   :header-rows: 1

   * - Mode
     - Restart
     - Accumulate
     - ``fab_result``
   * - integer
     - ACC = F + P
     - ACC = ACC + P
     - ACC[31:0] after the update
   * - FP
     - CH[k] = round(A x B + F)
     - CH[k] = round(A x B + CH[k])
     - CH[k] after the update

An integer operation changes only ACC, and an FP operation only CH[k].

Integer mode:

- P is the 54-bit signed product of A[26:0] and B[26:0], sign-extended to 64
  bits. ACC is one 64-bit register per slice, and additions wrap modulo 2^64.
- F is 0 (``addend`` 0), C[31:0] sign-extended to 64 bits (``addend`` 1), or
  the 64-bit cascade word (``addend`` 2 or 3). A cascade word whose valid bit
  is 0 counts as 0. Code 3 adds the cascade word in integer mode, as code 2
  does.

FP mode:

- A, B, C and the cascade word's bits [31:0] are FP values. F is negative
  zero (``addend`` 0, or a cascade word whose valid bit is 0), C, the cascade
  word (``addend`` 2), or the cascade word with bit 31 inverted (``addend``
  3), so that code 3 gives round(A x B - cascade). Only a valid cascade word
  is inverted: with the valid bit at 0, code 3 adds negative zero, as code 2
  does. A negative zero addend makes the result the correctly rounded
  product, including the sign of a zero product.
- The inverted sign is the only difference between codes 2 and 3, so the
  rules under FP arithmetic apply unchanged. A NaN cascade word still gives
  the canonical NaN, A x B = +inf minus a cascade word of +inf gives NaN,
  a valid +0 (0x00000000) is added as -0 and a valid -0 (0x80000000) as +0.
- The slice has three channel registers CH[0..2]. Channel k of an operation is
  the slice's operation count modulo 3. The count includes every accepted
  operation since the main reset, in every mode, and reads do not advance it.
  Two operations on one channel are therefore at least three cycles apart,
  which is the length of the FP accumulate loop.
- round() is the exact value of A x B + addend, rounded once (fused), as
  given under FP arithmetic below.

Reads
~~~~~

A read changes no accumulator, channel or operation count. Each slice has a
read pointer R in 0..2. Every accepted operation sets R to 0, and every read
advances R by one, modulo 3. The pointer is the only state that a read
changes.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``fab_result`` of a read
   * - integer
     - ACC[63:32]
   * - FP
     - CH[R], then R advances

A read returns the state after every operation accepted before it, and none
after it. The channel is sampled late in the pipeline, so a read that
directly follows an operation on the same channel still sees that
operation's result.

After a main reset ACC and the channels hold unknown values until an
operation restarts them. The reset clears the operation count and R.

Cascade
~~~~~~~

Inside a tile the cascade runs from the capture register at the south pins,
through slice 0 and slice 1, to the launch register at the north pins. Each
slice's cascade output is a register that is loaded at the same edge as its
result register.

- **Own result** (``pass`` = 0): the cascade output carries every result
  that the slice delivers. Its valid bit equals ``fab_result_valid``. The data
  is ACC (all 64 bits) in integer mode and {32'h0, result} in FP mode, for
  operations and reads alike.
- **Pass-through** (``pass`` = 1): the cascade output is the slice's cascade
  input, data and valid, delayed so that the word that the slice would add
  in an operation appears at its output in the cycle that the operation's
  result would. The delay runs in every cycle, independent of operations.
  The passed word is the input word as it arrived, never with the sign
  inversion of ``addend`` 3. A word with valid 0 passes only its valid bit.
- ``pass`` is sampled at every edge, with or without an operation, and the
  value sampled at edge n selects the slice's cascade output of cycle n + 8.

An operation of slice s in tile t presented in cycle n takes the cascade word
that a slice below delivered with an operation presented in cycle n - 5 (the
slice below in the same tile) or n - 7 (slice S - 1 of the tile below). Over
the whole column, with S = 2:

  n(t, s) = n(0, 0) + 12 t + 5 s

The segment's ``casc_in`` word presented in cycle m is the addend of an
operation of slice 0 of tile 0 presented in cycle m - 2. An operation of the
top slice presented in cycle n puts its cascade word on ``casc_out`` in cycle
n + 9. Abutted segments keep the offset of 7 cycles between the top slice of
one and slice 0 of the next.

FP arithmetic
-------------

Results are bit-exact against the reference model.

- Inputs with a zero exponent field are zero of the same sign (subnormals
  flush).
- The exact value A x B + addend is rounded to 24 significant bits, to
  nearest with ties to even, with an unbounded exponent range.
- A rounded magnitude below 2^-126 gives zero with the sign of the exact
  value. A rounded magnitude of 2^128 or more gives infinity.
- An exact zero sum is +0, except that a zero product of negative sign
  plus a negative zero addend gives -0.
- Any NaN input, infinity x 0, and infinity minus infinity give the canonical
  quiet NaN 0x7FC00000. Otherwise an infinite operand gives infinity of its
  sign.

Feeders
-------

Each tile has one feeder that reads its buffer SRAM (128 words of 64 bits)
on ``clk`` and delivers B to the tile's slices. Slice s of the tile uses bits
``[32 s +: 32]`` of each word.

While the feeder runs, operation m of slice s takes lane s of word

  (base + (m mod count) x stride) mod 128

where base, stride and count are the copy taken when the start was accepted
(see CTRL). Operation 0 is the slice's first operation that takes a word
after the start (see "Feeder start and stop"). Every slice counts its own
operations, so the B that an operation gets never depends on the other
slice's traffic. Reads do not count. While the feeder is stopped, B is 0.

The feeder reads a word when the slice that is furthest ahead (the leader)
needs it, and keeps each word's lanes for the other slices in a queue. A lost
lane keeps its count and can be the leader. Each slice holds up to 9 words (a
queue of 8 and the B register at the tile's pins). The feeder keeps the
leader two words ahead: it issues a read at an edge when fewer than two words
for the leader are held or in flight after that edge's operations, and the
word enters the queues at the next edge.

When a word arrives while a slice's queue is full and that slice takes no
word at the same edge, the slice's lane is lost, its later B values are
undefined until the feeder next stops or starts, and the sticky ``overflow``
bit of the tile's STATUS is set. A lost lane sets the bit once per run. A
slice that trails the leader by at most 7 operations is never affected.

SRAM ownership
~~~~~~~~~~~~~~

A running feeder owns the halves of its SRAM (word address bit 6) that its
window can touch. It owns only the half of base when

  base[5:0] + (count - 1) x stride <= 63

and both halves otherwise. A write to an owned half is dropped and sets the
tile's ``wr_error`` bit. Writes to a half that is not owned proceed while the
feeder runs, so the next coefficients can be loaded during a run. A read and
a write never meet on one SRAM word.

Write port
----------

The write port is a valid/ready port on ``fabric_clk``. A write is accepted
at an edge where ``wr_valid`` and ``wr_ready`` are both 1.

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``wr_addr[9:7]``
     - tile
   * - ``wr_addr[6:0]``
     - SRAM word
   * - ``wr_data[63:0]``
     - data
   * - ``wr_mask[7:0]``
     - byte enables, bit i enables ``wr_data[8 i +: 8]``

- ``wr_ready`` is a register. It is 1 whenever the fabric domain is out of
  reset and the hold synchronizers have refilled, and it never depends on a
  feeder, so the port accepts one write per cycle.
- An accepted write reaches the SRAM at the next ``fabric_clk`` edge, unless
  its half is owned then, in which case it is dropped and ``wr_error`` is set.
- A write accepted in the same cycle range as a feeder start or stop that
  touches its half may land or be dropped (the order is free). A write
  accepted at or after the first edge that samples ``reg_ack`` high for a
  start is dropped if its half is owned. One accepted at or after that edge
  for a stop lands.

Register port
-------------

Protocol
~~~~~~~~

The register port is a four-phase handshake on ``fabric_clk``:

1. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` valid, and holds all four until step 3.
2. The segment performs the access and raises ``reg_ack``. ``reg_rdata`` has
   no valid bit. It is defined only while ``reg_ack`` is high after a read.
3. The requester lowers ``reg_req``.
4. The segment lowers ``reg_ack``. A new request may then be raised.

The segment accepts a request only after it has sampled ``reg_req`` low once
since the last acknowledge, or since the fabric reset took effect (see
"Resets"). Accesses are performed in order, one at a time.

At the rated clocks, ``reg_ack`` is sampled high at most 7 ``fabric_clk``
edges after the first edge that samples ``reg_req`` high while the port can
accept it (after a fabric reset, edge j + 2 at the earliest), and at most 15
edges for a CTRL write, whose acknowledge also waits for the write port's
confirmation and, for a start, the first word. These bounds allow one extra
cycle at each synchronizer. Without that cycle, as in RTL simulation, they
are 6 and 12.

Register map
~~~~~~~~~~~~

Addresses not listed read 0 and ignore writes. Tile t (0 to 7) has its
registers at ``16 (t + 1) + offset``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x4453_0802
     - [7:0] slices per tile, [15:8] tiles, [31:16] 0x4453
   * - 0x01
     - REVISION
     - RO
     - 2
     - revision of the design: 0 up to release 1.3.1, 1 in release 1.4, 2 from
       release 1.5
   * - 16 (t+1) + s
     - MODE
     - RW
     - 0
     - mode of local slice s (s < S), bits [4:0]
   * - 16 (t+1) + 4
     - FEED
     - RW
     - 0
     - [6:0] base, [14:8] stride, [22:16] count (0 means 128)
   * - 16 (t+1) + 5
     - CTRL
     - RW
     - 0
     - [0] run: write 1 to start, 0 to stop, reads the last value written, or
       0 after a CTRL write that a fabric reset abandoned with its feeder
       stopped
   * - 16 (t+1) + 6
     - STATUS
     - RO, W1C
     - 0
     - [0] running, [1] overflow, [2] wr_error, [4] owns half 0, [5] owns half 1

- Unused bits read 0.
- ``overflow`` and ``wr_error`` are sticky and are cleared by writing 1 to
  them. A clearing write clears every event before its request and none
  after its acknowledge. An event in between stays set or is cleared (the
  order is free).
- ``wr_error`` is kept in the fabric domain by the register front end, which
  merges it into STATUS read data. Of the two resets, only the fabric reset
  clears it. Every other register is cleared by the main reset only.

Feeder start and stop
~~~~~~~~~~~~~~~~~~~~~

A CTRL write with run = 1 starts the feeder, whether it was running or not:

1. The feeder stops, and base, stride and count are copied from FEED. Later
   FEED writes take effect only at the next start.
2. The owned halves are computed from the copy and signalled to the write
   port.
3. The main side waits until the write port confirms, across the clocks,
   that it holds back writes to exactly those halves.
4. The feeder fetches its first words. From the edge after the first word
   reaches the B register, operations take words and STATUS shows the feeder
   running.
5. The write is acknowledged.

A CTRL write with run = 0 stops the feeder, releases both halves, waits for
the write port to confirm the release, and is then acknowledged.

Operations presented on the tile's slices between the request and the
acknowledge of a CTRL write take, in this order, words that continue the old
run, a B of 0, and, for a start, the words of the new window from its first,
one per operation. Operations that got a B of 0 are not counted. When the
tile's slices are idle from the request to the acknowledge, the first
operation of each slice after the acknowledge is its operation 0.

Resets
------

Both resets enter two-flop synchronizers. Logic uses a synchronous reset. Only
valid bits, state machines and configuration are reset. Both clocks must run
during a reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Takes effect at
     - Ends after
   * - ``rst_n``
     - 4 ``clk`` edges sampled low
     - edge k + 3
     - edge j + 2
   * - ``fabric_rst_n``
     - 4 ``fabric_clk`` edges sampled low
     - edge k + 2
     - edge j + 1

Here k is the first edge of the reset's clock that samples the pin low and j
the first that samples it high again. "Takes effect at" is the first edge at
which registers take their reset values, and "ends after" the last one.

Main reset alone (``rst_n``):

- Operations presented at or after the effect edge are ignored, until the
  first edge after the reset ends. Operations and reads still in the
  pipelines are discarded. No result appears for them.
- Every feeder stops and releases its halves. Modes, FEED, CTRL, the operation
  counts and read pointers, ``overflow`` and the ID path are reset.
- A register access that was acknowledged before the reset is never
  performed again. ``reg_ack`` stays high until ``reg_req`` falls.
- A register access that was requested but not acknowledged is either
  performed before the effect edge, and then undone by the reset, or
  performed after the reset ends, on the reset state. Either way it is
  acknowledged once. The order is free.
- Writes keep landing. Writes accepted until the write port has seen the
  release (at most 4 ``fabric_clk`` cycles after the effect edge) may be
  dropped as writes to owned halves.

Fabric reset alone (``fabric_rst_n``):

- The write accepted at the effect edge is still performed. ``wr_ready`` is 0
  from the effect edge on and rises three ``fabric_clk`` cycles after the
  reset ends, so the first write can be accepted at edge j + 5.
- Running feeders keep running and their halves stay held, because the hold
  synchronizers are not reset. Writes to owned halves are still dropped.
- ``reg_ack`` falls at the effect edge. An access that was not acknowledged
  is abandoned: it may or may not have been performed, and it is not
  acknowledged. A CTRL write that was still waiting for the write port's
  confirmation leaves its feeder stopped with both halves released.
- After the reset a request is served once ``reg_req`` has been sampled low
  at one edge from the effect edge on, and the main side has finished or
  abandoned the old access. A requester that lowers ``reg_req`` during the
  reset can therefore raise it again at any edge from j on. A request that is
  sampled high at every edge from the effect edge on is not served until
  ``reg_req`` has fallen.
- ``wr_error`` bits are cleared.

Both resets together clear everything above. At power-up both resets must be
asserted together, and ``reg_req`` must be sampled low at one edge of the
fabric reset at least.

Tile ports
----------

The tile is the hardened ``dsp_tile``. Its ports are timed on ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - main clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the segment's synchronizer, registered at the
       tile input
   * - ``fab_a``, ``fab_c``, ``fab_a_valid``, ``fab_c_valid``
     - in
     - S x 32, S
     - operands from the segment's west edge
   * - ``fab_result``, ``fab_result_valid``
     - out
     - S x 32, S
     - results
   * - ``feed_b``
     - in
     - S x 32
     - B operands from the feeder's registers
   * - ``cfg_mode``
     - in
     - S x 5
     - mode registers
   * - ``casc_in_data``, ``casc_in_valid``
     - in
     - 64 + 1
     - cascade, south edge
   * - ``casc_out_data``, ``casc_out_valid``
     - out
     - 64 + 1
     - cascade, north edge
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - four scan chains, south to north

Changes between releases
------------------------

Release 1.4 changes the meaning of ``addend`` 3 in FP mode. Up to release
1.3.1 it was a second name for code 2 and added the cascade word. From 1.4 it
subtracts a valid cascade word. A configuration that wrote code 3 in FP mode
on an earlier release gets a different result on 1.4, so software must write
code 2 where it wants the sum. Integer mode, pass-through, reads, the mode
register's layout and reset value, latency and throughput are unchanged.

Release 1.5 keeps the function, ports and registers of 1.4 and corrects two
faults of it. Operations presented while a CTRL write started a feeder took
its first word three times, and every later operation of the run took the
word two places behind its count. A register request first sampled high in
the first cycles after a fabric reset was never acknowledged. Both now behave
as sections "Feeder start and stop" and "Resets" state.

Software tells the releases apart by REVISION (address 0x01). It reads 0 on
every release up to 1.3.1, where 0x01 was an unlisted address, 1 on release
1.4 and 2 from release 1.5. ID is the same on all of them.
