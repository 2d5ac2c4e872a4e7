First ECO round of the 1.0 GHz revision
=======================================

The 1.0 GHz revision is reached by ECO rounds on the routed databases of the
base revision (``make eco-LEVEL``, ``eco/round.tcl``), and each level's ECO
database is signed off with its own configuration, ``signoff/LEVEL_eco.toml``,
at a period of 1.0 ns. This record covers the first round of every level and
the sign-off run of every level's ECO database.

Sign-off before the round
-------------------------

The base flow already repairs setup at the 1.0 GHz period in its final stage,
without SLVT, so we first timed the base databases at 1.0 GHz with ``--only
slack`` of the ECO configurations. The filter met it with setup +18.0 ps at
the slow corner. The cache was not timed so before its round, and its whole
ECO run, on a database byte for byte equal to the base's, read +80.7 ps. The top, on the views
of the time, missed by 8.4 ps on one path and failed the filter's minimum
period, which *Second sign-off pass* traces to the views and mends. On the
mended views the top then read +32.6 ps, on a layout that was later routed
again with the denser supply grid.

The router's own timing read quite differently. Under the sign-off aim that
the base flow repairs with, which adds 4% to late data, the filter read
-47.9 ps at 1.0 GHz against sign-off's +18.0 ps. A round repairing to that
reading would have spent cells on paths that sign-off finds met. With the aim
off the router's plain tables come closest:

============================  ================  ==============  =============
Level, base database          aim of the flow   plain tables    sign-off
============================  ================  ==============  =============
``mcf_filter``                -47.9             +12.7           +18.0
``mcf_cache``                 +31.9             +48.1           +80.7
``mcf_top``, old views        -13.4             -0.7            -8.4
============================  ================  ==============  =============

So a round times with the aim off and repairs setup to a margin of 10 ps, which
covers the 7.7 ps by which the plain tables read the top better than sign-off.
It repairs hold in both modes with the base flow's margin, with SLVT allowed.

Round 1
-------

Slack is the router's, with the aim off, at 1.0 GHz and the slow corner.
Changed cells are those that ``make check-eco-changes`` counts against the
base database: added, removed, resized, swapped to another threshold voltage
or moved.

==============  ==========  ==========  ========  ========  ========  ==============
Level           WNS before  WNS after   TNS       Hold      Changed   Share (4% at
                (ps)        (ps)        (ps)      (ps)      cells     most)
==============  ==========  ==========  ========  ========  ========  ==============
``mcf_filter``  +12.7       +12.7       0         +9.6      0         0.00%
``mcf_cache``   +53.0       +53.0       0         +6.6      0         0.00%
``mcf_top``     +6.8        +13.8       0         +10.0     14        0.06%
==============  ==========  ==========  ========  ========  ========  ==============

Neither partition had a path under the margin, so their rounds changed no
cell and wrote DEFs byte for byte equal to the base's. Sign-off refuses a
``[frozen]`` start that is the final layout itself, so the partitions'
configurations compare with the base's routed netlist instead (ports, every
cell and connection, the clock tree and the logic), and ``make
check-eco-changes`` holds their placement. At the top one endpoint lay under
the margin and took one swap to another threshold voltage, and hold repair
resized 4 cells and added 9 buffers. No cell of the base moved.

Sign-off of the ECO databases
-----------------------------

====================  ==============================  ================================
Level                 Verdict                         Figures at 1.0 GHz
====================  ==============================  ================================
``mcf_filter_eco``    SIGNOFF PASS, 28 passed         setup +18.0 ps, hold +9.3 ps,
                                                      5.50 mW, drop 0.393%
``mcf_cache_eco``     SIGNOFF PASS, 29 passed         setup +80.7 ps, hold +6.0 ps,
                                                      68.2 mW, drop 0.433%
``mcf_top_eco``       SIGNOFF FAIL, 29 passed,        setup +10.7 ps, hold +10.0 ps,
                      drc failed                      289.7 mW for the block,
                                                      drop 2.365%
====================  ==============================  ================================

All three runs were made with ``--record``, which wrote their rows into
``runs/signoff.csv``. The filter's first run failed ``power`` and so ``ir``,
because its workload ran at the base period: the ECO configurations now pass
the bench ``+period_ns=1.0`` for the workload.

The top's run fails one item, the same M4.W.3 rule as the base revision's,
with the same 5,874 markers in the same places. Its verdict is FAIL rather
than OPEN because the pending row then named ``mcf_top`` alone. The row now
reads ``mcf_top*``, and a run of ``--only drc`` under it read the item as
open:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 2034 s
           fail rule/M4.W.3: 5874 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (16.68, 154.25) in mcf_top, ... [open: tool: ...]

``check_nested_pins.py`` on the whole run's markers and the ECO databases:

.. code-block:: text

   52 SRAMs inside the placed partitions, pins on M4
   PASS M4.W.3: 5874 markers, each on a nested SRAM's M4 pin

Its other figures at 1.0 GHz: setup +246.9 ps at the fast corner and
+4,033 ps in the shift mode, hold +31.7 ps at the slow corner in both modes,
TNS 0, no router violation, LVS 0 of 7 failed, and the ``[frozen]`` check's
count of 9 cells added, 5 resized (one of them to SLVT), none moved or
removed. Flat timing of the ECO databases at 1.0 GHz (``make
flat-timing-eco``) reads setup +12.7 ps at the slow corner and hold +6.6 ps at
the fast one.
