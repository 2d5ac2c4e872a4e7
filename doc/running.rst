Running
=======

Everything is driven by ``make`` from the repository's root. The tools that it
calls, their versions and the step that each one runs are listed in
``tools/README.rst``. The ASAP7 platform is read from
``$FLOW_HOME/platforms/asap7``, and the sign-off command from its installed
place. Results go to ``build/``, one folder for each level, and nothing there
is committed. Every run uses four threads unless ``THREADS`` is set.

In the targets below, ``LEVEL`` is ``mcf_top``, ``mcf_cache`` or
``mcf_filter``.

======================================== =========================================== ===============================
Target                                   Action                                      Results
======================================== =========================================== ===============================
``make synth-LEVEL``                     synthesis at the slow corner, 960 MHz       ``build/LEVEL/synth.v``,
                                                                                     ``cells.txt``, ``timing.txt``
``make equiv-LEVEL``                     proves the netlist equal to the RTL         ``build/LEVEL/equiv/``
``make early-LEVEL``                     constraints of both modes on the netlist    ``build/signoff/LEVEL.early/``
``make bench-LEVEL``, ``make bench``     design description and bench on the RTL     ``build/signoff_LEVEL/``
``make mutants-LEVEL``                   the same with the mutants                   ``build/signoff_LEVEL_mutants/``
``make model``                           the reference model's own checks            see ``model/``
``make place-LEVEL``                     layout to placement, or to the end with     ``build/LEVEL/``
                                         ``make final-LEVEL``
``make views-LEVEL``                     hand-off views of a routed level            ``build/views/LEVEL/``
``make flat-timing``                     the top timed flat with its partitions      ``build/flat/``
``make gatelevel``                       scan shift and reset runs on the netlists   ``build/gatelevel/``
``make checks``                          the project's own layout checks             ``build/checks/``
``make signoff``                         every level to GDS, sign-off and checks     ``build/signoff/LEVEL/``
``make eco-LEVEL``                       the 1.0 GHz revision's ECO rounds           ``build/eco/LEVEL/``
``make signoff-eco-LEVEL``               sign-off of the 1.0 GHz revision            ``build/signoff/LEVEL_eco/``
``make spares``                          spare cells on every routed database of     ``build/spares/960mhz/LEVEL/``,
                                         both revisions                              ``build/spares/1ghz/LEVEL/``
``make check-spares``                    wires of every other net unchanged, and     ``reports/wiring.txt`` of each
                                         the spares' share                           spared level
``make pictures-spares``                 maps of the spare groups at 960 MHz         ``doc/images/spares_LEVEL.png``
``make first-error``                     the first-error change on both spared tops  ``build/first_error/REV/mcf_top/``
``make check-metal-only``                the change keeps every cell and touches     printed
                                         only its nets
``make signoff-first-error``,            sign-off of the changed tops                ``build/signoff/mcf_top_first_error/``,
``make signoff-eco-first-error``                                                     ``.../mcf_top_eco_first_error/``
``make check-first-error-frozen``        the patched bench fails on the frozen RTL   ``build/first_error/frozen_rtl/``
``make mutants-first-error-registers``   mutants in ``mcf_top_registers`` alone      ``build/first_error/``
``make hold-buffers``                    hold buffers of the routed levels by class  ``build/hold_buffers/``
``make scan-hops``                       length of the scan hops of the routed       printed
                                         levels, from their placement
``make input-budgets``                   the partitions' minimum input budgets from  ``build/input_budgets/``
                                         the layouts in ``BUDGET_LAYOUTS``
``make input-budgets-check``             flat hold slack at every budgeted pin of    ``build/input_budgets/check.txt``
                                         the released layouts, and the groups the
                                         top brings earlier than their budget
``make bump-sources``                    the top's bump feed points for sign-off     ``signoff/mcf_top.sources.toml``
``make handoff``                         hand-off of both revisions and both changed ``build/handoff/960mhz/``,
                                         tops from the routed layouts and their      ``build/handoff/1ghz/``,
                                         sign-off runs                               ``.../REV_first_error/``
``make check-handoff-timing``            the handed SDC and SPEF timed against       ``timing.txt`` in each
                                         sign-off's figures                          revision's folder
