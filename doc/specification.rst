Design specification of the reference fetcher
=============================================

The reference fetcher (``mcf_top``) serves one decoder core. It takes
block-fetch commands, finds the reference samples of each block in one of four
stream caches, reads missing lines over an AXI4 port, interpolates the samples
in a separable filter and returns the predictions in command order. What is
seen at the ports and registers is specified in *Interface of the reference
fetcher*, and the links between the top and its partitions in *Partition
ports*. This document explains how the inside works and where its sizes and
margins come from.

The design is built in ASAP7 as three levels. The top holds the command path,
the AXI master, the slice crossbar, the egress buffer and the register port.
The stream cache ``mcf_cache`` is hardened once and placed four times
(``u_cache0`` to ``u_cache3``), and the filter array ``mcf_filter`` once
(``u_filter``). The base revision signs off at 960 MHz (1.0417 ns). A second
revision reaches 1.0 GHz by timing ECO on the routed databases with no logic
change, so we design each logic stage for 1.0 ns from the first synthesis.
Sizes named in capitals are parameters of the package ``mcf_pkg``.


Data flow
---------

A command names a stream, a reference picture slot, a component, the block
size and position, and a quarter-sample motion vector. The scheduler reads the
picture's base address from a 256x32 SRAM (16 streams by 16 slots), works out
the reference window and sends it as a descriptor to cache ``stream[1:0]``.
Cache k therefore serves streams k, k+4, k+8 and k+12, and consecutive streams
land on different caches. The window is the block grown by 7 samples in width
and height for the 8-tap luma filter, or by 3 for the 4-tap chroma filter, with
samples outside the picture clamped to its edge. The scheduler also pushes the block's
cache and size into the order FIFO (ORDER_FIFO_DEPTH blocks), which is how the
predictions keep command order.

The picture size for the clamp travels with the command. Each entry of the
command skid buffer keeps the size of its stream from the cycle in which the
command was taken, and the scheduler's first stage (stage A) uses that copy
instead of reading the ``SIZE`` registers when it issues the command. A
``SIZE`` write therefore never reaches a command taken before it, even while
the skid buffer holds taken commands back, and the write needs no drain.

The cache looks up the window's tiles, asks the AXI master for the lines it
lacks, and keeps the block in its prefetch queue until the block's turn comes.
The crossbar then grants the block, the cache reads it out as slices of two
window rows, and the filter turns each strip of FILTER_COLUMNS output columns
into one prediction word a row. The words leave through the egress buffer at
``pred_data``.

Reference pictures are stored in tiles of 12x4 samples, one tile to a 64-byte
line (two AXI beats). The line address is the base address followed by the
component and the tile coordinates at a fixed pitch of 256 tiles a row, so the
miss path has no multiplier. The exact layout is given in the interface
specification.

The units and their first cell estimates are below. They add up to 12,000 cells
of the top's own, 18,000 a cache and 24,000 for the filter, about 108,000
placed cells in all with the hold buffers at the SRAM inputs included.

============================= ====== ================================================== ======
Unit                          Level  Function                                           Cells
============================= ====== ================================================== ======
Command ingress, scheduler    top    skid buffer with picture sizes, base-address       3,000
                                     lookup, window and line address, dispatch, order
                                     FIFO
AXI read master               top    arbitration of the caches' line requests, AR       3,000
                                     channel, R routing by ID, fill bus
Slice crossbar                top    grants in command order, register above the filter 3,000
Egress, register port, resets top    prediction buffer and output register, register    3,000
                                     port and its synchronizers, registers, reset
                                     synchronizers
Tag lookup                    cache  one tile a cycle, four ways read in parallel       2,000
Miss table                    cache  16 entries, lookup, merge and allocate in one step 3,000
Prefetch queue, ways, locks   cache  32-entry queue, way array, per-line user counts    4,000
Fill and read sequencer       cache  fill buffer, bank arbitration, reads from the      3,500
                                     grant on
Window aligner                cache  11 samples of two rows from four 120-bit bank      5,500
                                     reads
Horizontal filter             filter two rows of FILTER_COLUMNS outputs a cycle, 8 or 4 9,500
                                     taps
Vertical filter               filter 16-row intermediate store, one row a cycle, round  12,500
                                     and clip
Filter control                filter phase decode, strip sequencing, tag and last       2,000
                                     marking
============================= ====== ================================================== ======

These are the first estimates. The counts of the first synthesis, and the plan
corrected from them, are given in *Measured figures*.


Slices, strips and the filter
-----------------------------

The filter works on a block in vertical strips of FILTER_COLUMNS (4) output
columns. For each strip the cache sends the window's rows two at a time, as a
slice of two rows of FILTER_COLUMNS + 7 = 11 samples (220 bits). The filter
computes both rows horizontally in one cycle, keeps the results in a 16-row
intermediate store, and the vertical filter then puts out one row of
FILTER_COLUMNS samples a cycle, rounded and clipped as the interface
specification gives. An 8x8 luma block is two strips of 8 slices (15 window
rows), so it takes 16 cycles, and a 4x4 chroma block is one strip of 4 slices
(7 rows) in 4 cycles.

Row r of a strip leaves the filter FILTER_DELAY (8) cycles plus r after the
strip's first slice reached the filter input. The delay is that of luma row 0.
Its last window row (row 7) comes in the fourth slice, 3 cycles after the
first, and then spends 1 cycle in the input register, 2 in the horizontal
filter and 2 in the vertical filter. The other rows, and all chroma rows, wait 0 to 3 cycles in
the store so that one schedule serves all block shapes. Because reads run
ahead of the vertical filter, a strip and the start of the next one hold up to
14 rows of the store at once. With 16 rows the filter takes strips back to
back without a stall, and it has no back-pressure input.


Pipeline and latency
--------------------

The reconstruction pipeline downstream is scheduled on a bound of 13 cycles
from a line-memory read to the filtered sample at ``pred_data``, with
``pred_ready`` high. For a prediction sample the read that counts is the read
of the last window row that the sample needs, and a row is read in the cycle
in which its address is at the line-memory macros. The stages are:

==================================================== ====== ========
Stage                                                Level  Cycles
==================================================== ====== ========
Line-memory read                                     cache  1
SRAM output into registers beside the macros         cache  1
Alignment into the slice output register             cache  1
Crossbar into its register above the filter          top    1
Filter input register                                filter 1
Horizontal filter                                    filter 2
Wait in the intermediate store                       filter 0 to 3
Vertical filter, round and clip                      filter 2
Egress output register                               top    1
Total                                                       10 to 13
==================================================== ====== ========

