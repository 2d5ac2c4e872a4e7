Placement at the end of the trial netlist
=========================================

We synthesized and placed every level at commit ``17548a6`` with ``make -j2
place-mcf_cache place-mcf_filter THREADS=4`` and then ``make place-mcf_top
THREADS=8``, in a clean clone. This is the first placement after the stream
cache's throughput changes and the lookup fix that made the RTL read the same
in synthesis and in the simulator. The partitions took 52 s together and the
top 77 s. ``make congestion-LEVEL`` then global-routed each placed level, and
``make check-floorplan`` held all three to the floorplan and scan targets.

Slack is setup at the slow corner with ideal clocks and placement wire
estimates, 5% OCV, the setup uncertainty and the 10% derate on the SRAMs'
typical-only views. The top is timed against its partitions' abstracts. Every
figure is an estimate. Hold is at the slow corner before any hold repair.

=============== ======== ======== ============ ============ ========= ======== ===========
Level           Cells    Cells    WNS / TNS    WNS / TNS    Hold (ps) Overflow Utilization
                (synth)  (placed) 1.0417 ns    1.0 ns
=============== ======== ======== ============ ============ ========= ======== ===========
``mcf_cache``   31,802   33,629   +91.5 / 0    +49.8 / 0    -0.9      0        52.2%
``mcf_filter``  14,139   15,340   +30.6 / 0    -11.1 / -132 -6.7      0        57.1%
``mcf_top``     12,631   17,845   +88.0 / 0    +51.1 / 0    +4.7      0        band, 11.4%
=============== ======== ======== ============ ============ ========= ======== ===========

SLVT is 0% at every level, since it stays barred until the clock tree. Every
level is within the trial netlist's goal of 5% of the period at 960 MHz, and
only the filter misses 1.0 GHz.

The filter's worst path at 1.0 GHz starts at ``u_control.reading[11]``, fans
out through four buffers to the store's read multiplexer (about 190 ps),
passes six gates of the multiplexer and the term select (280 ps), and ends
after the carry-save tree of the vertical filter (eight full adders) at
``u_vertical.sum_q[12]``::

    Startpoint: u_control.reading[11]$_DFFE_PP_
    Endpoint: u_vertical.sum_q[12]$_DFF_P_
                                    -11.07   slack (VIOLATED)

A register after the multiplexer would remove it, but it adds a cycle to the
latency bound, which the strip's last rows meet exactly. We leave these 11 ps
to the timing ECO (sizing and threshold swaps on the 132 ps of TNS).

The floorplan check passed with 39 items at the top, 30 at the cache and 16
at the filter, and the faulty case failed as it must. The channels are 4.43 um
and the top's outline is 589.716 x 234.630 um (2.51:1). The top's global route
ends without overflow, but 3.5% of its area is above what detailed routing can
fill, just above the partitions' pins (tightest 117% at 339.7, 187.0 um). This
is the risk for the first detailed routing.

``make equiv-LEVEL NETLIST=build/LEVEL/placed.v`` proved the placed and
stitched netlists of the top and the filter equal to the RTL, with
``scan_en`` held at 0 and the scan outputs left out (about 10 s each). CI
proves the placed cache in the same way. These proofs also stand behind the
top's functional false path on the scan ports. Clock trees, routing, the fast
corner and drop were not run.
