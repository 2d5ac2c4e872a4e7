Release 1.1
===========

Release 1.1 is commit ``3d057f3``. It was built and signed off once, end to
end, in a fresh clone of that commit with an empty build folder, as::

    make signoff THREADS=7 SIGNOFF_JOBS=14 SIGNOFF_OPTIONS=--release
    make handoff THREADS=7

The first command rebuilt every level of both revisions from synthesis to
GDS, added the spare cells to each routed database, made the first-error
change on both spared tops, ran the whole sign-off of all eight
configurations under the release bars, the project's own checks and their
faulty cases, and wrote and timed the hand-off of all four designs. The
second found the hand-off written and did nothing more. The clone has no
locked limits beside it, so the ``lock`` check had nothing to compare there
(N/A in every run); ``signoff lock`` in the project's own checkout passes.

Two changes came just before the release commit. The four top configurations
now name the sign-off run of their own revision's partitions (``report`` of
each partition's ``[[macro]]``, ``99acc27``): both revisions of a partition
have one layout, so the 960 MHz tops had taken the power of the 1.0 GHz
partitions' runs, and runs of ``levels``, ``power`` and ``ir`` with
``--record`` on the single-run build folder gave 281.5 mW and 2.299% for
both 960 MHz tops, which ``runs/signoff.csv`` then held. And the hand-off
timing check runs its sessions four at a time, with every revision compared
when one fails (``3d057f3``).

Verdicts
--------

==============================  ============  ======  ==========  =========  ======  ==========
Configuration                   Verdict       Checks  Setup (ps)  Hold (ps)  Drop    Power (mW)
==============================  ============  ======  ==========  =========  ======  ==========
``mcf_cache``                   SIGNOFF PASS  29      +93.6       +6.7       0.480%  66.3
``mcf_filter``                  SIGNOFF PASS  28      +59.7       +9.3       0.375%  5.2
``mcf_top``                     SIGNOFF PASS  30      +53.2       +11.8      2.299%  281.5
``mcf_top_first_error``         SIGNOFF PASS  30      +53.2       +12.1      2.299%  281.5
``mcf_cache_eco``               SIGNOFF PASS  29      +77.8       +6.7       0.495%  68.2
``mcf_filter_eco``              SIGNOFF PASS  28      +18.0       +9.3       0.393%  5.5
``mcf_top_eco``                 SIGNOFF PASS  30      +25.6       +11.8      2.365%  289.8
``mcf_top_eco_first_error``     SIGNOFF PASS  30      +25.6       +12.1      2.365%  289.8
==============================  ============  ======  ==========  =========  ======  ==========

Every report has ``release`` set, and each run's ``record`` check held its
figures within 2% of ``runs/signoff.csv``. Checks counts the checks passed;
the rest had nothing to judge (``lock`` in the clone, ``antenna``,
``rebuilt``, ``faults``, ``levels`` in the partitions and ``macros`` in the
filter). Setup is at the slow corner in ``func`` and hold is the worst of both
modes and corners. The last lines of the eight runs:

.. code-block:: text

   SIGNOFF PASS mcf_cache: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcf_filter: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcf_top: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS mcf_top_first_error: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS mcf_cache_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcf_filter_eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcf_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS mcf_top_eco_first_error: 30 passed; not applicable: lock, antenna, rebuilt, faults

The 960 MHz tops count each partition with the power of its 960 MHz run
(66.31 mW a cache, 5.247 mW the filter), and the drop split passes for every
top with its own revision's partitions: 2.778% at 960 MHz and 2.861% at
1.0 GHz for the cache and the top together, against 3% (``make
check-ir-split`` in the run, and ``scripts/check_ir_split.py`` on the 1.0 GHz
and first-error reports after it).

Against the README and the single runs
--------------------------------------

