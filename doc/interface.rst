Interface specification
=======================

This document gives what is seen at the ports and registers of ``mdet_top``,
fully enough to verify the block from outside. Every stream port uses a
valid/ready handshake: a transfer happens at a rising edge of its clock where
both valid and ready are 1. A source holds valid and data until the transfer.
All outputs are driven from registers, or from registers through one AND gate.

Ports
-----

==================  ===  =====  =========  ==============================================
Port                Dir  Width  Clock      Function
==================  ===  =====  =========  ==============================================
``clk_core``        in   1                 core clock, 1.35 GHz
``clk_cfg``         in   1                 register clock, ``clk_core`` / 2, edges aligned
``rst_core_n``      in   1      clk_core   core reset, active low
``rst_cfg_n``       in   1      clk_cfg    register-file reset, active low
``sym_valid``       in   1      clk_core   symbol pair offered
``sym_ready``       out  1      clk_core   symbol buffer can take a pair
``sym_data``        in   56     clk_core   symbol pair (format below)
``chan_valid``      in   1      clk_core   channel update beat offered
``chan_ready``      out  1      clk_core   channel store can take a beat
``chan_data``       in   128    clk_core   channel update beat (format below)
``llr_valid``       out  1      clk_core   LLR word offered
``llr_ready``       in   1      clk_core   decoder takes the word
``llr_data``        out  128    clk_core   LLR word (format below)
``axil_awvalid``    in   1      clk_cfg    AXI4-Lite write address
``axil_awready``    out  1      clk_cfg
``axil_awaddr``     in   12     clk_cfg
``axil_wvalid``     in   1      clk_cfg    AXI4-Lite write data
``axil_wready``     out  1      clk_cfg
``axil_wdata``      in   32     clk_cfg
``axil_wstrb``      in   4      clk_cfg
``axil_bvalid``     out  1      clk_cfg    AXI4-Lite write response
``axil_bready``     in   1      clk_cfg
``axil_bresp``      out  2      clk_cfg
``axil_arvalid``    in   1      clk_cfg    AXI4-Lite read address
``axil_arready``    out  1      clk_cfg
``axil_araddr``     in   12     clk_cfg
``axil_rvalid``     out  1      clk_cfg    AXI4-Lite read data
``axil_rready``     in   1      clk_cfg
``axil_rdata``      out  32     clk_cfg
``axil_rresp``      out  2      clk_cfg
``scan_en``         in   1                 scan shift enable, 0 in mission mode
``scan_in``         in   33                scan chain inputs
``scan_out``        out  33                scan chain outputs
==================  ===  =====  =========  ==============================================

``scan_en`` must be 0 whenever scan is not in use. ``scan_in`` is not read
while ``scan_en`` is 0.

Symbol pairs
------------

===========  ===============================================================
Bits         Field
===========  ===============================================================
11:0         y1.re (12-bit signed)
23:12        y1.im
35:24        y2.re
47:36        y2.im
50:48        constellation order code: 0 to 4 for 16, 64, 256, 1024 and 4096 points; 5 to 7 act as 4
54:51        channel block index (0 to 15)
55           last pair of its frame
===========  ===============================================================

Each pair is detected with its own order code and block index, so the order
may change inside a frame. The buffer holds up to 512 pairs (two banks of 256)
and up to 7 pending block changes. A pair whose block index differs from the
previous pair's, and the first pair after reset, is a pending block change
from its transfer until it is read. ``sym_ready`` is 0 in reset, while 256
pairs wait in the fill bank and the drain bank is not empty, and while 7 or
more block changes are pending. A pair transferred at edge t can be read from
the cycle that begins at edge t + 2.
Pairs are detected and their LLR words leave in the order of their transfer.
Bank swaps are not visible at the ports.

The detector reads one pair per slot (8 cycles) as long as pairs are held,
their blocks are loaded and the LLR port takes words, so the sustained rate is
one pair per 8 ``clk_core`` cycles.

Channel updates
---------------

A channel block is 1024 bits in four 256-bit words of the channel SRAM
(address ``{block, word}``). Each 256-bit word is written by two beats, each
carrying 120 bits of payload:

===========  ===============================================================
Bits         Field
===========  ===============================================================
119:0        payload
120          0
121          half: 0 for word bits 119:0, 1 for word bits 239:120
123:122      word (0 to 3)
127:124      block (0 to 15)
===========  ===============================================================

