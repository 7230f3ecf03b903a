Joint two-stream soft detector
==============================

The detector takes symbol pairs from carrier recovery, equalizes each pair with a
stored zero-forcing matrix, scores a 16 x 16 set of candidate pairs with a
noise-weighted metric and writes 24 max-log LLRs per pair for the LDPC decoder.
It is one of the two detectors of the modem, one per polarization, at full size.
It is hardened on ASAP7 at 1.35 GHz as two levels: the top ``mdet_top`` and
sixteen instances of the pair-metric tile ``mdet_tile``.

The ports, registers, word formats and reset behaviour seen from outside are
given in the interface specification (doc/interface.rst). This document gives
the arithmetic, the pipeline, the sequencing rules, the units, the clocking and
the floorplan. The Python model in model/ is bit-exact with the RTL at every
stage boundary named in the numerics section below.

Names
-----

========================================  ====================================
Item                                      Name
========================================  ====================================
Levels                                    ``mdet_top``, ``mdet_tile``
Clocks                                    ``clk_core`` (740.74 ps), ``clk_cfg`` (1481.48 ps)
Resets                                    ``rst_core_n``, ``rst_cfg_n``
Modes                                     ``func``, ``shift``
Sizing parameter                          ``LANES`` (metric lanes per tile), 2
========================================  ====================================

A pair slot lasts ``SLOT = 16 / LANES`` cycles of ``clk_core``, which is 8
cycles with two lanes and gives 168.75 M pairs/s.

Numerics
--------

All arithmetic is two's complement. A right shift of a signed value is
arithmetic, so it truncates towards minus infinity. ``sat_n(x)`` clamps to the
n-bit signed range, ``usat_n(x)`` to ``[0, 2^n - 1]``. ``MAX`` is
``2^18 - 1 = 262143``.

Inputs
~~~~~~

* Received samples ``y_r`` (antenna r = 1, 2): 12-bit signed I and Q.
* Channel ``h_rk`` (stream k to antenna r): 12-bit signed I and Q, with 6
  fraction bits, in units of received sample per PAM unit.
* Zero-forcing matrix ``w_kr``: 12-bit signed I and Q.
* Energy shift ``eshift``: 5 bits, one per channel block.
* Weight tables ``table_r[0..15]``: 12-bit unsigned, one table per antenna.
* Constellation order code ``q`` (0 to 4 for 16, 64, 256, 1024 and 4096
  points; codes 5 to 7 act as 4). Each dimension carries ``m = q + 2`` bits
  and ``L = 2^m`` PAM levels ``-(L-1), -(L-3), ..., L-1``. PAM index ``k``
  (0 to L-1) names level ``2k - (L-1)``.

Zero-forcing (front end)
~~~~~~~~~~~~~~~~~~~~~~~~

For each stream k::

    acc_k.re = sum_r (w_kr.re * y_r.re - w_kr.im * y_r.im)
    acc_k.im = sum_r (w_kr.re * y_r.im + w_kr.im * y_r.re)
    x_k = sat_14(acc_k >> 10)

``x_k`` is the estimate in units of 1/16 of a PAM unit, so the stored matrix is
``W = 2^14 H^-1`` with H in received units per PAM unit. A channel weaker
than about 8 received units per PAM unit cannot be inverted within 12 bits.
The products are 24 bits and the sums 26 bits, so nothing overflows before the
shift.

Slicing (front end)
~~~~~~~~~~~~~~~~~~~

Each of the four dimensions (x1.re, x1.im, x2.re, x2.im) is sliced alone::

    u  = x + 16 * (L - 1)
    t  = u >> 5
    k0 = clamp(t - 1, 0, L - 4)
    c  = 2 * k0 + 4 - L

The grid holds the PAM indices ``k0 .. k0 + 3``, so it always lies inside the
constellation. ``c`` is the grid center, an even number from -60 to 60 held in
7 bits. Grid offset ``n`` (0 to 3) is level ``c + 2n - 3`` and PAM index
``k0 + n``.

Candidate ``i`` of a stream (0 to 15) has I offset ``i mod 4`` and Q offset
``i div 4``. Tile i owns stream-1 candidate i. Stream-2 candidate j is scored
in slot cycle ``j div LANES`` on lane ``j mod LANES``.

Bit labels
~~~~~~~~~~

