Register port, SIZE and resets after release 1.2
================================================

Release 1.2's top had four defects in its RTL and its 1.0 GHz sign-off one
weak check (design review, findings D1 to D5). This record holds the causes,
the fixes, the bench runs before and after them, the one new layout of the
top that carries them, and the sign-off of every configuration of both
revisions on it. No release run has been made of this state.

All layout figures come from ``make`` at commit ``70fcdbf`` (RTL) with the
flow of release 1.2, built with ``THREADS=7`` in an empty build folder on a
machine that had not built the design before, and from the ``signoff run
--record`` runs named under *Sign-off*. Release 1.2's figures come from its
release run (run record *Release 1.2*) and from a rebuild of commit
``3a35ea0`` on the same machine.

Causes and fixes
----------------

D1, a register access that meets a core reset. The register port took the
core's busy and done levels through two-flop ``reg_clk`` synchronizers and
acknowledged once both were seen high. A core reset clears both in the same
core cycle, while the synchronizers still show them for up to two ``reg_clk``
edges, so an access whose reset fell after the core had performed it and
before ``reg_ack`` rose was acknowledged at once. The requester then lowered
``reg_req`` before the tag clear had ended, and the core, which waits for it,
never took the access up again. A SIZE write then read 0 and a SIZE read
returned the size from before the reset. The port now has a ``reg_clk`` flag
of ``core_rst_n`` (``mcf_reset_flag``: three flops cleared asynchronously, the
third rising on the third edge after the release), and a new acknowledge
needs it high. The flag falls with the reset, before the synchronizers can
show anything stale, and it rises after they show the core's state after the
reset, so the pending access is performed again after the tag clear and
acknowledged then.

