Port-register clocks of the top after the register-port layout
===============================================================

The top laid out for the register-port corrections (run record *Register
port, SIZE and resets after release 1.2*) failed ``make check-port-skew`` at
the slow corner for ``u_cache2`` and ``u_cache3``, a target that release 1.2
met. This record holds the cause, the attempts, the one new layout of the top
that carries the fix, and the sign-off of every configuration of both
revisions on it.

The layout figures come from ``make`` at commit ``3c73339`` with
``THREADS=7``. The sign-off figures come from one ``make signoff THREADS=7
SIGNOFF_JOBS=14 SIGNOFF_OPTIONS=--record`` run in a clean clone of
``3c73339`` with an empty build folder (*Sign-off*). The trials under
*Attempts* were run from the top's placed database of that state,
``6_detail_place.odb``, in scratch folders with copies of the flow that are
not kept; the second of them is the flow of ``3c73339``, whose layout in the
build came out byte for byte as the trial's.

The miss
--------

``make check-port-skew`` compares, for each partition and corner, the clock
arrival at the partition's own port registers (the top's arrival at the
partition's clock pin plus the partition's own insertion) with that at the
top's registers on paths through the partition's pins. At the slow corner
``u_axi_master.m_axi_rready`` lay 53.8 ps before the mean of ``u_cache2``'s
port registers of both levels and 55.1 ps before ``u_cache3``'s, against
50 ps. The filter's passed at 49.3 ps, 0.7 ps inside the bound.

Cause
-----

The top's tree is balanced against the partitions' insertion delays, which it
reads from their timing views, so the balance holds only as far as the
stage's wire estimates hold. The same routed tree was timed three ways at the
slow corner:

================================== ================ ============== ============== ===========
Arrival (ps)                       M5 estimate, as  Rules,         Rules, global  Extracted
                                   the tree was     placement      routes
                                   built
================================== ================ ============== ============== ===========
``u_cache0`` clock pin             193.9            168.0          175.6          172.2
``u_cache2`` clock pin             176.3            155.2          183.7          185.7
``u_filter`` clock pin             226.8            203.0          230.7          233.7
top registers at the caches' pins  390.4 to 403.0   342.1 to 366.4 344.7 to 372.8 342.3 to 368.9
``u_axi_master.m_axi_rready``      390.4            342.1          344.7          342.3
================================== ================ ============== ============== ===========

Two causes show:

- The tree and every repair behind it estimated clock wires with M5's
  resistance (``set_wire_rc -clock -layer M5``). Stage by stage along the path
  to ``m_axi_rready`` this came 1 to 12 ps slower than extraction, 49 ps over
  its eight stages, while the three stages into a cache came within a few
  picoseconds either way. The tree builder therefore put the top's registers
  in step with the caches' on estimates that extraction moved 40 to 50 ps
  apart. Estimates from the extraction rules (``set_extraction_rules_file``)
  on the global routes came within 4 ps of extraction at every pin above.
- The root's net (``clknet_0_core_clk``) reaches the east half's first buffer
  through the band just above the partitions' pins, where signal wires crowd.
  Its route there leaves M6 and M7 for short pieces on M2 to M5, and its wire
  delay to that buffer is 33.1 ps extracted against 17.5 ps on the rules'
  placement estimate, with a slew of 105 ps. That makes ``u_cache2``,
  ``u_cache3`` and the filter 20 to 30 ps later than the west half, which no
  placement estimate sees.

The partitions' abstracts, views, RTL and constraints are unchanged, so the
partitions' side of each comparison is as in release 1.2.

Attempts
--------

The first attempt is in the run record *Register port, SIZE and resets after
release 1.2*: a clock-tree stage step that gives a top register a delay
buffer of its own where the tree leaves it more than 40 or 30 ps before the
mean. On the M5 estimates every register lay within 30 ps, so it added
nothing.

Three layouts of the top were then made from the same placed database, each
through the clock tree, global route, detailed route and final stage, and
judged first at global route by ``check_port_skew.py`` on tables written with
the rules' estimates from the global routes, since that estimate had
reproduced the extraction of the failing layout, and then on extracted wires.
The flow's own timing is that of the final stage's reports (setup at 960 MHz
and 1.0 GHz, hold in both modes).

================================ ============= ============ ============ ============= =========== ======
Trial                            Farthest,     Farthest,    Flow setup   Flow setup    Flow hold   Hold
                                 global route  extracted    960 MHz      1.0 GHz       (ps)        buffers
                                 (ps)          (ps)         (ps)         (ps)
