Interface of the reference fetcher
==================================

The fetcher (``mcf_top``) takes block-fetch commands from one decoder core,
reads reference samples through four stream caches and an AXI4 read master,
interpolates them as ITU-T H.265, subclause 8.5.3.3.3 (fractional sample
interpolation) describes, and returns the prediction samples in command order.
This document gives what is seen at the ports and registers. It is the
specification that the testbench and the reference model are written from.

Ports
-----

All ports are synchronous to ``core_clk`` except the register port, which is
synchronous to ``reg_clk``, and the two resets.

=================== ===== ============ ============================================
Port                Dir   Width        Function
=================== ===== ============ ============================================
``core_clk``        in    1            core clock, 960 MHz (1.0 GHz revision)
``core_rst_n``      in    1            core reset, active low, asynchronous assert
``reg_clk``         in    1            register-port clock, 100 MHz
``reg_rst_n``       in    1            register-port reset, active low
``cmd_valid``       in    1            command valid
``cmd_ready``       out   1            command accepted when both are high
``cmd_data``        in    64           command, see `Commands`_
``pred_valid``      out   1            prediction word valid
``pred_ready``      in    1            prediction word taken when both are high
``pred_data``       out   64           four prediction samples, see `Predictions`_
``pred_tag``        out   2            the command's tag
``pred_last``       out   1            last word of the block
``m_axi_ar*``       out   see below    AXI4 read address channel
``m_axi_r*``        in    see below    AXI4 read data channel
``reg_req``         in    1            register request (four-phase)
``reg_ack``         out   1            register acknowledge
``reg_write``       in    1            1 for a write
``reg_addr``        in    10           word address
``reg_wdata``       in    32           write data
``reg_rdata``       out   32           read data, valid while ``reg_ack`` is high
``scan_en``         in    1            scan shift enable, 0 in functional mode
``scan_in``         in    12           scan chain inputs
``scan_out``        out   12           scan chain outputs
=================== ===== ============ ============================================

In functional mode ``scan_en`` is 0 and ``scan_in`` is ignored. ``scan_out``
carries the chains' last flip-flops and has no functional meaning.

Commands
--------

A command is taken in every cycle in which ``cmd_valid`` and ``cmd_ready``
are both high. ``cmd_data`` must be stable while ``cmd_valid`` is high and
``cmd_ready`` low. ``cmd_valid`` may fall before the command is taken. Only a
command taken counts.

=========== ======= ================================================================
Bits        Field   Meaning
=========== ======= ================================================================
[3:0]       stream  stream, 0 to 15
[7:4]       picture reference picture slot of the stream, 0 to 15
[9:8]       comp    component: 0 luma, 1 Cb, 2 Cr; 3 must not be sent
[10]        width8  luma block width: 0 for 4, 1 for 8 samples
[11]        height8 luma block height: 0 for 4, 1 for 8 samples
[22:12]     x       block position, in samples of the component's plane
[33:23]     y       block position, in samples of the component's plane
[47:34]     mv_x    motion vector, two's complement, in quarter luma samples
[61:48]     mv_y    motion vector, two's complement, in quarter luma samples
[63:62]     tag     returned with every prediction word of the block
=========== ======= ================================================================

Chroma blocks are always 4x4, and ``width8`` and ``height8`` are ignored for
them. The pictures are 4:2:0 with 10-bit samples. For a chroma block the
motion vector is read in eighth chroma samples, which is the vector that
H.265 derives for 4:2:0 (mvCLX equal to mvLX).

For a block of width ``w`` and height ``h`` the fetcher returns
the samples ``predSampleLX`` of that subclause with ``BitDepth`` 10, so ``shift1`` is 2, ``shift2`` is 6 and
``shift3`` is 4. The integer and fractional parts are
``xInt = x + (mv_x >>> 2)`` and ``xFrac = mv_x & 3`` for luma, and
``xInt = x + (mv_x >>> 3)`` and ``xFrac = mv_x & 7`` for chroma (likewise
for y). Reference samples outside the picture take the value of the nearest
sample inside it: the column is clipped to ``0 .. W-1`` and the row to
``0 .. H-1``, where ``W`` and ``H`` are the picture's width and height in
samples of that component (for chroma, half the luma size in the stream's
``SIZE`` register). The filter coefficients are those of that subclause.

Predictions
-----------

Each block returns ``w * h / 4`` words in strips of four columns. The words of
a strip are its rows from top to bottom, and the strips go from left to right.
An 8x8 luma block returns 16 words: rows 0 to 7 of columns 0 to 3, then rows
0 to 7 of columns 4 to 7. In each word, sample ``k`` (column ``4s + k`` of
strip ``s``) is ``pred_data[16k+15:16k]``, a two's complement value. A value
above 32,767 is returned as 32,767.
``pred_tag`` carries the command's tag on every word, and ``pred_last`` is
high on the block's last word.

