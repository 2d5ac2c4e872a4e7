Checks of the layout targets
============================

The sign-off command measures most of the specification's targets at each
level by itself. A few targets span the levels or are not among its limits,
and we check those with short scripts of our own. The Tcl scripts run in the
router's shell on one thread, the Python scripts read what those write or what
sign-off reports. ``scripts/checks.mk`` holds their make targets, and
``make checks-bad`` runs each check on a faulty case that it must fail.

=============================== ================================ ============================ =========================
Target                          Limit                            Make target                  Script
=============================== ================================ ============================ =========================
Utilization of each partition   52% cache, 58% filter, within 2  ``check-floorplan-LEVEL``    ``check_floorplan.tcl``
                                points
Channels between partitions     10 um                            ``check-floorplan-mcf_top``  ``check_floorplan.tcl``
SLVT share at every level       25% of the standard cells        ``check-slvt-LEVEL``         ``check_slvt.tcl``
Port-register clocks across     50 ps at every corner            ``check-port-skew``          ``port_clocks.tcl`` and
the levels                                                                                    ``check_port_skew.py``
Static IR drop of a partition   3% of the supply                 ``check-ir-split``           ``check_ir_split.py``
and the top together
Cells changed by the ECO rounds 4% of a level's standard cells   ``check-eco-changes``        ``check_eco_changes.py``
Handed SDC stands alone         no variable, environment, file   ``check-handoff-sdc``        ``check_sdc_standalone.py``
                                or other command
Partitions' minimum input       flat hold slack at every         ``input-budgets-check``      ``input_budgets.tcl``,
budgets                         budgeted pin of both revisions,                               ``input_budget_tables.sh``
                                never negative; pins under the                                and ``input_budgets.py``
                                11 ps margin and groups that
                                arrive before their budget are
                                listed
Handed SDC and SPEF against     sign-off's slack, within the     ``check-handoff-timing``     ``handoff_timing.tcl``,
sign-off                        gap between the timers, and                                   ``handoff_sta.tcl``,
                                within 0.1 ps in OpenSTA                                      ``handoff_sdc.py`` and
                                                                                              ``check_handoff_timing.py``
=============================== ================================ ============================ =========================

Each check takes the latest layout of a level: ``final.def`` with
``final.spef``, else ``7_cts.odb``, else ``6_detail_place.odb``, with
placement wire estimates where there are no parasitics. ``LAYOUT_LEVEL=...``
names another database, such as that of an ECO round.

SLVT share
----------

The share counts every instance of a cell whose master ends in
``_ASAP7_75t_SL`` against all standard cells. Macros, partitions, tap cells,
fill and decap are left out, by their LEF class and by name. The cap holds
before and after the raise, so the check runs on the frozen databases and on
each ECO round's.

Port-register clocks
--------------------

A port register is a register or SRAM that a path from an input reaches, or
that starts a path to an output, scan ports aside. At a partition these are
found in the partition's own layout, timed alone with its constraints, one
corner a session. Their clock arrival counts from the partition's clock pin.
At the top they are the top's registers on the paths through each partition
instance's pins, and the arrival counts from ``core_clk`` at the top's port.
The top's arrival at the instance's clock pin is added to the partition's
figures, so both sides count from the same port.

For each instance and corner the check requires that:

- the mean arrival at the partition's port registers and the mean at the top's
  registers at its pins lie within 50 ps of each other,
- every one of those registers lies within 50 ps of their common mean.

The bound is the one that sign-off applies to the registers on port paths at
one level on ASAP7 (5% of the period, and at least 30 ps), taken at the
1.0 GHz period because the clock tree stays frozen through the raise. A level
whose clock port still drives register clock pins has no tree, and the check
then fails, since ideal clocks would compare nothing.

Static IR drop
--------------

The drop of a partition adds to the drop of the top's grid at the
partition's pins. The specification gives 0.5% to each partition and 2.5% to
the top, and sign-off holds each level to its share. The check reads
``ir_drop_pct`` from each level's sign-off report
(``build/signoff/LEVEL/report.json``) and requires the worst partition drop
plus the top's to stay within 3%. A level whose report is missing, or whose
run left the ir check out, fails.

ECO changes
-----------

The check compares the standard cells of a level's ECO DEF with those of its
base revision's, by instance name. A cell counts as changed when it was added
or removed, when its master changed (a new size or another threshold voltage)
or when it moved or turned. Taps, fill and decap are left out. The changes over
all rounds may be 4% of the base's standard cells at most.

Handed SDC
----------

A handed SDC must time the block without the repository, the sign-off
installation or any variable set. The check reads each file as Tcl words and
accepts only SDC commands, with object queries (``get_pins`` and the like,
``list``, ``all_inputs``) in brackets. Anything else fails with its line: a
variable or ``::env`` read, ``source``, ``open``, ``exec``, ``glob``, ``file``,
``read`` and every other command. A dollar inside braces is part of a name, as
in the flops ``...$_DFF_P_``, and passes. ``make handoff`` runs the check on
every SDC that it writes.