================================ ============= ============ ============ ============= =========== ======
register-port layout (failing)   50.7          55.1         +38.2        +11.6         +12.1       2,776
clock trunks on M6 and M7 only   31.9          33.5         +18.3        -4.6          +12.4       2,590
both changes (kept)              24.8          22.8         +34.8        +7.5          +9.5        1,970
rules' estimates only            22.5          21.9         +34.1        +10.2         +11.9       1,756
================================ ============= ============ ============ ============= =========== ======

All three trials pass all 39 comparisons on extracted wires. The trunk layers
alone keep the east trunk on M6 and M7 but leave the estimate error, and the
flow's own 1.0 GHz setup was missed by 4.6 ps. The rules' estimates alone happened to give a tree
whose root net stayed on M6 and M7, and came out best; nothing in that run
holds the trunk there, and the detour of the failing layout was in a route
that this flow does not steer. The kept flow does both: the top estimates its
clock wires from the extraction rules in the clock-tree and global-route
stages (``clock_estimate_from_rules``), and its clock nets between tree
buffers stay on M6 and M7 (``clock_trunk_layers``, given to
``set_routing_layers -clock`` in every stage from the tree on). The
partitions keep M5's resistance and no clock layer range, the defaults in
``flow/hierarchy.tcl``, and their routed DEFs, netlists and parasitics came
out byte for byte as before.

Layout
------

=============================== ======================= =================
Top                             Register-port layout    This layout
=============================== ======================= =================
Standard cells, base            22,315                  20,730
Cell area with spares (um2)     3,608                   3,469
Wire (mm)                       517.2                   509.7
Hold buffers                    2,776                   1,970
Flops on the scan chains        81 + 5,245              81 + 5,245
Scan hop length (um)            19,821, longest 271     20,421, longest 313
Spares, worst reach             154, 36.1 um            154, 37.0 um
=============================== ======================= =================

Cell area and wire are sign-off's, the scan hop length that of
``make scan-hops`` (the distance between consecutive flops of each chain,
375 hops over 10 um against 384), and the spares those of
``reports/spares.txt``. The block holds 178,375 placed standard cells
(179,960) and 5,692 hold buffers (6,498). Of the top's hold buffers, 1,348
sit behind the input port buffers of ``u_axi_master`` and 8 at macro inputs,
where the register-port layout had 1,063, 1,059 of them at the filter's slice
inputs. There the top's registers at the filter's pins lay at 347.0 to
408.4 ps at the slow corner against the filter's own port registers at 414.8
to 419.4 ps, and now at 386.1 to 397.2 ps against 407.3 to 411.9 ps. That is
read here as the cause of the fall; no run separates it from the layout's
other changes.

Port registers across levels
----------------------------

``make check-port-skew`` on this layout, with the spared layouts of both
levels at 960 MHz:

======== ================================= ==================================== =========
Corner   Worst partition                   Farthest register from the mean      Bound
======== ================================= ==================================== =========
slow     ``u_cache0``                      ``u_crossbar.filter_data[97]``,      50.0 ps
                                           -22.7 ps
typical  ``u_filter``                      ``u_filter/u_vertical.pred_data      50.0 ps
                                           [48]``, +20.6 ps
fast     ``u_filter``                      ``u_filter/u_vertical.pred_data      50.0 ps
                                           [49]``, +22.8 ps
======== ================================= ==================================== =========

All 39 items pass. At the slow corner the top's clock pins into the caches
now lie at 176.9 to 196.2 ps (155.3 to 187.2 ps before), and the top's
registers at the caches' pins at 387.2 to 401.7 ps (342.3 to 368.9 ps).

Sign-off
--------

One ``make signoff THREADS=7 SIGNOFF_JOBS=14 SIGNOFF_OPTIONS=--record`` in a
clean clone of ``3c73339``, with an empty build folder, built every level from
synthesis, and its sign-off runs rewrote the rows of ``runs/signoff.csv``. It
ended with 33 steps passed and 0 failed, in 2 h 57 min. Setup is at the slow
corner in ``func``, hold the worst of both modes and corners, and the
register-port layout's figures (run record *Register port, SIZE and resets
after release 1.2*) are in brackets.