Each dimension is Gray-mapped: PAM index ``k`` carries the label
``g = k xor (k >> 1)``. The 12 label bits of a candidate are
``b = 0 .. 5``, bit b of the I label, and ``b = 6 .. 11``, bit ``b - 6`` of the
Q label. Bits at or above m in either half are always 0.

Images (front end and tile)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The image of candidate s of stream k at antenna r::

    img.re = (h_rk.re * s.re - h_rk.im * s.im) >> 6
    img.im = (h_rk.re * s.im + h_rk.im * s.re) >> 6

``img`` fits 13 bits signed (at most 2 x 2048 x 63 before the shift). The front
end makes the stream-2 images ``q_r`` and the tile makes its own stream-1
image ``p_r``.

Pair metric (tile)
~~~~~~~~~~~~~~~~~~

For stream-1 candidate i and stream-2 candidate j, per antenna r::

    z_r = p_r + q_r                                  14 bits signed
    e_r = sat_12(y_r - z_r)                          each component
    D_r = min(MAX, (e_r.re^2 + e_r.im^2) >> 5)       18 bits unsigned
    a_r = z_r >> 2                                   12 bits signed
    E_r = a_r.re^2 + a_r.im^2                        24 bits unsigned
    idx_r = min(15, E_r >> eshift)
    w_r = table_r[idx_r]                             12 bits unsigned
    m_r = (D_r * w_r) >> 12                          18 bits unsigned
    metric = min(MAX, m_1 + m_2)

``D_r`` is the squared error and ``E_r`` the signal energy that selects the
weight ``1 / (N0 + phase-noise variance x energy)``, which the channel block
holds already scaled to 12 bits.

Running minima (tile)
~~~~~~~~~~~~~~~~~~~~~

For each stream-2 label bit b (0 to 11) and value v (0, 1) the tile keeps::

    min_{b,v} = min over j with label2_j[b] = v of metric(i, j), else MAX

Minimum ``n = 2b + v`` (0 to 23) leaves in output group ``n div 4`` (0 to 5)
at bits ``18 (n mod 4) + 17 .. 18 (n mod 4)`` of ``mo_data``. The tile's
overall minimum ``T_i = min(min_{0,0}, min_{0,1})``.

Minimum trees and LLR formation (top)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    M2_{b,v} = min over tiles i of min_{i,b,v}
    M1_{b,v} = min over i with label1_i[b] = v of T_i, else MAX
    d   = M_{b,1} - M_{b,0}                           19 bits signed
    r   = d                                           when shift = 0
    r   = sign(d) * ((|d| + 2^(shift-1)) >> shift)    when shift > 0
    llr = clamp(r, -15, 15)                           5 bits signed

``M`` is ``M1`` for LLRs 0 to 11 (stream 1) and ``M2`` for LLRs 12 to 23
(stream 2). A positive LLR favours bit value 0. The LLR of a label bit at or
above m in its half is 0. ``shift`` is the LLR shift that the frame's first pair sampled
(0 to 15).

Stage boundaries of the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The front end keeps the zero-forcing sums in carry-save form and takes the
slice index ``t`` straight from the final sum, which gives the same ``k0`` and
``c`` as saturating ``x`` first, because saturation moves only values whose
index lies beyond every grid clamp. ``x_k`` therefore exists in the model but
in no register.

The model returns, for every pair, ``x_k``, the grid (``k0`` and ``c`` of each
dimension), ``q_r`` of every stream-2 candidate, ``p_r`` of every tile,
``metric(i, j)`` for all 256 pairs, the 24 minima of every tile, ``M1`` and
``M2``, the 24 LLRs and the packed LLR word. The unit benches compare at these
boundaries.

Pipeline and latency
--------------------

