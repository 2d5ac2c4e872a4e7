Integration notes
=================

The reference fetcher is delivered as one hard block, ``mcf_top``, with its
four stream caches and its filter already placed inside. It connects to the
decoder front end (commands), the reconstruction pipeline (predictions), an
adjacent interconnect stop (AXI4 reads) and the register bus (a 100 MHz
request/acknowledge port). The routed block is 589.500 x 234.630 um. All
functional pins except the register port are on the north edge, in the order
of the neighbouring blocks. The register port, ``reg_clk``, ``reg_rst_n`` and
the scan ports are on the west edge. The block routes signals up to M7, and M8
and M9 carry its power grid, which is fed from supply bumps.

Two revisions are delivered from one floorplan. The base revision closes at
960 MHz, and the 1.0 GHz revision is the base's routed database after timing
ECO rounds. Port behaviour, formats and registers are specified in *Interface
of the reference fetcher*. This document covers what chip integration gets and
what it has to provide.


Hand-off views
--------------

``make handoff`` writes the views of both revisions, ``build/handoff/960mhz/``
and ``build/handoff/1ghz/``, with one folder for each level, and the top of
each with the first-error change (see Spare cells and metal-only changes) in
``build/handoff/960mhz_first_error/`` and ``build/handoff/1ghz_first_error/``.
Every level is handed with its spare cells. The partitions'
views are there so that each can be checked on its own, while the SoC places
only ``mcf_top``. Nothing under ``build`` is committed. The target reads the
routed layouts and the sign-off runs that judged them, and starts neither a
layout stage nor a sign-off run, so both must exist first.

=============================== ====================================================
File (in ``LEVEL/``)            Contents
=============================== ====================================================
``LEVEL.gds``                   layout, with the partitions merged into the top's.
                                The SRAMs are empty cells, since the kit has no
                                layout for them
``LEVEL.lef``                   abstract, with the routing layers of the level
                                blocked over its whole area
``LEVEL_slow.lib``,             timing model at the SS, TT and FF corners, each
``_typical.lib``, ``_fast.lib`` written in a session of its own on extracted wires
``LEVEL.v``                     routed netlist with scan, taps, fill and decap
``LEVEL_sim.v``                 the same without taps, fill and decap, for simulation
``LEVEL_slow.spef`` and so on   the parasitics that sign-off extracted and timed for
                                each corner
``LEVEL_MODE_CORNER.sdc``       constraints of ``func`` and ``shift`` at each corner,
                                with every value resolved
``LEVEL_scan.txt``              scan chains, traced through the routed netlist
``LEVEL_pins.txt``              every pin shape with its edge, layer and centre
=============================== ====================================================

Each revision's ``manifest.txt`` lists every file with its size and sha256,
the commit that it was built from (and any file changed in the tree), and for
each level the sign-off run that judged it, with that run's verdict. It fails
unless the run's recorded hashes of the DEF and GDS equal those of the handed
layout. The 1.0 GHz folder also holds the ECO scripts (``eco/``), which the
manifest lists. ``make check-handoff-timing`` adds ``timing.txt`` beside it.

The SPEF files are sign-off's own, copied from its run. ASAP7 has one set of
extraction rules, so the three corners' files are the same, and each is handed
under its corner's name.

The SDC files are written by the router from ``constraints/LEVEL.sdc``, read as
sign-off reads it, with the mode, the corner and the revision's period set.
They read no variable and no other file, and they hold the port budgets,
uncertainty, derates, drivers, loads, case analysis and exceptions as numbers,
in ps and fF. Every port budget counts from the clock arrival at one register
near the mean of the tree (``-reference_pin``), so the files expect propagated
clocks, the parasitics read after the constraints, and on-chip variation
analysis. That register is chosen at each corner, which is why each corner has
a file, and the three files of a mode differ in that name alone. The router
and sign-off's timer choose different registers, whose arrivals lie within a
fraction of a picosecond of each other, so each handed file names the
register that the sign-off run chose (``scripts/handoff_sdc.py``) and lists
both choices in its header. In OpenSTA, the timer of sign-off's timing check,
the handed netlist, SDC and SPEF give every slack that sign-off reported
within 0.1 ps. The router's own timer reads register paths up to 1.6 ps
apart from sign-off's, from its delay calculation. The check behind these
files is in *Checks of the layout targets*, under Hand-off timing, and in the
run records *First hand-off of both revisions* and *Hand-off timing: the gap
on the cache's register path, and the handed SDC*.


