First placement of every level
==============================

Every level was placed for the first time at commit ``267df4a`` with ``make
place-mcf_top THREADS=8``, which places both partitions first and writes
their views. The flow then had no timing repair after placement, only the
electrical repair. Slack is setup at the slow corner in ``func`` with ideal
clocks, 5% OCV, the 31.25 ps setup uncertainty and the 10% derate on the
SRAMs. Every figure rests on the SRAMs' typical-only views and on placement
wire estimates, so all of them are estimates.

============== ======== ======== ======== ======== =======
Level          WNS (ps) TNS (ps) WNS (ps) TNS (ps) Cells
               960 MHz  960 MHz  1.0 GHz  1.0 GHz
============== ======== ======== ======== ======== =======
``mcf_cache``  +57      0        +16      0        30,481
``mcf_filter`` -39      -885     -80      -7,557   14,968
``mcf_top``    -324     -4,692   -345     -7,590   18,169
============== ======== ======== ======== ======== =======

The filter's latest paths ran from ``u_control.reading[11]`` through the
store's read mux into the vertical filter's adder tree (``u_vertical.sum_q``),
about 30 cells deep. Nothing in the flow sped them up beyond the sizing that
placement does on its own.

The top's worst paths were the scan chains in ``func``. Chains 2 to 11 run
from ``scan_in`` on the west edge through a partition and back to
``scan_out``, 560 um each way for ``u_cache3``, and were timed at the core
period against a 50% port budget, although ``scan_en`` is low in that mode
and the tester samples nothing. After them came the buses from the band's
west half to ``u_cache3``.

Fixes
-----

- Setup repair after detailed placement, first at 960 MHz and then at
  1.0 GHz, with SLVT still barred. The 1.0 GHz revision may change only 4% of
  the cells, so the placed netlist is made for that clock from the start.
- The top's scan ports have their setup timed in ``shift`` only, by
  ``set_false_path -setup`` in ``func``. Hold stays checked in both modes, and
  the early sign-off run accepts the exception.
- The stages now stop on a constraint that matches nothing, on an
  unconstrained endpoint (scan inputs that are not stitched yet aside), on an
  illegal macro and on a supply pin that is on no net. The last check found
  that the scan-out buffers added by the stitch had no supply, and the stitch
  now connects them.
- The partitions also get a typical-corner timing view, which the top's
  sign-off configuration names. Without it the top's early run could not
  start.

What this run left unchecked: hold after a clock tree, routing, and the
equivalence of the placed netlists. The results after the fixes are in
*Placement of every level after timing repair*.
