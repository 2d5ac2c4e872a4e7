CI with the top's function step on its own threads
==================================================

``make ci`` now runs ``function-mcf_top`` (the top's bench, coverage and
mutants) beside the other steps on eight threads of its own, while the other
steps run in turn on four, as proposed in *CI with coverage*. We ran it once
at ``3d309c7`` in a fresh clone with an empty build folder and an empty
``HOME``, as ``.ci/run`` calls it, on a machine shared with a whole sign-off
run of the top's ECO database (six threads) for the whole time.

.. code-block:: text

   PASS coverage-mcf_cache (175 s)
   PASS coverage-mcf_filter (158 s)
   PASS synth-mcf_cache (9 s)
   PASS place-mcf_cache (27 s)
   PASS equiv-placed-mcf_cache (16 s)
   PASS early-placed-mcf_cache (224 s)
   PASS early-mcf_filter (55 s)
   PASS early-mcf_top (81 s)
   PASS check-floorplan-mcf_cache (1 s)
   PASS check-floorplan-bad (0 s)
   PASS scan-mcf_cache (2 s)
   PASS xcheck-mcf_cache (1 s)
   PASS checks-bad (2 s)
   PASS check-eco-changes-bad (0 s)
   PASS check-gds-bad (1 s)
   PASS function-mcf_top (1108 s)
   16 passed, 0 failed

The run took 18 min 26 s from start to the last line (01:42:12 to 02:00:38).
The steps in turn took 12 min 32 s together, so the top's function step sets
the time. The 20 minutes aimed at are met on this run, with little margin, and
the time in CI itself was not yet seen.