``make check-handoff-sdc``               no handed SDC reads a variable or a file    printed
``make check-handoff-pins``              pins alike in both revisions, and with and  printed
                                         without the change
``make ci``                              the CI run                                  ``build/ci/``
======================================== =========================================== ===============================

Synthesis
---------

``make synth`` builds all three levels, each in well under a minute. A
partition is synthesized alone from the RTL that its ``designs/LEVEL.json``
lists. The top is synthesized from ``design.json`` with both partitions as
black boxes, since their hardened views take their place later. The clock is
that of the requirements (960 MHz) from the first run, and the cells are the
kit's RVT and LVT at the SS corner. SLVT is only added by timing repair in
layout, so its share starts at zero.

``cells.txt`` counts the standard cells in total, by threshold and as flops,
with macros and black boxes apart. ``timing.txt`` gives the slack by the
estimate of the layout at 960 MHz, and what the same netlist has left at
1.0 GHz (register paths lose the 41.7 ps difference). Its ``report_wns_ps``
lines time the netlist with ideal clocks and leave high-fanout nets
unbuffered, so they show how wide the nets are rather than how the layout will
time.

Constraints
-----------

Each level has one file, ``constraints/LEVEL.sdc``, read in both modes. The
mode comes from ``SIGNOFF_MODE`` (``func`` when unset), and the core period in
ps from ``CORE_PERIOD`` (1041.7 when unset). The 1.0 GHz revision reads the
same files with ``CORE_PERIOD=1000``. Timing views of a partition are written
with ``SDC_NO_DRIVERS`` set, so that no driver on the clock port is counted
into the view's arcs.

Equivalence
-----------

``make equiv-LEVEL`` proves ``build/LEVEL/synth.v`` against the RTL with
``scan_en`` held at 0 and the scan outputs left out. ``NETLIST=file`` proves
another netlist of that level instead, such as one written after scan
stitching, and then ignores the cells with no function that layout adds. The
partitions are black boxes at the top, so each one is proved at its own level.
Only a proof passes: a run that ends without an answer fails.

Sign-off
--------

``make bench`` runs the lock, design and bench checks on every level. The
partitions are tested where they stand, by the top's bench. ``make early``
holds each level's constraints to the specification's limits on its
synthesized netlist, and ``EARLY=file`` points a level's run at a placed DEF
instead.

``make signoff`` builds every level to GDS and adds the spare cells, runs the
whole sign-off of both partitions side by side and then of the top, and then
the project's own checks: the spares' wiring, SLVT share, port-register clocks
across the levels, the split of the drop budget, the floorplan check, flat
timing in both modes at the slow and fast corners, the scan shift and reset
runs on every level's netlist, and the faulty cases that each of these must
fail. Like CI it runs every step, keeps each log in ``build/signoff_steps/``
and ends with ``N passed, N failed``. It then goes on to the 1.0 GHz revision:
the ECO rounds, their sign-off, views and flat timing, and the change and SLVT
checks of the ECO databases; then the first-error change on both spared tops
with their sign-off and the metal-only check, and it ends with the hand-off of
all four designs and its timing check. In the release run of 1.1 a
partition's step took 17 to 20 minutes with the two side by side, a top's 25,
and the whole run 2 h 33 min (``runs/release_1_1.rst``). Open items would be
listed in ``signoff/pending``.

The layout stages keep ``THREADS``, so that a rebuild repeats the layout byte
for byte, and the layouts of record were built with ``THREADS=7``. The sign-off
runs take ``SIGNOFF_JOBS`` cores (``THREADS`` when unset), and the two
partitions' runs, which go side by side, half of them each.
``SIGNOFF_OPTIONS`` passes options to every sign-off run, such as
``--record``, which writes the run's figures to ``runs/signoff.csv``, or
``--release``, which applies the release bars and compares the figures with
that file. The release runs of 1.0 and 1.1 were::

    make signoff THREADS=7 SIGNOFF_JOBS=14 SIGNOFF_OPTIONS=--release

The top's run needs most of the machine's 48 GB at its peak, so nothing else
heavy should run beside it.

The top's sign-off feeds its grid from the bumps in
``signoff/mcf_top.sources.toml``, which ``make bump-sources`` writes from the
routed top's M9 straps and which is committed. After a change of the top's
grid it must be written again, or the feed points miss the straps.

Layout
------

