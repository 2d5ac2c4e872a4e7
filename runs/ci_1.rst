CI steps and their times
========================

We ran ``make ci THREADS=4`` at commit ``fec2649`` in a clean clone, with
``CI=true`` and no standard input, as CI does.
The whole run took 9 min 7 s, under the 20 minutes that CI aims at. Eight
steps passed and the three bench steps failed, on faults outside the layout
flow.

============================= ====== ===== ==============================================
Step                          Result Time  Note
============================= ====== ===== ==============================================
``bench-mcf_top``             fail   84 s  ``reset_min`` with a random start state fails,
                                           and a pending row covers a test that passes
``bench-mcf_cache``           fail   18 s  the bench does not build: the cache's
                                           configuration names no ``fakeram7_256x32``
``bench-mcf_filter``          fail   17 s  the bench does not build: the filter's
                                           configuration names no SRAM
``synth-mcf_cache``           pass   9 s
``place-mcf_cache``           pass   32 s  through detailed placement and repair
``equiv-placed-mcf_cache``    pass   14 s  equivalent, scan_en held at 0
``early-placed-mcf_cache``    pass   233 s
``early-mcf_filter``          pass   60 s  on the synthesized netlist
``early-mcf_top``             pass   79 s  on the synthesized netlist
``check-floorplan-mcf_cache`` pass   1 s
``check-floorplan-bad``       pass   0 s   the faulty case fails as it must
============================= ====== ===== ==============================================

Once the benches build and run, each will take about as long as the top's,
so CI should come to about 12 minutes.

Faults that stop the flow
-------------------------

Each of the four faults that the flow through global placement must catch was
put into a scratch copy of the flow and constraints for ``mcf_cache``, and
the stage that holds the check was run on the databases of a good run. None
of these copies was committed.

================================================ ============ ==============================================
Fault                                            Stage        Result
================================================ ============ ==============================================
``set_false_path`` to a port that does not exist global_place stops: 2 constraints match nothing
output delays removed                            global_place stops: unconstrained endpoints, ``desc_ready``
                                                              and the other outputs named
tag SRAMs moved onto the line memory             floorplan    stops: the macro placer finds the overlap
supply pins of the cells left on no net          pdn          stops: 31,163 supply pins on no net
================================================ ============ ==============================================

The supply check also found a real fault before it was committed: the
scan-out buffers that the stitch adds had no supply, and the stitch now
connects them. A macro off the manufacturing grid or outside the die is
caught by the flow's own check, which was not given a faulty case.
