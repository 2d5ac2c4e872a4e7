Third sign-off pass: the SRAMs' supply vias
===========================================

The top's one open item of the second pass was DRC rule M4.W.3 (an M4 width
that is an even multiple of the 24 nm minimum), with 5,874 markers on the
supply pins of the SRAMs inside the caches. It was pending as a fault of the
sign-off command, which draws and excuses a black-box SRAM's pins only at the
level whose DEF places it. The shapes that break the rule are our own,
though. They are the M4 enclosures of the SRAM grid's M4-M5 vias, which pdngen
draws to the full 96 nm height of the pin they land on. The cache's run passes
them only because they lie on a pin that sign-off draws there. Inside the
cache's GDS at the top nothing covers them.

The fix
-------

We tried the grid commands' own options first, on the cache's floorplan in a
scratch folder. With ``-fixed_vias VIA45``, with ``-min_width_layers M4``, with
``-max_rows 1`` and with ``-cut_pitch`` alike, pdngen still drew each via's M4
to the whole crossing of strap and pin, 216 x 96 nm. So ``flow/pdn.tcl`` now
draws each of these vias again after pdngen, as single-cut VIA45s from the
kit's technology LEF, whose M4 is 24 nm tall (``0d1b9f3``):

- two rows, each M4 flush with one edge of the pin, so 48 nm apart;
- three columns across the 216 nm strap, 86 nm apart, which leaves 40 nm
  between the ends of their M4 (M4.S.2) and 62 nm between cuts;
- a column only where its M4 stays on the pin and its M5 on the strap.

The first build with this left 1,689 router markers, all "Rect Only" on M5.
Where an M5 strap ends on a pin, the lower row's 46 nm M5 stuck 11 nm out of
the strap's end. A row is now drawn only where its M5 stays on the strap
(``e4dcaec``), and every level then routed with no marker.

``build/LEVEL/reports/sram_supply_vias.txt`` counts the cuts on each SRAM's
supply pins:

================================  ========  ======================  ==========
SRAMs                             Vias      V4 cuts by the grid     VIA45 cuts
                                            commands (wide cuts)
================================  ========  ======================  ==========
8 line memories of a cache        12,296    24,592                  72,552
4 tag memories of a cache         850       1,678                   4,653
prefetch queue of a cache         132       253                     730
base-address memory of the top    880       1,760                   5,184
================================  ========  ======================  ==========

The tag memories get less than three times their earlier cuts, because several of
their straps end on a pin and keep one row there.

Static drop
-----------

The cache's drop rose. The worst point stayed at the tag memory of way 2,
which draws 0.6 mW through 8 pin shapes a rail, and went from 2.93 to 3.36 mV
on VSS. The drop check takes its cut resistance from the extraction rules
(11.8 ohm for V4), and we did not find which part of its model of the new
vias gives the rise, given that the cuts tripled. The drop is still within the
cache's 0.5%, and the levels add to 2.78%, within 3%.

======================  =================  =================  ==========
Level                   Before, VDD / VSS  After, VDD / VSS   Limit
======================  =================  =================  ==========
``mcf_cache``           0.295% / 0.419%    0.325% / 0.480%    0.5%
``mcf_filter``          0.375% / 0.256%    0.375% / 0.256%    0.5%
``mcf_top``             1.906% / 2.365%    1.853% / 2.299%    2.5%
cache and top together  2.784%             2.778%             3%
======================  =================  =================  ==========

The top's drop fell by 0.07 points, though its grid is unchanged, because the
top was routed again on the new cache views and its own cells and power moved
a little (281.5 mW for the block against 289.3 mW).

Runs
----

Every level was built from an empty build folder with ``make -j2 THREADS=7
gds`` on ``e4dcaec`` and taken through a whole ``signoff run --record``. The
filter has no SRAM, and its DEF matched the second pass's byte for byte. The
top's run ends in SIGNOFF PASS, and the DRC check found no M4.W.3 marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3190 s
           note: the deck ran on 284 of the die's 1416 windows; --seed draws others
           note: 508329 markers lie in 16 rules that stock blocks break too, and are not judged
           note: nothing fails under the pending row mcf_top*:drc:rule/M4.W.3 in signoff 1.6d: remove the row if its fault is mended
   SIGNOFF PASS mcf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The pending row was then removed, and with it ``make check-nested-pins`` and
its faulty case, which only stood in for it (``d554298``).

Slack is in ps at 960 MHz, from the reports' figures. TNS is 0 wherever the
slack is positive, so it is 0 throughout.

==============================  =============  ==============  =============
Figure                          ``mcf_cache``  ``mcf_filter``  ``mcf_top``
==============================  =============  ==============  =============
Verdict                         PASS, 28       PASS, 27        PASS, 29
Setup, func, slow / fast        +93.6 /        +59.7 /         +53.2 /
                                +186.1         +172.0          +265.2
Setup, shift, slow / fast       +2,512 /       +2,487 /        +4,072 /
                                +2,605         +2,591          +4,363
Hold, both modes, slow / fast   +23.5 / +6.7   +23.6 / +9.3    +36.5 /
                                                               +11.8
Router violations               0              0               0
DRC rules failed                0              0               0
LVS items failed                0 of 7         0 of 7          0 of 7
Static drop, worst rail         0.480%         0.375%          2.299%
Power, typical, workload        66.3 mW        5.25 mW         281.5 mW for
                                                               the block
Placed cells                    36,466         17,049          25,058
Die area (um2), goal            23,156,        4,411,          138,314,
                                22,900 to      4,360 to        136,900 to
                                23,400         4,460           139,700
Sign-off time                   25 min         16 min          53 min
==============================  =============  ==============  =============

Worst paths
-----------

================  ==============================  ===========================================
Level             Worst setup, slow, ``func``     Worst hold, fast
================  ==============================  ===========================================
``mcf_cache``     ``u_read.u_align.slice_data``   fill buffer slot 4 to slot 3, a scan hop
                  to the port, under its 40%      (``SI``) of 39.7 ps that is all the
                  budget: the register's 96 ps    launching flop's clock to output
                  clock to output and two
                  buffers
``mcf_filter``    ``u_control.reading[11]`` to    intermediate store pair 3 to pair 7, a scan
                  ``u_vertical.sum_q[91]``, 918   hop of 38.2 ps
                  ps of data through the
                  vertical filter's adder tree
``mcf_top``       ``cmd_valid`` to the ingress    ``reg_addr[3]`` to the register port's
                  skid buffer: 521 ps of input    address register, under the port's 50%
                  budget, the ingress decode and  budget at ``reg_clk``
                  five hold buffers (about
                  180 ps)
================  ==============================  ===========================================

Not run
-------

The project's own checks, flat timing and the scan runs were not run on these
layouts apart from the drop split (``make check-ir-split``, above). They run
in the end-to-end ``make signoff`` (run record *Release run of both
revisions*).
