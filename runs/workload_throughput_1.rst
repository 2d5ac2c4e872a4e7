Workload throughput of the RTL
==============================

The testbench's ``workload`` run measured 2,357 samples per 1,000 cycles at
commit ``267df4a``, against the specification's 3,134. After the changes below
it measures 3,262 at commit ``f400cdf``. All figures come from RTL simulation
of that run at 1.0417 ns, with the testbench of commit ``fb8c253``.

Where the cycles went
---------------------

We classified every cycle in which the crossbar could have granted a block but
did not, in a copy of the RTL with a probe that is not committed. The filter
then idles seven cycles later. Almost all of these cycles were spent with the
oldest block staged in its cache and waiting for a miss.

================================================= ============= =============
Cycles of the run                                 ``267df4a``   ``f400cdf``
================================================= ============= =============
Filter busy                                       15,360 (59%)  15,360 (82%)
Head block waits for a fill                       10,088 (39%)  3,031 (16%)
``slice_ready`` a cycle after the fill            419           252
Order FIFO empty                                  17            17
Start and end of the run                          178           171
Crossbar gap at a change of cache, egress room,   0             0
replay, fill buffer
Total                                             26,062        18,831
================================================= ============= =============

Of the waits at ``267df4a``, 97% followed a lookup that had found every way of
its set locked and 3% one that found the miss table full. A stream owns 16 sets
of four ways, 64 lines, and a bi-predicted macroblock touches about 64. The
later lookups of a macroblock (mostly its second picture's third luma block and
its first Cb block) therefore waited until the macroblock's own first blocks
were read, and then every later lookup of the stream waited behind them. Each
miss then needed about 143 cycles while the blocks ahead of it took about 100
to read. The fill buffer held ``fill_ready`` low in 1,205 cache cycles, but it
never left the filter idle, and no lookup was replayed.

Fixes
-----

================================================================ ========= =========
Change                                                           Commit    Samples
                                                                           per 1,000
                                                                           cycles
================================================================ ========= =========
Start                                                            267df4a   2,357
Set index folds ``tile_y[2]``, ``picture[0]`` and ``comp[1]``    a4ba6f3   2,855
into ``tile_x[1]``
Locks released at the grant, fills held for released blocks      9889763   3,005
Miss entry allocated in the compare cycle, lookup ahead bypassed 38acaad   3,015
Two descriptor slots a stream                                    bda4cdd   3,114
Four cycles less from a release to the waiting block's grant     53a1d60   3,146
Early read of a miss whose set is fully locked                   d60ccd7   3,163
Such a miss deferred, the stream goes on                         37b19bd   3,262
================================================================ ========= =========

The second picture's lookups now conflict mostly with the first picture's luma
lines, whose last users are read first. A deferred tile's line is read a whole
macroblock ahead, and only the stream's tiles in the same set wait for it. The
two descriptor slots also fix the directed run's short luma blocks, whose 48
words now take 70 cycles where 72 are allowed (78 before).

The synthesis estimate of the cache with the same flow settings, before and
after, is given below. The estimate rests on the typical-only SRAM views.

====================== ============ ============
Estimate               ``267df4a``  ``f400cdf``
====================== ============ ============
Cells                  28,548       31,692
Registers              7,696        8,300
Area (um2)             10,212.9     10,691.9
Slack at 960 MHz       +1 ps        +4 ps
====================== ============ ============

Not checked
-----------

The changes were run in every testbench run of the design description, in
seeds 2 to 9 of ``random``, and in a copy of the workload with an AXI latency of
one to three cycles, where beats held for a released block and beats that wait
for a deferred tile both occur. With the testbench of ``fb8c253`` the
``reset_min`` run fails before and after, on a ``BASE`` write that meets both
resets at once, which these changes do not touch. With the testbench of
``72a4635`` all twelve runs pass at ``e468d65``, and the workload, whose
macroblocks that testbench changed, gives 3,290. The design as the mutants check reads it, flattened and simulated with
unknown values made unique, failed its runs before ``7849d03`` (``directed``,
``edges`` and ``workload`` were tried), because a part-select written at a
variable position in the lookup was read differently there. After ``7849d03`` it passes every run but ``reset_min``, with the same
workload figure of 3,262. No gate-level simulation, equivalence check or
layout was run on the new RTL.