A low half (bit 121 = 0) is held in a register. A high half writes the SRAM
word at its own address with ``{16'b0, its payload, held low payload}``, so a
word is written when its high half arrives, with whatever low half arrived
last. A core reset clears the held low half to 0. The SRAM is not cleared by
reset.

===========  ===============================================================
Word bits    Content
===========  ===============================================================
word 0       h11, h12, h21, h22 (I then Q, 12 bits each) at 95:0; w11, w12,
             w21, w22 at 191:96; ``eshift`` at 196:192
word 1       weight table of antenna 1, entry k at ``12k + 11 : 12k``
word 2       weight table of antenna 2
word 3       not read
===========  ===============================================================

Bits that the table does not name are not read.

``chan_ready`` is 0 in reset and in the cycles in which a block load reads the
channel SRAM: at most three span cycles per load, plus one before them, and
longer while the stall is set, because the load advances only with the span.
A load has priority over a beat.

Outcome of an update to a block in use: the update changes only the SRAM.
Pairs keep using the copy loaded before, and the new contents are used from
the next load of that block, which happens when a pair names the block after a
pair that named another. A load takes every update accepted before the
transfer of the pair that causes it. An update accepted later may or may not
be in it, word by word. The order is free.

LLR words
---------

===========  ===============================================================
Bits         Field
===========  ===============================================================
5n+4:5n      LLR n (5-bit signed, -15 to 15), n = 0 to 23
119:0        LLRs 0 to 11: stream 1, label bits 0 to 11; LLRs 12 to 23: stream 2
123:120      pair sequence number, modulo 16 (0 for the first pair after reset)
126:124      constellation order code, as received
127          last pair of its frame
===========  ===============================================================

Label bits 0 to 5 are the I label and 6 to 11 the Q label, bit 0 the least
significant. LLRs of label bits at or above m = order code + 2 in their half
are 0.

The LLR buffer has a fill bank and a drain bank of 256 words each, and it
reads up to three words of the drain bank ahead of the port. The word at the
head of these three drives ``llr_data``. A word stays in the buffer while
``llr_ready`` is 0, and no word is ever lost, because the detector stalls when
the fill bank holds 255 words while the drain bank still holds unread words.
With ``llr_ready`` held at 0 the buffer therefore stops the detector at 259 to
513 words: 255 in the fill bank, 1 to 255 unread in the drain bank and three
read ahead. A buffer that fills from empty with ``llr_ready`` at 0 stops it at
exactly 259 words, which ``LLR_WORDS`` shows.

Registers
---------

AXI4-Lite on ``clk_cfg``, 12-bit byte addresses, 32-bit registers at word
addresses. Address bits 1:0 are ignored. ``axil_wstrb`` selects the bytes
written. Unmapped addresses read 0
and answer SLVERR (``2'b10``) to both reads and writes. A write to a read-only
register is ignored and answers OKAY.

=======  ============  ====  ==========  ==================================================
Address  Name          Type  Reset       Content
=======  ============  ====  ==========  ==================================================
0x000    ID            RO    0x4D444554  fixed identification
0x004    CONFIG        RW    0           bits 3:0: LLR shift (0 to 15); bits 31:4 read 0
0x008    SCRATCH       RW    0           32 bits, no effect
0x010    LLR_WORDS     RO    0           LLR words written to the LLR buffer since core reset
0x014    EMPTY_SLOTS   RO    0           empty slots started since core reset
0x018    STALL_CYCLES  RO    0           ``clk_core`` cycles with the stall set since core reset
=======  ============  ====  ==========  ==================================================

The counters wrap at 2^32 and read 0 while the core is in reset. The register
file takes one write (address and data, in either order or together) and one
read at a time. A write and a read accepted in the same ``clk_cfg`` cycle
proceed independently. A write takes effect at the edge that accepts the later
of its address and data. A read accepted at or before the edge at which a
write takes effect returns the value from before the write. A read accepted
later returns the new value. A counter read returns the value that the counter
holds in the ``clk_core`` cycle that ends at the edge that accepts the read
address.

``CONFIG`` applies per frame: the LLR shift is sampled when a frame's first
pair is read. A frame whose first pair is transferred at ``sym_*`` after the
write response of a ``CONFIG`` write uses the new value. A frame whose first
pair was read in a cycle that ends at or before the edge at which the write
takes effect uses the old value. For a frame between these, either value may
apply; the order is free.

Resets
------

Each reset port passes through a two-stage synchronizer of its own clock, with
no asynchronous clear. The logic behind a port is in reset from two cycles
after the port falls until two cycles after it rises (``clk_core`` cycles for
``rst_core_n``, ``clk_cfg`` cycles for ``rst_cfg_n``). Ready and valid
outputs are 0 in that time, so no port accepts a transfer while the logic
behind it is in reset. A transfer in the two cycles before the logic enters
reset may be accepted and is then discarded. A channel beat taken in those
cycles may or may not have written the channel SRAM.

=================  ==============  =============================================
Reset              Minimum length  Effect
=================  ==============  =============================================
``rst_core_n``     8 ``clk_core``  Empties the symbol buffer, the look-ahead
                   cycles          FIFO, the pipeline and the LLR buffer; both
                                   sets become unloaded; counters clear; the
                                   pair numbering restarts at 0. The channel
                                   SRAM keeps its contents, so blocks need not
                                   be written again. The register file is
                                   untouched.
``rst_cfg_n``      4 ``clk_cfg``   Clears ``CONFIG`` and ``SCRATCH`` and ends
                   cycles          any AXI4-Lite transfer without a response.
                                   The core runs on; frames already started
                                   keep their sampled shift, and later frames
                                   sample the reset value 0 (see below).
=================  ==============  =============================================

A register reset reaches the frames as a ``CONFIG`` write does. A frame whose
first pair was read before ``rst_cfg_n`` falls keeps its shift. A frame whose
first pair is transferred at ``sym_*`` 8 or more ``clk_core`` cycles (4
``clk_cfg`` cycles) after the fall samples 0, because ``CONFIG`` takes its reset
value at the first ``clk_cfg`` edge after the synchronizer and the core copies
it one ``clk_cfg`` cycle later. For a frame between these, either value may
apply.

The core's minimum length covers the two synchronizer stages, the top's reset
register, the tile's reset register and one cycle in which every register that
has a reset sees it. Held together, the resets have the same effect as each
alone. A pair or beat offered in the first cycle after the logic leaves reset
is accepted as soon as the ready output rises. ``sym_ready`` and
``chan_ready`` rise 2 ``clk_core`` cycles after the logic behind them leaves
reset. ``axil_awready``, ``axil_wready`` and ``axil_arready`` rise as the
register file leaves reset.

Throughput
----------

With pairs held and the LLR port ready, a pair is read every 8 ``clk_core``
cycles. Empty slots are started only while a channel block is loading (see the
specification, section Channel blocks, sets and loads) or while a frame
drains. The ``EMPTY_SLOTS`` and ``STALL_CYCLES`` counters show both.