Sign-off status
---------------

Release 1.2's layouts of every level of each revision, with their spare
cells, and its first-error top of each revision passed whole sign-off runs
(run record *Hold buffers of release 1.2*), and its release run signed them
off under the release bars (run record *Release 1.2*). Release 1.1's were signed off under the release bars
in one ``make signoff`` from a clean checkout (run record *Release 1.1*), and
release 1.0's layouts, without spares, the same way (run record *Release
1.0*). The manifest names
each run and holds it to the DEF and GDS that it read. Setup and hold figures
are in the specification, under Measured figures, and in the run records.

=============================== =================== ===================
Design                          960 MHz             1.0 GHz
=============================== =================== ===================
``mcf_cache``                   SIGNOFF PASS        SIGNOFF PASS
``mcf_filter``                  SIGNOFF PASS        SIGNOFF PASS
``mcf_top``                     SIGNOFF PASS        SIGNOFF PASS
``mcf_top``, first-error change SIGNOFF PASS        SIGNOFF PASS
=============================== =================== ===================


Pins
----

The pins and their order are the same in both revisions, shape for shape
(``make check-handoff-pins`` compares the two revisions' pin files). The
centres of the north pins are on M5 at y = 234.588 um and those of the west
pins on M4 at x = 0.042 um, as the run of *First hand-off of both revisions*
read them. Each bus runs least significant bit first, west to east on the north edge and
south to north on the west edge. ``LEVEL_pins.txt`` gives every shape.

=================== ======= ====== =========================
Group               Edge    Pins   Span (um)
=================== ======= ====== =========================
``cmd_*``           north   66     x 60.49 to 124.86
``m_axi_ar*``       north   61     x 143.05 to 175.16
``m_axi_r*``        north   267    x 178.24 to 260.27
``core_clk``        north   1      x 274.33
``core_rst_n``      north   1      x 276.64
``pred_*``          north   69     x 280.86 to 315.71
``reg_*``           west    79     y 184.04 to 217.93
``scan_*``          west    25     y 218.36 to 228.78
=================== ======= ====== =========================


Clocks
------

=============== ============ ============== ==============================================
Clock           ``func``     ``shift``      Notes
=============== ============ ============== ==============================================
``core_clk``    960 MHz      100 MHz        1.0 GHz in the second revision. Enters the
                                            north edge between the AXI and prediction pins.
``reg_clk``     100 MHz      100 MHz        Asynchronous to ``core_clk``, any phase.
=============== ============ ============== ==============================================

Both revisions were timed with 31.25 ps of setup uncertainty and 8 ps of hold
uncertainty on ``core_clk``, which must cover the jitter of the SoC's clock.
31.25 ps is 3% of the base period and is kept at 1.0 GHz, where 3% would be
30 ps, so the faster revision is timed with the stricter margin. ``reg_clk``
has 300 ps of setup uncertainty. The crossing between the two clocks is
handled inside, so the SoC need not relate them. Both clocks must run while
either reset is asserted, because the logic resets synchronously.

The insertion delays below are for the SoC's clock balancing. Each figure is
the clock arrival from the port, midway between early and late, with the
handed parasitics and the 5% derates. The caches' and the filter's registers
are reached through the top's trunk to each partition's clock pin and then the
partition's own tree, so the table gives the arrival at those pins, and each
partition's own tree adds its latency from its Liberty view. The SRAMs' clock
pins hang on the register trees. Both revisions measure alike, since the ECO
round left the clock tree as it was. The figures come from ``make
check-handoff-timing`` in the run of the run record *Port-register clocks of
the top after the register-port layout*, on the top laid out at ``3c73339``.

======== ============================== ============================== ==================
Corner   ``core_clk``, top's registers  ``core_clk``, partitions'      ``reg_clk``
         (ps, mean and range)           clock pins (ps, range)         (ps, mean)
======== ============================== ============================== ==================
slow     372.5 (360.9 to 383.0)         173.1 to 217.9                 181.9
typical  278.4 (268.4 to 288.5)         131.4 to 169.6                 140.7
fast     225.8 (216.9 to 236.8)         108.4 to 142.8                 117.6
======== ============================== ============================== ==================


Resets
------

Both resets are active low. They may be asserted at any time, asynchronously,
and released in any order. Inside, each passes through a synchronizer of its
own clock, which lowers the handshake outputs at once and asserts and releases
the logic's synchronous reset on clock edges only.

=============== ================================== ==============================================
Reset           Minimum length                     What it must clear
=============== ================================== ==============================================
``core_rst_n``  4 ``core_clk`` cycles              the synchronous resets of the core logic
``reg_rst_n``   2 ``reg_clk`` cycles plus 3        the port's own registers, and the core's view
                ``core_clk`` cycles (23.1 ns at    of the request level through its two-flop
                960 MHz, 23.0 ns at 1.0 GHz)       synchronizer
=============== ================================== ==============================================

After ``core_rst_n`` is released the caches clear their tags for 64 cycles,
and ``cmd_ready`` stays low until they are done. ``core_rst_n`` is also the
AXI reset of this master. The interconnect port that it connects to must be
reset whenever ``core_rst_n`` is asserted, so that no read data arrives for a
request issued before the reset. Resetting that port alone, while the fetcher
has reads outstanding, leaves the fetcher waiting for them.

The base-address table is an SRAM that no reset clears. After power-up it holds
unknown values until software writes it.


Register port across the clocks
-------------------------------

The register port is a four-phase handshake on ``reg_clk``, as the interface
specification gives it. Inside, the port samples the request once into
``reg_clk`` registers that no reset clears, and passes it to ``core_clk`` as a
level through a two-flop synchronizer. The core answers with its busy and done
levels, which return through synchronizers of their own, and ``reg_ack`` rises
once done is seen. The request level falls in the ``reg_clk`` cycle after
``reg_ack`` rises, so the core never takes up an answered access again. A
core reset clears the core's levels at once, so a flag of that reset in the
``reg_clk`` domain holds the acknowledge back until the core has performed the
pending access again. The sampled access and the read data stay still while
the other clock reads them.

``reg_ack`` rises within five ``reg_clk`` cycles of ``reg_req``, or of the
fourth ``reg_clk`` edge after a ``reg_rst_n`` release if that is later, for
every access but a ``BASE`` write and unless the core is still finishing an
access that it had started before that reset. After a core reset it rises not
before the tag clear ends. The requester only has to hold ``reg_req`` and the request fields until
``reg_ack`` rises, and start no new request before ``reg_ack`` falls. The SoC
needs no timing relation between ``reg_clk`` and ``core_clk``. Each direction
of the crossing is bounded in the SDC by one period of the receiving clock
(``set_max_delay -ignore_clock_latency``) with no hold check.


AXI4 read port
--------------

The fetcher reads 64-byte lines as bursts of two 32-byte beats (``arlen`` 1,
``arsize`` 5, INCR), at addresses aligned to 64 bytes. The ID is
``{cache, miss entry}``, six bits. An ID is not reused while a read with it is
outstanding, so up to 64 reads can be outstanding, and the interconnect may
return them in any order and interleave beats of different IDs.
``m_axi_rready`` is low while any cache's fill buffer is nearly full, which
lasts as long as that cache reads its blocks back to back, up to hundreds of
cycles. A SLVERR or DECERR response is used like OKAY and recorded in
``STATUS`` and ``ERROR_INFO``.

AXI4 signals that are not listed in the interface specification have no pins.
The interconnect port ties them as below.

=============== ============================================================
Signal          Tie-off at the interconnect port
=============== ============================================================
``arlock``      0 (normal access)
``arcache``     0000
``arqos``       0000
``arregion``    0000
``arprot``      chosen by the SoC for the picture buffers, for example 010
                for unprivileged, non-secure data reads
``aruser``      not used
``ruser``       not used, left unconnected
=============== ============================================================

From cold caches a bi-predicted macroblock of the workload reads about 62
lines. At the throughput target that is about half of the R channel's beats,
up to 15.5 GB/s at 960 MHz. This is an estimate, and the workload run's read
count will replace it.


Command and prediction links
----------------------------

Both links are valid/ready. ``cmd_ready`` is low during a core reset, during
the tag clear after it, and from the acceptance of a ``BASE`` write until its
acknowledge. Predictions leave in command order, and ``pred_ready`` may be held
low for any time without loss. The latency bound of 13 cycles holds only while
``pred_ready`` is high. The share of each cycle that the SoC side of a port may
use is given in the specification, under Port budgets.


Software rules
--------------

- A picture buffer is aligned to 32 MB, and ``BASE`` holds bits 39 to 25 of
  its address. Its three planes start 8 MB apart, each stored in 12x4-sample
  tiles as the interface specification shows. The fourth 8 MB of a buffer is
  not read.
- Write a stream's ``SIZE`` (even width and height, at least 16) and the
  ``BASE`` entries it uses before its first command.
- Write a picture's ``BASE`` entry after the picture is complete in memory and
  before its first fetch, also when a buffer is reused at the same address.
  The write invalidates the picture's cached lines, and without it the cache
  can return the old picture's samples.
- A ``BASE`` write stops commands until the stream's cache has finished its
  queued blocks and pending reads, which can take several hundred cycles.
  Write these entries between pictures, not between blocks.
- A ``SIZE`` write applies to commands taken after its acknowledge. Wait for
  the acknowledge before sending commands that depend on the new size.
- There is no interrupt. Software reads ``STATUS`` to learn of error
  responses and clears it by writing 1 to ``axi_error``.


Scan
----

The block has full scan in ``shift`` mode, with ``scan_en`` high and both
clocks at 100 MHz from their own pins. ``scan_en`` is 0 in ``func``. There are
twelve chains, two in each partition and two in the top, each clocked by one
clock. The lengths below are those that the floorplan check traces through
the routed layouts of the current top and of release 1.2's partitions, and they
match each level's ``scan_chains.txt``.
The partitions' chains are those of release 1.1.

============================ ================== ============ ======= ==========
``scan_in`` / ``scan_out``   Chain              Clock        Flops   Inverting
============================ ================== ============ ======= ==========
0                            top                ``reg_clk``  81      yes
1                            top                ``core_clk`` 5,245   yes
2, 3                         ``u_cache0``       ``core_clk`` 4,150   no
4, 5                         ``u_cache1``       ``core_clk`` 4,150   no
6, 7                         ``u_cache2``       ``core_clk`` 4,150   no
8, 9                         ``u_cache3``       ``core_clk`` 4,150   no
10                           ``u_filter``       ``core_clk`` 941     yes
11                           ``u_filter``       ``core_clk`` 940     no
============================ ================== ============ ======= ==========

Since release 1.2 the order within each chain follows the clock tree: the
chain runs through the flops of one clock gate and, within them, of one leaf
buffer before the next, from the latest clock arrival to earlier ones, so
that almost no scan hop needs a hold buffer. Read each chain's order from
``LEVEL_scan.txt`` of the release in hand.

The kit's scan flops have only an inverted output, so the data inverts from
flop to flop, and a chain of an odd number of flops returns the complement of
what was shifted in. ``LEVEL_scan.txt`` gives each chain's order from
``scan_in`` on. In the RTL the scan outputs are tied low, and only the
netlists carry the chains.

Hold both resets high while shifting. The reset synchronizers are not on the
chains and their outputs are held inactive while ``scan_en`` is high, so
shifting does not reset the logic. Apply both resets before returning to
functional use.


Minimum input budgets of the partitions
---------------------------------------

Since release 1.2 each partition is timed for hold with a minimum input delay
on every input group, taken from what the top gives at those pins (the
specification's section *Minimum input budgets of the partitions*). A top
that instantiates ``mcf_cache`` or ``mcf_filter`` must bring each group's
data no earlier than this after the partition's mean clock arrival, at the
fast corner and in both modes. The partitions' own hold repair has left no
room for less.

=============== ============================================= ==========
Level           Group                                         Budget (ps)
=============== ============================================= ==========
``mcf_cache``   ``fill_last``                                 124.1
``mcf_cache``   ``core_rst_n``                                89.0
``mcf_cache``   ``fill_entry``                                82.9
``mcf_cache``   ``inv_valid``                                 63.1
``mcf_cache``   ``inv_picture``                               59.1
``mcf_cache``   ``desc_valid``                                49.0
``mcf_cache``   ``inv_stream``                                45.8
``mcf_cache``   ``fill_data``                                 41.6
``mcf_cache``   ``desc_data``                                 39.9
``mcf_cache``   ``miss_ready``                                33.6
``mcf_cache``   ``fill_valid``                                30.2
``mcf_cache``   ``slice_grant``                               23.6
``mcf_cache``   ``scan_in``                                   7.3
``mcf_filter``  ``scan_in``                                   100.4
``mcf_filter``  ``core_rst_n``                                90.2
``mcf_filter``  ``slice_valid``                               36.4
``mcf_filter``  ``slice_info``                                31.1
``mcf_filter``  ``slice_data``                                27.5
``mcf_filter``  ``slice_first``                               26.6
=============== ============================================= ==========

``scan_en`` and every output keep 0. The handed constraints (``LEVEL_MODE_CORNER.sdc``)
carry these lines. In the
block as handed, ``make input-budgets-check`` times the top flat with its
partitions and reads the hold slack at every budgeted pin; its results are in
the run record *Hold buffers of release 1.2*.

SRAMs
-----

The block holds 53 SRAM macros: the base-address table (256x32) in the top,
and in each cache four tag SRAMs (64x28), a prefetch queue (32x46) and eight
line-memory macros (256x64). The kit gives them typical-corner Liberty only,
so every corner times them with the typical tables, with a cell derate of
0.90 early and 1.10 late, twice the 5% of the other cells. Paths through them
are therefore estimates. The kit has no layout for them, so they stay empty
cells in the GDS and must be filled with the memory compiler's layout at the
SoC. They are not reached by scan and have no built-in self-test.


Supply
------

The block has one supply, VDD and VSS, on its M8 and M9 grid. It is fed from
16 um bumps on a 50 um pitch for each rail. The grid's M8 and M9 straps of
each rail lie 10.8 um apart, so a crossing of each rail lies under every pad
wherever the package puts the bump grid. The static drop may be 3% of the
supply, and since the drops of the levels add it is split as 0.5% for each
partition and 2.5% for the top. ``make check-ir-split`` requires the worst
partition and the top together to stay within 3%. The figures below are
sign-off's, at the typical corner with the workload's power.

=================== ================================ ================================
Level               960 MHz                          1.0 GHz
=================== ================================ ================================
``mcf_cache``       0.480% (0.5% allowed)            0.495%
``mcf_filter``      0.353% (0.5% allowed)            0.368%
``mcf_top``         2.302% (2.5% allowed)            2.368%
cache and top       2.78% (3% allowed)               2.86%
=================== ================================ ================================

The figures are those of the run record *Port-register clocks of the top
after the register-port layout*, with the ten-round workload. The cache's drop
at 1.0 GHz lies 0.005 points under its share. Its worst point is at a tag
SRAM, where several straps end on a pin and keep one row of cuts (run record
*Third sign-off pass: the SRAMs' supply vias*).


The 1.0 GHz revision
--------------------

The 1.0 GHz revision, for the faster speed grade, waits for the customer's
approval, so both are delivered. It is reached by timing ECO rounds on the
routed databases after netlist freeze, with no logic change. Floorplan, pins,
macros, power grid and clock tree stay frozen, so the LEF, the pins and the
clock insertion delays are those of the base revision and the SoC floorplan
does not depend on the choice. The netlist, GDS, SPEF, SDC and Liberty differ.
Across all rounds at most 4% of each level's standard cells may be added,
resized, swapped to another Vt or moved, and the ECO netlists must be
equivalent to the frozen one.

ECO scripts
~~~~~~~~~~~

The rounds are a deliverable of their own, handed in ``eco/`` of the 1.0 GHz
folder and run from the repository at the manifest's commit. ``eco/round.tcl``
is one round in the router on a routed database. It takes the fillers out,
repairs setup at 1.0 GHz in ``func`` and then hold in ``shift`` on extracted
wires, with the router's timing set to its plain tables and a setup margin of
10 ps, with SLVT allowed, and then fills, routes and extracts again. ``make
eco-LEVEL`` runs the rounds of a level on ``build/LEVEL/10_final.odb``, the
partitions before the top, whose rounds read the views of the partitions' ECO
databases. ``ECO_ROUNDS_LEVEL`` sets the number of rounds, each starting from
the one before, and the last becomes the ECO's ``final.def`` and
``final.gds``. The base database itself is never changed, so ``make`` can
always rebuild it.

Two checks hold every ECO database to the frozen design. Both compare the
released 1.0 GHz database, the last round's with its spares, with the base
revision's routed DEF, from which the first round starts. The sign-off
configuration of each level (``signoff/LEVEL_eco.toml``) has the base's
limits, the 1.0 ns period and a ``[frozen]`` table, in which sign-off fails on
any change of the ports, the logic (cells may be resized or buffered, but keep
their function), the place of a base cell, the clock tree, the pins and their
order, the outline, and the wires and vias on the layers that no signal uses.
These are V7, M8, V8 and M9 at the top, and V6 to M9 at a partition, which must
stay empty there. Only the spare flops are excepted, because sign-off takes
them for new registers and clock sinks. ``make signoff-eco-LEVEL`` runs that
check. ``make check-eco-changes`` counts every standard cell added, removed,
resized, swapped or moved by instance name and fails above 4% of the base's.
It also fails when the supply nets' wires and vias, the die area or the rows
differ from the base's, which covers the grid on the layers that signals share
with it.

Each round leaves ``round_N.odb``, ``.def``, ``.v`` and ``.spef`` and its log
in ``build/eco/LEVEL/``. Its WNS, TNS, hold and count of changed cells go into
a run record in ``runs/`` and into the table of runs. On the handed base
databases one round changed no cell at any level (run record *Second ECO
round of the 1.0 GHz revision*), because the base flow already repairs setup
at 1.0 GHz and the round found no path under its margin.

======================== ======================== ======================== ===================
Level                    Changed cells, round 1   Share of the base (4%    SLVT share
                                                  at most)
======================== ======================== ======================== ===================
``mcf_cache``            0                        0.00%                    0%
``mcf_filter``           0                        0.00%                    0%
``mcf_top``              0                        0.00%                    0%
======================== ======================== ======================== ===================


Spare cells and metal-only changes
----------------------------------

Every level carries spare cells from release 1.1 on, so that a late logic fix
can be made in the metal layers alone. A group holds two NAND2, two NOR2, two
inverters, an AOI22, an OAI22, a buffer and a flop (``DFFHQNx1``), all RVT at
the smallest size the flow allows, and one tie-low cell. Every input of the
group, the flop's data and clock pins included, is tied to that cell's net
``spare_NNN_tie``, and the outputs are open. The cells are named
``spare_NNN_ROLE`` (``nand2_0``, ``nor2_1``, ``inv_0``, ``aoi22``, ``oai22``,
``buf``, ``dff`` and so on) and the tie cell ``spare_NNN_tie_cell``. All are
dont_touch, and none is on a scan chain.

The groups are added by a stage of their own on each routed database
(``flow/spares.tcl``, ``make spares``), in both revisions, so that the base
flow and the 1.0 GHz rounds stay as they were and ``make`` still rebuilds
release 1.0's databases. The stage places each group in fill near a point of a
grid found from the rows and macros, takes out only the fill where the group
goes and fills the gaps again, and routes only the tie nets while every other
net is held. No logic cell moves, and the clock tree, grid, pins and outline
are unchanged. In the 1.0 GHz revision the spares are added after the ECO
rounds, which therefore ran on the base databases as before.

================ ======= ====== =========== =========== ========== ===================
Level            Groups  Cells  Area (um2)  Share of    Reach (um) Utilization, without
                                            logic cells            and with spares
================ ======= ====== =========== =========== ========== ===================
``mcf_cache``    20      220    22.7        0.62%       24.4       38.41%, 38.56%
``mcf_filter``   7       77     8.0         0.47%       24.0       60.10%, 60.30%
``mcf_top``      14      154    15.9        0.74%       37.0       11.53%, 11.58%
================ ======= ====== =========== =========== ========== ===================

The share is taken of the level's placed logic cells, without fill, taps and
macros, and the stage fails at 1%. Reach is the largest distance from a row
site outside the macros to the nearest group. Utilization here is the cells
other than fill over the area of the rows, which serves every level alike (the
flow's own figure, 54% for the cache and 62% for the filter, does not change in
its first two digits). In the partitions the grid's tiles are 35 um wide, so
that every site lies within about 25 um of a group. The top's logic lies in
the thin band, so one row of 12 groups runs along the middle of the band about
49 um apart, with one more group at the centre of ``u_registers`` and one at
the centre of ``u_axi_master``. Its worst reach, 37.0 um, is at the band's
west end.

The maps below show the spare groups (green) of the 960 MHz revision over the
macros' and partitions' outlines; the 1.0 GHz revision places them at the same
points. ``make pictures-spares`` draws them from the spared DEFs, here those
of the run record *Port-register clocks of the top after the register-port
layout*.

.. image:: images/spares_mcf_top.png
   :width: 600
   :alt: Spare groups of the top: a row of 12 along the band, one in
         u_registers and one in u_axi_master, above the four caches and the filter

.. image:: images/spares_mcf_cache.png
   :width: 300
   :alt: Spare groups of the cache, on a 35 um grid between its SRAMs

.. image:: images/spares_mcf_filter.png
   :width: 120
   :alt: Spare groups of the filter, on a 35 um grid

A metal-only fix
~~~~~~~~~~~~~~~~

A fix on a spared database goes this way, as ``eco/first_error/`` does it:

#. Patch a copy of the frozen RTL and synthesize it with the frozen script.
   Compare the next-state function of every register with the routed netlist
   to find the changed registers, and build the new logic of their inputs
   from the spare functions, with inputs on nets that the routed netlist
   already has. Prove each reused net and the patched registers against the
   new synthesis.
#. Take the nearest free spares, lift each used input pin off its tie net,
   connect the spares' outputs and move the changed pins to the new nets.
   Unused inputs of a used cell stay tied.
#. Route only the changed nets, in a session where every other net is held,
   and splice their wires into the DEF. Every cell, filler and tap stays in
   place.
#. Extract, and sign off with a ``[frozen]`` table on the spared database that
   keeps ports, pins, pin order, outline, base layers and clock tree, and that
   names under ``layers`` the metal and via layers above those the fix
   changed, which sign-off then holds unchanged too.

A fix that needs a spare flop must join its clock pin to the nearest leaf net
of the clock tree, after lifting it off the tie net, and connect its data pin to
the new logic. The flop then is a new sink of that leaf, which skews the
leaf's other sinks a little, so the fix's ``[frozen]`` table must list the
flop under ``except`` for ``clock_tree`` with its reason, and sign-off must
time the flop's paths, hold included, on the extracted layout. The spare flop
has no scan multiplexer and no reset, so a register that needs a reset value
needs logic from the spare gates in front of it, and it stays off the scan
chains.

The first metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first-error change (``ERROR_INFO[21:16]`` keeps the first error's ID, see
the interface document) is made this way on the top of both revisions.
``make first-error`` applies ``eco/first_error/rtl.patch`` to a copy of the
RTL, synthesizes it, and finds exactly the six ID registers
(``u_registers.error_latest``) changed. In the routed top each of them takes
a load term and a hold term from nets that also feed the error count, so the
change needs two new signals: a hold term that also holds while ``axi_error``
is set and no clear comes, and a load term that also needs ``!axi_error`` or
the clear. They take five spare cells on nets that already carry
``axi_error``, its inverse, the old load and hold terms, and the decode of a
clear or reset:

============== ===================== ========================================
Gate           Spare                 Place (um), distance from its cells (um)
============== ===================== ========================================
NOR2 (hold)    ``spare_012_nor2_1``  (82.458, 202.095), 24.5
NOR2 (hold)    ``spare_012_nor2_0``  (82.134, 202.095), 18.9
INV (load)     ``spare_002_inv_0``   (123.687, 206.955), 11.6
NOR2 (load)    ``spare_001_nor2_1``  (75.654, 208.035), 26.9
NOR2 (load)    ``spare_001_nor2_0``  (75.330, 208.035), 13.8
============== ===================== ========================================

Eighteen pins move to the two new signals, and 14 nets are routed again, on
M1 to M6 and V1 to V5. No cell is added, removed or moved.
``make check-metal-only`` compares the DEF with the spared start, and the
sign-off configurations ``signoff/mcf_top_first_error.toml`` (960 MHz) and
``signoff/mcf_top_eco_first_error.toml`` (1.0 GHz) judge the result. The
changed paths end at the six registers, with these worst slacks (ps) before
and after the change, alike in both revisions:

========= ====== ====== ========= ========
Period    Check  Corner Before    After
========= ====== ====== ========= ========
1041.7 ps setup  slow   308.3     109.4
1000 ps   setup  slow   266.6     67.7
1000 ps   setup  fast   626.4     535.5
both      hold   slow   119.9     119.4
both      hold   fast   48.7      48.2
========= ====== ====== ========= ========


Open items
----------

- The routed levels hold 874 (cache), 226 (filter) and 1,970 (top) hold
  buffers, 5,692 in the block against 15,243 in release 1.1 (run records
  *Hold buffers of release 1.2* and *Port-register clocks of the top after
  the register-port layout*). The top's are 408 more than in release 1.2,
  1,348 of them behind the input port buffers of ``u_axi_master``. The top's
  buffers behind ``m_axi_rdata`` and ``cmd_data`` stay, since its own ports keep a minimum
  input delay of 0 and ``u_axi_master.beat_data`` is clocked late.
- The top brings the filter's ``core_rst_n`` 3.1 ps earlier than its
  budget, which was measured on release 1.1's top; every other group arrives
  after its budget. Flat hold at every budgeted pin keeps 25.2 ps or more, but a top that
  instantiates the cache must be checked flat, as ``make
  input-budgets-check`` does; the top's own flow does not hold the budgets.
- The chains ordered by clock run longer: the top's hops add up to 20.4 mm
  against 8.2 mm in release 1.1, the longest 313 um (``make scan-hops``).
- The design is 178,375 placed cells against the first estimate of 108,000.
  The corrected plan and its cause are in the specification, under Measured
  figures.
- The cache's static drop at 1.0 GHz, 0.495%, leaves almost nothing of its
  0.5% share.
- The SRAMs are timed by typical views with a derate, and have no layout in
  the GDS.
- Three mutants of the cache, three of the top and four of the filter
  survive. They are described in the run records *Mutants of the stream cache
  and the top after new bench cases*, *Stream-cache mutant 3 and a case for
  the queue search* and *Mutants of the filter array*, with the reason that no
  port-level test shows them.
- In releases 1.0 and 1.1 the timing check of the hand-off failed one of the
  router's 114 comparisons at 1.0 GHz, 1.6 ps apart in the two timers where
  1 ps is allowed, from the router's delay calculation. On the layouts of
  release 1.2 and of the register-port corrections every comparison passes;
  the router's calculation is unchanged.