Hand-off timing
---------------

The SDC of each level, mode and corner is written in a router session that
reads the level's constraints as sign-off reads them. Every port budget counts
from one register near the mean clock arrival, which the constraints choose in
the session that reads them, and the two timers choose different registers.
``scripts/handoff_sdc.py`` therefore puts into the handed SDC the register of
each clock that the sign-off run applied, and fails when a clock counts from
more than one. The check then shows four things for both revisions.

- A second router session on the handed netlist with the handed SDC agrees
  with the first to 0.001 ps in the slack of each register path that sign-off
  named, and in the parasitic annotation.
- The handed SDC holds the same lines as the constraints that sign-off's run
  applied (its ``effective.sdc``), times taken to ns, reference registers
  included.
- In the router, each path that sign-off named for setup, output setup,
  recovery, hold and output hold, and the run's worst setup and hold of each
  mode and corner, lie within the gap between the timers of sign-off's figure.
  That gap is 1 ps on a path between registers. A path to or from a port
  counts from the reference register, whose early arrival with reconvergence
  credit the router takes for setup where sign-off's timer takes the late one,
  so there it is that register's spread between early and late arrival plus
  1 ps.
- In OpenSTA (``sta``), the timer of sign-off's timing check, the handed
  netlist, SDC and SPEF give each of those paths and worst figures within
  0.1 ps of sign-off's, the rounding of the report's items, with the same
  count of unannotated drivers as the router.

A figure or report line that the check cannot read fails it. Sign-off's own
copies of the kit's sequential Liberty are read from its run folder, so that
both timers see the same cells. The run record *Hand-off timing: the gap on
the cache's register path, and the handed SDC* gives the cause of the one
router comparison that misses its 1 ps.

Faulty cases
------------

====================== ============================================ ===========================================
Case                   Fault                                        Failure required
====================== ============================================ ===========================================
``slvt_bad``           3 SLVT among 11 standard cells (27%). With   ``SLVT 3 of 11``
                       its 5 taps and fill counted it would pass.
``channels_bad``       12 um between ``u_cache1`` and the filter,   ``channel u_cache1 to u_filter``, while the
                       4.32 um elsewhere                            4.32 um channels pass
``port_skew_bad``      the register that captures ``data_in`` is    insertion delay and spread of ``u_part``
                       ten buffers down the partition's tree
``ir_split_bad``       filter 0.5% and top 2.6%, and a cache report insufficient sum, and the cache's ir
                       from a run that left ir out                  check left out
``eco_changes_bad``    of 20 cells one resized, one swapped to      ``changed 5 of 20``
                       SLVT, one moved, one removed and one added
``sdc_standalone_bad`` a handed SDC that reads ``::env`` and a      a failure on each of those seven lines
                       variable, sources the sign-off helper, and
                       runs ``exec``, ``open``, ``glob`` and
                       ``file``
``input_budgets_bad``  arrival tables with a pin at -1 ps of flat   ``1 pins with a negative flat hold slack``
                       hold slack, and a flat row with a field      and ``10 fields, 11 expected``
                       missing                                      (``make input-budgets-bad``)
``handoff_timing_bad`` a handed SDC that counts from another        ``handed SDC counts from`` and both
                       register than sign-off, OpenSTA figures      ``OpenSTA reads`` lines; and ``counts from
                       0.6 ps below sign-off's, and an SDC whose    2 reference pins`` from the SDC writer
                       clock has two reference registers
====================== ============================================ ===========================================

Results
-------

The checks were run on every level's spared ``final.def`` with its extracted
parasitics in the release run of ``3d057f3`` (``runs/release_1_1.rst``), and
gave the figures of the release run of ``3618377`` on the same layouts
without spares (``runs/release_1_0.rst``). The SRAMs are timed by their
typical views at every corner.

The port-register check passed all 39 comparisons. At the slow corner the
partitions' insertion delay at their port registers exceeds the top's by
+5.6 to +24.9 ps at the caches and +21.7 ps at the filter, and the farthest
register lies 42.1 ps from the mean (``u_axi_master.m_axi_rready`` against
``u_cache0``), within the 50 ps bound. SLVT is at 0% on every level of both
revisions (36,719 standard cells of the cache, 17,115 of the filter and 25,212
of the top, spares included). The 1.0 GHz ECO round changed no cell, and the
changes counted against the 4% are the spares: 0.69%, 0.39% and 0.61%. The
drop split is 2.78% for the base revision and 2.86% for the 1.0 GHz one. The
hand-off timing check passed all OpenSTA comparisons of the four handed
designs within 0.05 ps, and failed one of the router's 114 comparisons at
1.0 GHz, as the run records describe. The spare stage's check found every net
that was there before unchanged on all six spared databases, and the
metal-only check passed on both changed tops.
