First synthesis of mcf_top
==========================

The top's own logic was synthesized at commit ``a975726`` with
``make synth-mcf_top``, at 960 MHz and the SS corner, in RVT and LVT, with
both partitions as black boxes. It came out near the planned 12,000 cells, and
the estimate meets the clock by 5 ps, so the top's RTL and the plan's size
stand.

=========================== ============ ================================
Figure                      Plan         Measured
=========================== ============ ================================
Standard cells              12,000       12,592 (12,399 RVT, 193 LVT)
Flops                                    5,280
Clock gates                              103
SLVT cells                               0
Standard-cell area (um2)    2,040        2,289
Macro area (um2)            351          344 (``fakeram7_256x32``)
Slack at 960 MHz            0 or more    +5 ps (estimate)
Slack at 1.0 GHz                         -36.7 ps at worst (derived)
=========================== ============ ================================

The latest path runs through the scheduler's window arithmetic::

    Path from u_scheduler.quad_x_c[2]$_DFFE_PP_/QN to u_scheduler.tile_x_d[6]$_DFFE_PP_/D:
        starts at 0.000, arrives at 977.902, is needed at 983.352, slack 5.449

At 1.0 GHz the same netlist loses the 41.7 ps of period on register paths, so
the worst is about -37 ps before layout. That is for timing repair in layout
and for the ECO rounds, not for the RTL.

Flops sit mostly in the egress buffer (2,228, the 32-word prediction buffer
in flops), the crossbar (1,048) and the AXI master (704). They take 58% of the
cell area, which matters for the band's placement density and for scan.

The synthesis report's own slack (-672 ps) comes from nets of up to 128 loads
that it leaves unbuffered, such as the order FIFO's write data, and is not a
timing figure. Hold, the partitions' paths and the real clock tree are not
judged here. The netlist was proved equal to the RTL with ``make
equiv-mcf_top``, and the early sign-off run on it passed its constraints.