D2, a core reset under a held ``reg_ack`` (the case of finding S4). The
request level stayed high until ``reg_req`` fell, so after the tag clear the
core took up the answered access again. The port's start condition could not
see that new busy yet, so it sampled the next request into the access copy
while the core was using it, and the table was written at the next access's
address with its data. The request level now falls in the ``reg_clk`` cycle
after ``reg_ack`` rises, and the ``answered`` flop is gone. The core never
takes up a request that has been answered, so nothing is performed again after
a reset under a held acknowledge, which the interface allows ("or not at
all").

D3, a SIZE write behind taken commands. The scheduler read the SIZE
registers when it issued a command, while the skid buffer could hold two
taken commands until then. Each skid entry now carries its stream's width and
height from the cycle it was taken (a 16-to-1 choice on ``cmd_data``'s stream
field), and stage A uses that copy. The write needs no drain, so it is still
acknowledged while ``pred_ready`` holds commands back.

D4, the reset's asynchronous assertion. The reset synchronizers' output was
cleared asynchronously and was the synchronous reset of every other flop. An
assertion close to a clock edge can reach some registers before the edge and
others after it, or leave one metastable. The register unit waits in DONE
(3'b111) through most of each access, and a capture that resets only bit 0
gives TABLE_UPDATE (3'b110), which writes the base-address SRAM at the next
edge with whatever the access copy holds. Each synchronizer now keeps its
cleared pair only as the gate of the handshake outputs and ``reg_ack``, and
drives the logic's reset through two more flops without a reset. Every other
register then sees its reset asserted and released on clock edges, so one
edge takes it either in all registers or in none, and the BASE SRAM, whose
write enable comes from the register unit's state, is written only by a state
that the logic reached whole. The ports fall as before, at once. The logic's
reset lasts as long as before and comes two edges later, so the minimum reset
lengths stand, and ``cmd_ready`` now rises two cycles later after a core
reset. A two-state simulation cannot show the partial capture, so no bench run
covers it. Sign-off's crossing check of the top passed (9 of 9 items): the raw
resets reach only their synchronizers and the port's flag.

D5, the 1.0 GHz sign-off. The ``[frozen]`` tables of the three ECO
configurations started from ``build/eco/LEVEL/final.def``, the rounds' own
output. They now start from the base revision's routed DEF and keep ports,
logic, placement, clock tree, pins, pin order and outline, and the layers that
no signal uses (V7 to M9 at the top, V6 to M9 at a partition). ``make
check-eco-changes`` also compares the supply nets' wires and vias, the die
area and the rows with the base's, since the grid shares the lower layers with
signals. Pointed at a copy of the cache's database with one clock buffer
moved, the table failed ``placement`` and ``clock_tree``; with one resized,
``clock_tree``; with an XOR made an XNOR, ``logic``. ``make
check-eco-supply-bad`` fails on a faulty pair with a wider die, a missing row
and a moved VDD via, as it must.

Bench
-----

The new checks are in the ``core_reset`` and ``registers`` runs, and a
monitor in every run fails an access that met a core reset and is
acknowledged during the reset or before ``cmd_ready`` rises after it. On the
RTL of release 1.2 they fail:

======================================================== ======================== ==================
Case                                                     Release 1.2              ``70fcdbf``
======================================================== ======================== ==================
SIZE write, core reset 2 to 47 core cycles after         20 of 46 trials read 0   all pass
``reg_req``
SIZE read, the same sweep                                7 of 16 return the old   all pass
                                                         size
Core reset under a held ``reg_ack`` of a BASE write,     7 of 24 trials wrong     all pass
next access raised after ``reg_ack`` is seen low or in
the cycle it falls
70 commands behind a low ``pred_ready``, then a SIZE     last two commands        all pass
write from 64x64 to 32x32                                clamped to 32x32
``reset_min`` run (the monitor)                          one STATUS read          passes
                                                         acknowledged 12.9 cycles
                                                         after the release
======================================================== ======================== ==================

Failing lines at release 1.2, for example: ``SIZE write of stream 6 with a
core reset 14 core cycles after its request: SIZE 6 reads 00000000, expected
002c00e4`` and ``BASE 17 reads 8b8e293a, expected ecfe8834``. All twelve runs
pass on ``70fcdbf`` in sign-off's Verilator build, with 31.1 s of simulation
against the 40 s allowed.

The workload run now sends ten rounds (122,880 samples) and gives 3,328
samples per 1,000 cycles at its default seed. Seeds 1 to 40 gave 3,183 to
3,426, mean 3,321, all over the 3,134 of the specification; the seed sweep was
run by hand from the same build and is not part of the bench.

``cmd_ready`` after a core reset was measured in a scratch testbench that is
not kept: released 0.3 ns or 0.7 ns after a ``core_clk`` edge, it rises just
after the 70th edge after the release, so a decoder first sees it high at the
71st, against the 69th with release 1.2's RTL in the same testbench. Where the
release falls exactly on an edge, that simulation takes it at that edge, one
edge earlier.

Layout
------

The partitions' RTL, constraints and flow are unchanged, and their routed
DEFs and netlists came out byte for byte equal to those of a rebuild of
release 1.2 on the same machine, so their layouts, views and 1.0 GHz rounds
are release 1.2's. The top was laid out once, from synthesis, with the new
RTL.

=============================== ================= =================
Top                             Release 1.2       This layout
=============================== ================= =================
Standard cells, base            20,508            22,315
Cell area with spares (um2)     3,498             3,608
Wire (mm)                       502.3             517.2
Hold buffers                    1,562             2,776
Flops on the scan chains        82 + 5,201        81 + 5,245
Scan hop wire (um)              19,568            19,821
=============================== ================= =================

The block holds 179,960 placed standard cells (178,153 in release 1.2) and
6,498 hold buffers (5,284). The top's new hold buffers are mostly the 1,063 of
the class "register to macro input, through logic", 1,059 of them at the
filter's slice inputs (17 in release 1.2). The crossbar's cells sit about
70 um further east, over the filter (centroid at x = 227 um against 157 um),
so its registers reach the filter's pins with less wire. The global-route
stage's setup repair, which had a path from ``u_cache3/inv_done`` to the
register unit at -132 ps (-30 ps in release 1.2), resized those paths and then
inserted 1,244 hold buffers, with the filter's slice inputs as the worst
endpoints, and the final stage closed
setup with margin. The ``reg_clk`` tree reaches further, to the port's flag,
and its latency rose from 42 to 88 ps to 142 to 261 ps. These causes are read
from the logs and the placement; no layout was tried to undo them, since this
change is one layout run. Release 1.2's aims still hold: scan hops 42 in the
top, the partitions' input classes unchanged, and the block under 8,000.

The scan hop wire is a one-off count by the script of the record *Hold
buffers of release 1.2*, which is not kept: 19,821 um, median 1.78 um, the
longest 271 um, 384 hops over 10 um.

Port registers across levels
----------------------------

``make check-port-skew`` fails at the slow corner for ``u_cache2`` and
``u_cache3``: among the port registers of both levels, ``u_axi_master.
m_axi_rready`` lies 53.8 ps and 55.1 ps before their mean, against the
specification's 50 ps. The other items pass (37 of 39), and the typical and
fast corners pass. The top's tree reaches these two caches' clock pins at
185.7 and 187.2 ps, against 155.3 to 172.2 ps at the others, while the top's
registers at the caches' pins (shared by all four) lie at 342.3 to 368.9 ps.
In release 1.2 the same registers lay at 378.4 to 408.9 ps.

One attempt was made: a clock-tree stage step that gives a top register a
delay buffer of its own where the tree leaves it more than 40 ps (and, in a
second trial, 30 ps) before that mean, with the partitions' port-register
counts and mean insertions from their own port tables. On the clock-tree
stage's estimates every top register at a partition's pin lay within 30 ps of
its mean, so the step added nothing; the 54 ps appears only after repair,
routing and extraction. The step was not kept. The item stays open.

Equivalence
-----------

``make equiv-mcf_top NETLIST=...`` proved the top's routed base netlist and
its spared netlists of both revisions equal to the RTL with ``scan_en`` at 0:
each ended EQUIVALENT with exit 0. The partitions' netlists are those of
release 1.2, proved then. The sign-off runs' own ``equiv`` and ``rtl`` checks
compared every level again.

1.0 GHz revision
----------------

One round at each level changed no cell, and each round's ``final.def`` is
byte for byte the base's, since the base flow already meets 1.0 GHz (the
top's round reports +33.8 ps). ``make check-eco-changes`` counts only the
spares: 220 of 35,333 cells (0.62%) a cache, 77 of 16,313 (0.47%) in the
filter, 154 of 22,315 (0.69%) in the top, each with the supply wiring, die
and rows as the base's. The new ``[frozen]`` tables passed every item against
the base's routed DEF: 14 of 14 in each partition and 12 of 12 in the top,
with 0 cells removed, resized or moved. The top's spares form 14 groups, with
a worst reach of 36.1 um.

First-error change
------------------

On the new top the search of the first-error change failed with "no single
rectification point": synthesis feeds the ``ERROR_INFO`` ID register's load
term (``net5936``) and hold term (``_12043_``) from nets that also feed the
error count. The search now follows a net through shared buffers and, where no
single point serves, tries pairs of points (``9edc5f8``). The patch moves 18
pins to two new signals made of five spare gates (four NOR2, one INV, from
groups 1, 2 and 12), proved against the patched synthesis after two
counterexamples. The routed change is metal only, on M1 to M6 with 14 nets,
and the routed netlists of both revisions match the patched synthesis (``make
check-metal-only``). The ID register's setup slack falls by 201 ps at the slow
corner, to +218.6 ps at 960 MHz and +176.9 ps at 1.0 GHz, and its hold slack
is unchanged (+48.1 ps at the fast corner).

Sign-off
--------

Each configuration had one whole ``signoff run --record`` on these layouts,
one at a time except the partitions of one revision side by side, which
rewrote their rows of ``runs/signoff.csv``. Setup is at the slow corner in
``func``, hold the worst of both modes and corners, and release 1.2's figures
are in brackets. Power rises a little at the partitions, whose runs now take
the activity of the ten-round workload.

============================== ============ ================ ============== ================ =================
Configuration                  Verdict      Setup (ps)       Hold (ps)      Drop             Power (mW)
============================== ============ ================ ============== ================ =================
``mcf_cache``                  SIGNOFF PASS +87.3 (+87.3)    +9.2 (+9.2)    0.480% (0.480%)  66.4 (66.3)
``mcf_filter``                 SIGNOFF PASS +61.8 (+61.8)    +10.4 (+10.4)  0.353% (0.336%)  5.6 (5.1)
``mcf_top``                    SIGNOFF PASS +69.2 (+48.7)    +12.3 (+7.8)   2.302% (2.298%)  282.8 (281.1)
``mcf_top_first_error``        SIGNOFF PASS +67.8 (+49.8)    +12.3 (+7.8)   2.302% (2.298%)  282.8 (281.1)
``mcf_cache_eco``              SIGNOFF PASS +74.8 (+74.8)    +9.2 (+9.2)    0.495% (0.495%)  68.3 (68.2)
``mcf_filter_eco``             SIGNOFF PASS +39.1 (+39.1)    +10.4 (+10.4)  0.368% (0.352%)  5.8 (5.3)
``mcf_top_eco``                SIGNOFF PASS +27.5 (+23.7)    +12.3 (+7.8)   2.368% (2.364%)  291.1 (289.4)
``mcf_top_eco_first_error``    SIGNOFF PASS +26.1 (+24.8)    +12.3 (+7.8)   2.368% (2.364%)  291.1 (289.4)
============================== ============ ================ ============== ================ =================

The top's coverage is 99.6% of lines and 99.2% of branches, and its mutants
96.7% of all (29 of 30) and 90% in control logic (18 of 20). One survivor is
new code: ``u_ingress.head_width[0]`` stuck at 0. Picture widths must be even,
so bit 0 of every legal width is 0 and no legal input shows this mutant; the
bench writes only legal sizes. The two control survivors are in the cache, the
same mutants as survivors 97 and 106 of the run record *Mutants of the stream cache and the top after new bench cases*. Two runs, of the top and of the 1.0
GHz cache, were ended by the machine running out of memory when the 1.0 GHz
partitions were started beside the top's run, and were run again alone.

Other checks
------------

The steps of ``make signoff`` other than the sign-off runs, in this build:

======================================== ======= =============================================
Step                                     Result  Note
======================================== ======= =============================================
``views-LEVEL``, ``views-eco-LEVEL``     pass
``check-spares``                         pass    every net of the start keeps its wiring
``checks-release``                       fail    ``check-port-skew``: 37 passed, 2 failed;
                                                 ``check-slvt`` 0% SLVT; ``check-ir-split``,
                                                 run alone, 2.78% and 2.66%
``check-floorplan``                      pass    chains traced, 81 and 5,245 flops in the top
``flat-timing``, ``flat-timing-eco``     pass    setup +51.1 and +30.2 ps, hold +9.8 ps
``gatelevel-release``                    pass    scan shift and reset runs on the routed
                                                 netlists of 960 MHz
``input-budgets-check``                  pass    smallest flat hold at a budgeted pin 25.7 ps
                                                 (``u_cache0/scan_in[0]``); four groups arrive
                                                 before their budgets
``hold-buffers``                         pass    874, 226 and 2,776
``check-eco-changes``                    pass    spares only, supply wiring as the base's
``check-eco-slvt``                       pass    0% SLVT
``check-metal-only``                     pass    both first-error tops
faulty cases (``checks-bad`` and the     pass    each fails as it must, ``check-eco-supply-bad``
other ``*-bad`` steps)                           among them
``handoff``                              fail,   the scan trace stopped at a hop of eleven hold
                                         then    buffers; after ``6b2dddc`` it writes all four
                                         pass    designs
``check-handoff-timing``                 pass    228, 228, 84 and 84 comparisons
======================================== ======= =============================================

``make ci`` in a fresh clone of ``31d7d8b`` passed 20 of 20 steps in 14 min
42 s, the new faulty case of the supply check among them. ``make gatelevel``
with the 1.0 GHz netlists was not run.

Not checked
-----------

- No release run: the configurations were signed off one by one in this
  build with ``--record``, not from a clean checkout under ``--release``.
- The port-register skew at the slow corner, above, is a miss.
- The workload seed sweep and the ``cmd_ready`` count come from runs outside
  the bench.
- D4 has no simulation, only the reasoning above and the crossing check.
