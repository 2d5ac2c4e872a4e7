Releases
========

Changes after release 1.2
-------------------------

These changes are on the main branch and have not been released: no release
run has been made of them. They correct four defects of the top's RTL and one
weak check of the 1.0 GHz sign-off (design review, findings D1 to D5; run
record *Register port, SIZE and resets after release 1.2*), and lay the top
out again so that its port registers lie within 50 ps of the partitions' (run
record *Port-register clocks of the top after the register-port layout*).

- A register access that meets a core reset is acknowledged only after the
  core reset, the tag clear and the access performed again, through a
  ``reg_clk`` flag of ``core_rst_n`` in the register port. A SIZE write could
  be acknowledged and then read 0.
- The register port's request level falls one ``reg_clk`` cycle after
  ``reg_ack`` rises, so a core reset under a held ``reg_ack`` no longer makes
  the core take up the answered access and write the next access's data into
  the BASE table.
- Each command in the skid buffer keeps its stream's picture size from the
  cycle it was taken, so a SIZE write reaches only commands taken after it.
- The logic's resets are asserted and released on clock edges; the handshake
  outputs and ``reg_ack`` still fall at once. ``cmd_ready`` rises 71
  ``core_clk`` cycles after a core reset's release, two more than before, and
  the minimum reset lengths are unchanged.
- The 1.0 GHz configurations' ``[frozen]`` tables compare with the base
  revision's routed database, and ``make check-eco-changes`` also holds the
  supply wiring, die area and rows.
- The bench checks all of these, and its workload run sends ten rounds
  (3,328 samples per 1,000 cycles).
- The top was laid out again; the partitions are release 1.2's, byte for
  byte. Its clock tree and global-route stages estimate clock wires from the
  extraction rules, and its clock nets between tree buffers stay on M6 and
  M7, so ``make check-port-skew`` passes at every corner, the farthest
  register 22.8 ps from the mean. The top holds 1,970 hold buffers (1,562 in
  release 1.2). The first-error change was made again, with five spares
  and 14 nets on M1 to M6, after its cone search learned to use two
  rectification points. The top's scan chains have 81 and 5,245 flops.

============================== ============ =========== ========== ======== ==========
Configuration                  Verdict      Setup (ps)  Hold (ps)  Drop     Power (mW)
============================== ============ =========== ========== ======== ==========
``mcf_cache``                  SIGNOFF PASS +87.3       +9.2       0.480%   66.4
``mcf_filter``                 SIGNOFF PASS +61.8       +10.4      0.353%   5.6
``mcf_top``                    SIGNOFF PASS +53.2       +9.4       2.302%   282.3
``mcf_top_first_error``        SIGNOFF PASS +52.4       +9.2       2.302%   282.3
``mcf_cache_eco``              SIGNOFF PASS +74.8       +9.2       0.495%   68.3
``mcf_filter_eco``             SIGNOFF PASS +39.1       +10.4      0.368%   5.8
``mcf_top_eco``                SIGNOFF PASS +32.3       +9.4       2.368%   290.6
``mcf_top_eco_first_error``    SIGNOFF PASS +31.6       +9.2       2.368%   290.6
============================== ============ =========== ========== ======== ==========

These come from one ``make signoff SIGNOFF_OPTIONS=--record`` run in a clean
clone of ``3c73339``, not from a release run; it ended with 33 steps passed
and 0 failed.

Release 1.2
-----------

Release 1.2 of the reference fetcher is commit ``3a35ea0``. It is a new
base layout of every level for both speed bins, made before tapeout, that
recovers hold buffers at their causes with no RTL change: the block holds
5,284 hold buffers against release 1.1's 15,243 (run record *Hold buffers of
release 1.2*). Its release run built every level from synthesis to GDS in a
clean checkout with an empty build folder and the locked limits beside it,
made the 1.0 GHz rounds, the spares and the first-error change again from the
new bases, signed off all eight configurations under the release bars, and
wrote the hand-off of all four designs (run record *Release 1.2*). Release
1.1 stays buildable at ``3d057f3``.

