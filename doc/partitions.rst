Partition ports
===============

The top talks to the four caches and the filter over the links below. All of
them are synchronous to ``core_clk``, every partition output is registered, and
``core_rst_n`` at a partition is the top's synchronized core reset. Sizes are
named as in ``mcf_pkg``.

Descriptors
-----------

The scheduler sends each command, resolved into a block window, to cache
``stream[1:0]`` over ``desc_valid``, ``desc_ready`` and ``desc_data``
(``descriptor_t``). A descriptor is taken when valid and ready are both high.

For a block of width ``w`` and height ``h`` with ``T`` taps (8 luma, 4
chroma), the window is ``w + T - 1`` columns by ``h + T - 1`` rows, with its
origin at ``x0 = xInt - T/2 + 1`` and ``y0 = yInt - T/2 + 1``. With ``W`` and
``H`` the component's picture size:

==================== ==================================================================
Field                Value
==================== ==================================================================
``stream``           command ``stream[3:2]``
``picture, comp``    from the command
``base``             ``BASE[stream][picture][14:0]``
``tile_x``           ``clamp(x0, 0, W-1) / 12``
``col_first``        ``clamp(x0 - 12 * tile_x, -16, 15)``, two's complement
``col_last``         ``min(W - 1 - 12 * tile_x, 35)``
``tile_y``           ``clamp(y0, 0, H-1) / 4``
``row_first``        ``clamp(y0 - 4 * tile_y, -16, 15)``, two's complement
``row_last``         ``min(H - 1 - 4 * tile_y, 19)``
``width8, height8``  luma block size; both 0 for chroma
``xfrac, yfrac``     luma 0 to 3, chroma 0 to 7
``tag``              from the command
==================== ==================================================================

Window column ``j`` is then sample ``12 * tile_x + clamp(col_first + j, 0,
col_last)`` of the picture row, and window row ``i`` is picture row
``4 * tile_y + clamp(row_first + i, 0, row_last)``. This is exactly the
edge clipping of the interface. A window touches at most three tile columns
and five tile rows.

Line requests and fills
-----------------------

A cache asks for a line with ``miss_valid``, ``miss_ready``, ``miss_line``
(``{base, comp, tile_y, tile_x}``) and ``miss_entry``. It never has two
requests outstanding for one entry. The AXI master returns both beats of the
line with ``fill_valid``, ``fill_entry`` and ``fill_last`` (high on the second
beat, rows 2 and 3), with beat bits [239:0] on ``fill_data``. Beats of
different entries may interleave.

``fill_ready`` high means the cache can take ``FILL_SKID`` more beats. The top
takes an R beat only while every cache's ``fill_ready`` is high, and delivers
it within three cycles.

Slices and grants
-----------------

A block is sent in strips of ``FILTER_COLUMNS`` output columns. Each strip
takes ``S = ceil((h + T - 1) / 2)`` slices: 8 for luma of height 8, 6 for luma
of height 4, 4 for chroma. Slice ``k`` of strip ``s`` carries window rows
``2k`` (``slice_data[109:0]``) and ``2k+1`` (``slice_data[219:110]``), each as
window columns ``4s`` to ``4s + 10``, sample ``c`` at bits ``10c+9 : 10c``.
Rows and columns past the window are don't-care. ``slice_first`` marks the
first slice of a block, and ``slice_info`` (``slice_info_t``) is sent with
every slice. A block has ``N = strips * S`` slices: 16, 12, 8 and 6 for luma
8x8, 8x4, 4x8 and 4x4, and 4 for chroma.

A cache raises ``slice_ready`` when its oldest unread block has every line in
the line memory and locked. The crossbar grants blocks in command order with a
one-cycle ``slice_grant``, only while ``slice_ready`` is high. The block's first
slice is on ``slice_valid`` exactly ``GRANT_TO_SLICE`` cycles after the grant,
and its ``N`` slices follow in consecutive cycles. Fills never stall them.
``slice_ready`` is low in the cycle after a grant. The crossbar grants the next
block ``N`` cycles after the previous grant, or later, so slices of two caches
never meet. It grants only when the egress buffer has room for all of the
block's words.

The filter takes a strip's slices in consecutive cycles and puts out row ``r``
of the strip ``FILTER_DELAY + r`` cycles after the strip's first slice is at
its input. Strips and blocks may follow each other with no gap.

Invalidation
------------

For a ``BASE`` write the top holds ``inv_valid`` high, with ``inv_stream``
(``stream[3:2]``) and ``inv_picture``, until the cache pulses ``inv_done``.
It sends the cache no descriptor meanwhile. The cache waits until it holds no
descriptor and no pending miss, clears every way of the stream's 16 sets whose
tag holds that picture, and then pulses ``inv_done``.

After a core reset each cache clears its 64 sets, which takes 64 cycles, with
``desc_ready`` low. The top keeps ``cmd_ready`` low until every cache has
raised ``desc_ready`` once.
