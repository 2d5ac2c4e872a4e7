Spare cells and the first-error change
======================================

Release 1.1 adds spare cells to every level of both revisions and makes one
functional change, ``ERROR_INFO[21:16]`` keeping the first error's ID, as a
metal-only change on the routed top of each revision. This record covers the
layouts that ``make`` builds for both, the whole sign-off run of each of the
eight configurations with ``--record``, and the project's own checks on the
spared databases. The release run from a clean checkout came after it (run
record *Release 1.1*).

Base databases
--------------

The build folder was empty at the start, and ``make`` rebuilt every level of
both revisions from synthesis at ``de4a4dc`` in about five minutes with
``THREADS=4``. The GDS and netlists of all three levels had the sha256 of the
release 1.0 manifests (``26e15ff5...`` for the top's GDS, ``7100dba0...`` for
its netlist, ``ef22b5d7...`` for the cache's GDS and ``e1e5a688...`` for the
filter's), so the spare stage starts from release 1.0's databases. The later
change of the synthesis macro (``3e30cec``) leaves the commands alike. ``make
-n -B`` prints the same 115 commands for both revisions' databases at
``3618377`` and at ``743ceea``.

Spare stage
-----------

``make spares`` (``flow/spares.tcl``, ``bd5879a``) gave, in both revisions
alike, since the 1.0 GHz rounds changed no cell:

================ ======= ====== =========== ============= ========== ===========
Level            Groups  Cells  Area (um2)  Logic cells,  Share      Reach (um)
                                            before/after
================ ======= ====== =========== ============= ========== ===========
``mcf_cache``    23      253    26.2        36,466/36,719 0.69%      24.1
``mcf_filter``   6       66     6.8         17,049/17,115 0.39%      23.2
``mcf_top``      14      154    15.9        25,058/25,212 0.61%      36.6
================ ======= ====== =========== ============= ========== ===========

Cells count the ten spares and the tie cell of each group. The first version
of the stage measured reach as the Manhattan distance and placed the
partitions' grid on 25 um tiles, which took 43 groups in the cache, 1.30% of
its logic cells. Taking the distance itself, with tiles of 35 um, brought the
cache to 23 groups and the filter from 9 to 6, with every row site still
within 25 um of a group. The stage removed 915, 235 and 552 fill cells where
the groups went and placed 36, 2 and 12 fill cells in the gaps. The router's
check found no violation and the stage no open wire. ``make check-spares``
passed on all six databases, with every net that was there before unchanged
in its wiring and connections and only the ``spare_NNN_tie`` nets new, and
``make check-spares-bad`` failed on a moved wire as it must.

The tie cell of a group was first named like its net. Sign-off's netlist
reader refuses a module with an instance and a net of one name, so the cell is
``spare_NNN_tie_cell``.

First-error change
------------------

``make first-error`` (``a90385e``) found the six ``u_registers.error_latest``
registers changed, among 7,071 compared points, and tried patches of
increasing size. Two two-gate patches failed the proof against the patched
synthesis, and a three-gate patch passed: an inverter on ``error_valid`` and
two NOR2, using ``spare_002_inv_1``, ``spare_001_nor2_1`` and
``spare_001_nor2_0``, with seven pins moved to the new enable. Nine nets were
routed again on M1 to M6 and V1 to V5, with 26,753 other nets held. The DEF
keeps all 948,766 cells in place, and ``make check-metal-only`` passed in both
revisions (``make check-metal-only-bad`` fails on a moved cell and on an
unlisted net). The routed netlist with the patch proved equal to the patched
synthesis for the six registers, and sign-off's ``equiv`` proved all 5,287
registers.

The changed paths end at the six registers (``reports/changed_paths.txt``),
alike in both revisions:

========= ====== ====== ========= ========
Period    Check  Corner Before    After
========= ====== ====== ========= ========
1041.7 ps setup  slow   403.6     298.2
1000 ps   setup  slow   361.9     256.5
1041.7 ps setup  fast   710.8     664.8
1000 ps   setup  fast   669.1     623.1
both      hold   slow   118.8     118.8
both      hold   fast   49.0      48.8
========= ====== ====== ========= ========

The first run of ``signoff/mcf_top_first_error.toml`` failed ``frozen`` with
M1 to M6 and V1 to V5 under ``layers``, each with the new vias of the nine
nets. Sign-off reads that list as layers that must not change, so the
configurations now hold V6 to M9, the layers above the change, and name the
changed ones in a comment. That run was stopped and made again.

Bench and mutants
-----------------

The bench patch changes the bench's expected ID to the first error's, and
adds the case ``first_error``, which runs inside ``+test=registers`` because
the bench check allows 12 runs. The case sweeps an error beat B against a
clear from 8 core cycles before to 8 after it, with an earlier error A
recorded, and reads ``STATUS`` and ``ERROR_INFO`` after the clear and again
after one more error beat C. It accepts only these results, and fails unless
both occur in order around the meeting cycle:

======================== ============================= ===========================
B against the clear      After the clear               After C
======================== ============================= ===========================
before it                no error, count 0, ID 0       ID C, count 1
with it or after it      ID B, count 1                 ID B, count 2
======================== ============================= ===========================

The patched copy gave 8 offsets before and 9 with or after. The case also
reads ``ERROR_INFO`` after a clear with no new error (0), after two error
beats in consecutive cycles (the first one's ID) and after a core reset.
``make check-first-error-frozen`` runs the patched bench on the frozen RTL,
where the ``registers``, ``axi_order`` and ``random`` runs fail, for example::

   BENCH FAIL 29228.377 ns, cycle 28050: ERROR_INFO after an error beat at offset 0
   from a clear: STATUS 00000001 and ERROR_INFO 00210001 after the clear, 00000001 and
   00310002 after one more beat (A 17, B 33, C 49)

A hand mutant that drops ``|| status_clear`` from the enable, built in
Verilator outside the repository, failed the same case at offset 0 with ID A
where B is due.

The whole sign-off runs of the first-error tops drew their mutants over the
whole design and caught 29 of 30 and 18 of 20 (survivors 24, 97 and 106, those
of the frozen top). ``make mutants-first-error-registers`` draws them in
``mcf_top_registers`` alone and fails its bar: 24 of 30 caught against the 26
that the check asks, and 18 of 20 in control logic. New bench checks caught
three of the first draw's survivors (23, 91 and 100). The nine that survive
are these, with what we found from the RTL:

============== ==================================================== ====================
Mutants        Change                                               Why no port shows it
============== ==================================================== ====================
9, 16, 95, 109 load condition of ``inv_stream`` and ``inv_picture`` reloaded only from the
                                                                    held access copy,
                                                                    which cannot change
                                                                    during an access
12, 94         ``closing`` stuck at 0                               blocks one cycle in
                                                                    which the request
                                                                    cannot be seen high
22, 25         ``closing_next``                                     the next request can
                                                                    be sampled one
                                                                    ``reg_clk`` cycle
                                                                    earlier, a timing
                                                                    the interface leaves
                                                                    free
28             core reset synchronizer on the falling edge, in      release up to one
               ``mcf_top``                                          cycle earlier
============== ==================================================== ====================

This aimed draw is not a sign-off bar, but the target fails, and it is listed
as open.

Sign-off runs
-------------

Each configuration had one whole ``signoff run --record`` with ``-j 7`` for
the partitions, two side by side, and ``-j 14`` for the tops, one at a time.

=========================== ================== ====== ====== ====== ======= ========== ============
Configuration               Verdict            Setup  Hold   Drop   Power   Changes    Commit
                                                                    (mW)
=========================== ================== ====== ====== ====== ======= ========== ============
``mcf_cache``               SIGNOFF PASS (29)  +93.6  +6.7   0.480% 66.3    253 added  ``9f575dc``
``mcf_filter``              SIGNOFF PASS (28)  +59.7  +9.3   0.375% 5.2     66 added   ``9f575dc``
``mcf_top``                 SIGNOFF PASS (30)  +53.2  +11.8  2.365% 289.4   154 added  ``63df52d``
``mcf_top_first_error``     SIGNOFF PASS (30)  +53.2  +12.1  2.365% 289.4   9 nets     ``63df52d``
``mcf_cache_eco``           SIGNOFF PASS (29)  +77.8  +6.7   0.495% 68.2    253 added  ``9f575dc``
``mcf_filter_eco``          SIGNOFF PASS (28)  +18.0  +9.3   0.393% 5.5     66 added   ``9f575dc``
``mcf_top_eco``             SIGNOFF PASS (30)  +25.6  +11.8  2.365% 289.8   154 added  ``aa88539``
``mcf_top_eco_first_error`` SIGNOFF PASS (30)  +25.6  +12.1  2.365% 289.8   9 nets     ``743ceea``
=========================== ================== ====== ====== ====== ======= ========== ============

Slack is in ps. The number after the verdict counts the checks passed, and
"changes" is what ``[frozen]`` counted against the start. The commit is the
first that holds every input of the run. The partitions' runs were made from
the working tree before their configurations were committed, with the same
content. Every ``[frozen]``
table passed, with the spare flops as new sinks of the clock tree listed under
``except``. The figures of the partitions are those of release 1.0 but for
small moves of the cache's setup (93.61 to 93.57 ps).

The power and drop of both 960 MHz tops are those of the 1.0 GHz revision.
The top's power counts each partition with the power of a sign-off run of its
layout, and the two revisions' partition layouts are byte for byte alike, so
the run took the latest of them, the 1.0 GHz one (``each mcf_cache counts with
the 68.23 mW of its own run``). ``make signoff`` runs the 960 MHz partitions
before the 960 MHz top, which gave 281.5 mW and 2.299% in release 1.0. Both
figures pass either way.

Later note: since ``99acc27`` each top configuration names its own revision's
partition runs, and the 960 MHz tops read 281.5 mW and 2.299% (run record
*Release 1.1*).

Own checks on the spared databases
----------------------------------

All passed at ``743ceea``:

- ``make check-eco-changes``: 154, 253 and 66 cells added (0.61%, 0.69% and
  0.39% of 4%), no cell removed, resized, swapped or moved.
- ``make checks-release`` and ``check-eco-slvt``: no SLVT cell, the port
  registers of both levels within 50 ps of their mean (farthest 42.1 ps), and
  the drops of the cache and the top adding up to 2.845%.
- ``make flat-timing``: setup +35.8 ps and hold +7.1 ps, and ``make
  flat-timing-eco`` +12.7 ps and +7.1 ps, as in release 1.0.
- ``make gatelevel-release``: every scan chain of every level shifts 176 bits
  right on the spared netlists, and no control output is unknown after reset.

The partitions' LEF views of the spared databases equal release 1.0's, and
their slow Liberty views differ in one index value each (0.7787 against 0.7772
in the cache and 3.0112 against 3.0109 in the filter), whose cause was not
looked into. The
tops of both revisions are timed by the spared partitions' views.

Hand-off
--------

``make handoff`` at ``b18ee5e``, with a clean tree, wrote the views of both
revisions from the spared layouts and of both first-error tops, with the
sign-off runs above. Every verdict in the manifests is PASS with no check
unpassed or left out. ``make check-handoff-pins`` passed, the pins of the
changed tops being alike with those of their revisions.

====================================== ====== ====================================================================
Manifest                               Files  sha256
====================================== ====== ====================================================================
``960mhz/manifest.txt``                54     ``d128cfa5486d6b301df33e2154336275322dd7acc6daa3c8f9f46f00980bb651``
``1ghz/manifest.txt``                  56     ``6a76a14ae7df18ea581198a1745ff8fe09318ef31f0c94cd9758b586e8aac563``
``960mhz_first_error/manifest.txt``    26     ``84fada583faf39c3ebd3185b94330a985965e3f2632eb8d249922f9d70909205``
``1ghz_first_error/manifest.txt``      26     ``f221b098d1e596b91695f383d2dba98755f192f927b57479a422da7fbf126df5``
====================================== ====== ====================================================================

The GDS of the two revisions are alike for each level (top ``efabacc4...``,
cache ``35dc15b3...``, filter ``f4a91a8d...``), and so are those of the two
changed tops (``baa381ec...``), as in release 1.0 where the 1.0 GHz rounds
changed no cell.

``make check-handoff-timing`` passed at 960 MHz (228 slack comparisons and 18
constraint sets) and on both changed tops (84 and 6 each), and failed at
1.0 GHz on the one comparison that release 1.0 failed: the cache's worst
register path in ``func`` at the slow corner, 77.8 ps in sign-off and 76.2 ps
in the router, 1.6 ps apart against the 1 ps allowed. The cause, the router's
delay calculation, is unchanged (run record *Hand-off timing: the gap on the
cache's register path, and the handed SDC*).

Not done
--------

- The release run, ``make signoff`` with ``--release`` from a clean checkout
  with an empty build folder, followed by ``make handoff``. The figures above
  come from runs one configuration at a time in this build folder.
- A run of the 960 MHz tops after the 960 MHz partitions' runs, which would
  give their power and drop with the 960 MHz partition figures.
