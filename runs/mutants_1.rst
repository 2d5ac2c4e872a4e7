Mutants of the stream cache and the top after new bench cases
===============================================================

The stream cache's mutants missed their bar at 25 of 30 over all modules,
against the 26 needed, and the top passed at 27 of 30 with five survivors.
We looked at each survivor in the mutated netlist that the check writes,
applied the same change by hand to a scratch copy of the RTL, and added a
directed case to the testbench for each one that a port-level test can show.
The RTL was not changed. Both levels were then run again with
``signoff run signoff/LEVEL.toml -j 3 --only lock,design,bench,mutants``,
the cache at ``526734a`` and the top at ``c203a0b``, which differ only in
``tb/pending``.

========================== ============== ============== ===============
Level and draw             Before         After          Bar
========================== ============== ============== ===============
``mcf_cache``, all modules 25 of 30       27 of 30       26
``mcf_cache``, control     19 of 20       20 of 20       14
``mcf_top``, all modules   27 of 30       29 of 30       26
``mcf_top``, control       18 of 20       18 of 20       14
========================== ============== ============== ===============

The cache's row in ``tb/pending`` was removed, since nothing fails under it.
The workload figure stayed at 3,290 samples per 1,000 cycles. At ``1abffea``
the queue-wrap rounds were changed to 4x4 chroma blocks to shorten the
back-pressure run. Cache mutant 24 was run again on that commit in the
check's mutated netlist and is still caught, but the whole check was not run
again there.

Survivors that the new cases catch
----------------------------------

Each change below touches one instance of a generated loop, so it shows only
on one entry, slot or line, and the existing cases reached that entry in the
wrong state or not at all.

- Cache 9, ``held[5]`` taking ``held[7]``. The fill hold of a miss entry is
  lost a cycle after it is set, but only for entry 5. The released-way trials
  now fetch the granted block's lines before each trial and put a block of
  another stream with five slow misses behind the granted one, so the
  younger miss takes entry 5. Caught by ``test=directed``: word 8 of the
  granted 8x8 block, the first word of its second strip, is wrong in 8 trials.
- Cache 24, bit 2 of the queue search index forced at entry 20 of stream 2.
  It shows only when the stream's oldest descriptor lies below the queue's
  oldest entry. The back-pressure run now fills cache 0's queue with
  ``pred_ready`` low so that it wraps, with one stream's first blocks just
  below the oldest entry, at four places. Caught by ``test=backpressure``:
  reads for buffers that no command of cache 0 named, then a stall.
- Cache 107 and top 9, a line's lock count losing a user when an add and a
  release meet, for line 122 of every cache and line 57 of ``u_cache0``. The
  old run of hits met adds and releases in one cache only and never looked
  at the line again. The new runs give each of the four lines of one set in
  streams 0 and 4 more users than a count holds, so hits wait for releases
  and meet them (two meetings on each line, seen with a probe in a scratch
  copy), and a last hit on each line stalls when its count was left at 15.
  Caught by ``test=directed`` as a stall.
- Top 30, ``ingress_empty`` forced high in the drain of a ``BASE`` write.
  The write then goes on while a command taken before it still waits in the
  command buffer. The ``BASE`` write run now fills the egress reservation
  and the order FIFO with ``pred_ready`` low, so that two fetches of stream 0
  wait in the command buffer while cache 0 is idle, and writes their entry.
  Caught by ``test=base_write``: the fetches read the new buffer.

Survivors that remain
---------------------

========= ================================================= =========================================
Survivor  Change                                            Why no port-level test shows it
========= ================================================= =========================================
cache 10  clock of miss address register 14 inverted        the register is loaded half a cycle early
                                                            with the same value, and it is read only
                                                            when head and tail differ, never in the
                                                            cycle it is written
cache 21  a lock release in the deferred tile's compare     the tile looks again at the next release
          cycle not counted                                 or fill write of the cache. A set's other
                                                            ways belong to older blocks whose grants
                                                            release them later, so the change only
                                                            delays the placement
cache 28  ``b_tag`` bit 17 set while nothing issues         ``b_tag`` is read only when ``b_valid``
                                                            is set, which needs an issue in the cycle
                                                            before
top 24    ``answered`` toggles while nothing happens        the acknowledge can come one
                                                            ``reg_clk`` cycle later and the request
                                                            level drops one cycle later, both inside
                                                            the four-phase handshake
top 97    ``b_round_robin`` loaded in every cycle           as for ``b_tag``, it is read only with
                                                            ``b_valid``
top 106   fill slot 4 of ``u_cache3`` keeps its old hold on the new cases put at most four beats in
          arrival                                           the buffer before a held beat, so slot 4
                                                            never receives one
========= ================================================= =========================================

The first, third and fifth follow from invariants that the proofs did not
decide in their minute. For survivor 106 we tried released-way trials whose
held blocks and younger block span three tile rows. A held beat then reached
slot 4 of the fill buffer, but with the change applied by hand it was still
written only after the granted block's reads, so that variant was not kept.

Time
----

At the top the mutants check took 1,456 s of the run. Of that, the netlist
for the proofs took 11 minutes to prepare, from 18:11 to 18:22, before the
first mutant ran, and the mutant runs and the survivors' proofs took the
remaining 12 minutes on three threads. At the cache level the preparation
took under 3 minutes and the whole check 508 s. The machine was shared with
other runs (load 8 to 14 on 15 cores), so these times are upper figures.

The new cases add 6 us of simulated time to the twelve runs, 268 us against
262 us before (2.3%). Run one after the other on this machine, the twelve
runs took 27.9 to 34.6 s in three passes, and those of the previous
testbench 28.4 to 34.9 s in two passes in the same quarter hour, so the
wall-clock difference is within the machine's noise. Under the load of the
coverage run the top's bench check reported 44 s for its runs, over the 40 s
that the command asks for.

Most of the RTL simulation goes into the assertions of the line locks, three
for each of the 1,024 lines of the four caches. With only those left out of
a scratch copy, the same twelve runs took 22.3 s against 38.0 s in the same
hour. The mutated netlists carry no assertions and ran at 17 to 19 us a
second against about 8 for the RTL.

Not run
-------

The coverage check of every level is recorded in *CI with coverage*. No
gate-level run was made, and the filter's mutants were not run again, since
no case touches the filter.
