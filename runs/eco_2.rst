Second ECO round of the 1.0 GHz revision
========================================

The base databases were built again for the SRAMs' supply vias (run record
*Third sign-off pass: the SRAMs' supply vias*), so the 1.0 GHz revision was
made again from them with the same script, ``make eco-LEVEL`` with
``THREADS=7``, partitions first. Each level had one round.

The round
---------

Slack is the router's, with the sign-off aim off, at 1.0 GHz and the slow
corner, before and after the round. Changed cells are those that ``make
check-eco-changes`` counts against the base database: added, removed,
resized, swapped to another threshold voltage or moved.

==============  ==========  ==========  ========  ========  =========  ============  ==========
Level           WNS before  WNS after   TNS       Hold      Changed    Share (4% at  SLVT share
                (ps)        (ps)        (ps)      (ps)      cells      most)
==============  ==========  ==========  ========  ========  =========  ============  ==========
``mcf_filter``  +12.7       +12.7       0         +9.6      0          0.00%         0%
``mcf_cache``   +51.4       +51.4       0         +7.1      0          0.00%         0%
``mcf_top``     +22.8       +22.8       0         +12.3     0          0.00%         0%
==============  ==========  ==========  ========  ========  =========  ============  ==========

No level had a path under the round's 10 ps margin or a hold miss, so no round
changed a cell, and each wrote a DEF byte for byte equal to its base's. In the
first round the top had 6.8 ps on the views of that time and took 14 changes.
On the new base the top reads +22.8 ps at 1.0 GHz. Its worst path at 960 MHz is
now an input into the ingress buffer, where the old base's was a path from the
scheduler into ``u_cache3``.

Sign-off refuses a ``[frozen]`` start that is the final layout itself, so the
top's configuration now compares with the base's routed netlist, as the
partitions' already did, and holds the ports, netlist, clock tree and logic
(``bc4a099``). Pins, outline and placement are held by ``make
check-eco-changes``, which found no cell added, removed, resized, swapped or
moved:

.. code-block:: text

   base 25058 standard cells, ECO 25058
   added 0, removed 0, resized 0, swapped to another Vt 0, moved 0
   PASS changed 0 of 25058 cells, 0.00% (at most 4%)

Sign-off
--------

Each ECO database was taken through a whole ``signoff run --record`` of its
configuration at a period of 1.0 ns. Slack is in ps from the reports'
figures, and TNS is 0 wherever slack is positive.

==============================  =============  ==============  =============
Figure                          ``mcf_cache``  ``mcf_filter``  ``mcf_top``
==============================  =============  ==============  =============
Verdict                         PASS, 29       PASS, 28        see below
Setup, func, slow / fast        +77.8 /        +18.0 /         +25.6 /
                                +173.6         +159.5          +244.3
Hold, both modes, slow / fast   +23.5 / +6.7   +23.6 / +9.3    +36.5 /
                                                               +11.8
``[frozen]``                    4 of 4 items,  4 of 4 items,   4 of 4 items,
                                0 changes      0 changes       0 changes
Static drop, worst rail         0.495%         0.393%          2.365%
Power, typical, workload        68.2 mW        5.50 mW         289.6 mW for
                                                               the block
==============================  =============  ==============  =============

The cache's first ECO run of this pass was stopped by the machine running out
of memory while the top's ECO run prepared its mutants, after its ``gatesim``
check, and was run again alone.

The top's whole ECO run failed 19 checks at their start, each with ``corner
TT: there is no file build/eco/mcf_cache/mcf_cache_typical.lib``. ``make
eco-LEVEL`` writes a partition's slow and fast ECO views, which the top's
round reads, and only ``views-eco-LEVEL`` wrote the typical one, which
``make signoff`` ran after the top's ECO sign-off. In the first pass the
typical views had been written before that run. ``signoff-eco-mcf_top`` now
waits for the typical views (``2237c85``). The 11 checks that had started
(lock, design, bench, coverage, placement, grid, routing, mutants, LVS, DRC
and levels) passed. With the views written, a run of the other 19 checks
(``--only``, in its own folder) passed 18 of them. Its goals check could not
judge the throughput and die-area goals, whose figures come from the bench
and placement checks that it left out, and it met the period goal. So the top's
ECO database has passed every check across these two runs, but neither is a
sign-off. Its whole run is in the run record *Release run of both revisions*.

The cache's drop at 1.0 GHz, 0.495% against 0.5%, is the thinnest margin of
the design. The first pass read 0.433% there, before the SRAMs' supply vias
were drawn again.

Worst paths at 1.0 GHz
----------------------

==============  ==========================================================
Level           Worst setup path at the slow corner
==============  ==========================================================
``mcf_cache``   ``u_queue.read_pointer[4]`` to ``u_queue.first_entry[1][0]``,
                861 ps of data, of which the read pointer's own clock to
                output, under its load, is 141 ps
``mcf_filter``  ``u_control.reading[11]`` to ``u_vertical.sum_q[91]``,
                918 ps through the vertical filter's adder tree
``mcf_top``     ``u_scheduler.desc_data[62]`` to the ``desc_data`` input of
                ``u_cache0``, 342 ps across the band to the partition, whose
                own input path sets the required time
==============  ==========================================================

Flat timing of the ECO databases at 1.0 GHz (``make flat-timing-eco``) reads
+12.7 ps of setup at the slow corner and +7.1 ps of hold at the fast corner.
