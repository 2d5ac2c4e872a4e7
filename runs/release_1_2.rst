Release 1.2
===========

Release 1.2 is commit ``3a35ea0``. It was built and signed off once, end to
end, in a fresh clone of that commit beside the locked limits, with an empty
build folder, as::

    make signoff THREADS=7 SIGNOFF_JOBS=14 SIGNOFF_OPTIONS=--release
    make handoff THREADS=7

The first command rebuilt every level of both revisions from synthesis to
GDS with the scan order by clock and the partitions' minimum input budgets,
made the 1.0 GHz rounds from the new bases, added the spare cells, made the
first-error change on both spared tops, ran the whole sign-off of all eight
configurations under the release bars, the project's own checks (the budget
check and the hold-buffer count among them) and their faulty cases, and
wrote and timed the hand-off of all four designs. The second found the
hand-off written and did nothing more. The clone had the locked limits
beside it, so every run's ``lock`` check compared them and passed.

Verdicts
--------

==============================  ============  ======  ==========  =========  ======  ==========
Configuration                   Verdict       Checks  Setup (ps)  Hold (ps)  Drop    Power (mW)
==============================  ============  ======  ==========  =========  ======  ==========
``mcf_cache``                   SIGNOFF PASS  30      +87.3       +9.2       0.480%  66.3
``mcf_filter``                  SIGNOFF PASS  29      +61.8       +10.4      0.336%  5.1
``mcf_top``                     SIGNOFF PASS  31      +48.7       +7.8       2.298%  281.1
``mcf_top_first_error``         SIGNOFF PASS  31      +49.8       +7.8       2.298%  281.1
``mcf_cache_eco``               SIGNOFF PASS  30      +74.8       +9.2       0.495%  68.2
``mcf_filter_eco``              SIGNOFF PASS  29      +39.1       +10.4      0.352%  5.3
``mcf_top_eco``                 SIGNOFF PASS  31      +23.7       +7.8       2.364%  289.4
``mcf_top_eco_first_error``     SIGNOFF PASS  31      +24.8       +7.8       2.364%  289.4
==============================  ============  ======  ==========  =========  ======  ==========

Every report has ``release`` set. Checks counts the checks passed; the rest
had nothing to judge (``antenna``, ``rebuilt``, ``faults``, ``levels`` in the
partitions and ``macros`` in the filter). Setup is at the slow corner in
``func`` and hold is the worst of both modes and corners. Every figure equals
that of the ``--record`` runs of the run record *Hold buffers of release
1.2*. The last lines of the eight runs:

.. code-block:: text

   SIGNOFF PASS mcf_cache: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mcf_filter: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcf_top: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mcf_top_first_error: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mcf_cache_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mcf_filter_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mcf_top_eco_first_error: 31 passed; not applicable: antenna, rebuilt, faults

Against the single runs
-----------------------

The spared ``final.def``, ``final.gds`` and ``final.v`` of every level in
both revisions, and the first-error tops' ``final.def`` and ``final.gds``, are
byte for byte those of the build folder of the ``--record`` runs (30 files).
The release run's ``make hold-buffers`` gives 874, 226 and 1,562 hold buffers,
and ``make input-budgets-check`` lists no pin under the margin and the same
three groups that the rebuilt top brings early (``fill_entry`` 0.8 ps,
``fill_last`` 20.7 ps and ``inv_valid`` 3.7 ps).

The README and the run record at the release commit gave 1,535 hold buffers
for the top and 5,257 for the block. Those were counted on a top built before
the scan-output fix of ``b7a97da``; the released top has 1,562 and the block
5,284, which ``c8676a9`` corrects. No aim changes: the top's scan hops are 29
against 3,252, and the block stays under 8,000.

Steps
-----

The run took 2 h 39 min, from 08:17 to 10:56 UTC, on the shared 15-core
machine.

.. code-block:: text

   PASS signoff-mcf_cache+signoff-mcf_filter (1001 s)
   PASS signoff-mcf_top (1592 s)
   PASS views-mcf_top (11 s)
   PASS views-mcf_cache (0 s)
   PASS views-mcf_filter (1 s)
   PASS check-spares (192 s)
   PASS checks-release (19 s)
   PASS check-floorplan (2 s)
   PASS flat-timing (28 s)
   PASS gatelevel-release (22 s)
   PASS checks-bad (3 s)
   PASS flat-timing-bad (11 s)
   PASS check-gds-bad (1 s)
   PASS check-spares-bad (4 s)
   PASS signoff-eco-mcf_cache+signoff-eco-mcf_filter (1189 s)
   PASS signoff-eco-mcf_top (1550 s)
   PASS views-eco-mcf_top (11 s)
   PASS views-eco-mcf_cache (1 s)
   PASS views-eco-mcf_filter (0 s)
   PASS flat-timing-eco (23 s)
   PASS input-budgets-check (45 s)
   PASS input-budgets-bad (1 s)
   PASS hold-buffers (20 s)
   PASS check-eco-changes (15 s)
   PASS check-eco-slvt (4 s)
   PASS check-eco-changes-bad (1 s)
   PASS signoff-first-error (1530 s)
   PASS signoff-eco-first-error (1594 s)
   PASS check-metal-only (25 s)
   PASS check-metal-only-bad (1 s)
   PASS handoff (189 s)
   PASS check-handoff-timing (457 s)
   32 passed, 0 failed

Every step passed. The hand-off timing check, which failed one comparison in
releases 1.0 and 1.1 (the cache's worst register path at 1.0 GHz, 1.6 ps
apart in the router and sign-off), passed all of them on the new layouts:

.. code-block:: text

   PASS 228 slack comparisons and 18 constraint sets, report in build/handoff/960mhz/timing.txt
   PASS 228 slack comparisons and 18 constraint sets, report in build/handoff/1ghz/timing.txt
   PASS 84 slack comparisons and 6 constraint sets, report in build/handoff/960mhz_first_error/timing.txt
   PASS 84 slack comparisons and 6 constraint sets, report in build/handoff/1ghz_first_error/timing.txt

The cache's worst register path at 1.0 GHz now reads 90.7 ps in both timers.
The router's delay calculation is unchanged, so a path whose stages add up as
release 1.1's did could miss again; this run does not show one. ``make
handoff`` then passed its pin comparisons, with the tops' pins alike with and
without the change, and had nothing to write. The clock arrivals that the
check reports are in the integration notes.

Open
----

- The rebuilt top brings ``fill_last``, ``inv_valid`` and ``fill_entry`` to
  the caches earlier than their budgets (20.7, 3.7 and 0.8 ps), with 90 ps or
  more of flat hold slack at those pins.
- The top's 1,006 hold buffers behind ``m_axi_rdata`` stay (finding R22).
- The chains ordered by clock run longer (19.6 mm of hops in the top, one of
  316 um).
- The mutants of ``mcf_top_registers`` alone, 24 of 30 against 26.
- The size, 178,153 placed cells against the first estimate of 108,000.