Cycle numbers count from the cycle in which the symbol SRAM read is issued
(slot cycle 0 of the pair's slot). A register "in cycle N" holds the value from
edge N on. ``t`` is the slot cycle (0 to SLOT - 1), which is carried down the
pipeline with each word.

=====================================================  =====  ========  ===========
Stage                                                  Level  Cycle     LANES = 1
=====================================================  =====  ========  ===========
Symbol SRAM read issued                                top    0         0
Symbol word registered                                 top    2         2
Zero-forcing products, sums, slice index (carry-save)  top    3 to 5    3 to 5
Slicing, grid centers, PAM indices                     top    6 + t     6 + t
Stream-2 candidates, image products                    top    7 + t     7 + t
Image sums, labels                                     top    8 + t     8 + t
Broadcast register                                     top    9 + t     9 + t
Tile input register                                    tile   10 + t    10 + t
Stream-1 image (S1)                                    tile   11 + t
Image sum, error, saturation (S2)                      tile   12 + t
Squares (S3)                                           tile   13 + t
Sums, D, E, energy index (S4)                          tile   14 + t
Weight table read (S5)                                 tile   15 + t
Weighting products (S6)                                tile   16 + t
Antenna sum, saturation, lane minimum (S7)             tile   17 + t
Minimum update, last one into the output register      tile   25        33
Output groups 0 to 5 on ``mo_data``                    tile   25 to 30  33 to 38
Capture at the top                                     top    26 to 31  34 to 39
Minimum trees (two stages)                             top    33        41
LLR formation (two stages)                             top    35        43
Pack and LLR SRAM write issued                         top    36        44
=====================================================  =====  ========  ===========

The latency from the symbol SRAM read to the LLR SRAM write is 36 cycles with
two lanes and 44 with one, against the bound of 44. Two lanes leave 8 cycles
for stages that closure may add. The front end recomputes every stage in every
cycle from registers that hold the pair for the whole slot, so that the
stream-2 candidate of slot cycle t uses the same pair data as cycle 0.

Sequencing
----------

Span and stall
~~~~~~~~~~~~~~

The stalled span runs from the symbol SRAM read to the LLR SRAM write: the
symbol read port, the front end, the broadcast register, the tiles, the
capture registers, the minimum trees, LLR formation, the LLR write port, the
slot counter and the channel store's load sequence. The symbol fill, the
look-ahead FIFO, channel writes, the LLR drain and the register file never
stall.

The stall ``stall`` holds every register of the span in the same cycle
through clock-gate enables. It is the OR of two registers, each set in the
cycle after its cause: ``stall_full`` beside the LLR buffer and
``stall_underrun`` in the sequencer. Each cause is registered where it arises,
so no stall path crosses the die twice. The tiles take the same value from
``stall_column``, one register per tile column, which is loaded with the OR
of both causes and so equals ``stall`` in every cycle. Each copy drives only
the four tiles of its column. The causes are:

* almost-full: the LLR buffer's fill bank holds 255 or more words after this
  cycle's write and no swap is due, so the write of the next cycle could be
  lost;
* underrun: the next cycle starts a slot (the slot counter is at SLOT - 1 and
  the span advances, or the span is held at slot cycle 0), no pair is held in
  either symbol bank, and no pair with the last-of-frame flag is in flight.

Because the whole span is held, no pair in flight needs space in the LLR
buffer, and the almost-full threshold is one word. The stall registers are 0 in reset,
and the synchronized reset forces the enable of every clock gate whose
registers have a reset to 1, so synchronous resets always see clock edges.
The gates of the weight-table entries open only for a table write, since the
tables hold no reset.

Slots and empty slots
~~~~~~~~~~~~~~~~~~~~~

The slot counter advances when the span advances. At slot cycle 0 the
sequencer starts either a pair slot or an empty slot. A pair slot reads the
next pair from the drain bank. An empty slot carries ``valid = 0`` down the
pipeline and writes no LLR word. An empty slot is started when:

* a pair is held but the channel block that it names is not loaded (see block
  loads below), or
* no pair is held and a pair with the last-of-frame flag is in flight (read,
  and its LLR word not yet written). A frame therefore always drains.

Frames and per-frame settings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame's first pair is the first pair read after reset or after a pair with
the last-of-frame flag. When it is read, the LLR shift (register ``CONFIG``) is
copied into a ``clk_core`` register. The shift, the order code, the last flag,
the pair's sequence number and the stream-1 PAM indices travel with the pair
in a pair-information queue (at most six entries) from the broadcast register
to the LLR formation, and the set select travels in the front end's pipeline
and the broadcast word, so two frames in flight never share a setting.

Channel blocks, sets and loads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The front end has two register sets (H, W and ``eshift``) and every tile has
two weight tables per antenna. Set s of the front end and table s of the tiles
are used together, and every pair carries its set select ``s`` from the symbol
read to the tile's table read.

The look-ahead FIFO (8 entries) holds one entry for every written pair whose
block index differs from the previous written pair's (the first pair after
reset always makes one): the block index and the pair's 10-bit sequence
number. Pairs are numbered in write order from 0 after reset, modulo 1024.

