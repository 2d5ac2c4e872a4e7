Hold buffers of release 1.0
===========================

The timing repair of release 1.0 left 9,009 hold buffers in the three routed
netlists, more than we expected from the clock skew alone. They cost area but
no timing target, so this record lists them as an open area item and names the
likely causes. Nothing was changed in the design or the flow.

``make hold-buffers`` (``scripts/hold_buffers.py``, commit ``4580e27``) reads
each routed netlist of ``make`` at that commit, which is release 1.0's layout
byte for byte, follows every chain of ``holdN`` buffers to the register, macro
pin or port at each end, and puts each buffer into one class. No buffer was
left in the "other" class at any level. ``make hold-buffers-bad`` shows the
script failing on a buffer that drives nothing and on a pin it cannot read.
Register names such as ``u_axi_master.hold_*`` are not buffers, so a plain
search for ``hold`` counts 157 too many in the top.

Counts
------

A scan hop is a flop output that goes straight to the scan input of the next
flop in the chain. "Through logic" means that gates sit between the chain and
the register or port named.

=========================================================== ====== ====== =====
Class                                                       Cache  Filter Top
=========================================================== ====== ====== =====
Scan hop                                                    1,294  180    3,054
Scan hop, the flop output also feeding logic                0      0      198
Scan input port or logic to a scan input                    5      6      48
Input port to its port buffer                               99     122    107
Behind an input port buffer, to a register or macro         7      575    1,395
Behind an input port buffer, through logic                  51     3      339
Register to macro input, through logic                      622    0      3
Register to register, through logic                         0      0      801
Macro output to register, through logic                     0      0      46
Register to output port, through logic                      0      0      54
Total                                                       2,078  886    6,045
=========================================================== ====== ====== =====

Where the largest classes end:

- Cache scan hops: 1,017 in the fill buffer's slots (``u_fill.g_slot``), 95 in
  the queue entries, the rest in ``u_read``, ``u_lookup`` and others. The 622
  in front of the line memories are on their write data and address pins.
- Filter: 540 of the 575 behind the slice-input port buffers end at
  ``u_horizontal``'s first registers and 35 in ``u_control``. Every one of the
  220 ``slice_data`` bits has buffers behind it, about three a bit.
- Top: 2,256 of the scan hops are in ``u_egress.u_buffer`` and 295 in
  ``u_axi_master``. The 1,394 behind input port buffers all come from
  ``m_axi_rdata`` and end in ``u_axi_master``.

Likely causes
-------------

The figures below come from a one-off analysis of the same netlists, the
routed DEF, the scan order in ``scan_chains.txt`` and a fast-corner timing
session of the top. That analysis script is not kept in the repository, and
nothing of it was timed again after the analysis.

**Scan order against the clock tree.** Every scan hop with a hold buffer
joins two flops on different leaf buffers of the tree, and 92% to 100% of them
cross from one clock gate to another. No hop whose two flops share a leaf has
a hold buffer. The hops are short (median 1.1 to 1.3 um), so length is not the
cause. The chains are stitched by location after global placement, before the
tree exists, and in the cache's fill slots and the top's egress entries they
run from one slot's flop to the same bit of the next slot, across the slots'
clock gates. One such hop in the cache sees 26 ps between launch and capture
clock at the fast corner. Ordering each chain by clock gate and leaf, once the
tree is built, would remove most of these buffers.

**Minimum input delay of 0 at the partitions' ports.** Both partitions'
constraints set a minimum input delay of 0 on every input, against the mean
clock arrival inside the partition (88 ps after the port in the filter and
101 ps in the cache, fast corner). At the top, the real launch reaches the
filter's ``slice_data`` pins at least 28.5 ps (median 49.7 ps) later than that,
and the cache's ``fill_data`` and ``desc_data`` pins at least 52.8 ps and
51.6 ps later. The filter needed about 28 ps on each of those bits, so most of
its 700 buffers behind the slice inputs would go with a minimum input delay
taken from the top, though its tightest bits are close. The top's own 1,848
buffers behind ``m_axi_rdata`` and ``cmd_data`` come from the same minimum of 0
at inputs that are driven from outside the block.

Not done
--------

Neither cause was fixed or tried in a layout, as release 1.1 leaves the
routed databases as they are. The share of the placed area that the buffers
take was not computed.