============================== ============ =========== ========== ======== ==========
Configuration                  Verdict      Setup (ps)  Hold (ps)  Drop     Power (mW)
============================== ============ =========== ========== ======== ==========
``mcf_cache``                  SIGNOFF PASS +87.3       +9.2       0.480%   66.3
``mcf_filter``                 SIGNOFF PASS +61.8       +10.4      0.336%   5.1
``mcf_top``                    SIGNOFF PASS +48.7       +7.8       2.298%   281.1
``mcf_top_first_error``        SIGNOFF PASS +49.8       +7.8       2.298%   281.1
``mcf_cache_eco``              SIGNOFF PASS +74.8       +9.2       0.495%   68.2
``mcf_filter_eco``             SIGNOFF PASS +39.1       +10.4      0.352%   5.3
``mcf_top_eco``                SIGNOFF PASS +23.7       +7.8       2.364%   289.4
``mcf_top_eco_first_error``    SIGNOFF PASS +24.8       +7.8       2.364%   289.4
============================== ============ =========== ========== ======== ==========

All 32 steps of the release run passed, the hand-off timing check among
them, which had failed one comparison in releases 1.0 and 1.1.

What changed against release 1.1:

- The scan chains are ordered again in the clock-tree stage, right after the
  tree is built and before any hold repair, by clock gate and leaf from the
  latest clock arrival to earlier ones (``flow/scan_order.tcl``). The
  chains keep their members, ports and lengths; their order, in each level's
  ``scan_chains.txt`` and the handed ``LEVEL_scan.txt``, is new. Scan-hop
  hold buffers fall from 1,294 to 28 a cache, 180 to 2 in the filter and
  3,252 to 29 in the top.
- Each partition input group has a minimum input delay, measured on release
  1.1's routed top less an 11 ps margin (``constraints/input_budgets.txt``),
  and the partitions repair the hold of their input paths on extracted wires
  only. Their input classes fall from 157 to 0 a cache and from 700 to 224 in
  the filter. A top that instantiates a partition must honour the budgets
  (*Integration notes*).
- New trees, hold repair and routing at every level. Outlines, pins and their
  order, macros, the power grid, the die areas and utilization are those of
  release 1.1. Placed cells fall to 35,333 a cache, 16,313 in the filter and
  20,508 in the top (178,153 in the block, 187,971 before).
- The 1.0 GHz revision's freeze point moves to the new bases: its rounds
  start from them and changed no cell, and the 4% is counted from them. The
  spares (20 groups a cache, 7 in the filter, 14 in the top) and the
  first-error change (three spares, nine nets on M1 to M6) were made again by
  their own stages.
- The partitions' sign-off configurations carry the budgets as port entries,
  and ``make signoff`` adds the budget check, its faulty tables and the
  hold-buffer count.

Open in release 1.2:

- The rebuilt top brings ``fill_last``, ``inv_valid`` and ``fill_entry`` to
  the caches 20.7, 3.7 and 0.8 ps earlier than their budgets; flat hold at
  those pins keeps 90 ps or more, and the top's flow does not hold the
  budgets.
- The top keeps 1,006 hold buffers behind ``m_axi_rdata`` (finding R22 of the
  design review).
- The chains ordered by clock are longer, 19.6 mm of hops in the top against
  8.2 mm, with one hop of 316 um.
- The mutants of ``mcf_top_registers`` alone, 24 of 30 caught against 26.
- The size against the first estimate, 178,153 placed cells against 108,000.

Release 1.1
-----------

Release 1.1 of the reference fetcher is commit ``3d057f3``. It adds spare
cells to every level of both revisions and hands the top of each revision
with one metal-only change, ``ERROR_INFO[21:16]`` keeping the ID of the first
error after a reset or a clear (*Interface of the reference fetcher*,
Register port). Its release run built every level from synthesis to GDS in a
clean checkout with an empty build folder, added the spares, made the change,
signed off all eight configurations under the release bars, and wrote the
hand-off of all four designs (run record *Release 1.1*). The RTL is that of
the freeze at ``1129e15``, and the changed tops' RTL and bench are patches on
a copy of it.

