First synthesis of mcf_filter
=============================

The filter array was synthesized for the first time at commit ``267df4a``
with ``make synth-mcf_filter THREADS=8``, at 960 MHz and the SS corner, in RVT
and LVT. It meets the clock by the estimate, with 59% of the planned cells, so
the filter's outline is sized from this netlist and the plan's figure is too
high. The counts at three and five columns are in *Cell counts at three, four
and five filter columns*.

=========================== ============ ================================
Figure                      Plan         Measured
=========================== ============ ================================
Standard cells              24,000       14,139 (8,391 RVT, 5,748 LVT)
Flops                                    1,881
Clock gates                              8 (``u_store`` row pairs)
SLVT cells                               0
Standard-cell area (um2)    4,080        2,064
Slack at 960 MHz            0 or more    +2 ps (estimate)
Slack at 1.0 GHz                         -39.7 ps at worst (derived)
=========================== ============ ================================

The latest path runs from the strip control's row select through the
intermediate store's read mux into the vertical filter's carry-save tree, from
``u_control.reading[11]`` to ``u_vertical.sum_q[13]``. It arrives at 978 ps
against 980 ps required. The select fans out to 34 loads and then passes eight
full adders. The synthesis report's own slack (-72 ps) leaves such nets
unbuffered and is not a timing figure. No constraint failed to apply, and the
only warning names the kit's ICG cell, which the flow keeps out of synthesis
and the RTL instantiates behind ``mcf_clock_gate``.

Hold, the clock tree and wires are not judged here, and no equivalence check
was run on this netlist.
