Hold buffers of release 1.2
===========================

Release 1.1's routed levels held 15,243 hold buffers in the block, and the run
record *Hold buffers of release 1.0* named two causes: chains stitched by
location before the tree exists, so that scan hops join flops on different
leaves, and partition inputs timed for hold with a minimum input delay of 0
while the top's launch reaches them tens of picoseconds later. Release 1.2
removes both at their causes, with no RTL change, and rebuilds every level as
a new base layout for both speed bins (design review, findings R19 to R23).
This record holds the counts, the budgets, the attempts and the sign-off
figures against release 1.1.

All figures of the new layouts come from ``make`` at commit ``b7a97da`` (the
flow of this record; after it only ``b11b0f6`` touches the flow, to write the
stitched chain file for the placed netlist as well, which changes no database),
built with ``THREADS=4`` in a build folder of its own, and from the
``signoff run --record`` runs named under *Sign-off*. Release 1.1's figures
come from its release run (commit ``3d057f3``, run record *Release 1.1*).

Counts by class
---------------

``make hold-buffers`` (``scripts/hold_buffers.py``) on the routed base
netlists, ``build/LEVEL/final.v``, of release 1.1 and of this build. The
1.0 GHz rounds changed no cell on either base, so these are also the counts
of the 1.0 GHz revision. The block counts four caches, the filter and the top.
The classes' names are those that the script prints now; its classes are the
same as in the record of release 1.0.

=========================================================== ===== ===== ====== ====== ===== ===== ====== =====
Class                                                       Cache        Filter        Top         Block
----------------------------------------------------------- ----------- ------------- ----------- ------------
\                                                           1.1   1.2   1.1    1.2    1.1   1.2   1.1    1.2
=========================================================== ===== ===== ====== ====== ===== ===== ====== =====
scan hop                                                    1,294 28    180    2      3,054 29    8,410  143
scan hop, shared with logic                                 0     0     0      0      198   0     198    0
scan input port to first flop                               4     0     6      0      7     1     29     1
register to scan input, through logic                       1     0     0      0      41    3     45     3
input port to its buffer                                    99    0     122    0      107   164   625    164
behind input port buffer to register                        7     0     575    224    1,394 940   1,997  1,164
behind input port buffer to register, through logic         48    0     3      0      339   252   534    252
behind input port buffer to macro input, through logic      3     0     0      0      0     0     12     0
behind input port buffer to macro input                     0     0     0      0      1     0     1      0
register to macro input, through logic                      622   840   0      0      3     17    2,491  3,377
register to register, through logic                         0     6     0      0      801   146   801    170
register to output port, through logic                      0     0     0      0      54    0     54     0
macro output to register, through logic                     0     0     0      0      46    7     46     7
other                                                       0     0     0      0      0     3     0      3
total                                                       2,078 874   886    226    6,045 1,562 15,243 5,284
share of the level's placed cells                           5.7%  2.5%  5.2%   1.4%   24.1% 7.6%  8.1%   3.0%
=========================================================== ===== ===== ====== ====== ===== ===== ====== =====

The shares divide by each base layout's standard cells as ``make
check-eco-changes`` counts them (36,466, 17,049 and 25,058 in release 1.1;
35,333, 16,313 and 20,508 now), and the block's by the sum over its seven
levels (187,971 and 178,153).

Aims
----

====================================== ============ ============ ============ ========
Aim                                    Cache        Filter       Top          Met
====================================== ============ ============ ============ ========
scan hops, at least 80% fewer          1,294 to 28  180 to 2     3,252 to 29  yes
                                       (97.8%)      (98.9%)      (99.1%)
the partitions' input classes, at      157 to 0     700 to 224   (not a       yes
least 60% fewer                        (100%)       (68.0%)      partition)
the block, at most 8,000               \            \            \            yes,
                                                                              5,284
====================================== ============ ============ ============ ========

The top's scan hops count both scan-hop classes. A partition's input classes
are the four classes behind or at its input ports. In the filter about one
buffer a ``slice_data`` bit is left (224 for 220 bits and the control inputs),
as finding R21 of the design review expected.

What the remaining buffers are
------------------------------