Blocks leave in the order in which their commands were taken, whatever their
streams, caches, hits and misses. A word is held stable while ``pred_valid``
is high and ``pred_ready`` low. The fetcher never lowers ``pred_valid``
before the word is taken.

While ``pred_valid`` is low, ``pred_data`` carries no word and need not equal
the last one, but it does not change from one cycle to the next, so the idle
port does not toggle. This holds from the first word after a core reset on.

Reference pictures in memory
----------------------------

A picture buffer holds three planes. Each plane is stored in tiles of 12x4
samples, one tile in each 64-byte line, with a row pitch of 256 tiles. The
line address (byte address divided by 64) of the tile that holds sample
``(x, y)`` of component ``c`` is::

    line = {base[14:0], c[1:0], (y / 4)[8:0], (x / 12)[7:0]}

where ``base`` is the picture's entry in the base-address table. So a picture
buffer is aligned to 32 MB, and each plane starts 8 MB after the previous one.

Within a line, row ``r`` (0 to 3) sample ``k`` (0 to 11) is held in beat
``r / 2`` at bits ``[120 * (r % 2) + 10 * k + 9 : 120 * (r % 2) + 10 * k]``.
Bits 255 to 240 of each beat are not used.

AXI4 read master
----------------

================== ===== ===== ======================================================
Signal             Dir   Width Use
================== ===== ===== ======================================================
``m_axi_arvalid``  out   1
``m_axi_arready``  in    1
``m_axi_araddr``   out   40    ``{line, 6'b0}``, 64-byte aligned
``m_axi_arid``     out   6     ``{cache, entry}``: cache 0 to 3, miss entry 0 to 15
``m_axi_arlen``    out   8     always 1 (two beats)
``m_axi_arsize``   out   3     always 5 (32 bytes a beat)
``m_axi_arburst``  out   2     always 1 (INCR)
``m_axi_rvalid``   in    1
``m_axi_rready``   out   1     low while a cache's fill buffer is nearly full
``m_axi_rdata``    in    256
``m_axi_rid``      in    6
``m_axi_rresp``    in    2
``m_axi_rlast``    in    1     high on the second beat
================== ===== ===== ======================================================

The master never has two reads with one ID outstanding, so up to 64 reads are
outstanding. Responses may return in any order and may interleave beat by beat
between IDs. A response of SLVERR or DECERR is used like OKAY: its data fills
the line, and ``STATUS.axi_error`` and ``ERROR_INFO`` record it. AXI4 signals
that are not listed are not driven, and the interconnect port ties them to
their defaults.

Register port
-------------

The port is a four-phase handshake in the ``reg_clk`` domain. The requester
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable,
and holds them until ``reg_ack`` rises. The fetcher samples them once, in the
first ``reg_clk`` cycle in which it sees ``reg_req`` high while idle, and keeps
that copy in registers that no reset clears, so the access that it completes
is always the one sampled. It raises ``reg_ack`` when the access is complete,
with ``reg_rdata`` valid for a read. The requester then lowers ``reg_req``, and
the fetcher lowers ``reg_ack``. A new request must wait until ``reg_ack`` is
low.

================ ========== ==== ==================================================
Address          Register   Mode Contents
================ ========== ==== ==================================================
0x000 to 0x0FF   BASE       RW   base address of stream ``a / 16``, picture slot
                                 ``a % 16``; bits [14:0] are used, all 32 bits
                                 read back as written
0x100 to 0x10F   SIZE       RW   stream ``a - 0x100``: [10:0] picture width and
                                 [26:16] picture height, in luma samples
0x110            STATUS     RW   [0] axi_error: set by an error response, cleared
                                 by writing 1
0x111            ERROR_INFO RO   [15:0] count of data beats with an error,
                                 held at 0xFFFF; [21:16] ID of an error beat
                                 (see below); cleared with ``STATUS.axi_error``
others                           read as 0, writes ignored
================ ========== ==== ==================================================

Which ID ``ERROR_INFO[21:16]`` holds depends on the revision:

=========================================== ===========================================
Design                                      ``ERROR_INFO[21:16]``
=========================================== ===========================================
960 MHz and 1.0 GHz revisions               ID of the latest error beat
Tops of both with the first-error change    ID of the first error beat after a core
                                            reset or a ``STATUS.axi_error`` clear
=========================================== ===========================================

In both, the field reads 0 after a core reset or a clear until an error beat
arrives, and the count and ``STATUS`` behave alike. With the first-error
change, later error beats raise the count but leave the ID alone, so software
reads the root cause of a burst of errors. An error beat in the core cycle of
a clear wins in both revisions: ``axi_error`` stays set, the count becomes 1,
and the field takes that beat's ID. Because the clear is written in the
``reg_clk`` domain, software cannot tell whether a beat that arrives close to
the clear falls before or after it. A beat before the clear is counted and then
cleared, so the register reads no error afterwards; a beat with or after the
clear is the first one recorded.

Bits of ``SIZE``, ``STATUS`` and ``ERROR_INFO`` that the table does not name
read as 0. Picture width and height must be even and at least 16. A ``SIZE``
write applies to the commands taken after it is acknowledged. Commands taken
while it is pending use the old or the new size, switching once in command
order.

A write to a ``BASE`` entry always invalidates that picture's lines in the
stream's cache, even when the value is unchanged. Software must write the
entry after a new picture is in memory and before its first fetch, also when
the buffer is reused at the same address. From the cycle the fetcher takes the
write until it acknowledges it, ``cmd_ready`` is low. Commands taken before the
write use the old base and commands after it the new one.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
the fetcher. No port takes a transfer while the logic behind it is in reset.

=============== ========================== ============================================
Reset           Minimum length             Effect
=============== ========================== ============================================
``core_rst_n``  4 ``core_clk`` cycles      Ends all commands, fetches and predictions.
                                           ``cmd_ready``, ``pred_valid``,
                                           ``m_axi_arvalid`` and ``m_axi_rready`` are
                                           low during the reset. After release the
                                           caches clear their tags, and ``cmd_ready``
                                           rises 71 ``core_clk`` cycles after the
                                           release, 72 where the release meets an
                                           edge. SIZE, STATUS and ERROR_INFO are
                                           cleared, and the BASE table keeps its
                                           contents. The interconnect port is reset
                                           with it, so no response arrives for a read
                                           issued before the reset.
``reg_rst_n``   2 ``reg_clk`` cycles plus  ``reg_ack`` is low. An access that the core
                3 ``core_clk`` cycles      has started is completed inside the core,
                                           but it is not acknowledged. After release no
                                           request is sampled until the core has
                                           finished that access. The requester may
                                           hold or drop ``reg_req`` during the reset.
                                           A request still high after the release is
                                           sampled as a new access.
=============== ========================== ============================================

A register access that meets a core reset is completed after the core reset
ends and the tags are cleared, from the copy sampled at its start. If the core
had already performed it, it is performed again, which leaves the same state.
An access whose ``reg_ack`` has already risen is not performed again.

When both resets meet one access, neither side keeps it: the core forgets what
it had started and the register port forgets the request. The access is then
dropped unless the core had already performed it, so a ``BASE`` entry that
was being written holds either its old or its new value, and the write may have
invalidated the picture's lines without changing the entry. ``SIZE`` is cleared
by the core reset as always. Software repeats the access after both resets. Both clocks run during a
reset.

Where requests meet
-------------------

================================================ ===============================================
Case                                             Outcome
================================================ ===============================================
Two fetches in consecutive cycles need the same  One AXI read. The second fetch waits for the
missing line                                     same fill.
A fetch needs a line whose fill is pending       It waits for that fill; no second read.
A BASE write while that stream's fetches are     Earlier commands complete with the old base;
in flight                                        ``cmd_ready`` stays low until the write is
                                                 acknowledged; later ones read the new picture.
A BASE write to the same value                   The picture's lines are invalidated anyway.
A fill beat and a read want one line-memory      The read goes first; the fill waits. Output
bank                                             values and order are unchanged.
A cache's fill buffer nearly full                ``m_axi_rready`` is low until it drains. No
                                                 beat is lost.
A register access during a core reset            Completed after the reset, see `Resets`_.
A fetch at or beyond the picture edge            Edge samples repeat, see `Commands`_.
Predictions back-pressured by ``pred_ready``     Commands stall; no word is lost or reordered.
================================================ ===============================================

Throughput and latency
----------------------

With every line present the fetcher returns four samples a cycle on 8x8 and
4x8 luma and on 4x4 chroma blocks, and 8/3 samples a cycle on 8x4 and 4x4
luma blocks, whose 11 window rows take six cycles a strip. These rates hold
for blocks spread over the caches (``stream[1:0]``). A cache looks up one
12x4 tile of a window a cycle, so a run of blocks of one cache takes at least
as many cycles a block as its windows span tiles: up to six for 4x4 chroma,
eight for 4x4 luma and ten for 4x8 luma. When ``pred_ready``
is high, a prediction sample is at ``pred_data`` at most 13 cycles after the
line-memory read of the last reference row that it needs.
