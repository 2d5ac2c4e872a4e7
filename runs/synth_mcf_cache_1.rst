First synthesis of mcf_cache
============================

The stream cache was synthesized alone at commit ``a975726`` with
``make synth-mcf_cache``, at 960 MHz and the SS corner, in RVT and LVT. It
meets the clock by the estimate, but it has 1.65 times the planned cells, so
the partition's outline has to be sized from this netlist rather than from the
plan.

=========================== ============ ================================
Figure                      Plan         Measured
=========================== ============ ================================
Standard cells              18,000       29,752 (29,051 RVT, 701 LVT)
Flops                                    8,502
Clock gates                              88
SLVT cells                               0
Standard-cell area (um2)    3,060        4,628
Macro area (um2)            6,071        5,887 (13 macros)
Slack at 960 MHz            0 or more    +3 ps (estimate)
Slack at 1.0 GHz                         -38.7 ps at worst (derived)
=========================== ============ ================================

The flops explain most of the excess. The prefetch queue holds 2,524 (its way
array and descriptor fields), the fill buffer 2,044 (eight slots of a 240-bit
beat), the read sequencer and aligner 1,125, the line locks 1,024 and the miss
table 855. The locked limit plans 36,000 cells, and sign-off allows 1.5 times
that in the synthesized netlist, so the count passes. At 52% utilization the
cell and macro area needs about 20,200 um2 of core, against 17,600 in the
plan's first outline of 115 x 153 um, before scan and repair buffers.

The latest path ends at a line-memory address pin, whose typical-only view
carries the 10% derate::

    Path from u_read.read_busy[1]$_SDFF_PP0_/QN to u_read.g_group[3].u_line_ram.u_macro_low/addr_in[2]:
        starts at 0.000, arrives at 894.172, is needed at 897.284, slack 3.113

An earlier run of the same script counted port delays from the clock source,
and showed the path from ``slice_grant`` to the queue's ``desc_ready`` with
25 ps to spare while it starts at the input's 312 ps budget after the
registers' clock in sign-off. Synthesis now takes port delays from the
registers' clock, as sign-off does, and that path was rebuilt to meet.

At 1.0 GHz the register paths lose 41.7 ps, about -39 ps at worst before
layout. Hold and the real clock tree are not judged here. The netlist was
proved equal to the RTL with ``make equiv-mcf_cache``, and the early
sign-off run held its constraints to the limits in both modes.