Every partition output is registered, and the egress buffer is bypassed when
it is empty, so the table is the whole path. As an example take an 8x8 luma
block granted in cycle 0. Its slices are read in cycles 3 to 18, slice k of
strip 0 carrying window rows 2k and 2k+1. Output row 0 needs rows 0 to 7, the
last of them read in cycle 6, and reaches ``pred_data`` in cycle 16, 10 cycles
later. Output row 7 needs rows 7 to 14, read last in cycle 10, and appears in
cycle 23, 13 cycles later. The second strip follows 8 cycles behind. The last
two rows of every strip meet the bound exactly, so no stage may gain a cycle.


Grants and reservations
-----------------------

A cache must not read a block before the block's turn at the crossbar, or its
slices would wait there and break the latency bound. The crossbar takes blocks
from the order FIFO in command order and grants a block to its cache with a
one-cycle ``slice_grant`` when all of these hold:

- the cache shows ``slice_ready``, so every line of its oldest unread block is
  in the line memory and locked,
- at least N cycles have passed since the previous grant, where N is the
  previous block's slice count,
- the egress buffer has room for all of the block's words.

The cache puts the block's first slice on its output GRANT_TO_SLICE (5) cycles
after the grant and the remaining slices in the cycles that follow. The five
cycles are the grant's input register, the queue read, the bank address
register, the line-memory read and the alignment. Reads of a granted block are
never stalled. Since all caches have the same delay and grants are at least N
cycles apart, the slices of two blocks cannot meet at the crossbar, and they
reach the filter back to back.

The room in the egress buffer is reserved at the grant. The crossbar keeps a
count of reserved words, adds the block's words (``w * h / 4``) at the grant
and subtracts each word as it is taken at ``pred_*``. Room is PRED_FIFO_WORDS
(32) words of the buffer plus the output register. With ``pred_ready`` low the
filter goes on, its words fill the buffer, and the grants stop once the
reservation is used up.

The buffer is sized for back-to-back 8x8 luma blocks with ``pred_ready``
high. A block's words are reserved from its grant in cycle 0 until its last
word leaves in cycle 30, and the next block is granted in cycle 16, when one
word of the first has left. The two together hold 31 words, which fits. Any
delay in returning a word's room to the count costs throughput on these blocks.

Assertions in the RTL hold these rules on every run of the testbench:

- Crossbar slice timing. A cache's slices are on its output in the N cycles
  that start GRANT_TO_SLICE cycles after its grant, and in no other cycle, and
  no two caches send a slice in the same cycle.
- Filter output schedule. Row r of a strip leaves the filter FILTER_DELAY + r
  cycles after the strip's first slice entered it.
- Store occupancy. The intermediate store holds at most 16 rows, and no row is
  read before it is written or written again before its last read.
- Egress room. The reserved words never exceed the buffer and the output
  register, and no filter word meets a full buffer.
- Latency bound, in three parts that each level checks for itself. A slice
  leaves its cache exactly 3 cycles after its line-memory read and is at the
  filter input in the next cycle. With ``pred_ready`` high and the egress
  buffer empty, a filter word is on ``pred_data`` in the next cycle and the
  buffer stays empty. With the filter's schedule, row r of a strip, whose last
  window row r + T - 1 comes in slice (r + T - 1) / 2 rounded down, is on
  ``pred_data`` 3 + 1 + FILTER_DELAY + r + 1 - (r + T - 1) / 2 cycles after
  that slice's read, which is at most 13 for r up to T - 1.


Stream cache
------------

Sets and tags
~~~~~~~~~~~~~

A cache holds 256 lines (16 KB of line memory) in 64 sets of four ways. Each
stream owns 16 sets, and switching between the streams of a cache does not
evict another stream's lines. The set index is::

    {stream[3:2], tile_y[1:0], tile_x[1] ^ tile_y[2] ^ picture[0] ^ comp[1], tile_x[0]}

A bi-predicted macroblock touches about 64 lines, as many as a stream's 16
sets hold, so some of its lookups must wait for a way until its first blocks
have been read. The fold decides which lines meet in a set, and so how early
such a wait ends. Folding ``tile_y[2]`` puts tile rows four apart, which every
tall luma window contains, into different sets. ``comp[1]`` separates Cr from
Cb, whose tiles have the same coordinates, and ``picture[0]`` separates the two
references when their vectors are equal. We do not fold into ``tile_x[0]``,
because it selects the bank group. This index gave the workload 2,855 samples
per 1,000 cycles in the workload run of five rounds that the RTL had then,
where ``{stream[3:2], tile_y[1:0] ^ comp[1:0], tile_x[1] ^ picture[0],
tile_x[0]}`` gave 2,357.

Each way's tags are one 64x28 SRAM, and the four are read in parallel. A tag
holds the valid bit, the picture slot, the component and the tile coordinates
above the index bits (20 bits), so a line is known by its picture slot and not
by its address. A write to ``BASE`` therefore has to invalidate the picture's
lines, as the interface specification requires.

Line memory
~~~~~~~~~~~

The line memory is eight 256x64 macros arranged as four bank groups, each two
macros wide (120 of 128 bits used). A group holds one tile row a word and is
chosen by the row's parity and ``tile_x[0]``. The word address within a group
is the set index without ``tile_x[0]``, then the way, then ``row[1]``.

A slice needs two window rows of 11 samples. Eleven samples span at most two
tiles side by side, whose column parities differ, and two consecutive window
rows differ in parity, so the four tile rows of one slice sit in four
different groups and are read in one cycle. Where the picture edge makes both
rows of a slice the same picture row, the two reads are the same word. The
aligner then picks each output column's sample from the two tile rows read for
it, clamping the column to the picture as the descriptor gives.

Fills and reads
~~~~~~~~~~~~~~~

A fill beat carries two rows of one line and writes the two groups of its
column parity in one cycle. Reads come first. A beat waits in the fill buffer
(8 beats) until both of its groups are free of reads, and is written then.
While fewer than FILL_SKID (4) places are free, the cache holds ``fill_ready``
low, and the AXI master takes no R beat until every cache shows it high again.
FILL_SKID covers the beats already on their way, which the top delivers within
three cycles. A line counts as present when both of its beats are in the line
memory.