============================== ============ ================ ============== ================ =================
Configuration                  Verdict      Setup (ps)       Hold (ps)      Drop             Power (mW)
============================== ============ ================ ============== ================ =================
``mcf_cache``                  SIGNOFF PASS +87.3 (+87.3)    +9.2 (+9.2)    0.480% (0.480%)  66.4 (66.4)
``mcf_filter``                 SIGNOFF PASS +61.8 (+61.8)    +10.4 (+10.4)  0.353% (0.353%)  5.6 (5.6)
``mcf_top``                    SIGNOFF PASS +53.2 (+69.2)    +9.4 (+12.3)   2.302% (2.302%)  282.3 (282.8)
``mcf_top_first_error``        SIGNOFF PASS +52.4 (+67.8)    +9.2 (+12.3)   2.302% (2.302%)  282.3 (282.8)
``mcf_cache_eco``              SIGNOFF PASS +74.8 (+74.8)    +9.2 (+9.2)    0.495% (0.495%)  68.3 (68.3)
``mcf_filter_eco``             SIGNOFF PASS +39.1 (+39.1)    +10.4 (+10.4)  0.368% (0.368%)  5.8 (5.8)
``mcf_top_eco``                SIGNOFF PASS +32.3 (+27.5)    +9.4 (+12.3)   2.368% (2.368%)  290.6 (291.1)
``mcf_top_eco_first_error``    SIGNOFF PASS +31.6 (+26.1)    +9.2 (+12.3)   2.368% (2.368%)  290.6 (291.1)
============================== ============ ================ ============== ================ =================

The partitions' figures are those of release 1.2, since their layouts are
byte for byte the same. The top's setup at 960 MHz falls by 16 ps and its hold
by 2.9 ps. The top's coverage is 99.6% of
lines and 99.2% of branches, and its mutants 96.7% of all (29 of 30) and 90%
in control logic (18 of 20). The survivors are those of the register-port
layout: ``u_ingress.head_width[0]`` stuck at 0, and in the cache
``u_lookup.issue`` stuck at 1 (``mcf_cache_lookup.sv:445``) and a constant
bit inverted in ``u_fill`` (``mcf_cache_fill.sv:162``), numbered 97 and 107
in this run's draw. The 1.0 GHz round changed no cell at any level: each round's ``final.def`` is
byte for byte the base's.

Other checks
------------

The steps of the same run other than the sign-off runs:

======================================== ======= =============================================
Step                                     Result  Note
======================================== ======= =============================================
``views-LEVEL``, ``views-eco-LEVEL``     pass
``check-spares``                         pass    every net of the start keeps its wiring
``checks-release``                       pass    ``check-port-skew`` 39 of 39; ``check-slvt``
                                                 0% SLVT; ``check-ir-split`` 2.78% and 2.65%
``check-floorplan``                      pass    chains traced, 81 and 5,245 flops in the top
``flat-timing``, ``flat-timing-eco``     pass    setup +51.3 and +30.5 ps, hold +9.8 ps
``gatelevel-release``                    pass    scan shift and reset runs on the routed
                                                 netlists of 960 MHz
``input-budgets-check``                  pass    smallest flat hold at a budgeted pin 25.2 ps
                                                 (``u_filter/slice_info[4]``); the filter's
                                                 ``core_rst_n`` arrives 3.1 ps before its
                                                 budget
``hold-buffers``                         pass    874, 226 and 1,970
``check-eco-changes``                    pass    spares only (0.62%, 0.47% and 0.74%), supply
                                                 wiring, die and rows as the base's
``check-eco-slvt``                       pass    0% SLVT
``check-metal-only``                     pass    both first-error tops, M1 to M6 and V1 to V5
faulty cases (``checks-bad`` and the     pass    each fails as it must
other ``*-bad`` steps)
``handoff``                              pass    all four designs
``check-handoff-timing``                 pass    228, 228, 84 and 84 comparisons
======================================== ======= =============================================

Outside the run, ``make equiv-mcf_top NETLIST=...`` proved the top's routed
base netlist and its 960 MHz spared netlist equal to the RTL with ``scan_en``
at 0, each EQUIVALENT with exit 0, in the build of ``3c73339``; the run
rebuilt both byte for byte. The 1.0 GHz spared netlist is byte for byte the
960 MHz one, since the round changed no cell, and was not proved apart. The first-error change's changed paths (``make
first-error-960mhz``, run in the build of ``3c73339`` before the clean run,
whose first-error DEF is byte for byte the run's) end at the six ID registers
with +109.4 ps of setup at 960 MHz and +67.7 ps at 1.0 GHz at the slow corner
(+308.3 and +266.6 ps before the change), and hold unchanged within 0.6 ps.
``make ci`` in a fresh clone of ``ded9b8e`` (the flow change and ``make
scan-hops``) passed 20 of 20 steps in 18 min 39 s.

The flow change left no ECO or metal-only script or patch unused: the 1.0 GHz
rounds and the first-error change run on the new top as they did on the old.

Not checked
-----------

- No release run: the run used ``--record``, not ``--release``.
- The trials under *Attempts* ran in scratch folders with copies of the flow
  that are not kept; their figures are from those runs' logs and from
  ``check_port_skew.py`` on tables written there.
- The two causes are read from one layout. No trial held the trunk layers
  without the estimate change at the same tree, so the share of each cause is
  not measured.
