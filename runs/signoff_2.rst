Second sign-off pass: the top's supply grid and the partitions' views
=====================================================================

Every level was rebuilt from an empty build folder and taken through a whole
``signoff run`` at 960 MHz. The cache's run repeated every figure of the first
pass (*First full sign-off runs*). The filter, routed this time with the flow
of ``1ecbe08`` and later in place of ``07f4243``, reads +59.7 ps of setup
against +66.1 ps, and passes again. Each partition was routed again for
every grid change below, which touch only the top, and the later rebuilds'
DEFs, compared with ``cmp``, matched the earlier ones byte for byte. The top needed three changes to its supply grid and one to
the partitions' timing views before its static drop and its timing passed.

Static drop at the top
----------------------

The first pass read 33.9% of drop at the caches. The run's current file showed
that the core grid's M8 straps lay only in the band, since pdngen places a core
grid's straps and vias within the core, which at the top is the band. Over
the partitions M7 and M9 ran side by side with no via between them, and each
partition drew its current up M7 into the band.

=================================================  ==========  ==========  =========================
Grid                                               VDD         VSS         Run
=================================================  ==========  ==========  =========================
M8 in the band only (first pass)                   33.913%     25.854%     whole run, ``1ecbe08``
M8 straps of each partition's own at 21.6 um       2.790%      2.573%      whole run, killed after
                                                                           ``ir``, ``034d9fc``
and bumps as the feed, M9 at 10.8 um               4.075%      4.167%      ``--only ir``
and M8 at 10.8 um                                  2.724%      2.873%      ``--only ir``
and M7 at 5.4 um                                   2.316%      2.627%      ``--only ir``
and M7 at 2.7 um (``f2a235c``)                     1.906%      2.365%      whole run
=================================================  ==========  ==========  =========================

The first mend gave each partition M8 straps of its own in its macro grid,
joined to the core grid's M7 and M9 above it (``034d9fc``). A run of only the
drop check on that layout read 0.58%, but it ran before the cache's own run
had written its power, and its worst point was the top's own SRAM, so it most
likely took the partitions as drawing nothing. The whole run, made after the
cache's run (66.3 mW), read 2.79% in the middle of ``u_cache3``.

That run fed the grid at the pin shapes that pdngen draws where each M9 strap
meets the die's edge. The specification feeds the block from 16 um bumps on a
50 um pitch for each rail, so ``scripts/bump_sources.py`` now writes those
bumps as feed points on the M9 straps under each pad into
``signoff/mcf_top.sources.toml``, which the top's configuration includes
(``make bump-sources`` rewrites it from the routed top). With M9 straps 21.6 um
apart a quarter of the pads had no strap of their rail under them, so M9 went
to 10.8 um. The drop then rose to 4.1%, because a pad's current ran along M9
(0.4 ohm a square in sign-off) to the next M8 strap, up to 10 um away, with
7 mA on the worst strap. M8 at 10.8 um puts a crossing of each rail under
every pad, and the drop fell to 2.72% and 2.87%.

What was left lies at the partitions' pins. The drop check draws a partition's
current from the middle of each of its M6 pins, so the current of the cache's
pin at y = 89.457 um ran from the two nearest M7 straps, 6.6 and 4.2 um away,
along the 0.288 um pin (1.3 ohm/um), 1.05 and 1.31 mA on the two sides, about
8 mV of the 19. With M7 straps at 5.4 um the worst such run still held 9.4 mV
(4.2 um of a VSS pin of ``u_cache2``), so the straps went to 2.7 um. The top
routes almost nothing on M7 (0.5% of its tracks at global route), so the
denser straps cost no routing. The worst drop left is 16.6 mV on VSS in the
middle of ``u_cache3``, which lies between two columns of ground bumps.

Timing views of the partitions
------------------------------

