Hand-off timing: the gap on the cache's register path, and the handed SDC
=========================================================================

The release run of ``2237c85`` (run record *Release run of both revisions*)
left one miss in ``make check-handoff-timing``: at 1.0 GHz the cache's worst
register path in ``func`` at the slow corner, from
``u_queue.read_pointer[4]`` to ``u_queue.first_entry[1][0]``, read 77.8 ps in
sign-off and 76.2 ps in the router, 1.6 ps apart where the check allows 1 ps.
This record gives the cause, and the change to the handed SDC and to the check
that came out of the search. The inputs are that run's build folder: its
sign-off runs of all six configurations and its hand-off.

Where the two timers part
-------------------------

Sign-off's setup report of ``mcf_cache_eco`` (``timing/func/SS/setup.rpt``)
was set beside the same path reported in a router session on the handed files,
with the same columns (fanout, capacitance, slew, delay, time). Sign-off's
report has 0.1 ps resolution.

- The clock paths agree: the launch clock reaches the start register at
  219.2 ps and the capture clock the end register at 1,182.4 ps in both, and
  the uncertainty (31.25 ps), the reconvergence credit (28.1 ps) and the
  library setup time (21.7 ps) are the same.
- Every net's capacitance is the same to the fourth digit, so both read the
  same netlist and the same SPEF.
- The data arrival is 1,079.8 ps in sign-off and 1,081.3 ps in the router. The
  stages agree to 0.1 ps up to ``_36827_`` (AO33x2), whose output net drives
  two inputs (A2 and A3) of the next cell, ``_36828_``. There the router gives
  the net a 1.0 ps slower slew (23.5 against 22.4 ps at the same 1.09 fF), and
  the next stage 0.7 ps more delay (62.6 against 61.9 ps). The eight stages
  after it read 0.1 to 0.2 ps slower each in the router.

So the gap comes from the delay calculation: the two timers reduce the same
parasitics to a different effective load and slew, about 0.1 ps a stage and
0.7 ps at that net, and over this path's 15 stages the sum passes 1 ps. Two
router sessions with other inputs gave the same 76.17 ps: one with sign-off's
library list, without the SLVT files, and one that read the parasitics once
in place of twice. A third, on sign-off's database in place of the DEF, did
not run: the router cannot read that database, whose schema is older.

The handed files in sign-off's timing engine
--------------------------------------------

Sign-off's timing check runs in OpenROAD, whose timer is OpenSTA. The same
path timed in OpenSTA (``sta``) on the handed netlist, the handed SDC and the
handed SPEF, with sign-off's copies of the sequential Liberty, reads 77.75 ps,
sign-off's item being 0.077751 ns. The handed files thus hold the timing that
was signed off, and the 1.6 ps lie in the router's delay calculation.

The reference registers
-----------------------

Every port budget counts from one register near the mean clock arrival
(``-reference_pin``), which the constraints choose in the session that reads
them. In the release run the router chose other registers than sign-off did,
at every level, mode and corner (for example ``u_queue.g_entry[24].stored[7]``
against sign-off's ``u_read.s3_row[0][146]`` in the cache at the slow corner),
since its arrivals differ by fractions of a picosecond. The handed SDC then
held the router's choice, so that an integrator's timer would count the port
budgets from a register that sign-off did not use. With the router's reference
in the handed SDC, OpenSTA read the cache's worst setup at 76.53 ps, against
sign-off's 77.75 ps.

Changes
-------

- ``scripts/handoff_sdc.py`` writes the handed SDC from the router's resolved
  constraints, with the reference register of each clock that the sign-off run
  applied (its ``effective.sdc``). It fails when a clock counts from more than
  one register in either file, or when the two files name different clocks.
- ``flow/handoff_sta.tcl`` times the handed netlist, SDC and SPEF of each
  level, mode and corner in OpenSTA, in the form that the router's sessions
  write.
- ``scripts/check_handoff_timing.py`` now also requires that the handed SDC
  names sign-off's reference registers (the line comparison with
  ``effective.sdc`` had left that name out), and that OpenSTA's slack of every
  path that sign-off named, and of the worst setup and hold, lie within 0.1 ps
  of sign-off's, the rounding of the report's items. The comparison of the
  router's two sessions keeps only the register paths, since the handed file
  and the router's first session now count port budgets from different
  registers.
- The router comparison and its 1 ps on register paths are unchanged.
- ``tests/cases/handoff_timing_bad`` holds a faulty case: a handed SDC that
  counts from another register than sign-off, OpenSTA figures 0.6 ps off
  sign-off's, and an SDC whose clock has two reference registers.
  ``make check-handoff-timing-bad``, part of ``make checks-bad``, passes only
  when both scripts fail on it with their messages.

Results on the release run's sign-off runs
------------------------------------------

``make check-handoff-timing`` was run with these changes on the build folder
of the release run (sign-off runs and layouts of ``2237c85``):

.. code-block:: text

   PASS 228 slack comparisons and 18 constraint sets, report in build/handoff/960mhz/timing.txt
   mcf_cache  func  slow    setup                77.8      76.2     -1.6      1.0  FAIL
   FAIL 1 comparisons failed, see build/handoff/1ghz/timing.txt

In each revision 114 comparisons are the router's and 114 OpenSTA's. All 228
OpenSTA comparisons pass, the largest difference being 0.05 ps (the cache's
output setup in ``shift`` at the slow corner). Every handed SDC names
sign-off's reference registers. The router's comparisons are as before, and
the cache's register path still misses by 0.6 ps over its allowance: the miss
stays listed, with the cause above.

Not done
--------

The 1 ps allowance for register paths was not changed. No router setting was
found that changes its delay calculation, so the router's figure could not be
brought to sign-off's.
