Mutants of the filter array
===========================

The filter's last whole sign-off passed its mutants bars with five survivors:
29 of 30 over all modules (survivor 10) and 16 of 20 in control logic
(survivors 92, 100, 103 and 107). As for the cache and the top, we applied each
change by hand to a scratch copy of the RTL outside the repository, ran the
twelve runs of the bench on it with and without the RTL's assertions, and ran
the check's own mutated netlist of the same run with ``+signoff_mutant=N``.
The RTL was not changed.

One survivor now fails every run. The other four change only store rows or
counts that no port can see while the crossbar drives the filter, and the
reasons follow from the RTL and from a probe in a scratch copy.

============================ ============ ============ ======
Draw                         Before       After        Bar
============================ ============ ============ ======
``mcf_filter``, all modules  29 of 30     29 of 30     26
``mcf_filter``, control      16 of 20     17 of 20     14
============================ ============ ============ ======

Survivor 92 and the idle output
-------------------------------

Mutant 92 lets the vertical filter's row and row count step on in every cycle
without a launch, also after a strip's last row. Valid words are unchanged,
since each launch loads the row again. The filter's ``pred_data`` is
registered in every cycle, valid or not, and the egress output register takes
it whenever it is free, so the change reaches the port while ``pred_valid`` is
low.

In the real design the row steps once past a strip's last row and then
stays. So ``pred_data`` changes once when ``pred_valid`` falls, to the
vertical filter's output for that next row, and then holds until the next
word. That row's window does not meet the first three pairs that the next
strip writes before its reads start, so no write changes it either. A first
check that the idle data equals the last word failed on the real design in
every run, and was dropped. What holds is stability, and the interface
document now states it in *Interface of the reference fetcher*, under
*Predictions*. The bench checks it in every run, from the first word after
each core reset, since the idle window before that is left from before the
reset.

=========================================== ==================================================================
Run                                         Result
=========================================== ==================================================================
scratch copy, RTL assertions kept           all 12 runs fail, ``test=workload`` first at 5,454 ns with
                                            ``pred_data changed from 35cd28863cd6152b to 2534365f16c22b26
                                            while pred_valid was low``
scratch copy, no RTL assertions             the same failures
mutated netlist, ``+signoff_mutant=92``     all 12 runs fail, ``test=workload`` with the same first message
mutated netlist, no mutant                  BENCH PASS in all 12 runs
real RTL                                    BENCH PASS in all 12 runs
=========================================== ==================================================================

In the mutants check below, mutant 92 was caught by ``test=edges`` with
``pred_data changed from 3ff03ff000003ff0 to 42434243fe544243 while
pred_valid was low`` at 2,447 ns.

Survivors that remain
---------------------

========= ================================================ ===============================================
Survivor  Change                                           Why no port-level test shows it
========= ================================================ ===============================================
10        ``write_valid`` stuck at 1, in reset too         in a cycle without a slice the store writes
                                                           pair ``write_pair``, which is the pair that
                                                           the next slice writes. It holds no live row,
                                                           every strip reads only rows that it wrote
                                                           itself, and it lies outside the idle read
                                                           window, so the extra value is overwritten
                                                           before anything reads it
103       the same for pair 2 alone                        as for 10
107       ``write_valid`` loaded from the reset, so it is  as for 10, without the writes during reset
          1 in every cycle after one
100       ``strip_count`` loaded in every cycle            with no slice at the input, the slice count is
                                                           0 and ``slice_first`` is low, so the load gives
                                                           ``strip_count`` its own value
========= ================================================ ===============================================

For 10, 103 and 107 the pair is free because the filter takes strips back to
back (*Design specification of the reference fetcher*, under *Slices, strips
and the filter*). A slice could arrive in any such cycle and write that pair,
and the store assertions show that this never meets a live row. The idle read
window is the row after the strip's last one. Counted from the strip's first
row, it covers rows 8 to 15 of an 8-row luma strip against pair 0 (rows 0 and
1) of the next, rows 4 to 11 of a 4-row luma strip against rows 12 and 13, and
for chroma the taps of rows 4 to 7 against rows 8 and 9. During a reset and
until the first read after it, the window is left from before the reset. The
bench does not judge idle data there, and the interface document gives none.

For 100, the crossbar registers ``slice_first`` as the AND of a cache's
valid and first bits, so it is never high without ``slice_valid``. A block's
slices reach the filter in consecutive cycles (*Design specification of the
reference fetcher*, under *Grants and reservations*), so a strip never has a
gap, which the RTL assertion ``gap inside a strip`` also holds. With the slice
count at 0 the strip end is false, since a strip has 4, 6 or 8 slices.

The proofs of the mutants check found 10, 100, 103 and 107 not equivalent,
with the filter's inputs free. Free inputs can send a slice after a gap inside
a strip, or ``slice_first`` without ``slice_valid``, which the top's crossbar
never does.

A probe in a scratch copy of the real RTL asserted, in each cycle without
``write_valid``, that pair ``write_pair`` has no live row after that cycle's
reads, and that it holds no tap row of the window that the next cycle reads
while idle, once a read has followed the last reset. It also asserted that
``slice_first`` is low in each cycle without a slice and counted such cycles
with ``strip_count`` not 0. All twelve runs passed with the probe. They had
184,750 cycles without ``write_valid``, of which 104,329 were followed by an
idle read and had their window checked, and no cycle without a slice had
``strip_count`` other than 0.

=========================================== ==============================================
Run                                         Result for 10, 103, 107 and 100
=========================================== ==============================================
scratch copies, RTL assertions kept         BENCH PASS in all 12 runs
scratch copies, no RTL assertions           BENCH PASS in all 12 runs
mutated netlist, ``+signoff_mutant=N``      BENCH PASS in all 12 runs
=========================================== ==============================================

In the scratch copies of 10, 103 and 107 the change was made at the store's
input, so the RTL's store assertions still follow the real writes.

Bench and mutants
-----------------

The new check adds no stimulus, so the simulated time of the twelve runs stays
269 us. ``signoff run signoff/mcf_filter.toml -j 4 --only
design,bench,mutants`` ran at ``22711fa`` beside a release run on the same
machine (load 14 on 15 cores). The bench passed, and it reported 42 s for its
runs, over the 40 s that the command asks for, where the last whole sign-off
gave no such note. Our own build of the bench ran the twelve runs of the real
RTL in 39.3 s one after the other on the same loaded machine. The new check
is one compare a cycle, so we take most of the difference to be the load. The
mutants check took 266 s against 959 s in the last whole sign-off. The draw is
the one of the last whole sign-off, and only mutant 92 changed its verdict.

Not run
-------

The lock check was left out of that run, since the locked limits are not
beside this working copy. Coverage, the gate-level runs and the four-state simulator were
not run with the new check. The cache's and the top's benches carry the same
check. ``signoff run signoff/mcf_top.toml -j 4 --only design,bench`` passed at
``a4eff21``, again with a note that its runs took 42 s. The cache's bench
check, whose runs are the same twelve on the same RTL, and the cache's mutants
check were not run again. The top's mutants check ran in ``make ci`` in a
fresh clone of ``0be92bc``, which carries the new check, and gave the same
figures as before: 29 of 30 over all modules and 18 of 20 in control logic.
