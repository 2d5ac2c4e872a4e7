Stream-cache mutant 3 and a case for the queue search
=====================================================

The last whole sign-off left four survivors among the stream cache's 30
mutants drawn over all modules (26 of 30, against a bar of 26). Three of them,
10, 21 and 28, are explained in *Mutants of the stream cache and the top after
new bench cases*. This record covers the fourth, mutant 3, and a first look at
top survivor 106. The RTL was not changed.

Mutant 3
--------

Mutant 3 inverts bit 0 of one constant read address of ``entry_stream`` in
the search of stream 2 (``u_queue.g_search[2].candidate``). In the check's
mutated netlist that address is ``{4'hb, 1}``, so stream 2's search reads the
stream field of entry 22 where it should read entry 23's. It shows in two ways.
A stream-2 block at entry 23 above a block of another stream is never a
candidate, so it is never looked up and the reads stop there. A block of
another stream at entry 23 above a stream-2 block can instead be taken by
stream 2's lookup, which then reads the wrong sets.

The runs did not reach either state in a way that shows. The workload sends
the four streams of a cache as runs of 24 blocks, so stream 2 holds entries
16 to 31 and 0 to 7 of cache 0's queue in every macroblock, entries 22 and 23
together. The queue-wrap rounds put stream 2 at entry 22 below another stream,
but the block at entry 23 was evidently looked up by its own stream before
stream 2's search reached it.

The new case, at the end of the back-pressure run, fills cache 0's queue five
times over from an even entry, with blocks of two of the cache's streams
alternating entry by entry. Pass p puts the cache's stream p + 1 (modulo 4) in
the even entries and stream p in the odd ones. Each stream then holds every
odd entry right above a block of another stream, and every even entry right
below one, where the pass before also left another stream's block. The
blocks are 4x4 chroma blocks on one tile with whole-sample vectors, so the 160
blocks add only 863 cycles to the run.

We applied the change by hand to a scratch copy of the RTL outside the
repository (stream 2's search reads entry 22 for entry 23) and ran the
back-pressure run on it, once with the RTL's assertions and once without them,
as the check's netlists carry none. We also ran the check's own mutated
netlist of mutant 3 with the new testbench.

=============================================== ==========================================================
Run                                             Result
=============================================== ==========================================================
scratch copy, RTL assertions kept               stops at 12,549 ns on ``lock count of line 65 underflows``
                                                in ``u_cache0.u_locks``
scratch copy, no RTL assertions                 ``word 0 of stream 4 picture 0 comp 1 4x4 at (12,4) mv
                                                (0,0) tag 3 ... data 095037d00f1006b0, expected
                                                2650176030902330`` at 12,564 ns, then ``no progress for
                                                5000 cycles ... next stream 8 picture 0 comp 1 4x4 at
                                                (24,4)``
mutated netlist, ``+signoff_mutant=3``          the same two failures
mutated netlist, no mutant                      BENCH PASS
=============================================== ==========================================================

The case is not tied to entry 23. In a second scratch copy a plusarg chooses
one stream and one entry, and that stream's search reads the neighbouring
entry's stream there, in cache 0 only. Of the 128 such changes, the
back-pressure run of the previous testbench caught 105. With the new case it
catches all 128.

Bench and mutants
-----------------

``signoff run signoff/mcf_cache.toml -j 3 --only lock,design,bench`` passed on
the real RTL at ``6d1cf74``. The back-pressure run grew from 11,708 to 12,571
cycles (12 us to 13 us), and its wall time from 1.25 s to 1.58 s. The
simulation time that the bench check reports for its twelve runs was 32.2 s
before the change and 30.2 s after it, in the same half hour on a shared
machine, so the difference is within its noise. It was 28.3 s in the mutants
run below, under the 40 s that the command allows.

``signoff run signoff/mcf_cache.toml -j 3 --only lock,design,bench,mutants``
then ran at ``6d1cf74``. The draw is the one of the last whole sign-off, and
only mutant 3 changed its verdict. It is now caught by ``test=backpressure``.

========================== ============== ============== ===============
Draw                       Before         After          Bar
========================== ============== ============== ===============
``mcf_cache``, all modules 26 of 30       27 of 30       26
``mcf_cache``, control     20 of 20       20 of 20       14
========================== ============== ============== ===============

The mutants check took 431 s, against 888 s in the last whole sign-off,
which ran under another load.

Top survivor 106
----------------

Survivor 106 loads fill slot 4's hold of ``u_cache3`` from the arrival into
slot 5 instead of slot 4. A held beat that lands in slot 4 then keeps the hold
that the slot had before, usually none, and can be written while the released
block still has to read the old line. A slot is taken lowest first, so four
other beats must wait in the buffer when the held beat arrives.

We added probes to a scratch copy with the change in ``u_cache3`` alone and
ran the directed run. All 41 held beats of cache 3 landed in slots 0 to 3,
with at most three other beats waiting. Two variants of the released-way
trials were tried, and the changed copy passed both:

- A block with two new lines sent just before each trial's younger block. Its
  misses were looked up after the granted block's last read, so its beats were
  not held and were written at once.
- The slow block's five lines moved to even tile columns, which the granted
  block's first strip reads, so that their beats would wait during that strip.
  The held beats then landed in slots 2 and 3 in every trial.

Neither variant was kept, and survivor 106 stays as described in *Mutants of
the stream cache and the top after new bench cases*.

Not run
-------

The top's mutants check was not run again, so top survivors 24, 97 and 106
were not judged on this testbench. Coverage, the gate-level runs and the
four-state simulator were not run. No case touches the filter.
