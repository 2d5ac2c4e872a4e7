Placement of every level after timing repair
============================================

All three levels were synthesized and placed at commit ``76706df`` in a clean
clone, with ``make synth`` and ``make place-mcf_top THREADS=8``, followed by
``make check-floorplan``, the congestion targets and the early sign-off run
of each level on its placed DEF. Every partition and the top now meet 960 MHz
at placement, and 1.0 GHz within the 5% target.

Slack is setup at the slow corner in ``func``, with ideal clocks, scan flops
and clock gates in, 5% OCV, the 31.25 ps setup uncertainty and the 10% derate
on the SRAMs' typical-only views. The top is timed against the partitions'
placed timing models. Every timing figure rests on typical-only SRAM views,
placement wire estimates and, at the top, abstracts, so all are estimates.
Hold is at the slow corner with ideal clocks, before any hold repair.

Results
-------

=============== ========= ========= ========== ========== ======== ======= =====
Level           WNS       TNS       WNS        TNS        Hold     Cells   SLVT
                960 MHz   960 MHz   1.0 GHz    1.0 GHz
=============== ========= ========= ========== ========== ======== ======= =====
``mcf_cache``   +93 ps    0         +71 ps     0          -1 ps    30,911  0%
``mcf_filter``  +31 ps    0         -11 ps     -132 ps    -7 ps    15,340  0%
``mcf_top``     +71 ps    0         +29 ps     0          -1 ps    17,311  0%
=============== ========= ========= ========== ========== ======== ======= =====

The synthesized netlists had 29,130 cells (cache), 14,139 (filter) and 12,625
(top). The cache's count grew from 28,548 with the stream-cache RTL that
landed after ``267df4a``. Placement adds scan, the scan-out buffers, taps and
repair: 6% in the cache, 8% in the filter and 37% at the top, whose long band
nets take most of its 4,700 new cells.

=============== ===================== ===================== ============ ========
Level           Die (um)              Core (um)             Utilization  Outline
=============== ===================== ===================== ============ ========
``mcf_cache``   125.496 x 177.120     123.336 x 174.960     52.2%
``mcf_filter``  46.548 x 94.770       44.388 x 92.610       57.1%
``mcf_top``     568.548 x 234.630     566.388 x 55.350      11.7% band   2.42:1
=============== ===================== ===================== ============ ========

The top's core is its band. The channels between the partitions are 4.39,
4.39, 4.43 and 4.39 um, west to east.

The worst paths at 1.0 GHz are in the filter, from ``u_control.reading[11]``
through the store's read mux into ``u_vertical.sum_q``, about 30 cells deep,
at -11 ps. In the cache the latest path starts at the ``desc_valid`` input and
meets with 71 ps to spare. At the top the latest path is the scheduler's
window arithmetic (``u_scheduler.quad_x_c`` to ``tile_x_d``, 13 full adders,
+29 ps), followed by the paths from ``u_reg_port.access_address`` in the west
of the band to the invalidation inputs of ``u_cache3`` (+56 ps).

Cause and fix
-------------

The run before this one, at ``5358b4a``, had the top at -125 ps. The setup
repair there timed the flow's mode, in which ``scan_en`` is free. Its paths to
the scan muxes and to the gates that hold the synchronized resets while
shifting were then timed at the core period with the 50% budget of a
functional input, and the one into ``u_cache3/core_rst_n`` missed by 440 ps.
The repair stopped on it and left the functional paths as they were.
Timing-driven placement and both repair passes now time ``func``, while the
electrical repair and the endpoint check keep ``scan_en`` free, so that its
buffer tree is still built.

============== ================== ==================
Level          ``5358b4a``        ``76706df``
               WNS 960 / 1.0 GHz  WNS 960 / 1.0 GHz
============== ================== ==================
``mcf_cache``  +78 / +62 ps       +93 / +71 ps
``mcf_filter`` +35 / -6 ps        +31 / -11 ps
``mcf_top``    -125 / -166 ps     +71 / +29 ps
============== ================== ==================

Congestion
----------

A global route of each placed level ends with no overflow. The cache's first
routes lack 1,748 tracks, and its tightest spot, between the line-memory
columns, is at 119% of what detailed routing can fill, over 1.1% of the die.
The filter peaks at 90%. At the top 3.7% of the die is over 100%, in the
lowest 5 um of the band, just above the partitions' pins, from ``u_cache0``
to ``u_cache2``. We tried two changes in scratch runs, not committed: a band
9.45 um taller (3.5%) and the cache's pin groups spread in proportion to
their pin counts (3.2%). Neither gained enough to justify it, since the
crowding comes from the 2,748 partition pins that the band takes from below.
Detailed routing will show whether it costs violations.

Checks
------

``make check-floorplan`` passed at every level (30, 16 and 39 items), and the
faulty case failed on every fault that it holds. The early sign-off runs on
the placed DEFs passed their constraint, exception and tap checks at every
level, with their lock check not applicable in the clone, which had no lock
beside it.

Not checked here: hold after a clock tree and at the fast corner, routing,
the equivalence of the placed netlists, and the partitions' paths as seen
flat from the top.
