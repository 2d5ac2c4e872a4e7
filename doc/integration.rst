Integration notes
=================

The reference fetcher is delivered as one hard block, ``mcf_top``, with its
four stream caches and its filter already placed inside. It connects to the
decoder front end (commands), the reconstruction pipeline (predictions), an
adjacent interconnect stop (AXI4 reads) and the register bus (a 100 MHz
request/acknowledge port). The first estimate of its outline is 555 x 216 um.
All functional pins except the register port are on the north edge, in the
order of the neighbouring blocks. The register port, ``reg_clk``,
``reg_rst_n`` and the scan ports are on the west edge. The block routes
signals up to M7, and M8 and M9 carry its power grid, which is fed from
supply bumps of 16 um on a 50 um pitch for each rail.

Port behaviour, formats and registers are specified in *Interface of the
reference fetcher*. This document covers what chip integration has to provide
and what it gets.


Clocks
------

=============== ============ ============== ==============================================
Clock           ``func``     ``shift``      Notes
=============== ============ ============== ==============================================
``core_clk``    960 MHz      100 MHz        1.0 GHz in the second revision. Enters the
                                            north edge between the AXI and prediction pins.
``reg_clk``     100 MHz      100 MHz        Asynchronous to ``core_clk``, any phase.
=============== ============ ============== ==============================================

The block was timed with 31.25 ps of setup uncertainty and 8 ps of hold
uncertainty on ``core_clk``, which must cover the jitter of the SoC's clock.
The crossing between the two clocks is handled inside, so the SoC need not
relate them. Both clocks must run while either reset is asserted, because the
logic resets synchronously. The insertion delay of ``core_clk`` from the pin
to the registers will be given here from the routed top.


Resets
------

Both resets are active low. They may be asserted at any time, asynchronously,
and released in any order, since each is released inside through a
synchronizer of its own clock.

=============== ================================== ==============================================
Reset           Minimum length                     What it must clear
=============== ================================== ==============================================
``core_rst_n``  4 ``core_clk`` cycles              the synchronous resets of the core logic
``reg_rst_n``   2 ``reg_clk`` cycles plus 3        the port's own registers, and the core's view
                ``core_clk`` cycles (23.1 ns at    of the request level through its two-flop
                960 MHz)                           synchronizer
=============== ================================== ==============================================

After ``core_rst_n`` is released the caches clear their tags for 64 cycles,
and ``cmd_ready`` stays low until they are done. ``core_rst_n`` is also the
AXI reset of this master. The interconnect port that it connects to must be
reset whenever ``core_rst_n`` is asserted, so that no read data arrives for a
request issued before the reset. Resetting that port alone, while the fetcher
has reads outstanding, leaves the fetcher waiting for them.

The base-address table is an SRAM that no reset clears. After power-up it holds
unknown values until software writes it.


AXI4 read port
--------------

The fetcher reads 64-byte lines as bursts of two 32-byte beats (``arlen`` 1,
``arsize`` 5, INCR), at addresses aligned to 64 bytes. The ID is
``{cache, miss entry}``, six bits. An ID is not reused while a read with it is
outstanding, so up to 64 reads can be outstanding, and the interconnect may
return them in any order and interleave beats of different IDs.
``m_axi_rready`` can be low for a few cycles when a cache's fill buffer is
nearly full. A SLVERR or DECERR response is used like OKAY and recorded in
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
clocks at 100 MHz from their own pins. It has twelve chains, two in each
partition and two in the top, each clocked by one clock.

============================ ================== ===========
``scan_in`` / ``scan_out``   Chain              Clock
============================ ================== ===========
0                            top                ``reg_clk``
1                            top                ``core_clk``
2, 3                         ``u_cache0``       ``core_clk``
4, 5                         ``u_cache1``       ``core_clk``
6, 7                         ``u_cache2``       ``core_clk``
8, 9                         ``u_cache3``       ``core_clk``
10, 11                       ``u_filter``       ``core_clk``
============================ ================== ===========

The kit's scan flops have only an inverted output, so the data inverts from
flop to flop along a chain. The order and polarity of each chain are read from
the netlist, and the chain lengths will be entered here after stitching. In
the RTL the scan outputs are tied low, and only the netlists carry the chains.

Hold both resets high while shifting. The reset synchronizers are not on the
chains and their outputs are held inactive while ``scan_en`` is high, so
shifting does not reset the logic. Apply both resets before returning to
functional use. The SRAM macros are not reached by scan and have no built-in
self-test.


Hand-off views
--------------

``make handoff`` builds the views of both revisions from a clean checkout,
under ``build/handoff/960mhz/`` and ``build/handoff/1ghz/``, one folder for
each level. Nothing under ``build`` is committed.

======================= ===================================================
View                    Contents
======================= ===================================================
GDS                     ``mcf_top`` with the partitions merged, and each
                        partition alone
LEF                     abstract of each level
Liberty                 timing model of each level at the slow, typical and
                        fast corners
Verilog netlist         routed netlist of each level, with scan
SPEF                    extracted parasitics of each level
SDC                     constraints of each level for ``func`` and ``shift``
ECO scripts             the timing ECO rounds of the 1.0 GHz revision, kept
                        in ``eco/`` of the repository
======================= ===================================================


The 1.0 GHz revision
--------------------

The base revision closes at 960 MHz. The 1.0 GHz revision, for the faster
speed grade, waits for the customer's approval, so both are delivered. It is
reached by timing ECO rounds on the routed databases after netlist freeze,
with no logic change. Floorplan, pins, macros, power grid and clock tree stay
frozen, so the LEF and the pin positions are the same in both revisions and
the SoC floorplan does not depend on the choice. The netlist, GDS, SPEF and
Liberty differ. Across all rounds at most 4% of each level's standard cells
may be added, resized, swapped to another Vt or moved, and the ECO netlists
must be proven equivalent to the frozen one. Each round is recorded with its
WNS, TNS and count of changed instances.


Sign-off status
---------------

Sign-off has not been run yet, at any level or for either revision. The
figures below will be added by their runs.

=============== ================ ================
Level           960 MHz          1.0 GHz
=============== ================ ================
``mcf_cache``   not run          not run
``mcf_filter``  not run          not run
``mcf_top``     not run          not run
=============== ================ ================