- The top's 1,356 buffers in the classes behind its input ports (1,006 of
  them from ``m_axi_rdata`` and 178 from ``cmd_data``) stay, with the top's
  ports at a minimum input delay of 0, since the requirements give no hold
  timing for the neighbours, and ``u_axi_master.beat_data`` clocked late
  (finding R22). Release 1.1 had 1,352 behind ``m_axi_rdata``.
- Three of the top's buffers fall in no class: ``hold11729``, ``hold11785``
  and ``hold11786`` are driven by the repair's ``rebuffer3166`` and
  ``rebuffer3168`` and drive gate inputs only, a chain that the script does
  not follow back to a register. They are counted in the total and listed by
  ``make hold-buffers``; they were not traced further.
- The caches' buffers at the line memories' write data and address pins
  (class "register to macro input") grew from 622 to 840 a cache. Release
  1.1's functional-mode hold repair placed at least 358 buffers that the
  script classed as scan hops: its global-route stage inserted 977 buffers in
  ``func`` and 936 in ``shift``, and only ``shift`` times the scan inputs. A
  buffer at a flop output serves every load behind it, and where one output
  fed both the next scan input and logic towards a line memory, the buffer was
  counted as a scan hop. With the chains ordered by clock those outputs feed
  no violating scan input, and the same repair is counted at the memories.
  This explanation is read from the logs and the counts; the buffers were not
  traced one by one.
- 143 scan hops remain in the block, where the walk had to join leaves
  clocked more than 3 ps apart (between clock gates, or where no earlier leaf
  was left).

Minimum input budgets
---------------------

``make input-budgets`` with ``BUDGET_LAYOUTS`` set to release 1.1's two
spared revisions (the layouts of ``3d057f3``, built again byte for byte in
its release run) measured the budgets; they are in the specification's
section *Minimum input budgets of the partitions* and in
``constraints/input_budgets.txt``, which the command wrote. The margin is
11 ps (5% of the 207 to 220 ps clock arrival at the partitions' registers in
the flat top at the fast corner).

``make input-budgets-check`` on this build's spared layouts of both
revisions gives, for each group, the worst flat hold slack at its pins (both
modes, both corners, every instance) and the arrival figure that the rebuilt
top gives:

=============== =============== ======== ============ ======== ============ ==================
Level           Group           Budget   Release 1.1  Release  Moved (ps)   Worst flat hold
                                (ps)     arrival (ps) 1.2 (ps)              slack (ps)
=============== =============== ======== ============ ======== ============ ==================
``mcf_cache``   ``desc_valid``  49.0     60.1         107.5    +47.4        141.9
``mcf_cache``   ``desc_data``   39.9     50.9         56.3     +5.4         59.5
``mcf_cache``   ``miss_ready``  33.6     44.6         53.0     +8.4         78.5
``mcf_cache``   ``fill_valid``  30.2     41.2         63.8     +22.6        113.0
``mcf_cache``   ``fill_entry``  82.9     94.0         82.1     -11.9        121.2
``mcf_cache``   ``fill_last``   124.1    135.2        103.4    -31.8        147.9
``mcf_cache``   ``fill_data``   41.6     52.6         49.1     -3.5         79.2
``mcf_cache``   ``slice_grant`` 23.6     34.6         80.8     +46.2        117.1
``mcf_cache``   ``inv_valid``   63.1     74.2         59.4     -14.8        90.5
``mcf_cache``   ``inv_stream``  45.8     56.9         56.5     -0.4         63.0
``mcf_cache``   ``inv_picture`` 59.1     70.2         65.1     -5.1         97.0
``mcf_cache``   ``core_rst_n``  89.0     100.1        104.1    +4.0         131.8
``mcf_cache``   ``scan_in``     7.3      18.3         26.8     +8.5         44.0
``mcf_filter``  ``slice_valid`` 36.4     47.4         70.1     +22.7        72.7
``mcf_filter``  ``slice_first`` 26.6     37.6         51.8     +14.2        52.0
``mcf_filter``  ``slice_info``  31.1     42.1         44.3     +2.2         43.3
``mcf_filter``  ``slice_data``  27.5     38.6         46.8     +8.2         47.4
``mcf_filter``  ``core_rst_n``  90.2     101.3        148.7    +47.4        161.9
``mcf_filter``  ``scan_in``     100.4    111.5        105.2    -6.3         86.1
=============== =============== ======== ============ ======== ============ ==================

