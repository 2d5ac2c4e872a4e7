First hand-off of both revisions
================================

``make handoff`` and ``make check-handoff-timing`` were run at ``878adbf`` on
the layouts that the sign-off runs of *Second sign-off pass* and *First ECO
round of the 1.0 GHz revision* judged. Each manifest shows the runs' recorded
hashes of every DEF and GDS equal to the handed ones. The layouts were not
rebuilt for this, so they predate the supply-via change of ``0d1b9f3``, and
the manifests mark the tree as dirty, since the hand-off scripts were not yet
committed. Every session ran on one thread, four at a time.

Constraints as written
----------------------

The router reads each level's SDC as sign-off does, with the mode, corner and
period set and the clock tree marked as built, and writes it out. Against the
constraints that sign-off's own run applied (its ``effective.sdc``), every
written file holds the same lines (929 for the filter, 1,841 for the cache,
1,721 and 1,718 for the top in ``func`` and ``shift``), with one difference.
The port budgets count from the register nearest the mean clock arrival, and
the router's timer picks another register than sign-off's at most corners.
In the filter at the slow corner these were
``u_store.g_pair[1].stored[71]`` and ``u_store.g_pair[5].stored[98]``, whose
arrivals differ by 0.03 ps (165.22 against 165.25 ps, midway between early and
late). Because that choice depends on the corner, the SDC is written for each
mode and corner.

Timed in the router, the written SDC and the constraints read as sign-off reads
them give the same worst slack, TNS, parasitic annotation and slack of every
path that sign-off named, to 0.0001 ps, in all 36 cases of each revision. The
written SDC was timed on the handed netlist and the other on the DEF.

Router against sign-off
-----------------------

Paths between registers read within 0.5 ps of sign-off in the router. Paths to
and from ports read up to 49.4 ps lower, and the cache's worst hold, from the
input ``fill_data[181]``, 2.6 ps higher. For an output at the filter's slow
corner, sign-off's timer takes the late clock arrival at the reference
register (181.7 ps), while the router takes the early one (149.2 ps) and adds
10.3 ps of reconvergence credit, so the router reads ``pred_data[3]`` at
+46.5 ps against sign-off's +68.7 ps. The check therefore allows 1 ps on
register paths, and on port paths the reference register's spread between
early and late arrival plus 1 ps (18.6 to 55.6 ps, by level and corner).

=================== ====== ======= ========== ========== ======== ========
Level, revision     Mode   Corner  Sign-off   Router     Sign-off Router
                                   setup (ps) setup (ps) hold     hold
=================== ====== ======= ========== ========== ======== ========
``mcf_top``, 960    func   slow    +45.7      +45.6      +31.7    +31.7
``mcf_top``, 960    func   fast    +267.8     +267.5     +10.0    +10.0
``mcf_cache``, 960  func   slow    +96.7      +68.5      +18.6    +21.1
``mcf_cache``, 960  func   fast    +189.0     +171.6     +6.0     +5.9
``mcf_filter``, 960 func   slow    +59.7      +46.5      +23.6    +23.6
``mcf_filter``, 960 func   fast    +172.0     +159.9     +9.3     +9.3
``mcf_top``, 1.0    func   slow    +10.7      +10.7      +31.7    +31.7
``mcf_cache``, 1.0  func   slow    +80.7      +56.0      +18.6    +21.1
``mcf_filter``, 1.0 func   slow    +18.0      +17.5      +23.6    +23.6
=================== ====== ======= ========== ========== ======== ========

Every row of both reports passes (114 comparisons in each). The full tables
are ``timing.txt`` in each revision's hand-off folder.

Sign-off times with its own copies of the kit's sequential Liberty, which the
sessions read from its run folder. With the kit's files in their place, the
cache in ``shift`` at the slow corner gave the same figures. The other cases
were not tried.

Scan chains and pins
--------------------

The chains traced through every routed level match the stitch's order flop
for flop, and pass through the partitions as the top's RTL connects them. The
1,784 pin shapes of the top, 676 of a cache and 343 of the filter have the
same names, layers and places in both revisions.