A timing run of the top at 1.0 GHz failed the filter's minimum period by
47.9 ps. The filter's slow view gave 1,047.9 ps, exactly the router's own
reading of the filter at 1.0 GHz, because the views were written under the
sign-off aim that layout repairs with, which adds 4% to late data. That is
also 6.2 ps longer than the 960 MHz period, while the filter's own sign-off
run met 1.0 GHz. The views are now written with the aim off
(``f355ac3``), as sign-off times the partition, and the filter's slow view
gives 987.3 ps. The top was then routed again on the new views.

DRC of the merged top
---------------------

The first pass failed M4.W.3 (an M4 width that is an even multiple of the
minimum) with 5,666 markers, the first at (16.68, 154.25). That point lies on
the via between the M4 supply pin of the tag SRAM ``u_lookup.g_way[1]`` in
``u_cache0`` and the SRAM grid's M5 strap, whose M4 enclosure is the pin's
96 nm height. Sign-off draws a black-box SRAM as its LEF pins and leaves out
the markers that lie on them, but only for SRAMs that the level's own DEF
places, so the cache's own run passes the same shapes and the top's does not.
The item stays pending with a reason that starts with ``tool:``, and ``make
check-nested-pins`` stands in for it: it requires every marker of the rule in
the top's run to lie on a pin of an SRAM inside a placed partition, on the
rule's layer.

Results
-------

Slack is in ps at 960 MHz, from the reports' figures, and TNS is 0 wherever
the slack is positive. The partitions' runs are on an early rebuild of this
pass, which the later rebuilds matched byte for byte, and the top's run is on
``f2a235c``.

==============================  =============  ==============  =============
Figure                          ``mcf_cache``  ``mcf_filter``  ``mcf_top``
==============================  =============  ==============  =============
Verdict                         PASS, 28       PASS, 27        OPEN, 28
                                                               passed, drc
Setup, func, slow / fast        +96.7 /        +59.7 /         +45.7 /
                                +189.0         +172.0          +267.8
Setup, shift, slow / fast       +2,515 /       +2,487 /        +4,035 /
                                +2,608         +2,591          +4,361
Hold, both modes, slow / fast   +18.6 / +6.0   +23.6 / +9.3    +31.7 /
                                                               +10.0
Router violations               0              0               0
DRC rules failed                0              0               1 (M4.W.3,
                                                               pending)
LVS items failed                0 of 7         0 of 7          0 of 7
Static drop, worst rail         0.419%         0.375%          2.365%
Power, typical, workload        66.3 mW        5.25 mW         289.3 mW for
                                                               the block
Placed cells                    36,478         17,049          24,172
SLVT cells                      0              0               0
Die (um)                        130.734 x      46.548 x        589.500 x
                                177.120        94.770          234.630
Core (um)                       128.574 x      44.388 x        587.304 x
                                174.960        92.610          53.190
==============================  =============  ==============  =============

Lines of the top's report:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 700 s
   PASS  ir           2 of 2 items passed, 1176 s
   OPEN  drc          3 of 4 items passed, 2793 s
           fail rule/M4.W.3: 5874 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (16.68, 154.25) in mcf_top, ...
   SIGNOFF OPEN mcf_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

``make check-nested-pins`` on that run:

.. code-block:: text

   52 SRAMs inside the placed partitions, pins on M4
   PASS M4.W.3: 5874 markers, each on a nested SRAM's M4 pin

The project's own checks on these layouts all pass: SLVT share, port-register
clocks, the drop split (2.78% for a cache and the top together), the
floorplan check, flat timing, the scan and reset runs and every faulty case.
The drop split had not read a real report before: its parser took a check's
figures for numbers, where sign-off writes each as a value with its record,
and it failed on the first real report. It now reads both, and its faulty
case is written as sign-off writes reports.

Not run
-------

The cache's and the filter's whole runs were not repeated after the grid
changes, which touch only the top's grid, because their layouts came out byte
for byte equal. The top's first whole run of this pass was stopped once its
drop check had failed.