No budgeted pin has a flat hold slack under the 11 ps margin; the smallest is
43.3 ps. The flat timing of both revisions (``make flat-timing``,
``make flat-timing-eco``) passes in both modes at both corners, with the
block's worst hold at +7.3 ps, away from the budgeted pins.

The rebuild moved three groups by more than the margin, and the rebuilt top
now brings their data earlier than the budgets that the caches are signed off
with: ``fill_last`` by 20.7 ps, ``inv_valid`` by 3.7 ps and ``fill_entry`` by
0.8 ps. Release 1.1's top had hold buffers of its own on these paths (its
"register to register" class fell from 801 to 146), which delayed them. The
pins keep 90 ps or more of flat hold slack, because inside the cache these
inputs pass logic before any register, so no hold check is at risk, but the
caches' sign-off assumes later data on these three groups than the top gives.
The margin's argument held for the other sixteen groups and not for these
three. The top's flow does not hold the budgets at the partitions' pins; only
the flat check does. This is listed in the README as an open item.

Attempts
--------

Each attempt below was built from the same synthesized netlists as release
1.1 (``synth.v`` of both partitions was written again byte for byte after the
constraints changed) and counted with ``scripts/hold_buffers.py``.

#. Scan order on release 1.1's placement of the filter (``e2ac35a``, the
   first form): leaves walked from the latest arrival in steps of 3 ps, the
   nearest first within a step. The filter's scan hops fell from 180 to 4,
   and the hops' wire from 2,942 to about 5,700 um. A walk that takes the
   nearest leaf clocked at most 3 ps after the current one gave 2 hops and
   5,596 um, and a step or tolerance of 6 ps 1 or 2 hops at about the same
   length; the nearest-first walk with 3 ps was kept. On the cache it left
   36 scan hops (1,294 before).
#. Budgets alone (``e6af78d``): every level rebuilt with the scan order and
   the budgets. Cache 853 buffers (inputs 0, scan hops 32), filter 330
   (inputs 328, 53% fewer: missed), top 2,349 (scan hops 20). The filter's
   routed slice inputs kept one or two buffers a bit, and sign-off timing of
   that filter found them 20.7 to 36.8 ps over hold. The flow had repaired
   them on its estimates: the clock-tree stage put the capture clock of
   ``u_horizontal.window`` 116.0 ps after the clock pin where extraction
   gives 107.1 ps, and its global-route stage added 113 more.
