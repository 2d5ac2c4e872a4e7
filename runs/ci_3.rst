CI with coverage
================

Coverage is to join CI, and CI is to come down from 34 minutes towards the
20 it aims at. We ran the coverage check of every level and timed the checks
that CI repeats. The whole of ``make ci`` was not run.

Coverage
--------

Each level was run at ``c203a0b`` with ``signoff run signoff/LEVEL.toml -j 3
--only lock,design,bench,coverage``. Every level passes the bar of 90% of
lines and of branches.

============== ===================== ===================== ===============
Level          Lines                 Branches              Coverage check
============== ===================== ===================== ===============
``mcf_cache``  1,020 of 1,020 (100%) 334 of 335 (99.7%)    201 s
``mcf_filter`` 199 of 203 (98.0%)    78 of 80 (97.5%)      175 s
``mcf_top``    1,682 of 1,688 (99.6%) 623 of 628 (99.2%)   236 s
============== ===================== ===================== ===============

The points left are the full request queue of the miss table
(``mcf_cache_miss.sv:157``), two branches of the filter's store bookkeeping
(``mcf_filter_control.sv:268`` and ``:282``), and at the top the clearing and
the saturation of the error count (``mcf_top_registers.sv:221`` and
``:223``). No exclusion is needed.

The targets are in ``tb/bench.mk``. ``coverage-LEVEL`` runs the bench checks
and coverage of one level, and ``function-LEVEL`` adds the mutants, so that a
level's bench is run once for both. The Makefile includes them with the
line ``include tb/bench.mk``, placed after ``BENCH_CHECKS`` is set. For CI
the steps ``mutants-mcf_top``, ``bench-mcf_cache`` and ``bench-mcf_filter``
become ``function-mcf_top``, ``coverage-mcf_cache`` and
``coverage-mcf_filter``, and the other steps stay as they are.

Times
-----

These come from the runs in *Mutants of the stream cache and the top after
new bench cases* and the coverage runs above, on three threads with the
machine shared (load 6 to 14 on 15 cores). The earlier CI figures are from
*CI with the top's mutants*, on four threads.

============================================ ============== ================
Step                                         This record    CI at ``5fb751d``
============================================ ============== ================
top: design, bench, mutants                  1,457 s        1,411 s
  of which the netlist for the proofs        about 660 s    not recorded
  of which the mutant runs and proofs        about 720 s    not recorded
cache: design, bench, coverage               202 s          89 s (no coverage)
filter: design, bench, coverage              175 s          71 s (no coverage)
top: design, bench, coverage                 237 s          not run
synthesis to the floorplan checks (8 steps)  not run        363 s
============================================ ============== ================

The times are those of whole ``signoff`` runs, in which the bench and the
coverage or mutants run side by side. Run in turn as ``make ci`` does, with
coverage as three more steps, CI would take about 40 minutes. The top's
mutants alone are over the aim. Their first 11 minutes are one Yosys process
that prepares the proofs' netlist, and only the mutant runs after it use the
``-j`` threads.

Proposal
--------

No step that the requirements ask for in CI needs to be dropped. We propose
three changes, of which only the first was measured.

1. Run the top's bench, coverage and mutants as one ``function-mcf_top``
   step. Its bench then runs once, and its coverage should run beside the
   proof netlist's preparation, which takes 11 minutes anyway. This was not
   timed.
2. Run that step beside the others instead of before them, with the threads
   shared out and pinned: for example ``function-mcf_top`` with ``-j 8`` and
   the two partition coverage steps and the flow steps in turn with ``-j 4``
   each, on the CI machine's 15 cores. The mutant runs of the top took about
   12 minutes on three threads, so on eight they should take about 5, and
   the step about 17. The rest is about 12 minutes in turn and fits beside
   it, so CI would take about 17 to 18 minutes. These are estimates.
3. Write the lock assertions of ``mcf_cache_locks`` as one check over all
   lines instead of three properties for each of the 1,024 lines. In a
   scratch copy without them the twelve RTL runs took 22.3 s against 38.0 s,
   so every RTL bench and coverage step would take about 40% less. The
   mutants' netlists have no assertions, so the mutant runs gain nothing.

If CI still misses 20 minutes, mutants of the two partitions (508 s and
222 s) could run in CI in place of the top's, with the top's in
``make signoff``. That leaves the top's own modules out of CI's mutants,
which the requirements do not forbid but which weakens the check, so we do
not propose it first.