Since a cache reads only granted blocks, and those only while their lines are
all present, the reads of one cache stop whenever its next block in command
order is not ready or another cache is granted, and the fill buffer drains then.

Queue, lookup and locks
~~~~~~~~~~~~~~~~~~~~~~~

Descriptors enter the prefetch queue (32 entries) in arrival order. The lookup
takes each stream's descriptors in order, one tile a cycle, ahead of the reads.
For each tile it either finds the line, or chooses a victim way, writes the new
tag and allocates a miss entry. The way is written into a flop array beside the
queue, so the reads need no second tag access. A luma window touches at most 3
by 5 tiles, so the array holds 15 ways (30 bits) an entry. Each stream has two
descriptor slots, and the next descriptor is loaded while the current one is
looked up, so the next window's first tile follows the last tile of the
current one in the next cycle. A window that has no more tiles than slices
then keeps the filter busy. A window with more, such as a 4x4 chroma window of
six tiles against four slices, sets the pace of a run of blocks from one
cache, as *Interface of the reference fetcher* states under throughput.

A descriptor (71 bits) does not fit one 46-bit word of the 32x46 queue memory.
The memory therefore holds what the lookup needs (base, picture, component,
tile coordinates and the window's tile span, 43 bits), and a second flop array
at the same index holds what the reads need (40 bits). With the way array and
the line counts, this unit carries about 3,300 flops, and it is the one most
likely to exceed its estimate.

A line is locked while a queued block that has not been granted needs it,
which covers the time its fill is pending. Each of the 256 lines has a four-bit
count of users. The lookup adds one user a tile, and the grant takes the
block's users off again, two tiles a cycle. A granted block is always read, so
its lines need no lock from then on, and a lookup that waits for a way gets it
about 20 cycles sooner than at the end of the reads. The block still reads its
lines for up to GRANT_TO_SLICE + 16 cycles after the grant, though, and a miss
allocated in that time may have chosen one of them as its victim. The miss
entry therefore notes the released blocks that are still being read when it is
allocated, and the fill buffer holds the entry's beats until the last
line-memory read of those blocks. A block counts as being read from the cycle
after its grant, before its first read, until its last line-memory read. With an AXI latency of 128 cycles no beat
ever waits for this, but it keeps a fast slave from overwriting a line before
it is read.

The victim is the next unlocked way after a per-set round-robin pointer.
When every way of a set is locked, or no miss entry is free, that stream's
lookup waits, and the other streams of the cache go on, because no two streams
share a set. The wait always ends. A window has at most two tiles in one set
(four tile rows and two tile columns apart), and the locks in a stream's sets
belong to its older blocks, which are granted in order and release them.

A miss that finds every way of its set locked is deferred instead, if no other
tile of the cache is deferred and a miss entry is free. Its early entry is taken
at once, so the line's read goes out, and the stream goes on with its next
tiles and blocks. Those of its tiles that fall into the deferred tile's set
wait, though, hits included, because they could lock the way that it needs,
and no younger block is granted before it. A waiting tile rewinds its stream,
so the stream's later tiles are not looked up before it, and a stream's tiles
are always looked up in order. The deferred tile is looked up again
after each lock release and goes ahead of the contexts. When it finds a way it
gives the early entry its line and takes the tag and the lock, and its block
is done once its last tile has also found its line. Until then the entry's beats wait in the fill buffer, where two of the
eight places are enough for them. The macroblock's later misses are thus sent
a whole macroblock ahead instead of after the wait, which raised the workload
run of five rounds from 3,163 to 3,262 samples per 1,000 cycles.

Miss table
~~~~~~~~~~

The miss table has 16 entries, one for each line being fetched, and the AXI ID
of a read is ``{cache, entry}``. An entry sends one request and is freed once
both of its beats are in the line memory. The tags serve as the table's
directory. A line whose fill is pending already has its tag, so a later fetch
of it hits, merges into the entry and issues no second read. A fetch that
finds a line whose fill is pending waits for that fill.

The lookup takes three cycles: the tag read, the compare and the tag and lock
write. Lookup, merge and allocate all happen in the compare cycle, and the
entry is taken at its end. The tag write of the lookup one step ahead comes
after our tag read, so its new tag, its lock and its round-robin step are
bypassed into our compare. Two fetches in consecutive cycles that need the
same missing line therefore see each other, and the second merges into the
first's entry. The lock count of the lookup two steps ahead also changes after
our read and is bypassed too. A hit stalls on a line with 13 users or more,
which leaves room in the four-bit count for the two lookups whose users it
cannot see yet.

An entry names the first block that missed. A block that merged into it is a
younger block of the same stream and is read after that one, so a block is
ready once no entry names it.

Invalidation and reset
~~~~~~~~~~~~~~~~~~~~~~

For a ``BASE`` write the top stops taking commands and asks the stream's cache
to invalidate the picture. The cache waits until it holds no descriptor and no
pending miss, clears every way of the stream's 16 sets whose tag holds that
picture slot, and answers. Only then is the write acknowledged. After a core
reset each cache clears its 64 sets in 64 cycles before the top raises
``cmd_ready``.

Protocol models
~~~~~~~~~~~~~~~

The miss, fill, lock and eviction rules are model-checked in Murphi, with two
models in ``model/murphi/`` that ``make model`` runs in Rumur. Both cover one
stream of one cache at one set of two ways, two miss entries and a queue of
two, the smallest size at which two blocks compete for a way, an entry and a
line.

``mcf_messages.m`` has a rule for each message between the decoder, the
register port, the scheduler, the cache's queue and lookup, the miss table,
the AXI port and the crossbar, and a message that the receiving state does not
expect is an error. Its environment sends commands of two picture slots,
returns beats out of order between IDs and with error responses, writes
``BASE`` with the same or another buffer, rewrites a picture in its buffer and
resets the core once. ``mcf_pipeline.m`` steps the cache one clock cycle at a
time and holds every table: the tag and lock read, the compare with merge,
allocation and deferral, the tag and lock write and the bypasses of the two
lookups ahead, the early entry and its deferred tile, the fill buffer behind
the reads and the hold of released lines, ``slice_ready`` from the miss
entries, and the read sequencer slice by slice. In each cycle its environment
chooses whether a descriptor arrives, an AR is taken, an R beat comes and a
block is granted.

Both models check that:

- a line has at most one miss entry and one way, and a pending way has exactly
  one entry,
- a way becomes a victim only when no queued block that is not yet granted
  needs it and no fill is pending for it, and every lock count equals the
  users that the queue shows,
- every word read for a block holds that block's line and, in the message
  model, the memory's current data for it, or error data with
  ``STATUS.axi_error`` set,
- blocks leave in command order,
- from every state the queue can drain (a liveness property), besides the
  checker's own deadlock check.

============= ======================================== ========== =========== =====
Model         Size                                     States     Rules fired Time
============= ======================================== ========== =========== =====
messages      2 ways, 2 entries, queue 2, 2 blocks in  1,649,672  6,482,052   114 s
              flight, fill buffer 1 beat, 2 slots, 2
              buffers, 3 lines, one core reset
pipeline      2 ways, 2 entries, queue 2, fill buffer  305,258    1,337,184   52 s
              3 beats, 3 lines, 4 slices a block, 3
              cycles from grant to the first read
============= ======================================== ========== =========== =====

The figures are from ``make model`` with Rumur 2025.02.02 on four threads. Both
models find no error in the design as this specification describes it, with
the rules below. Writing them showed five rules that the sections above do not
state, and the design needs each of them:

- A deferred tile must also count the lock releases that came between its own
  tag read and its compare, as a lookup that waits does. Otherwise a release in
  those two cycles is lost, and when it was the last one that the set will see,
  the tile never looks again. The pipeline model then cannot drain.
- The early entry must note the released blocks that are still being read when
  its tile takes a way, not only when the entry is taken. Its beats have
  usually arrived by then, and the way that it takes was often released by the
  grant just before, so they would overwrite a line that the granted block has
  still to read.
- The fill buffer must keep room for the other entries' beats beside the early
  entry's two. With no room left the model deadlocks, because the locks that
  the deferred tile waits for belong to blocks whose fills are then stuck.
- The tag memories are single-port, so a tag write takes the port for a cycle
  and no tag read issues then. The lookup does one tile a cycle on hits and
  loses a cycle on each miss (about 43 a macroblock, which the workload model
  includes).
- Lookups and reads of queued blocks go on while an invalidation waits. The
  cache waits until it holds no descriptor, and a first draft of the message
  model that stopped the lookup at ``inv_valid`` deadlocked with a block in the
  queue.

We also had to decide the following, and the models hold the design to it:

- The top sends ``inv_valid`` only after the last descriptor taken before the
  ``BASE`` write has reached the cache. The base-address table takes the new
  value when the write is taken, since no command is taken until it is
  acknowledged.
- A miss takes its line address from its descriptor's base, never from the
  table.
- A victim may be any unlocked way, which covers every position of the
  round-robin pointer.
- Data of an error response fills the line like OKAY, and later blocks that
  hit the line read it without a new error. The message model stops errors
  once one is recorded, since the flag then stays set.
- Software rewrites a buffer only when no fetch of its old picture is in
  flight, and writes every ``BASE`` entry that points at the buffer before that
  entry's next fetch. Two slots may point at one buffer.
- A fill beat waits in every cycle in which a slice reads a line of the set,
  because all lines of one set share a column parity and so use the same bank
  groups. The slice of a two-line block that reads only other sets leaves the
  groups free, as a window does whose two tiles in one set are four tile rows
  apart, and that is where a fill could overwrite a released line.
- In the pipeline model a block has four slices, read from the third cycle
  after its grant, and the lock counts are sized for their users. The 13-user
  stall of the miss table is therefore not modelled, and a count narrower than
  its users overflows.

The models leave out other streams and sets. No two streams share a set, and
the miss table and AXI IDs that the streams of a cache share are given whole
to the one stream modelled. In the pipeline model every tile is in the
deferred tile's set, so all of them wait while it is deferred, and the stream's
tiles of other sets, which go on, are not modelled. The models also leave out
the crossbar between caches, the egress buffer and the filter, ``fill_ready``
and its skid, the register-port reset, picture sizes and edge clamping, and
line contents beyond their line, buffer and picture version. The pipeline
model has no invalidation, reset or picture change, and the message model has
no cycle timing and no deferral. The first message model, with a fill buffer
of two beats, three blocks in flight and software writing both slots, ran
past five minutes and was cut to the size in the table. Software now writes
and rewrites only slot 0 and its buffer, and slot 1 keeps its buffer and has
blocks of one tile.

Each rule was also turned off once, and each table cut below its need, and the
counterexample found is a test of the testbench. ``make
model-counterexamples`` repeats them.

================================ ================================ ==================================================
Rule turned off                  Counterexample                   Test
================================ ================================ ==================================================
invalidation waits for the       A queued block's line is cleared A fetch, then at once a ``BASE`` write of its entry
queue to drain                   before the block is read         with an unchanged value. The fetch returns the old
                                                                  picture, and the write is acknowledged after it.
``BASE`` write of an unchanged   A fetch after the write returns  Fetch a picture, rewrite its buffer, write the same
value invalidates                the old picture                  ``BASE`` value, fetch again. The new picture
                                                                  returns.
interconnect reset with the core A beat from before the reset     Core reset with reads outstanding, then fetches
                                 arrives for an entry freed by it whose misses reuse the same IDs. Each returns its
                                                                  own line.
miss address from the            A queued fetch reads the buffer  A two-line fetch whose lines miss, and a ``BASE``
descriptor's base                of a later ``BASE`` write        write of its entry to another buffer in the next
                                                                  cycle. The fetch returns the old picture.
fill beats held for released     A granted block reads a line     A slave with its shortest latency. A block is
blocks (both models)             that a younger block's fill has  granted, and a younger block of the stream misses
                                 overwritten                      in a set where only the granted block's ways are
                                                                  unlocked. Both return correct samples.
tag bypass                       Two entries and two reads for    Two fetches in consecutive cycles that need one
                                 one line                         missing line. One AXI read.
new tag replaces the victim's    A lookup hits the line evicted   Fill a set's four ways and let their blocks be
old one                          the cycle before                 granted. Two blocks back to back, the first ending
                                                                  on a fifth line of the set and the second starting
                                                                  on the line that it evicts. The second reads that
                                                                  line again and returns its samples.
lock bypass, one step ahead      A lookup evicts the line that    Back to back in one set, a miss into its last
                                 the lookup ahead just took       unlocked way and then a miss of another line. The
                                                                  second waits or is deferred, and both return
                                                                  correct samples.
lock bypass, two steps ahead     A lookup evicts a line that the  Back to back in one set, a hit on an unlocked
                                 lookup two ahead hit             line, any tile, and a miss. The miss does not
                                                                  take the hit's way.
release counted during the       The deferred tile never looks    A miss deferred in the cycle after the grant that
deferred tile's own read         again, and the stream stops      releases the set's last older lock. The stream
                                                                  goes on, and its block returns correct samples.
early entry notes the blocks     The early entry's waiting beats  A deferred miss whose way is freed by a grant. The
read when it takes its way       overwrite a line just released   granted block returns correct samples while the
                                 and not yet read                 deferred line's beats are already in the buffer.
room for other beats beside the  The fill buffer fills with the   A deferred miss whose beats arrive early, while
early entry's                    early beats, and nothing drains  older blocks still wait for their own fills. All
                                                                  blocks complete.
lock count as wide as its users  The count overflows              Twenty blocks of one stream that all need one line,
                                                                  queued while its fill is pending or the grants are
                                                                  held by ``pred_ready``. All return correct samples.
================================ ================================ ==================================================


Clocks, resets and modes
------------------------

``core_clk`` runs at 960 MHz in the base revision and 1.0 GHz in the second,
with a setup uncertainty of 31.25 ps (3% of 1.0417 ns, kept at 1.0 GHz) and a
hold uncertainty of 8 ps. ``reg_clk`` runs at 100 MHz and is asynchronous to
it. The design has two modes. In ``func`` the clocks run at these rates and
``scan_en`` is low. In ``shift`` both clocks run at 100 MHz from their own
ports with ``scan_en`` high.

The register port samples address, data and direction into ``reg_clk``
registers that no reset clears. It samples a new request only while the core
shows idle and ``reg_ack`` is low, and the core reads only this copy. The
request goes to ``core_clk`` as a level, and the core answers with a busy and
a done level, each through a two-flop synchronizer behind a wrapper. The
request level falls in the ``reg_clk`` cycle after ``reg_ack`` rises, so the
core never takes up an answered access again, also when a core reset comes
while ``reg_ack`` is held high.

Busy and done change one at a time, so their synchronized pair always shows a
real state. A core reset is the exception, because it clears both in one cycle
while their synchronizers still show the old levels. A ``reg_clk`` flag of the
core reset therefore holds off a new acknowledge from the reset's assertion
until the flag rises. The flag is a synchronizer of three flops cleared
asynchronously by ``core_rst_n``, and it rises on the third ``reg_clk`` edge
after the release, when the synchronizers already show the core after the
reset. After the tag clear the core performs the pending access from the same
copy, again if it had already done so, and ``reg_ack`` rises only after that.
Either reset alone thus leaves the handshake consistent. The effect of each
reset and its minimum length are given in the interface specification.

Each reset pin has a synchronizer of its own clock. Its first two flops are
cleared asynchronously by the pin, and their output, the gate, falls at once
and rises on the second clock edge after the release. The core reset's gate
holds ``cmd_ready``, ``pred_valid``, ``m_axi_arvalid`` and ``m_axi_rready``
low, and the register-port reset's gate holds ``reg_ack`` low. The logic's
reset follows the gate through two more flops that have no reset, so it is
asserted two or three edges after the pin falls and released on the fourth
edge after the release, always on a clock edge. An asynchronous assertion into
registers with synchronous resets could otherwise reach some registers before
an edge and others after it. It could, for example, leave the register unit's
state half reset and so write the ``BASE`` table, an SRAM that no reset
clears. All other flops have synchronous resets taken from the synchronizers,
because ASAP7's scan flops have no reset pin. The synchronizers' own flops are
the only asynchronously reset flops. They stay off the scan chains, and their
outputs are held inactive while ``scan_en`` is high, so shifting cannot reset
the design. The reset crossing is constrained for ``func`` only, with an entry
of its own for ``shift``.

Clock gates are the kit's ICG cells behind a wrapper, with the test enable on
``scan_en``, so the gated clocks run during shift. Full scan uses the kit's
scan flops, which have only an inverted output, so the chains invert from
flop to flop. The chains are stitched by location after a first placement,
kept apart for each clock, and do not end on a synchronizer's first stage.
Since release 1.2 each chain is ordered again in the clock-tree stage, right
after the tree is built and before any hold repair: it keeps its members, its
scan ports and its length, its falling-edge flops still come first, and it
runs through the flops of one clock gate and, within them, of one leaf buffer
before the next, from the latest clock arrival to earlier ones. The next leaf
is the nearest of those clocked at most 3 ps after the current one, so a hop
between leaves launches late and captures early, and the nearest of all where
none is. Each partition has PART_CHAINS (2) chains and the top two of its own,
one for each clock. The scan ports are in the RTL of every level, with the
outputs tied low until the chains are stitched.


Floorplan
---------

The top is a rectangle of about 2.5:1. Its own logic sits in a band along the
north edge, and below it the partitions stand in one row, west to east:
``u_cache0``, ``u_cache1``, ``u_filter``, ``u_cache2``, ``u_cache3``, with
channels of at most 10 um. All partition pins are on the partitions' north
edges, facing the band, so no signal has to pass through a channel. The band
carries the fill bus east and west from the AXI master, the slices toward the
crossbar above the filter, and the descriptors and line requests.

The north-edge pins follow the order of the neighbours that are already
frozen. From west to east they are ``cmd_*``, ``m_axi_ar*``, ``m_axi_r*``,
then ``core_clk`` and ``core_rst_n``, then ``pred_*``, each bus least
significant bit first. The AXI pins sit over ``u_cache1`` and the prediction
pins over the filter. The register port, ``reg_clk``, ``reg_rst_n`` and the
scan ports sit on the west edge within the band's height.

Inside a cache the line-memory macros stand in columns, at most three of 42 um
to a column, with their pins (all on one side, M4) facing the logic and
mirrored where needed. The two macros of a bank group are neighbours, and the
aligner lies between the columns near the north edge, where the slices leave.
The tag SRAMs and the queue sit near the lookup logic.

Partitions route M1 to M6 and bring their supply pins out on M6. The top
routes signals up to M7 and its grid uses M8 and M9, joined to the partitions'
M6 pins through M7. The block is fed from supply bumps of 16 um on a 50 um
pitch for each rail, each modelled as several feed points across its pad on
the M9 straps. The M8 and M9 straps of each rail lie 10.8 um apart, so that a
crossing of its rail lies under every pad wherever the package puts the bump
grid, and the M7 straps of each rail lie 2.7 um apart over the partitions'
M6 pins. Over each partition the top's M8 straps belong to a grid of the
partition's own, because the top's core, and with it its core grid, is only
the band.

``core_clk`` enters at the north edge and runs along the band as a trunk,
which drives each partition's clock pin at the middle of its north edge. Each
partition builds its own tree. The top balances its registers and the
partitions' pins against the insertion delays in the partitions' timing views.
SRAM clock pins are taken off the macro tree and hung on the register tree,
which keeps the SRAMs' clocks close to those of the logic and saves hold
buffers.


Sizes and margins
-----------------

Band height
~~~~~~~~~~~

The band is set by the wires that cross it at the filter's west edge, where
the slices of the two western caches, the fill bus to the eastern caches and
the eastern caches' descriptors and requests all pass.

========================================= ============================== =====
Group                                     Signals                        Nets
========================================= ============================== =====
Slices of ``u_cache0`` and ``u_cache1``   220 data, 11 info, 4 control,  470
                                          each
Fill bus to ``u_cache2`` and ``u_cache3`` 240 data, entry, last, a valid 249
                                          and a ready each
Descriptors to the eastern caches         71 bits, a valid and a ready   75
                                          each
Line requests of the eastern caches       34-bit line, entry, valid,     80
                                          ready, each
Invalidation, order entries, scan, reset                                 32
Total                                                                    906
========================================= ============================== =====

The descriptor and invalidation buses are common to the two eastern caches,
since the scheduler sends at most one descriptor a cycle. Separate descriptor
buses would add 71 nets, about 4 um. M4 and M6 carry the band's east-west
wires at pitches of 48 and 64 nm, 36.5 tracks per um together. We count on half
of them and leave the rest to the band's logic and the supply, which gives
18.2 tracks per um. About 910 nets then need 50 um. The 256x32 SRAM is 42 um tall with M1 to M4 blocked
and must stand upright in the band as well. We plan a band of 55 um.

Partition outlines
~~~~~~~~~~~~~~~~~~

Utilization counts standard cells and macros over the core area after
placement, and is measured by the project's own script. Until the first
synthesis we take 0.17 um2 a cell. The outline area is then the cell area plus
the macro area, divided by the utilization target.

=============== ====== ============ ========== =========== ==========================
Level           Cells  Cell area    Macros     Utilization Outline
                       (um2)        (um2)
=============== ====== ============ ========== =========== ==========================
``mcf_cache``   18,000 3,060        6,071      52%         17,560 um2, 115 x 153 um
``mcf_filter``  24,000 4,080        none       58%         7,034 um2, 46 x 153 um
``mcf_top``     12,000 2,040        351        band        555 x 216 um
=============== ====== ============ ========== =========== ==========================

A cache's macros are eight 256x64 (16.72 x 42 um), four 64x28 and one 32x46.
The row height of 153 um takes three line-memory macros to a column with room
for the aligner. The top's width is four caches, the filter and four channels
of 10 um (546 um) plus an edge margin, and its height is the row, the band and
the margins (216 um), which gives 2.57:1. After the first synthesis the areas
are measured and the outlines recomputed from the utilization targets. The
outlines frozen at RTL freeze are 130.734 x 177.120 um for a cache, 46.548 x
94.770 um for the filter and 589.500 x 234.630 um (2.51:1) for the top.

Pins
~~~~

A cache has 610 pins and the filter 308, all on the north edge. On M5 (48 nm
pitch) that is one pin in every four tracks of a cache's 115 um and one in
every three of the filter's 46 um. The top has 465 pins on its 555 um north
edge and about 105 on the west edge.

Throughput
~~~~~~~~~~

Sixteen 1080p30 streams, 4:2:0 and bi-predicted, are coded as 1920x1088 and
need 1920 x 1088 x 1.5 x 30 x 2 x 16 = 3.008 G samples/s. At 960 MHz that is
3.134 samples a cycle, and the workload target is 3,134 samples per 1,000
cycles. At 1.0 GHz the same load needs 3.008 a cycle.

The filter gives FILTER_COLUMNS samples a cycle on blocks whose window rows
fill their slices, and less on 4-row luma blocks.

=============== ====== ====== ======= ================
Block           Strips Slices Words   Samples a cycle
=============== ====== ====== ======= ================
luma 8x8        2      16     16      4
luma 4x8        1      8      8       4
luma 8x4        2      12     8       8/3
luma 4x4        1      6      4       8/3
chroma 4x4      1      4      4       4
=============== ====== ====== ======= ================

A bi-predicted macroblock of the workload is two pictures of four 8x8 luma
and eight 4x4 chroma blocks, 768 samples in 192 filter cycles. At the target
it may take 245 cycles, which leaves 53 cycles (22%) for misses and set
conflicts. From cold caches it reads about 62 lines, 124 R beats in those 245
cycles, about half of the R channel. The stall term that the cycle model finds
for this workload is derived below.

The workload run measures this. It starts from cold caches with sixteen
streams of 16x16 macroblocks in raster order, whose motion vectors wander from
one macroblock to the next. It sends one bi-predicted macroblock of each stream
in turn, each picture's four luma blocks in raster order before its Cb and Cr
blocks, for ten rounds (122,880 samples), and the target holds for every seed.
The testbench's AXI slave answers 128 cycles after a request, one beat a cycle
and out of order between IDs, and ``pred_ready`` stays high. The figure is the
count of output samples per 1,000 cycles from the first command to the last
sample, and the run prints it as ``FIGURE samples_per_kcycle N``.

The stall term comes from the cycle model in ``model/mcf_model.py``, run as
``python3 model/mcf_model.py --workload --seed 1`` (``make model`` runs it
too). It draws the workload as the workload run does, with pictures of
1920x1088 in two slots a stream, each stream starting at a random macroblock,
and vectors drawn within 64 quarter samples of zero that move by up to 6 a
macroblock and stay within 256, but for five rounds instead of ten, which is
1,920 blocks and 61,440 samples. It then steps the path of this specification
one cycle at a time. The scheduler takes one command a cycle into the order
FIFO and sends one descriptor a cycle to its cache's queue. Each cache looks
up one tile a cycle and loses the next cycle to each tag write, takes victims
by the round-robin pointer among unlocked ways, holds a hit at 13 users, and
defers one miss in a locked set with an early entry. It has 16 miss entries,
and the grant takes a block's users off two tiles a cycle. The AXI master
sends one AR a cycle, data returns 128 cycles after it at one beat a cycle,
and a beat waits in the fill buffer while reads use its bank groups or its
entry has no way yet. Grants follow command order with the slice spacing and
the egress reservation. The model has no pipeline stages beyond these, and its
scheduler and lookup delays (4 and 2 cycles) are estimates, so it reads a
little high.

=============================================== ===============
Figure                                          Seed 1
=============================================== ===============
lines of a macroblock                           61.9
tile lookups of a macroblock                    136.1
misses, merges into a pending fill, hits        43.4, 47.6, 45.0
macroblocks with over four lines in one set     67 of 80
misses deferred in a locked set                 128
lookups that waited for an unlocked way         82
lookups that waited for a miss entry            397
cycles a macroblock                             232.6
samples per 1,000 cycles                        3,301
=============================================== ===============

Every cycle in which the crossbar could have granted the next block but did
not is counted against what held that block.

=============================================== =====================
Cause of a lost filter cycle                    Cycles a macroblock
=============================================== =====================
fill latency not covered by the lookahead       16.5
fill of a line whose lookup waited for a way    11.9
fill of a line whose lookup waited for an entry 10.1
first block from cold caches                    2.0
total                                           40.5
=============================================== =====================

The stall term is therefore about 41 cycles a macroblock against the 53 that
the target leaves, and the model gives 3,301 samples per 1,000 cycles, 5% above
the target and close to the 3,328 that the workload run gives on the RTL over
ten rounds.
Seeds 2 to 6 give 3,236 to 3,453. Set conflicts are still the largest cause. A
macroblock needs 62 lines and its stream has 64 ways, so 67 of the 80
macroblocks have a set that needs more than four, and a lookup there waits
until an older block of the same macroblock is granted. The fold, the release
at the grant and the deferred miss shorten that wait. With the first index and
locks held to the last slice the same model lost 65 cycles a macroblock to it
and gave 2,389, where the RTL's workload run gave 2,357. The miss table comes next, with 43 misses a macroblock through
16 entries held about 135 cycles each.

With the same seed the model gives 3,692 with eight ways a stream, 3,727 with
the AXI latency cut to one cycle, and 3,439 with 32 miss entries. A deeper
order FIFO makes it worse (2,427 at 128 blocks), because the lookahead then
holds two macroblocks of one cache, whose misses take each other's entries.

``FILTER_COLUMNS`` stays 4. At 3 an 8x8 block takes strips of 3, 3 and 2
columns (24 cycles) and the workload runs at 2.4 samples a cycle, under the
target. At 5 an 8-wide block still takes two strips and a 4-wide block one,
so the fifth column idles on every block of the workload. The first synthesis
records the cell counts at 3, 4 and 5, and if 4 is off the planned size the
planned size is corrected.

Port budgets
~~~~~~~~~~~~

Input and output delays are shares of the period, taken by the logic outside
the block, and they scale with the raise to 1.0 GHz. Top outputs come from
registers and inputs reach a register through little logic, so the inside
keeps most of each cycle.

============== ============ ========== ========== ==========
Ports          Outside      At 960 MHz At 1.0 GHz Inside at
               share                              1.0 GHz
============== ============ ========== ========== ==========
``m_axi_*``    40%          417 ps     400 ps     600 ps
``cmd_*``      50%          521 ps     500 ps     500 ps
``pred_*``     40%          417 ps     400 ps     600 ps
``reg_*``      50% of       5 ns       5 ns       5 ns
               ``reg_clk``
============== ============ ========== ========== ==========

In ``shift`` every port has 50% of the 10 ns period outside. The targets are
at SS, 0.63 V and 100 C with 5% OCV, and hold is checked at FF as well.

Minimum input budgets of the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to release 1.1 each partition's inputs had a minimum input delay of 0
against its own mean clock arrival, while the top's launch reaches them tens
of picoseconds later, so the partitions buffered their inputs for hold that
the block never needed. Since release 1.2 every input group has a minimum
input delay taken from the top. For each group it is the earliest that
release 1.1's routed top (commit ``3d057f3``, both revisions) brings the
group's data to the partition's pins, counted from the partition's mean clock
arrival, the smaller of the fast and slow corners and of both modes and over
every instance, less a margin for the top's rebuild. The budgets are in ps
and serve every period.

``make input-budgets`` measures it twice over: flat, with the top's
constraints and every level's parasitics, and with each partition alone on
its own constraints at a minimum of 0; the difference, at the leaf pin behind
each input, is what the top gives beyond the partition's assumption. It also
compares the pins' hold slack flat and alone and takes the smaller of the two
figures where that is smaller (the caches' ``scan_in`` only).

The margin is 11 ps, 5% of the clock's arrival at the partitions' registers
in the flat top at the fast corner (207 to 220 ps). The rebuild keeps the
top's placement up to its tree and builds the same tree on it; what moves is
the routing of that tree and of the data wires after a different hold
repair. The specification already allows every delay 5% of on-chip
variation, and a rebuilt route of the same tree is taken to move an arrival
by no more than that share of its clock path. Flat timing of the rebuilt
block is the proof, and every pin whose flat hold slack is under the margin
is listed in the run record.

=============== =============== ============= ==========
Level           Group           Earliest      Budget
                                arrival (ps)  (ps)
=============== =============== ============= ==========
``mcf_cache``   ``desc_valid``  60.1          49.0
``mcf_cache``   ``desc_data``   50.9          39.9
``mcf_cache``   ``miss_ready``  44.6          33.6
``mcf_cache``   ``fill_valid``  41.2          30.2
``mcf_cache``   ``fill_entry``  94.0          82.9
``mcf_cache``   ``fill_last``   135.2         124.1
``mcf_cache``   ``fill_data``   52.6          41.6
``mcf_cache``   ``slice_grant`` 34.6          23.6
``mcf_cache``   ``inv_valid``   74.2          63.1
``mcf_cache``   ``inv_stream``  56.9          45.8
``mcf_cache``   ``inv_picture`` 70.2          59.1
``mcf_cache``   ``core_rst_n``  100.1         89.0
``mcf_cache``   ``scan_in``     18.3 (slack)  7.3
``mcf_filter``  ``slice_valid`` 47.4          36.4
``mcf_filter``  ``slice_first`` 37.6          26.6
``mcf_filter``  ``slice_info``  42.1          31.1
``mcf_filter``  ``slice_data``  38.6          27.5
``mcf_filter``  ``core_rst_n``  101.3         90.2
``mcf_filter``  ``scan_in``     111.5 (slack) 100.4
=============== =============== ============= ==========

Every minimum fell at the fast corner in ``func`` in the 960 MHz revision;
the 1.0 GHz revision's top gives the same figures. ``scan_en`` is held
constant in both modes and keeps 0, and the outputs keep a minimum output
delay of 0. The table is ``constraints/input_budgets.txt``, which
``make input-budgets`` writes, and each partition's constraints carry one line
for each group. Each partition's sign-off configurations list the budgets as
port entries ahead of ``"*"``, whose minimum allows the largest.

The top's own ports keep a minimum input delay of 0, since the requirements
give no hold timing for the neighbours, and its clock-tree targets stay.
Its hold buffers behind ``m_axi_rdata`` come from ``beat_data`` being clocked
late, and clocking it earlier would move the shortfall onto the ``fill_data``
hop that the caches' budgets are measured on (design review, finding R22), so
they stay.

Vt mix and ECO room
~~~~~~~~~~~~~~~~~~~

SLVT cells may be at most 25% of the standard cells at every level, before and
after the raise. We aim under 15% at 960 MHz. The ECO rounds may add, resize,
swap or move at most 4% of each level's standard cells in all, so even if all
of them were swaps to SLVT the share would stay at 19% or less. At the planned
sizes the ECO allows 720 changes in a cache, 960 in the filter and 480 in the
top. The measured counts and SLVT shares are given in *Measured figures*.

IR drop
~~~~~~~

The static drop may be 3% of the supply on each rail, and the drops of the
levels add. We give 0.5% to each partition and 2.5% to the top. A cache's
macros alone draw 19.1 mW over about 17,500 um2 (1.09 W/mm2), and we expect
about 1.5 W/mm2 with the logic. A partition's grid is fed over its whole area
from the top's straps through its M6 pins, so its drop stays small, while the
top spreads the whole block's current from the bumps over the thin M9 straps. The
cases worked for this split are in *Design review of the architecture*,
finding R10. The macro powers used for the analysis are 2.0 mW (256x64),
0.6 mW (64x28), 0.7 mW (32x46) and 1.2 mW (256x32).


Measured figures
----------------

The figures below come from the sign-off runs of the ``make signoff`` run at
commit ``3c73339``, whose partitions are those of release 1.2 (run record
*Port-register clocks of the top after the register-port layout*), at 960 MHz
and in the 1.0 GHz revision. Setup is at the slow corner in the functional mode and hold the
worst of both modes and corners. The SRAMs are timed by their typical-only
views, so paths through them are estimates. The partitions' cell counts at
synthesis are those of commit ``1129e15`` and the top's that of ``70fcdbf``;
placed cells are each base layout's standard cells without spares.

=============== ========= ======== ===== =================== ============ ========== ========== ========== ==========
Level           Cells at  Cells    SLVT  Outline (um)        Utilization  Setup at   Hold at    Setup at   Hold at
                synthesis placed                             placed       960 MHz    960 MHz    1.0 GHz    1.0 GHz
=============== ========= ======== ===== =================== ============ ========== ========== ========== ==========
``mcf_cache``   31,584    35,333   0%    130.734 x 177.120   52.4%        +87.3      +9.2       +74.8      +9.2
``mcf_filter``  14,139    16,313   0%    46.548 x 94.770     57.5%        +61.8      +10.4      +39.1      +10.4
``mcf_top``     12,829    20,730   0%    589.500 x 234.630   band         +53.2      +9.4       +32.3      +9.4
=============== ========= ======== ===== =================== ============ ========== ========== ========== ==========

Utilization is counted before hold repair, so it is that of release 1.1. The
final standard-cell area is 5,801 um2 a cache, 2,454 um2 in the filter and
3,469 um2 in the top, spares included, against 5,913, 2,522 and 3,897 um2 in
release 1.1. The four channels between the partitions are 4.34 to 4.43 um
wide, and the top is 2.51:1. Timed flat, with each level's own parasitics,
the block has +51.3 ps of setup at 960 MHz and +30.5 ps at 1.0 GHz, and
+9.8 ps of hold (``make flat-timing`` and ``make flat-timing-eco``). Release
1.2 had +33.5, +8.5 and +7.3 ps.

The first estimate, that of the requirements, is about 108,000 placed cells.
The first synthesis at four filter columns (commit ``267df4a``, run record
*Cell counts at three, four and five filter columns*) found a cache at 1.6
times its estimate and the filter at 0.6 times its own, and the plan was
corrected to those counts:

=============== ============== ============== ======== ==========
Level           First          Corrected      Flops    Placed now
                estimate       plan           there
=============== ============== ============== ======== ==========
``mcf_cache``   18,000         28,548         7,696    35,333
``mcf_filter``  24,000         14,139         1,881    16,313
``mcf_top``     12,000         12,611         5,281    20,730
block           about 108,000  140,942        37,946   178,375
                placed         at synthesis
=============== ============== ============== ======== ==========

The difference lies in the flops. The first synthesis of the cache (run
record *First synthesis of mcf_cache*) counted 8,502 of them, of which the
prefetch queue's way array and descriptor fields hold 2,524, the fill buffer
2,044, the read sequencer and aligner 1,125, the line locks 1,024 and the miss
table 855, far more than the estimate allowed for. Layout then adds the clock
trees, the repair buffers and the hold buffers. The cache's placed cells
include 874 hold buffers, the filter's 226 and the top's 1,970, where release
1.1 had 2,078, 886 and 6,045 and release 1.2's top 1,562 (run records *Hold
buffers of release 1.2* and *Port-register clocks of the top after the
register-port layout*). The planned sizes in *Data flow* are the first estimates and
are kept there for reference.

The base flow already repairs setup at the 1.0 GHz period in its final stage,
without SLVT, so the ECO round on these databases changed no cell at any
level.
