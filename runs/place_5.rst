Placement of the trial netlist's last RTL
=========================================

After the stream cache's last RTL change (``7849d03``, the way list written
through a function of constant positions, and comment moves up to
``f174823``) we placed every level again at ``f174823`` in a clean clone, with
the same commands as in *Placement at the end of the trial netlist*. The
filter's RTL did not change and its figures repeat exactly. The figures are
estimates for the same reasons as there.

=============== ======== ======== ============ ============ ========= ======== ===========
Level           Cells    Cells    WNS / TNS    WNS / TNS    Hold (ps) Overflow Utilization
                (synth)  (placed) 1.0417 ns    1.0 ns
=============== ======== ======== ============ ============ ========= ======== ===========
``mcf_cache``   31,597   33,532   +93.3 / 0    +66.1 / 0    -2.4      0        52.2%
``mcf_filter``  14,139   15,340   +30.6 / 0    -11.1 / -132 -6.7      0        57.1%
``mcf_top``     12,631   17,613   +74.9 / 0    +33.2 / 0    0.0       0        band, 11.4%
=============== ======== ======== ============ ============ ========= ======== ===========

The cache lost 205 cells at synthesis against ``17548a6``, since the function
form of the way list lets synthesis share the position decode. The top's
slack moved by 13 ps with the partitions' new abstracts and placement noise,
and it stays well inside the target. SLVT is 0% at every level.

The floorplan check passed at every level (39, 30 and 16 items) and failed
the faulty case as it must. The channels are 4.34 to 4.43 um and the top is
589.500 x 234.630 um (2.51:1). Global routing ends without overflow at every
level, and the top again has 3.6% of its area above what detailed routing can
fill, above the partitions' pins (tightest 118%).

The placed and stitched netlists of all three levels were proved equal to the
RTL with ``scan_en`` held at 0. The layout pictures in ``doc/images`` come
from this run. Clock trees, routing, the fast corner and drop were not run.
