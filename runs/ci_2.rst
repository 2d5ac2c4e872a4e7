CI with the top's mutants
=========================

We ran ``make ci THREADS=4`` at commit ``4a3902a`` in a clean clone with
``CI=true``, an empty ``HOME`` and no standard input. Every step passed::

    PASS mutants-mcf_top (1384 s)
    PASS bench-mcf_cache (89 s)
    PASS bench-mcf_filter (71 s)
    PASS synth-mcf_cache (10 s)
    PASS place-mcf_cache (26 s)
    PASS equiv-placed-mcf_cache (12 s)
    PASS early-placed-mcf_cache (184 s)
    PASS early-mcf_filter (47 s)
    PASS early-mcf_top (84 s)
    PASS check-floorplan-mcf_cache (0 s)
    PASS check-floorplan-bad (0 s)
    11 passed, 0 failed

The run took 31 min 47 s, against the 20 minutes that CI aims at, and the
mutants took 23 of them. Other simulations shared the machine's cores during
the run, so it will be somewhat shorter alone, but the mutants alone exceed
the aim. The bench gave ``bench_samples_per_kcycle=3290`` and
``bench_cycles=18670``.

The mutants check caught 27 of the 30 mutants drawn over all modules (90%,
bar 85%) and 18 of the 20 in control logic (90%, bar 70%). The survivors are
listed by the check as::

    survivor 9 (all): rtl/cache/mcf_cache_locks.sv:62: '!add' stuck at 1, in the logic of u_cache0.u_locks.count
    survivor 24 (all): rtl/top/mcf_top_reg_port.sv:81: u_reg_port.answered inverted in 'answered <= 1'b1;'
    survivor 30 (all): rtl/mcf_top.sv:410: ingress_empty stuck at 1 in 'ingress_empty && scheduler_idle'
    survivor 97 (control): rtl/cache/mcf_cache_lookup.sv:445: u_cache3.u_lookup.issue stuck at 1
    survivor 106 (control): rtl/cache/mcf_cache_fill.sv:162: bit 0 of a constant inverted in 'end else if (arriving[slot]) begin'

Each survivor still needs a better test. The partitions' own mutant draws are
not part of CI, and coverage was not run.

The same CI ran again at ``5fb751d``, after the bench gained the review cases
C1 to C3 and the protocol models' counterexamples: 11 passed, 0 failed, in
33 min 58 s (mutants 1,411 s), with the same mutant score, the same five
survivors and the same workload figure of 3,290. The bench's twelve runs took
33.9 s of simulation together, under the 40 s limit.
