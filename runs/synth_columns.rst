Cell counts at three, four and five filter columns
==================================================

Finding R7 of the design review asks for the cell counts of the first synthesis
at ``FILTER_COLUMNS`` of 3, 4 and 5 before the parameter is settled. We
synthesized every level at commit ``267df4a`` with ``make synth THREADS=8``.
The runs at 3 and 5 were made in scratch clones outside the repository, with
only the local parameter in ``rtl/mcf_pkg.sv`` changed, and were not
committed. All runs are at 960 MHz and the SS corner, in RVT and LVT.

Counts are standard cells without macros. Areas are cells plus macros, and the
slack is the synthesis estimate of the layout, so it is an estimate and rests
on the SRAMs' typical-only views.

============== ======= ========= ========= ========= ===========
Level          Columns Cells     Flops     Area      Slack (ps)
                                           (um2)
============== ======= ========= ========= ========= ===========
``mcf_filter`` 3       10,744    1,471     1,572     0
``mcf_filter`` 4       14,139    1,881     2,064     +2
``mcf_filter`` 5       17,752    2,291     2,560     0
``mcf_top``    3       12,134    4,733     2,463     +5
``mcf_top``    4       12,611    5,281     2,633     +4
``mcf_top``    5       13,542    5,829     2,841     +3
``mcf_cache``  3       28,337    7,669     10,184    0
``mcf_cache``  4       28,548    7,696     10,213    +1
``mcf_cache``  5       28,802    7,723     10,231    +6
============== ======= ========= ========= ========= ===========

Each column costs the filter about 3,500 cells (410 flops), since both filter
stages and the intermediate store are as wide as the strip. The top grows by
548 flops a column in its prediction buffer and output register, and the
cache by only a few hundred cells in the aligner's output mux. The filter takes
40 to 44% LVT at every width, because its carry-save adder trees are the latest
paths of the level.

The parameter stays at 4. Three columns would save 3,900 cells over the
filter and the top but miss the workload target, as the review found, and five
would add 4,500 cells for a column that idles on every block of the workload.

The planned sizes need correcting. At four columns the filter has 14,139 cells
against the planned 24,000 (59%), and the cache 28,548 against 18,000 (159%,
as its first synthesis already showed). The top's 12,611 is within 5% of its
plan. The unique total of 55,300 is close to the planned 54,000, but the
cache is placed four times, so the block comes to about 141,000 cells at
synthesis instead of 108,000, and to about 155,000 after scan and placement.
