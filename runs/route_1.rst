First routing of the partitions
===============================

Both partitions were carried from placement through clock tree, global and
detailed routing, repair on extracted wires and fill, with the flow at commit
0f45aee (RTL as at f174823). Figures are the router's own timing with the sign-off
aim set, at the slow corner for setup and over both corners for hold, unless a
line says sign-off. Every run used 8 threads for the cache and 4 for the filter.

Four faults were found on the way, each in one run and fixed before the next.

#. The first clock-tree stage repaired hold with ``scan_en`` free. Its paths to
   every scan mux and clock gate were then timed at the core period (-795 ps at
   ``u_queue.g_entry[30].u_gate.u_icg/SE``), and the repair resized 16,000
   cells chasing them. Hold is now repaired in the functional and shift modes
   apart.
#. The filter took SLVT to 30.1% of its cells in the same stage, over the cap of
   25%. SLVT stays barred in the base revision, which then closed without it.
#. Four spacing markers stayed on M4 at the lowest pin of each upper line-memory
   macro (``rd_out[0]``, 48 nm above the macro's edge), because the two macros of
   a column abutted and no way into the pin passed the lower one's obstruction.
   The macros now stand two rows (0.54 um) apart, and the route is clean.
#. The stages behind the tree read the constraints with ideal clocks, so their
   repairs ran without the tree's skew. They now set the tree as built, and the
   port budgets count from its mean arrival. The partitions lost about 50 ps of
   slack at 960 MHz to this and still close.

Sign-off's first timing run on the filter also found ``slice_valid`` driving
logic straight from its port, so every port now gets a buffer before electrical
repair (7b6e999).

Results
-------

Hold-buffer counts are those that each stage's repair reports inserting. The
cache's come mostly from the 50 ps hold time of the SRAM views at every input
pin, which the flops' clock-to-output at the fast corner does not cover.

==========  =============  ===========  ===========  =========  ========  ============
Level       Stage          WNS 960 MHz  WNS 1.0 GHz  Hold (ps)  Cells     Hold buffers
==========  =============  ===========  ===========  =========  ========  ============
mcf_cache   placement      +77.4        +59.2        +27.3      33,860    not run
mcf_cache   clock tree     -65.0        -95.8        +4.9       42,769    7,703
mcf_cache   global route   -29.0        -56.7        +7.9       44,417    1,669
mcf_cache   final          +33.6        +4.6         +10.2      45,077    625
mcf_filter  placement      +46.9        +5.2         +20.4      15,712    not run
mcf_filter  clock tree     +22.2        -5.7         +7.6       16,907    815
mcf_filter  global route   +24.5        -8.1         +7.0       17,514    333
mcf_filter  final          +37.4        +4.2         +12.1      17,730    214
==========  =============  ===========  ===========  =========  ========  ============

TNS was 0 at both periods in the final stage of both partitions, and the
router left no marker. Clock trees (slow corner): the cache has latency 346 to
361 ps over 8,300 registers, and the filter 232 to 242 ps over 1,881 registers;
the largest slew at a register is 46 ps. Utilization after fill is 57% for the
cache and 63% for the filter. No SLVT cell is used.

Sign-off of the filter on this database passed every check but ``record``,
which needs a first row in ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 409 s
   PASS  power        3 of 3 items passed, 507 s
   ERROR record       0 of 1 items passed, 0 s
   figures: ... power_mw=5.2563 period_ns=1.0417 setup_slack_ns=0.053491 hold_slack_ns=0.013049 ...

Open after this run
-------------------

- The cache's hold buffers (about 10,000 in all stages) are most of its growth
  from 33,860 to 45,077 cells. Clocking the SRAMs one tree level ahead of their
  registers would meet most of the SRAMs' hold without buffers, at the cost of
  that time on their input paths. Not tried yet.
- Both partitions meet 1.0 GHz by under 5 ps in the router's timing. Sign-off
  read the filter's setup slack at 960 MHz as 53.5 ps, against the router's
  37.4 ps, and has not yet timed either partition at 1.0 GHz.