The channel store loads the block that the FIFO's head names into the set that
is not in use (``next``), in this order, advancing only when the span does:

1. Read words 0, 1 and 2 of the block from the channel SRAM into a staging
   register (three reads; a pending channel write delays a read by one cycle).
2. Wait until the front-end set ``next`` is free: at least 14 span cycles
   have passed since the slot start of the last pair that used it. Then copy
   word 0 into it.
3. Wait until table ``next`` is free: at least ``13 + SLOT`` span cycles have
   passed since the slot start of the last pair that used it. Then send the 16
   table writes, one index per span cycle (both antennas in one write), through
   the broadcast word.
4. Mark set ``next`` loaded.

After a core reset both sets are unloaded and set 0 is current. A pair whose
sequence number equals the head's is the block change. Its slot
starts only when set ``next`` is loaded; otherwise the sequencer starts empty
slots. At that slot the front end swaps (``current`` becomes ``next``) and the
FIFO entry is popped, so the following load can begin. Step 2 and step 3
protect pairs that still use the old contents of the set, since a pair reads
the front-end set up to cycle 13 of its slot and the tile table up to cycle
``14 + SLOT``.

An update of a block through the channel port changes only the SRAM. Pairs go
on using the copy that was loaded, and the update is seen at the next load of
that block, which happens only when a pair names the block after a pair that
named another.

The cost of a block change, with the pairs buffered well ahead, in empty
slots before the new block:

==================================  ======================================  ===============
Slots between block changes         Two lanes                               One lane
==================================  ======================================  ===============
4 or more                           0                                       0
3                                   at most 1                               0
2                                   at most 2                               0
1                                   at most 3                               at most 1
First pair after reset              at most 4 (the load starts with it)     at most 2
==================================  ======================================  ===============

Units
-----

======================  =====  =====================================================
Unit                    Level  Function
======================  =====  =====================================================
Symbol buffer           top    Fill and drain banks (two 256 x 64 SRAMs), look-ahead FIFO
Channel store           top    Channel writes, block loads, the two front-end sets
Front end               top    Zero-forcing, slicing, stream-2 images and labels
Broadcast               top    The broadcast register (276 bits with two lanes), one copy per tile column
Pair-metric tile        tile   Stream-1 image, weighted metric, 24 running minima
Minimum trees           top    Capture of the tiles' groups, M1 and M2
LLR formation           top    Subtraction, shift, rounding, saturation, packing
LLR buffer              top    Fill and drain banks (two 256 x 128 SRAMs), LLR port, almost-full stall register
Sequencer               top    Slot counter, underrun stall register, empty slots, pair queue
Register file           top    AXI4-Lite slave on ``clk_cfg``
======================  =====  =====================================================

Broadcast word
~~~~~~~~~~~~~~

The broadcast register drives ``bc_valid`` (the slot carries a pair) and
``bc_data`` to the tiles. It stands four times, one copy for each tile
column, and each copy drives the four tiles of its column. With ``BASE = 118`` and ``LANE_W = 64``:

======================  ==========================================  =====
Field                   Bits                                        Width
======================  ==========================================  =====
first slot cycle        0                                           1
last slot cycle         1                                           1
set select ``s``        2                                           1
``eshift``              7:3                                         5
y1.re, y1.im            19:8, 31:20                                 24
y2.re, y2.im            43:32, 55:44                                24
h11.re, h11.im          67:56, 79:68                                24
h21.re, h21.im          91:80, 103:92                               24
stream-1 center c.re    110:104                                     7
stream-1 center c.im    117:111                                     7
lane l: q1.re, q1.im    BASE + 64l + 12:0, 25:13                    26
lane l: q2.re, q2.im    BASE + 64l + 38:26, 51:39                   26
lane l: label2          BASE + 64l + 63:52                          12
table write valid       BASE + 64 LANES                             1
table write set         BASE + 64 LANES + 1                         1
table write index       BASE + 64 LANES + 5:2                       4
table write antenna 1   BASE + 64 LANES + 17:6                      12
table write antenna 2   BASE + 64 LANES + 29:18                     12
======================  ==========================================  =====