#. Input hold on extracted wires (``a885f84``): the partitions leave the hold
   of paths from their input ports to the final stage's repair on extracted
   wires (``port_hold_at_extraction`` in each partition's settings). Filter
   226 (inputs 224, 68% fewer), cache 874, top 1,535 (1,562 after the fix of
   attempt 4, which changed the top alone). This is the layout
   signed off below.
#. The first full build of attempt 3 stopped in the top's clock-tree stage:
   placement had replaced the stitch's buffer before ``scan_out[1]``, and the
   scan output buffer was searched by name. The search then went up from the
   port through buffers, and the equivalence check of the routed top failed
   (``u_filter.slice_data[214]`` and ``cmd_ready``): a load-isolation buffer
   there also fed ``cmd_ready``, so moving it moved the function. The search
   now stops at a buffer whose output has other loads (``b7a97da``), and all
   three routed netlists prove equivalent.

Scan order and wire
-------------------

The chains keep their members, ports and lengths (82 and 5,201 flops in the
top, 4,150 twice in a cache, 941 and 940 in the filter). The floorplan check
traces every chain in the routed DEFs, and the gate-level scan and reset
simulations pass on the routed netlists of both revisions (``make
gatelevel-release``, and ``make gatelevel`` with the 1.0 GHz netlists). The
hops are longer, since the walk follows the tree rather than the rows:

============== ================= ================= ================= =================
Level          Hop wire 1.1 (um) Hop wire 1.2 (um) Median 1.1 / 1.2  Longest 1.1 / 1.2
============== ================= ================= ================= =================
``mcf_cache``  13,544            18,422            1.40 / 1.46       85 / 107
``mcf_filter`` 2,942             5,575             1.24 / 1.78       29 / 40
``mcf_top``    8,202             19,568            1.30 / 1.89       68 / 316
============== ================= ================= ================= =================

Hop wire is the sum of the Manhattan distances between the centres of
consecutive flops, from the routed DEFs and ``scan_chains.txt``; it is a
one-off count for this record, by a script that is not kept. The top has 336
hops over 10 um and one of 316 um, where the walk between clock gates found
its nearest earlier leaf across the band. Each scan input loads a flop output
that also drives logic, so these long hops load functional nets; the timing
below includes them. A bound on the hop length was not tried.

What stayed
-----------

The routed base DEFs of all three levels were compared with release 1.1's,
section by section: the die area, the rows, the pins in their order with
their shapes, the placement lines of the SRAMs (and, at the top, of the
partitions), and the special nets of the power grid are equal line for line.
This comparison is a one-off for this record, by a script that is not kept.
Utilization is counted before hold repair, and ``make check-floorplan`` gives
52.4% for the cache and 57.5% for the filter, as in release 1.1. The RTL, the
bench and the synthesized netlists are those of release 1.1.

Equivalence
-----------

``make equiv-LEVEL NETLIST=...`` proved each level's routed base netlist
(``build/LEVEL/final.v``) and its spared netlists of both revisions
(``build/spares/REV/LEVEL/final.v``), nine in all, equal to the RTL with
``scan_en`` at 0: each ended EQUIVALENT with exit 0. The scan outputs are
left out of the comparison, as the flow's equivalence runs always do; the
chains themselves are checked by the floorplan check and the gate-level scan
runs. The sign-off runs' own ``rtl`` check compared the netlists again.

Sign-off
--------

Each configuration had one whole ``signoff run --record`` on this build's
layouts, partitions side by side on 7 cores each and the tops alone on 14
(``make signoff-LEVEL``, ``signoff-eco-LEVEL``, ``signoff-first-error`` and
``signoff-eco-first-error`` with ``SIGNOFF_OPTIONS=--record``), which
rewrote their rows of ``runs/signoff.csv``. Setup is at the slow corner in
``func``, hold the worst of both modes and corners, and release 1.1's figures
are those of its release run.

============================== ============ =========== =========== ============= ==============
Configuration                  Verdict      Setup (ps)  Hold (ps)   Drop          Power (mW)
                                            1.1 / 1.2   1.1 / 1.2   1.1 / 1.2     1.1 / 1.2
============================== ============ =========== =========== ============= ==============
``mcf_cache``                  SIGNOFF PASS 93.6 / 87.3 6.7 / 9.2   0.480/0.480%  66.3 / 66.3
``mcf_filter``                 SIGNOFF PASS 59.7 / 61.8 9.3 / 10.4  0.375/0.336%  5.2 / 5.1
``mcf_top``                    SIGNOFF PASS 53.2 / 48.7 11.8 / 7.8  2.299/2.298%  281.5 / 281.1
``mcf_top_first_error``        SIGNOFF PASS 53.2 / 49.8 12.1 / 7.8  2.299/2.298%  281.5 / 281.1
``mcf_cache_eco``              SIGNOFF PASS 77.8 / 74.8 6.7 / 9.2   0.495/0.495%  68.2 / 68.2
``mcf_filter_eco``             SIGNOFF PASS 18.0 / 39.1 9.3 / 10.4  0.393/0.352%  5.5 / 5.3
``mcf_top_eco``                SIGNOFF PASS 25.6 / 23.7 11.8 / 7.8  2.365/2.364%  289.8 / 289.4
``mcf_top_eco_first_error``    SIGNOFF PASS 25.6 / 24.8 12.1 / 7.8  2.365/2.364%  289.8 / 289.4
============================== ============ =========== =========== ============= ==============

The last lines of the runs:

.. code-block:: text

   SIGNOFF PASS mcf_cache: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcf_filter: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcf_top: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS mcf_top_first_error: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS mcf_cache_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcf_filter_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS mcf_top_eco_first_error: 30 passed; not applicable: antenna, rebuilt, faults, record

The ``record`` check has nothing to compare in a run that writes the figures
(N/A), and these runs were made without ``--release``; the release bars are
the release run's. The tops took 1,350, 1,294, 1,169 and 1,166 s, the
partitions side by side 1,067 s at 1.0 GHz. The 960 MHz partitions' pair took
about 20 minutes; its time was not kept.

Area, power and wire of the spared layouts, from the same reports:

=============== ================= ================= ================= =================
Level           Placed cells      Cell area (um2)   Leakage (mW)      Wire (mm)
                1.1 / 1.2         1.1 / 1.2         1.1 / 1.2         1.1 / 1.2
=============== ================= ================= ================= =================
``mcf_cache``   36,719 / 35,553   5,913 / 5,801     1.684 / 1.684     274.0 / 279.9
``mcf_filter``  17,115 / 16,390   2,522 / 2,454     0.011 / 0.011     87.0 / 88.2
``mcf_top``     25,212 / 20,662   3,897 / 3,498     0.141 / 0.139     492.1 / 502.3
=============== ================= ================= ================= =================

Placed cells and cell area count the spares and the standard cells; the
leakage is that of the power check's functional run at 960 MHz, and total
power is in the table above. The 1.0 GHz revision has the same layouts, as
its rounds changed no cell.

The 1.0 GHz rounds (``make eco-LEVEL``), one round a level from the new base
databases, at 1.0 GHz and the slow corner with the router's timer:

============== ========== ======== ========= ======== =============
Level          WNS (ps)   TNS (ps) Hold (ps) Changed  Share of 4%
============== ========== ======== ========= ======== =============
``mcf_cache``  +48.6      0        +9.8      0        0.00%
``mcf_filter`` +27.5      0        +9.4      0        0.00%
``mcf_top``    +25.2      0        +7.7      0        0.00%
============== ========== ======== ========= ======== =============

No path was under the round's margin and no hold was missed, so no round
changed a cell: ``scripts/check_eco_changes.py`` against each new base counts
0 added, removed, resized, swapped or moved, and the 4% is counted from these
bases. ``make check-eco-changes`` on the spared 1.0 GHz layouts counts the
spares alone: 220 of 35,333 cells in a cache (0.62%), 77 of 16,313 in the
filter (0.47%) and 154 of 20,508 in the top (0.75%). SLVT stays at 0% at
every level of both revisions (``make check-slvt``, ``make check-eco-slvt``).

The spares, made again on the new bases by ``make spares``: 20 groups and
220 cells with ties in a cache, worst reach 24.4 um; 7 groups and 77 cells in
the filter, 24.0 um; 14 groups and 154 cells in the top, 35.7 um. ``make
check-spares`` found every net that was there before unchanged on all six
spared databases.

The first-error change, made again on both new spared tops by ``make
first-error``: it uses ``spare_002_inv_1``, ``spare_012_nor2_0`` and
``spare_012_nor2_1``, moves 7 pins from ``net3165`` to ``eco_first_error``,
and reroutes 9 nets on M1 to M6 and V1 to V5, with 957,333 cells before and
after (``make check-metal-only`` passes on both). At the D pins of
``u_registers.error_latest[5:0]``, slow-corner setup goes from 376.8 to
265.0 ps at 960 MHz and from 335.1 to 223.3 ps at 1.0 GHz, slow-corner hold
from 122.5 to 122.4 ps, and fast-corner hold from 50.0 to 49.6 ps.

The project's own checks on these layouts: ``make check-floorplan`` (every
chain traced from its input port to its output port), ``make
checks-release``, ``make flat-timing``, ``make flat-timing-eco``, ``make
input-budgets-check``, ``make gatelevel-release`` and the gate-level runs on
the 1.0 GHz netlists, ``make check-spares``, ``make check-eco-changes``,
``make check-eco-slvt`` and ``make check-metal-only`` all pass. The
port-register check passed all 39 comparisons, the farthest register 41.0 ps
from the mean (``u_crossbar.spacing[4]`` against ``u_cache2`` at the slow
corner), and the drop split is 2.78% at 960 MHz (0.480% in the cache and
2.298% in the top); at 1.0 GHz the reports give 0.495% and 2.364%, 2.86%
together.

Not done
--------

- The budgets were not measured again on the rebuilt top and fed back.
- No bound on the scan hop length was tried.
- The share of the placed area that the remaining buffers take was not
  computed.
