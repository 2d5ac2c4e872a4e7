Placement after the stream-cache changes up to d60ccd7
======================================================

The stream-cache RTL changed three times after ``76706df`` (two descriptor
slots a stream, a shorter path from a lock release to the grant, and an early
miss entry for fully locked sets), so we synthesized and placed every level again at commit
``d60ccd7`` in a clean clone, with the same targets as in *Placement of every
level after timing repair*. The filter's and the top's own RTL did not
change. The cache grew, its outline and the top widened with it, and every
level still meets 960 MHz, and 1.0 GHz within the 5% target.

All figures are estimates, for the reasons given in that record.

============== ======== ======== ======== ======== ==== =========== ======
Level          WNS (ps) TNS (ps) WNS (ps) TNS (ps) Hold Synthesized Placed
               960 MHz  960 MHz  1.0 GHz  1.0 GHz  (ps) cells       cells
============== ======== ======== ======== ======== ==== =========== ======
``mcf_cache``  +85      0        +67      0        -2   31,176      32,980
``mcf_filter`` +31      0        -11      -132     -7   14,139      15,340
``mcf_top``    +67      0        +26      0        +1   12,625      17,589
============== ======== ======== ======== ======== ==== =========== ======

============= ================= ================= =========== =======
Level         Die (um)          Core (um)         Utilization Outline
============= ================= ================= =========== =======
``mcf_cache`` 129.654 x 177.120 127.494 x 174.960 52.2%
``mcf_top``   585.180 x 234.630 583.020 x 55.350  11.4% band  2.49:1
============= ================= ================= =========== =======

The cache now has 8,171 flops against 7,724 at ``76706df``, and 31,176 cells
in all. That is 173% of the planned 18,000 and 87% of the 36,000 that its
limits allow. The top's latest path at 1.0 GHz now runs from
``u_scheduler.tile_x_d[1]`` into the dispatch FIFO (+26 ps). The cache's is
a tag SRAM read into ``u_miss.request_count`` (+67 ps).

Global routes end with no overflow. The cache's tightest spot is now at 98%
of what detailed routing can fill. At the top 3.3% of the die is over 100%,
along the partitions' pins, as before.

``make check-floorplan`` passed at every level, and the early sign-off runs
on the placed cache and top passed their constraint, exception and tap
checks. The filter was not rerun through the early check, since its netlist
and layout are those of ``76706df``.

Rerun at d1e24b8
----------------

The cache's RTL changed once more (``37b19bd``, misses of fully locked sets
deferred), and we placed the cache and the top again at ``d1e24b8``. The
filter was left as it was.

============= ======== ======== ======== ======== ==== =========== ======
Level         WNS (ps) TNS (ps) WNS (ps) TNS (ps) Hold Synthesized Placed
              960 MHz  960 MHz  1.0 GHz  1.0 GHz  (ps) cells       cells
============= ======== ======== ======== ======== ==== =========== ======
``mcf_cache`` +102     0        +89      0        -1   31,503      33,465
``mcf_top``   +84      0        +42      0        +4   12,625      17,446
============= ======== ======== ======== ======== ==== =========== ======

The cache's die is now 130.410 x 177.120 um (core 128.250 x 174.960 um, 52.3%
used), and the top's 588.204 x 234.630 um, 2.51:1. The cache's tightest
routing spot is at 101%, over 0.1% of the die, and the top's share over 100%
is 3.4%. Both levels passed the floorplan check, and the early sign-off run on
the placed cache passed.