The width W is ``148 + 64 LANES``: 276 bits with two lanes. The table-write
field is independent of the slot fields and of ``bc_valid``. A tile applies a
table write in the span cycle after its input register holds it, so a write is
held by the stall like every other field.

Tile output
~~~~~~~~~~~

In the cycle after the last minimum update the output register holds the 24
minima, and the tile drives ``mo_valid`` (the slot's ``bc_valid``) with group 0
on ``mo_data`` and then groups 1 to 5 in the following span cycles. The top
captures every tile's groups in the cycle after. ``mo_data`` is undefined while
``mo_valid`` is 0, and an empty slot leaves ``mo_valid`` at 0. With ``LANES = 2`` the next
slot's output comes two span cycles after group 5.

Clocks, resets and modes
------------------------

``clk_cfg`` is ``clk_core`` divided by two outside the block, with rising edges
aligned at the ports. Both are created on their ports, so paths between them
are timed as synchronous. The register file is the only ``clk_cfg`` logic. The
core copies ``CONFIG`` at a frame's first pair, and the register file reads the
core's counters directly, both as single-cycle synchronous paths.

Each reset port is passed as data through two flip-flops of its own clock with
no asynchronous clear, so that both its assertion and its release are
synchronous. Only that output drives registers and clock-gate enables. The
core reset has two more synchronizers of the same two stages, one beside the
west edge that gates ``sym_ready`` and ``chan_ready`` and one beside the east
edge that gates ``llr_valid``, so that the port outputs neither hang on the
large reset net nor cross the die. They can differ from the core's by one
cycle at an edge of ``rst_core_n``, which stays inside the two-cycle window of
the interface specification. The top registers the core reset once more before
it goes to the tiles and the units, and once more in parallel for the
sequencer alone. The tile registers it again. The eight synchronizer
flip-flops are not on a scan chain, because their input is an outside pin
that shift mode must not disturb. Past the synchronizers every reset is
synchronous, so every functional flip-flop can be a scan flip-flop.

The ``shift`` mode holds ``scan_en`` at 1 and runs both clocks at 100 MHz.
Every clock gate is a wrapper around the kit's ICG with its test enable on
``scan_en``. Chains stay within one clock domain and hold at most 3,000
flip-flops. Each tile has two chains. The top has 33 chains: chain k (0 to 31)
runs through a segment of top ``clk_core`` flip-flops and then through chain
``k mod 2`` of tile ``k div 2``, and chain 32 holds the ``clk_cfg`` flip-flops.

Memories
--------

=========================  ===================  =====================  ===========
Instance                   Macro                Use                    Power for IR
=========================  ===================  =====================  ===========
``u_sym_ram0``, ``_ram1``  ``fakeram_256x64``   symbol ping-pong       3 mW each
``u_chan_ram``             ``fakeram7_64x256``  16 blocks of 4 words   5 mW
``u_llr_ram0``, ``_ram1``  ``fakeram_256x128``  LLR ping-pong          5 mW each
=========================  ===================  =====================  ===========

Every SRAM is single-port, with a read latency of one cycle, and sits behind a
wrapper. The project's behavioural models of the three macros (tb/models)
write whole words, since the kit's model ORs writes and ``fakeram7_64x256``
ships only a stub. A ping-pong bank is either the fill bank (written) or the
drain bank (read), never both. The SRAM views are typical-only, so their arcs
carry a 10% derate, and every figure that rests on them is an estimate.

Lint
----

The RTL is linted by the simulator with every warning on. Two patterns in it
are intended and stand as written.

The three-word output queue of the LLR buffer and the weight tables of the
tile are unpacked arrays named ``entry``. Each element is driven by one
continuous assignment from a register in its own generate block, which runs on
the block's own clock gate. Every element therefore has exactly one driver,
and a warning of multiple drivers on ``u_llr_buffer.entry`` or
``u_weights.entry`` comes from a lint that counts drivers per array rather
than per element.

``llr_valid`` is the AND of the queue's head flag and the east-edge reset
synchronizer. The AND is not redundant. The head flag is cleared by the core
reset, which reaches the LLR buffer one register after the synchronizers, so
the flag can still be set in the first two cycles in which the interface
specification (section Resets) requires ``llr_valid`` to be 0. The AND holds
the port at 0 in those cycles. The ``reset_core`` run, which resets the core
with words waiting at the port, covers it.
