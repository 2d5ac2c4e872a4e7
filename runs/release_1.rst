Release run of both revisions
=============================

``make signoff`` was run once, end to end, in a fresh clone of ``2237c85``
with an empty build folder, as::

    make signoff THREADS=7 SIGNOFF_JOBS=14 SIGNOFF_OPTIONS=--release

It rebuilt every level from synthesis to GDS, ran the whole sign-off of every
level in both revisions under the release bars, with the two partitions side
by side, the project's own checks and their faulty cases, the ECO rounds, and
the hand-off of both revisions with its timing check. Under ``--release`` an
open item fails, and the ``record`` check holds each run's main figures to
``runs/signoff.csv`` of that commit. The clone has no locked limits beside it,
so the ``lock`` check had nothing to compare there. It was run and passed in
the working copy's runs of the same configurations (run records *Third
sign-off pass: the SRAMs' supply vias* and *Second ECO round of the 1.0 GHz
revision*).

Steps
-----

The run took 2 h 25 min, from 06:47 to 09:12, on the shared 15-core machine.
Its step summary:

.. code-block:: text

   PASS signoff-mcf_cache+signoff-mcf_filter (1906 s)
   PASS signoff-mcf_top (2377 s)
   PASS views-mcf_top (15 s)
   PASS views-mcf_cache (1 s)
   PASS views-mcf_filter (0 s)
   PASS checks (18 s)
   PASS check-floorplan (2 s)
   PASS flat-timing (31 s)
   PASS gatelevel (24 s)
   PASS checks-bad (3 s)
   PASS flat-timing-bad (9 s)
   PASS check-gds-bad (1 s)
   PASS signoff-eco-mcf_cache+signoff-eco-mcf_filter (1610 s)
   PASS signoff-eco-mcf_top (2433 s)
   PASS views-eco-mcf_top (16 s)
   PASS views-eco-mcf_cache (0 s)
   PASS views-eco-mcf_filter (1 s)
   PASS flat-timing-eco (34 s)
   PASS check-eco-changes (16 s)
   PASS check-eco-slvt (2 s)
   PASS check-eco-changes-bad (1 s)
   PASS handoff (121 s)
   FAIL check-handoff-timing (65 s)
   FAIL 1 comparisons failed, see build/handoff/1ghz/timing.txt
   22 passed, 1 failed

The one failure is our own hand-off timing check. It compares each sign-off
path with the same path timed in the router on the handed netlist, SDC and
SPEF, and allows 1 ps between the two timers on register paths. At 1.0 GHz
the cache's worst path in ``func`` at the slow corner
(``u_queue.read_pointer[4]`` to ``u_queue.first_entry[1][0]``) reads:

.. code-block:: text

   mcf_cache  func  slow    setup                77.8      76.2     -1.6      1.0  FAIL

The other 113 comparisons of that revision and all 114 of the 960 MHz one
pass. The 1 ps allowance came from the first hand-off, where register paths
agreed within 0.5 ps. We have not found why this path differs more. The miss
stands, and the check was not changed.

Verdicts
--------

==================  ============  ======  ==========  =========  ======  ==========
Configuration       Verdict       Checks  Setup (ps)  Hold (ps)  Drop    Power (mW)
==================  ============  ======  ==========  =========  ======  ==========
``mcf_cache``       SIGNOFF PASS  28      +93.6       +6.7       0.480%  66.3
``mcf_filter``      SIGNOFF PASS  27      +59.7       +9.3       0.375%  5.2
``mcf_top``         SIGNOFF PASS  29      +53.2       +11.8      2.299%  281.5
``mcf_cache_eco``   SIGNOFF PASS  29      +77.8       +6.7       0.495%  68.2
``mcf_filter_eco``  SIGNOFF PASS  28      +18.0       +9.3       0.393%  5.5
``mcf_top_eco``     SIGNOFF PASS  30      +25.6       +11.8      2.365%  289.8
==================  ============  ======  ==========  =========  ======  ==========

Every run reports ``release`` as true, and each one's ``record`` check passed,
with every recorded figure within 2% of the record. This is the first
whole run of the top's 1.0 GHz database, which the ECO record could only cover
in two parts. The drop split of the ECO databases, from these reports' worst
partition drop and the top's, is 0.495% + 2.365% = 2.86%, within 3%. Flat
timing reads +35.8 ps of setup at 960 MHz and +12.7 ps at 1.0 GHz, and +7.1 ps
of hold. No cell changed in any ECO round, and the SLVT share is 0% at every
level in both revisions.

Layouts
-------

The routed DEFs of both partitions, built in the clone, are byte for byte
equal to those of the third sign-off pass, which were built from ``e4dcaec``
in another empty folder.

The top's DEF is equal to that pass's too, and so are the ECO DEFs, which the
rounds wrote unchanged from the base.

Hand-off
--------

``make handoff`` wrote both revisions' folders. Each manifest names commit
``2237c85`` with a clean tree, and holds each level's sign-off run of this
release to the DEF and GDS that it read. The SDC check found no handed SDC
that reads a variable or a file, and the pins of every level are alike in the
two revisions. The timing comparison is described under Steps.

Figures against the README
--------------------------

Every sign-off figure of the README's table was compared with this run. The
slack, hold, drop, power and cell counts of all six configurations, the flat
timing, the port-register spread (farthest 42.1 ps), the utilization (52.4%
and 57.5%), the channels (4.34 to 4.43 um), the outline and the drop split
are equal to those of the third sign-off pass and the second ECO round. The
coverage, throughput and latency rows come from earlier bench runs, which
this run's bench checks repeated (3,290 samples per 1,000 cycles).
