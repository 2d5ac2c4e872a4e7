First full sign-off runs
========================

Each level was built to GDS and taken through a whole ``signoff run`` at
960 MHz, in both modes and at the slow, typical and fast corners. The
partitions pass. The SRAMs are timed by their typical-only views, so paths
through them, their power and the drop at them are estimates, as the reports
note.

===============  ========================  ==========================  ======================
Level            Flow and RTL              Database                    Verdict
===============  ========================  ==========================  ======================
``mcf_filter``   flow ``07f4243``,         routed at ``07f4243``       SIGNOFF PASS, 26 of 26
                 RTL ``1129e15``
``mcf_cache``    flow ``1ecbe08``,         routed at ``1ecbe08``       SIGNOFF PASS, 27 of 27
                 RTL ``1129e15``
``mcf_top``      flow ``1ecbe08``,         routed at ``1ecbe08`` with  SIGNOFF FAIL, ir, drc
                 RTL ``1129e15``           the partitions above
===============  ========================  ==========================  ======================

The filter was routed before the last two flow changes (every port's buffer
kept from repairs, and a 20% slew margin at placement), which its own run did
not need. A rebuild of it from a later commit is a new database and needs its
own run. The bench in both partition runs includes the directed tests of the
working tree at the time, which were committed later in ``c203a0b`` and after
it.

Partitions
----------

Slack is in ps, from the sign-off report's figures. TNS is 0 wherever the
slack is positive.

============================  =============  =============
Figure                        ``mcf_cache``  ``mcf_filter``
============================  =============  =============
Setup, func, slow             +96.7          +66.1
Setup, func, fast             +189.0         +174.3
Setup, shift, slow            +2,515.5       +2,484.9
Setup, shift, fast            +2,607.7       +2,593.1
Hold, func, slow              +18.6          +33.2
Hold, func, fast              +6.0           +8.7
Hold, shift, slow             +18.6          +33.2
Hold, shift, fast             +6.0           +8.7
Router violations             0              0
DRC violations                0              0
LVS items failed              0 of 7         0 of 7
Static drop (both rails)      0.419%,        0.405%,
                              2.93 mV        2.83 mV
Power (typical, workload)     66.3 mW        5.16 mW
Placed cells                  36,478         16,863
SLVT cells                    0              0
Utilization                   53.6%          61.6%
Clock latency, skew           202 ps, 15 ps  166 ps, 8 ps
============================  =============  =============

Lines of the cache's report:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 858 s
   PASS  electrical   13 of 13 items passed, 855 s
   PASS  ir           2 of 2 items passed, 1584 s
   PASS  drc          3 of 3 items passed, 1848 s
   PASS  mutants      2 of 2 items passed, 1964 s
   figures: ... cell_area_um2=5889.3 wire_length_um=2.7335e+05 power_mw=66.298 period_ns=1.0417 setup_slack_ns=0.096729 hold_slack_ns=0.006015 ...
   SIGNOFF PASS mcf_cache: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The deck's 20,175 markers on the cache and 16,655 on the filter lie in rules
that stock blocks break too, which sign-off does not judge. The deck ran on 51
of the cache's 252 windows, as sign-off draws them.

Top
---

The top's run, on the layout of ``1ecbe08`` with the partitions above, passes
every timing check (setup +44.1 ps at the slow corner, +271.1 ps at the fast
one, hold +24.7 and +6.1 ps, the same in the shift mode with +4,045 ps of
setup), the electrical, clock, crossing, structure, equivalence, bench,
coverage, gate-level, mutant, placement, grid, routing, macro, LVS and levels
checks. It fails static drop:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1477 s
           fail drop/VDD: 33.913 % (at most 2.5), 237 mV at u_cache0 (66.519, 89.457)
           fail drop/VSS: 25.854 % (at most 2.5), 181 mV at u_cache2 (387.639, 89.073)
           note: static, with ideal supplies: VDD over its 81 pin shapes on M9; VSS over its 84 pin shapes on M9

The run's current file shows why. Its 1,296 vias between M7 and M8 and 1,458
between M8 and M9 all lie in the band, because the core grid places vias only
within the core, which is the band. Over the partitions the M7 straps met
the partitions' M6 pins (396 vias over ``u_cache0``, carrying its 94.7 mA) but
no strap above them, so every partition's current ran up M7 to the band. A
first mend had the partition grid place those vias (``b2dd8c7``), and a run of
the grid, power and drop checks on the top rebuilt with it read the same
33.915% and 25.855%, with still no via over the partitions: pdngen places a
macro grid's connections only on that grid's own shapes. The change was taken
out again, and the grid over the partitions is the next work.

It also fails one rule of the deck, which stock blocks do not break:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3823 s
           fail rule/M4.W.3: 5666 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (16.68, 154.25) in mcf_top, ...
           note: the deck ran on 284 of the die's 1416 windows; --seed draws others

The first markers lie over ``u_cache0``, whose own GDS passes the same deck,
so the shapes come from the merge or from the top's wiring over the partition.
Their source was not looked for yet. The run's verdict is SIGNOFF FAIL, with
27 checks passed, ``levels`` among them, and ``ir`` and ``drc`` failed.
Its figures: power 281 mW, 24,457 timed endpoints, 2,036 of them under the
crossing exceptions.

The top's other figures: 22,237 placed cells, no SLVT, setup +6.0 ps at
1.0 GHz by the router's own timing.

Runs before these
-----------------

Two earlier runs of the cache failed, and each failure was mended in the flow
before the next one.

=================================  ==========================================  ==============================
Run                                Failure                                     Fix
=================================  ==========================================  ==============================
cache, flow ``0f45aee``            ``ir``: 1.52% (10.6 mV) at the queue macro  own M5 straps over the SRAMs
                                   against 0.5%                                at a 1.08 um pitch (0.52% and
                                                                               0.65%), then 0.216 um wide
                                                                               (0.419%)
cache, flow ``07f4243``            ``electrical``: ``fill_valid`` without a    port buffers kept from repairs,
                                   port buffer, ``scan_en`` slew 0.3204 ns     20% slew margin at placement
                                   against 0.32 at 11 scan muxes
=================================  ==========================================  ==============================

The first of these also failed ``mutants`` on its pending row alone, because
the bench's new tests already caught enough mutants; the row is gone since
``c203a0b``.

Not run
-------

Sign-off at 1.0 GHz, which belongs to the ECO revision and its own
configuration. The router's own timing at 1.0 GHz reads +31.9 ps for the
cache and -39.0 ps for the filter, which sign-off had read 63 ps better than
the router at 960 MHz.