The README's table of targets and results was compared with this run, figure
by figure, wherever the run makes the figure: setup and hold of all eight
configurations, drop and power, the drop of the levels together (2.78%), flat
timing (+35.8 and +12.7 ps of setup, +7.1 ps of hold), the SLVT share (0%),
utilization (52.4% and 57.5% placed), the channels (4.34 to 4.43 um), the
outline (2.51:1), the die areas (23,156, 4,411 and 138,314 um2), the
port-register comparisons (farthest 42.1 ps), throughput (3,290 samples per
1,000 cycles), coverage (100% / 99.7%, 98.0% / 97.5% and 99.6% / 99.2%), the
spare counts, shares and reach, and the first-error change. All are equal.
The row of ECO changes gave release 1.0's rounds (0 cells); in this run
``make check-eco-changes`` counts the spares, which the README now gives. The
placed-cell count and the latency bound come from other runs and were not
compared. Against the single runs of the run record *Spare cells and the
first-error change*, only the two 960 MHz tops differ, by the power and drop
of the partitions' runs that they now name (281.5 mW and 2.299% in place of
289.4 mW and 2.365%).

All 24 layout files of the spared levels and of both first-error tops
(``final.def``, ``final.gds`` and ``final.v`` of every level in both
revisions) are byte for byte those of the single runs' build folder.

Steps
-----

The run took 2 h 33 min, from 01:59 to 04:32 UTC, on the shared 15-core
machine.

.. code-block:: text

   PASS signoff-mcf_cache+signoff-mcf_filter (1214 s)
   PASS signoff-mcf_top (1497 s)
   PASS views-mcf_top (11 s)
   PASS views-mcf_cache (0 s)
   PASS views-mcf_filter (1 s)
   PASS check-spares (181 s)
   PASS checks-release (17 s)
   PASS check-floorplan (2 s)
   PASS flat-timing (24 s)
   PASS gatelevel-release (20 s)
   PASS checks-bad (3 s)
   PASS flat-timing-bad (8 s)
   PASS check-gds-bad (2 s)
   PASS check-spares-bad (3 s)
   PASS signoff-eco-mcf_cache+signoff-eco-mcf_filter (1034 s)
   PASS signoff-eco-mcf_top (1482 s)
   PASS views-eco-mcf_top (9 s)
   PASS views-eco-mcf_cache (1 s)
   PASS views-eco-mcf_filter (1 s)
   PASS flat-timing-eco (22 s)
   PASS check-eco-changes (11 s)
   PASS check-eco-slvt (3 s)
   PASS check-eco-changes-bad (1 s)
   PASS signoff-first-error (1534 s)
   PASS signoff-eco-first-error (1520 s)
   PASS check-metal-only (22 s)
   PASS check-metal-only-bad (1 s)
   PASS handoff (164 s)
   FAIL check-handoff-timing (389 s)
   28 passed, 1 failed

The one failure is release 1.0's: the router reads the cache's worst register
path at 1.0 GHz 1.6 ps away from sign-off, against the 1 ps that the check
allows (see Open below). The other three revisions pass:

.. code-block:: text

   PASS 228 slack comparisons and 18 constraint sets, report in build/handoff/960mhz/timing.txt
   mcf_cache  func  slow    setup                77.8      76.2     -1.6      1.0  FAIL
   FAIL 1 comparisons failed, see build/handoff/1ghz/timing.txt
   PASS 84 slack comparisons and 6 constraint sets, report in build/handoff/960mhz_first_error/timing.txt
   PASS 84 slack comparisons and 6 constraint sets, report in build/handoff/1ghz_first_error/timing.txt

