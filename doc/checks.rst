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

Faulty cases
------------

===================== ============================================ ===========================================
Case                  Fault                                        Failure required
===================== ============================================ ===========================================
``slvt_bad``          3 SLVT among 11 standard cells (27%). With   ``SLVT 3 of 11``
                      its 5 taps and fill counted it would pass.
``channels_bad``      12 um between ``u_cache1`` and the filter,   ``channel u_cache1 to u_filter``, while the
                      4.32 um elsewhere                            4.32 um channels pass
``port_skew_bad``     the register that captures ``data_in`` is    insertion delay and spread of ``u_part``
                      ten buffers down the partition's tree
``ir_split_bad``      filter 0.5% and top 2.6%, and a cache report insufficient sum, and the cache's ir
                      from a run that left ir out                  check left out
===================== ============================================ ===========================================

Results
-------

The figures below come from the checks run on the partitions' ``final.def``
with their extracted parasitics and on the top's ``7_cts.odb`` with placement
wire estimates, so the top's arrivals are estimates until it is routed. The
SRAMs are timed by their typical views at every corner. The IR split has not
run, because no level has a full sign-off report yet, and it fails until they
do.

======== ========================= ========================== ===================
Corner   Top's arrival at the      Partition's insertion      Farthest register
         clock pins (ps)           delay less the top's (ps)  from the mean (ps)
======== ========================= ========================== ===================
slow     342 to 359 caches,        -21.1 to -3.9 caches,      +26.3
         462 filter                -5.5 filter
typical  244 to 254 caches,        -21.6 to -11.4 caches,     +29.7
         331 filter                -2.7 filter
fast     188 to 196 caches,        -20.6 to -12.9 caches,     +30.0
         255 filter                -0.1 filter
======== ========================= ========================== ===================

Every comparison passes against the 50 ps bound. The farthest register is
``u_axi_master.fill_data[2]`` at ``u_cache1`` in every corner.

SLVT is at 0% on every level (42,829 standard cells of the cache's
``final.def``, 16,907 of the filter's and 25,062 of the top's ``7_cts.odb``).