The layout steps come from ``flow/physical.mk``. They start from
``build/LEVEL/synth.v`` and ``constraints/LEVEL.sdc``, and take the cells that
synthesis may not use from ``DONT_USE_CELLS`` in the Makefile. The placed
cache is handed to CI as ``build/mcf_cache/placed.def`` and its netlist as
``build/mcf_cache/placed.v``; ``PLACED_DEF_mcf_cache`` and
``PLACED_NETLIST_mcf_cache`` move them.

``make place-LEVEL`` runs the floorplan, power grid, scan swap, global
placement, scan stitch and detailed placement, each stage in a session of its
own, with its log in ``build/LEVEL/logs``. ``make place-mcf_top`` places both
partitions first and writes their abstracts and timing models at the slow,
typical and fast corners. Setup is repaired after detailed placement, first at
960 MHz and then at 1.0 GHz, in ``func`` and without SLVT. The slack at both
periods is printed at the end of ``detail_place.log``, and the worst paths are
in ``build/LEVEL/reports``.

``make final-LEVEL`` goes on from placement with the clock tree, global
route, detailed route and the final stage, which repairs timing on extracted
wires, adds fill and writes ``final.def``, ``final.v`` and ``final.spef``.
Every stage behind the tree loads the slow and fast corners, times propagated
clocks and repairs setup at both periods in ``func`` and hold in ``func`` and
``shift`` apart. ``make gds-LEVEL`` merges the cells' and partitions' layouts
into ``final.gds``, and ``make views-LEVEL`` collects the GDS, the abstract,
Liberty for each corner (each written in a session of its own, from the
constraints without the driving cell), the netlist, the parasitics and the
constraints. The top is placed with its partitions' views from their final
databases, so ``make final-mcf_top`` routes both partitions first.

A stage stops with an error when a constraint matches nothing, when an
endpoint is unconstrained (before the stitch, scan inputs aside), when a
macro is not fixed, lies off the manufacturing grid or outside the die or on
another macro, and when a supply pin of a cell or macro is on no net.
``make congestion-LEVEL`` global-routes a placed level without keeping the
routes, ``make picture-LEVEL`` draws ``doc/images/LEVEL.png`` from its DEF,
and ``make check-floorplan-LEVEL`` holds it to the floorplan and scan targets.

CI
--

``.ci/run`` installs the packages that the run uses and calls ``make ci`` with
an empty ``HOME``, ``CI=true`` and no standard input. ``make ci`` runs every
step below even when an earlier one fails, keeps each step's log in
``build/ci/``, and ends with a line ``N passed, N failed``. It exits non-zero
on any failure. The top's bench, coverage and mutants take longest, so they
run beside the other steps on eight threads of their own
(``CI_SIDE_THREADS``), while the other steps run in turn on ``THREADS``.

#. Lock, design, bench, coverage and mutants of the top on the RTL, in one
   run so that its bench runs once, and lock, design, bench and coverage of
   each partition. The top's mutants are drawn over every module of
   the design, the partitions' included, so the partitions' own draws are left
   to their whole sign-off runs.
#. Synthesis of ``mcf_cache``, and its layout through global placement, which
   fails on an unconstrained endpoint, a constraint that matches nothing, an
   illegal macro or an unconnected supply.
#. Equivalence of the placed cache's netlist with the RTL.
#. The early sign-off run on the placed cache and on the other two levels'
   synthesized netlists.
#. The floorplan check, and its faulty case.
#. The scan shift and reset runs on the placed cache's netlist.
#. The faulty cases of the SLVT, channel, port-clock, drop-split,
   handed-SDC, ECO-change, ECO-supply, GDS, metal-only and hold-buffer checks.

Spares and the first-error change
---------------------------------

``make spares`` runs ``flow/spares.tcl`` on the routed database of each level,
``build/LEVEL/10_final.odb`` for the 960 MHz revision and
``build/eco/LEVEL/10_final.odb`` for the 1.0 GHz one, in three sessions: the
groups are placed in fill, their tie nets are routed in a scratch session in
which every other net is held as special wiring, and the tie wiring is taken
into the placed database, which is written with its netlist, parasitics, GDS
and views. The partitions go first, and each top reads the spared views of its
revision. ``reports/spares.txt`` gives the groups, cells, share, reach and
utilization, and the stage fails when spares reach 1% of the level's placed
logic cells. From release 1.1 on, every sign-off run, check and hand-off
reads these spared layouts.