============================== ============ =========== ========== ======== ==========
Configuration                  Verdict      Setup (ps)  Hold (ps)  Drop     Power (mW)
============================== ============ =========== ========== ======== ==========
``mcf_cache``                  SIGNOFF PASS +93.6       +6.7       0.480%   66.3
``mcf_filter``                 SIGNOFF PASS +59.7       +9.3       0.375%   5.2
``mcf_top``                    SIGNOFF PASS +53.2       +11.8      2.299%   281.5
``mcf_top_first_error``        SIGNOFF PASS +53.2       +12.1      2.299%   281.5
``mcf_cache_eco``              SIGNOFF PASS +77.8       +6.7       0.495%   68.2
``mcf_filter_eco``             SIGNOFF PASS +18.0       +9.3       0.393%   5.5
``mcf_top_eco``                SIGNOFF PASS +25.6       +11.8      2.365%   289.8
``mcf_top_eco_first_error``    SIGNOFF PASS +25.6       +12.1      2.365%   289.8
============================== ============ =========== ========== ======== ==========

The figures of both revisions are release 1.0's, which the spares leave as
they were. The first-error change takes about 105 ps of setup from its own
paths at the slow corner, which keep over 250 ps, and its rerouted nets move
the top's worst hold from +11.8 to +12.1 ps.

What changed against release 1.0:

- A spare stage on each routed database (``make spares``) adds 23 groups to
  the cache, 6 to the filter and 14 to the top, 0.69%, 0.39% and 0.61% of
  their placed logic cells, in fill, with only their tie nets routed. Every
  other cell, net, pin and the clock tree stay as release 1.0 has them, and
  ``make`` still rebuilds release 1.0's databases byte for byte. In the
  1.0 GHz revision the spares count against the 4% of ECO changes.
- Two more tops, one for each revision, carry the first-error change on three
  spare cells and nine rerouted nets, with all cells, fill and taps in place
  and M7 to M9 untouched (``make first-error``). Their RTL and bench are
  patches in ``eco/first_error/`` on a copy of the frozen sources, so the two
  revisions keep release 1.0's behaviour.
- Every sign-off configuration reads the spared layouts, with a ``[frozen]``
  table on the database it started from, and two new configurations judge
  the first-error tops.
- The four top configurations name their own revision's partition runs,
  whose power they count (both revisions of a partition share one layout).

Open in release 1.1:

- The hand-off timing check fails the same 1.6 ps comparison at 1.0 GHz as in
  release 1.0. A router session with each of OpenSTA's other delay
  calculators gave the same figure, since the router keeps its own
  (``tools/README.rst``). OpenSTA reads every sign-off slack of the four
  handed designs within 0.05 ps.
- The mutants drawn in ``mcf_top_registers`` alone keep 9 survivors and catch
  24 of 30, under the check's bar of 26 (run record *Spare cells and the
  first-error change*). Whole-design draws pass their bars.
- The hold buffers of release 1.0's layouts, 2,078 in the cache, 886 in the
  filter and 6,045 in the top, are an open area item (run record *Hold
  buffers of release 1.0*).
- The items open in release 1.0 below stay open.

Release 1.0
-----------

Release 1.0 of the reference fetcher is commit ``3618377``. Its release run
built every level from synthesis to GDS in a clean checkout with an empty
build folder, signed off all six configurations under the release bars, and
wrote the hand-off views of both revisions (run record *Release 1.0*). The
RTL is that of the freeze at ``1129e15``.

Both revisions share one floorplan, one pin plan and one routed layout. The
1.0 GHz revision is the base revision's routed database after a timing ECO
round, and at every level that round found nothing to change, so the two
revisions hand the same cells and wires. Their netlists, GDS and timing
models are equal, and so are their parasitics but for the date in the header.
The constraints differ by the clock period and the port budgets at that
period.

