Scan shift and reset simulation of the netlists
===============================================

Every scan chain of every level shifts its pattern through in exactly as many
cycles as the flow's chain list gives, and no control output is unknown after
the resets. Both checks were run with the testbenches and make targets of commit
``920a729`` (``make gatelevel`` from ``tb/gatelevel.mk``), on copies of the
netlists in ``build/``, taken so that the running flow could not change them in
the middle of a run. The placed netlists gave the same results at
``81097a8``. The simulator runs the netlists with zero delay from the kit's RVT
cell models (the LVT and SLVT ones are renamed copies) and the SRAM models in
``models/``, in four states, from an unknown start.

Netlists
--------

========== ======================== ===================================
Level      Netlist                  MD5 of the copy
========== ======================== ===================================
mcf_cache  ``final.v`` (routed)     ``00f3a0bb1e9f07a8934f2278ca989e59``
mcf_cache  ``placed.v``             ``0bfb94b974bb7df70f4ec3afe6cf35d4``
mcf_filter ``final.v`` (routed)     ``bc743b6e0999d248d94d1985e2e69ccb``
mcf_filter ``placed.v``             ``46e7a8cfe1d318ae01f8338ef30e494a``
mcf_top    ``final.v`` (routed)     ``def4b9c0edd016cfafdd87573d6fd86f``
mcf_top    ``placed.v``             ``17b49bd9ed385c3fbddd25a303c52111``
========== ======================== ===================================

The netlists come from a flow run whose routing scripts were not yet
committed, so no commit rebuilds them exactly. The top's placed netlist is an
older one, placed with the partitions' earlier abstracts, and it was simulated
with the partitions' placed and routed netlists, whose ports are the same. The
top's routed netlist was simulated with the partitions' routed ones. A level's
placed and routed netlists share one chain list.

Scan shift
----------

With ``scan_en`` high and both clocks at 100 MHz, each chain gets 16
alternating bits, walking ones and walking zeros in 8-bit frames, and 96 bits of
an LFSR seeded with the chain's number, 176 bits in all. Every flop starts
unknown and ``scan_in`` is unknown before the pattern, so the first known bit at
``scan_out`` measures the chain length directly. Each bit is then compared in
the cycle that the chain list predicts, inverted once for each flop, since the
kit's scan flops have only QN.

===== ===================== ============== ========================= ======
Port  Chain                 Flops in list  First bit out after       Result
                                           (cycles)
===== ===================== ============== ========================= ======
0     mcf_top chain 0       82             82                        pass
1     mcf_top chain 1       5,195          5,195                     pass
2-9   u_cache0 to u_cache3  4,150 each     4,150 each                pass
      chains 0 and 1
10    u_filter chain 0      941            941                       pass
11    u_filter chain 1      940            940                       pass
===== ===================== ============== ========================= ======

The table holds for the routed top and for the placed top with either set of
partition netlists. The partitions alone gave the same lengths on their own
ports (4,150 and 4,150 for ``mcf_cache``, 941 and 940 for ``mcf_filter``). The
top's run takes 5,371 cycles, and each level compiles and runs in under 10
seconds on two threads.

Reset
-----

The clocks run at their functional rates (1.0417 ns and 10 ns) from time 0,
with both resets low. ``core_rst_n`` is released after 4 ``core_clk`` cycles and
``reg_rst_n`` after 2 ``reg_clk`` plus 3 ``core_clk`` cycles, the
specification's minimum lengths. Inputs are idle (valids low, readies high,
``scan_en`` low). The control outputs are sampled at every falling edge of
``core_clk`` for 300 cycles after ``core_rst_n`` is released, ``reg_ack`` from
the release of ``reg_rst_n`` on.

========== ================================================= =========== ======
Level      Control outputs                                   At the end  Result
========== ================================================= =========== ======
mcf_top    ``cmd_ready``, ``pred_valid``, ``m_axi_arvalid``, 1, 0, 0, 1, pass
           ``m_axi_rready``, ``m_axi_arlen``,                1, 5, 1, 0
           ``m_axi_arsize``, ``m_axi_arburst``, ``reg_ack``
mcf_cache  ``desc_ready``, ``miss_valid``, ``fill_ready``,   1, 0, 1,    pass
           ``slice_ready``, ``slice_valid``, ``inv_done``    0, 0, 0
mcf_filter ``pred_valid``                                    0           pass
========== ================================================= =========== ======

The routed and placed netlists gave the same results. ``cmd_ready`` and
``desc_ready`` are high at the end because the caches had cleared their tags.
Data outputs and the fields that a valid qualifies (for example ``pred_last``,
``pred_tag``, ``slice_first``, ``slice_info`` and ``m_axi_arid``) were not
checked.

Faulty netlists
---------------

Both checks were run on faulty copies of the filter's netlist, which
``make scan-bad`` and ``make xcheck-bad`` make from the test cases in
``tests/cases/scan_link_cut`` and ``tests/cases/scan_reset_cut``. Each target
passes only when the run fails with the lines in the case's ``expect.txt``::

    chain 1: u_store.g_pair[7].stored[16]$_DFF_P_ taken out, SI of u_vertical.pred_data[39]$_DFF_P_ now on _00987_, 939 flops left
    chain 0: 941 flops, first bit out after 941 cycles, 176 bits right, passed
    chain 1: 940 flops, first bit out after 939 cycles, 116 of 176 bits wrong, failed

    u_control.read_valid$_SDFFE_PP0P_: pin B of _28691_ taken off net72
    pred_valid: unknown in 299 cycles from cycle 1 after core_rst_n, failed

The same two faults on the placed netlist failed in the same way. Run by hand,
lengths of 942 and 939 given for the filter's chains failed on both chains.

Our first reset fault took the reset pin off ``pred_valid`` itself, and the
check passed. That register's next value comes from ``vertical_valid``, which
was reset, so it was known one cycle later. ``read_valid`` holds its own value
between strips, so without its reset it stays unknown, and the case now uses it.

Not checked
-----------

The runs have no delays or timing checks, so shift timing and hold on the
chains are left to static timing. Only shift is simulated, not capture. The
reset check starts from an unknown state with idle inputs. Resets alone, in
mid-traffic and from a random start state are covered by the RTL testbench and
were not repeated here. The netlists of the ECO rounds have not been simulated
yet.