``make first-error`` applies ``eco/first_error/rtl.patch`` and ``bench.patch``
to a copy of the top's RTL and bench in ``build/first_error/src``,
synthesizes it, finds the changed registers and their patch in spare gates
(``cone.py``), and makes the change on each revision's spared top
(``eco.tcl``) in three sessions like those of the spare stage. It writes the
database, DEF, netlist, parasitics and GDS, ``reports/eco.txt`` with the
spares, pins, nets and layers, and ``reports/changed_paths.txt`` with the
changed paths before and after at both periods.

ECO revision
------------

The 1.0 GHz revision is reached by timing ECO rounds on the routed databases
of the base revision, which make builds and the rounds never change. ``make
eco-LEVEL`` runs ``eco/round.tcl`` on ``build/LEVEL/10_final.odb`` and writes
each round's database, DEF, netlist and parasitics to ``build/eco/LEVEL/``,
where the last round becomes ``final.def`` and ``final.gds``.
``ECO_ROUNDS_LEVEL`` sets the number of rounds (one, unless set), each
starting from the one before. A round repairs setup at 1.0 GHz in ``func``
and hold in both modes, on extracted wires, with SLVT allowed. The partitions
go first, and the top's rounds read the partitions' timing views written from
their ECO databases, one corner a session.

``make signoff-eco-LEVEL`` signs off a level's released 1.0 GHz database,
the ECO database with its spares in ``build/spares/1ghz/LEVEL/``, with
``signoff/LEVEL_eco.toml``. That configuration has the base revision's limits,
the period of 1.0 ns and a ``[frozen]`` table, which compares the released
database with the base revision's routed DEF (``build/LEVEL/final.def``), the
one that the first round starts from. The table holds the ports, the logic
(cells may be resized or buffered, but keep their function), the place of
every base cell, the clock tree, the pins and their order, the outline, and
the wires and vias on the layers that no signal uses: V6 to M9 at a
partition, which must stay empty, and V7, M8, V8 and M9 at the top. Only the
spare flops are excepted, because the logic and clock-tree items take them for
new registers and sinks.

``make check-eco-changes`` compares the same two DEFs. It counts the standard
cells that the rounds and the spare stage added, removed, resized, swapped to
another threshold voltage or moved, which may be 4% of each level's at most.
It also fails when the wires and vias of the supply nets, the die area or the
rows differ from the base's. That covers the grid on the layers that signals
share with it (up to M6 at a partition and M7 at the top), which the
``[frozen]`` table cannot hold. ``make check-eco-supply-bad`` runs it on a
faulty pair in ``tests/cases/eco_supply_bad``, which must fail on each of the
three. ``make check-eco-slvt`` holds the ECO databases to the SLVT cap, and
``make views-eco-LEVEL`` collects the revision's hand-off views in
``build/views/eco/LEVEL/``.

Hand-off
--------

``make handoff`` collects each level's views of both revisions from its routed
layout (``build/LEVEL/`` and ``build/eco/LEVEL/``) and from the sign-off run
that judged it (``build/signoff/LEVEL/`` and ``build/signoff/LEVEL_eco/``).
It never starts a sign-off run, and fails where a run is missing or read
another DEF or GDS than the one handed. The router writes the SDC of each mode
and corner, the netlist for simulation, the traced scan chains and the pins,
one session each, with their logs in ``build/handoff_work/``. What the folders
hold is described in *Integration notes*, under Hand-off views.

``make check-handoff-timing`` times every level, mode and corner again with
the handed netlist, SDC and SPEF, and writes ``timing.txt`` into each
revision's folder. Its sessions run ``HANDOFF_JOBS`` (4) at a time, and a
revision that fails leaves the others to finish. The two targets together took 2 minutes with ``-j4
THREADS=1`` from an empty hand-off folder, and wrote the same files byte for
byte as the run before. Nothing is written again until a layout or a sign-off
run changes. On a build folder that is older than the checkout, ``make -o FILE``
for each routed file (``final.def``, ``final.v``, ``final.gds``, the abstract
and the three timing models of every level, and ``scan_chains.txt``) keeps the
layout stages from starting.