Base revision, 960 MHz
~~~~~~~~~~~~~~~~~~~~~~

=============== ============ =========== ========== ======== ==========
Level           Verdict      Setup (ps)  Hold (ps)  Drop     Power (mW)
=============== ============ =========== ========== ======== ==========
``mcf_cache``   SIGNOFF PASS +93.6       +6.7       0.480%   66.3
``mcf_filter``  SIGNOFF PASS +59.7       +9.3       0.375%   5.2
``mcf_top``     SIGNOFF PASS +53.2       +11.8      2.299%   281.5
=============== ============ =========== ========== ======== ==========

Setup is at the slow corner in ``func``, and hold the worst of both modes and
corners. The drop is each level's own, and the levels together drop 2.78% of
the supply, within the 3% per rail. Timed flat across the hierarchy, the
block has +35.8 ps of setup and +7.1 ps of hold.

ECO revision, 1.0 GHz
~~~~~~~~~~~~~~~~~~~~~

=============== ============ =========== ========== ======== ==========
Level           Verdict      Setup (ps)  Hold (ps)  Drop     Power (mW)
=============== ============ =========== ========== ======== ==========
``mcf_cache``   SIGNOFF PASS +77.8       +6.7       0.495%   68.2
``mcf_filter``  SIGNOFF PASS +18.0       +9.3       0.393%   5.5
``mcf_top``     SIGNOFF PASS +25.6       +11.8      2.365%   289.8
=============== ============ =========== ========== ======== ==========

The levels together drop 2.86%, and flat timing gives +12.7 ps of setup and
+7.1 ps of hold. The ECO round changed 0 cells at every level, against the 4%
allowed, and no level uses SLVT cells.

What is handed
~~~~~~~~~~~~~~

For each revision and level, ``make handoff`` writes the GDS (the top with its
partitions merged in), the LEF abstract, Liberty at the slow, typical and fast
corners, the routed netlist with scan and a copy without physical-only cells,
sign-off's SPEF for each corner, SDC for ``func`` and ``shift`` at each corner
with every value resolved, the scan chains and the pin list. The 1.0 GHz
folder also holds the ECO scripts. A manifest lists each file with its size
and sha256, the commit, and the sign-off run and verdict that judged each
layout. *Integration notes* describe the files and what the SoC must provide.

Open in this release
~~~~~~~~~~~~~~~~~~~~

- The hand-off timing check fails one of the router's 114 comparisons at
  1.0 GHz. The cache's worst register path in ``func`` at the slow corner
  reads 76.2 ps in the router and 77.8 ps in sign-off, 1.6 ps apart where the
  check allows 1 ps on register paths. The router's delay calculation limits
  it, about 0.1 ps a stage over the path's 15 stages and 0.7 ps at one net. In
  OpenSTA, the timer of sign-off's timing check, the handed files give every
  sign-off slack within 0.05 ps. In the release run the check also failed once
  on a figure file that a second make beside it had not finished, and it was
  run again (run record *Release 1.0*).
- The cache's static drop at 1.0 GHz is 0.495% against its 0.5% share. The
  worst point is a tag SRAM whose straps end on its supply pins, where the vias
  have one row of cuts.
- The block has 187,971 placed cells against the first estimate of about
  108,000. The flops set the count, and the specification's corrected plan is
  140,942 cells at synthesis (*Measured figures* in the specification).
- The SRAMs are timed by typical views with a derate, have no layout in the
  GDS, and have no built-in self-test.
- Mutants that no port-level test shows survive at the cache (10, 21, 28), the
  filter (10, 92, 100, 103, 107) and the top (24, 97, 106). Every level passes
  the mutants check's bars. After the release, a bench check that the idle
  prediction port holds its value catches filter mutant 92, which takes the
  filter's control mutants from 16 to 17 of 20 (run record *Mutants of the
  filter array*).