``make handoff`` then passed its pin comparison (1,784, 676 and 343 pins alike
in both revisions, and the tops' pins alike with and without the change) in
1 s, with nothing to write.

Spare cells
-----------

``reports/spares.txt`` of each spared level, alike in both revisions:

================ ======= ====== =========== ============= ====== ========== =====================
Level            Groups  Cells  Area (um2)  Logic cells,  Share  Reach (um) Cells but fill over
                                            before/after                    the rows, without/with
================ ======= ====== =========== ============= ====== ========== =====================
``mcf_cache``    23      253    26.2        36,466/36,719 0.69%  24.1       39.12% / 39.29%
``mcf_filter``   6       66     6.8         17,049/17,115 0.39%  23.2       61.80% / 61.96%
``mcf_top``      14      154    15.9        25,058/25,212 0.61%  36.6       12.93% / 12.98%
================ ======= ====== =========== ============= ====== ========== =====================

The flow's own utilization figure is 54% and 62% for the partitions with and
without spares. ``make check-spares`` found every net that was there before
unchanged in all six databases, and ``make check-eco-changes`` counted the
spares as the 1.0 GHz revision's only changes, 0.61%, 0.69% and 0.39% against
4%.

First-error change
------------------

``reports/eco.txt`` and ``reports/metal_only.txt`` of both changed tops, alike
in both revisions:

.. code-block:: text

   spare NOR2 spare_001_nor2_0 NOR2x1_ASAP7_75t_R for gate g2, at (75.330, 207.495) um, 14.3 um from its cells
   spare NOR2 spare_001_nor2_1 NOR2x1_ASAP7_75t_R for gate g1, at (75.654, 207.495) um, 21.4 um from its cells
   spare INV spare_002_inv_1 INVx1_ASAP7_75t_R for gate g0, at (124.011, 207.495) um, 4.9 um from its cells
   cells: 948766 in the start, 948766 in the ECO
   nets changed: 9 (_05274_, _11931_, _11942_, eco_first_error, eco_first_error_1, eco_first_error_not_0, net5365, spare_001_tie, spare_002_tie)
   spare inputs lifted off their tie nets: 5
   layers M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
   PASS: a metal-only change of the listed nets

Seven pins moved from ``net5365`` to ``eco_first_error``. In both sign-off
runs the ``[frozen]`` items (ports, pins, pin order, outline, base layers,
clock tree, and V6 to M9) had 0 changes, the goals counted 0 cells added,
removed and moved, and ``equiv`` proved all 5,287 registers equal to the
patched synthesis.

``make first-error`` was run in the clone after the release run, for the
reports that the sign-off steps do not need: the routed netlist with the patch
proved equal to the patched synthesis at the six registers in both revisions,
and the changed paths, at the D pins of ``u_registers.error_latest[5:0]``,
read (slack in ps, start database and ECO database):

========= ====== ====== ========= ========
Period    Check  Corner Start     ECO
========= ====== ====== ========= ========
1041.7 ps setup  slow   403.59    298.15
1000 ps   setup  slow   361.89    256.45
1041.7 ps setup  fast   710.81    664.77
1000 ps   setup  fast   669.11    623.07
both      hold   slow   118.78    118.78
both      hold   fast   49.00     48.75
========= ====== ====== ========= ========

Hand-off
--------

The manifests' sha256 in this run:

====================== ====================================================================
Revision               ``manifest.txt``
====================== ====================================================================
``960mhz``             ``0be2270905cb7e159fcab918cd5d8de384aec613370a2fb78539271588eef073``
``1ghz``               ``e591e5e34e84fe758a8c3859c2cc856cb32ddf40fa638208d565055180a3097b``
``960mhz_first_error`` ``d8610be3c2007edeff984f64877fe47329a1be7cfcba8c1703cdfa9b0fa600df``
``1ghz_first_error``   ``d6615693921ed047d1fdeb7b0736211b76b36caeb77f2f983de0249703ffdba8``
====================== ====================================================================

Each names commit ``3d057f3`` with a clean tree. Against the manifests of the
single runs (``b18ee5e``) they differ only in the commit and in the SPEF
files, whose header holds the date of extraction; every other file has the
same size and sha256.

Open
----

- The hand-off timing check's 1.6 ps router miss at 1.0 GHz stays. Its cause
  is the router's delay calculation (run record *Hand-off timing: the gap on
  the cache's register path, and the handed SDC*). A router session with each
  of OpenSTA's other delay calculators set read the same 76.17 ps, since the
  router keeps its own (``tools/README.rst``, Router timing). OpenSTA reads
  every sign-off slack on the handed files within 0.05 ps.
- The mutants drawn in ``mcf_top_registers`` alone catch 24 of 30 against the
  bar of 26 (run record *Spare cells and the first-error change*). This run
  draws mutants over the whole design, and both first-error tops pass.
- The hold buffers of the routed levels, an open area item (run record *Hold
  buffers of release 1.0*).
- The items open in release 1.0 (``doc/release.rst``).
