Routing of the top with the partitions' routed views
====================================================

The top was placed with the routed views of both partitions and taken through
the clock tree, global and detailed routing at ``0f45aee``. It met timing at
placement (+63 ps at 960 MHz), read -436 ps right after the tree, and ended the
flow at -739 ps with 17,700 hold buffers. The worst routed path was the
register-port crossing ``u_reg_port.access_address[7]`` to
``u_cache3/inv_stream[1]``, bounded by one core period.

Cause
-----

The loss came with the router's sign-off aim, which the clock tree stage turns
on and which prices switching neighbours on every long wire. At the top that
means the buses along the band to the far caches. We timed the same databases
with and without those terms:

============================  ============  ============
Database, 960 MHz             With terms    Without
============================  ============  ============
After the tree, before repair -436 / -263k  -14 / -31
Routed top at ``0f45aee``     -739 / -168k  -307 / -31k
============================  ============  ============

Sign-off on the routed top at ``0f45aee`` agreed with the second column
(setup/func/SS -302 ps) and timed the crossing into ``u_cache3`` at -57 ps,
against -739 ps in the flow. With the phantom delay the repair took the clock
to be out of reach and did little, and its early-edge terms more than doubled
the hold misses after the tree (1,278 endpoints and -91 ps, against 541 and
-48 ps). Each hold round then padded paths whose setup was already short,
such as ``u_crossbar.reserved_words`` to ``slice_grant`` (14 hold buffers) and
``u_cache2/inv_done`` to ``u_registers.done`` (11).

Long band nets did land mostly on M2, 46 ohm/um against 12 on M6 (the
crossing's nets had 60 to 80% of their wire there), but these were the
buffers that late repair rounds added, and sign-off's figures show that this
did not set the miss.

Fix
---

The top now sets the aim with ``-coupling 1 -share 1.04``
(``signoff_aim_options`` in ``flow/mcf_top.tcl``). The aim's other terms stay,
and the partitions keep the full aim because their option list is empty. With
``-coupling 1`` alone the aim takes a data factor of 0.94, and the routed top
read 20 ps better in the flow than in sign-off. The factor of 1.04 that the aim
had chosen before, for the SRAM's slew marks, brought the two within 3 ps.

Figures
-------

Setup at the slow corner, hold at both corners, as the flow reports them:

======================  =================  =================  =========  ========
Stage                   960 MHz WNS / TNS  1.0 GHz WNS / TNS  Hold (ps)  Cells
======================  =================  =================  =========  ========
Tree, ``0f45aee``       -252 / -52,032     -285 / -99,934     +6.6       24,883
Tree, with the fix      +28 / 0            +2 / 0             +6.0       20,557
Global, ``0f45aee``     -1,159 / -1.22M    -1,238 / -1.51M    -53.2      34,593
Global, with the fix    -88 / -1,117       -129 / -4,340      +4.9       24,872
Final, ``0f45aee``      -739 / -166,620    -787 / -232,511    +9.2       35,262
Final, with the fix     +33 / 0            +7 / 0             +8.5       25,127
Tree, factor 1.04       +11 / 0            -31 / -207         +7.0       20,994
Global, factor 1.04     -188 / -7,372      -230 / -19,449     +6.0       26,115
Final, factor 1.04      +36 / 0            -6 / -7            +8.3       26,280
======================  =================  =================  =========  ========

Hold buffers fell from 17,742 to 6,812 over the three stages with
``-coupling 1`` alone, and to 6,897 with the factor of 1.04. Routing left no
router markers and no open wires in either run.

Sign-off's slack check, at 960 MHz:

=====================  ==========  =========
Routed top             Setup (ps)  Hold (ps)
=====================  ==========  =========
``0f45aee``            -302        +14
``-coupling 1``        +13         +8.5
``-coupling 1``, 1.04  +33         +8.3
=====================  ==========  =========

On both layouts with the fix the clocks check passed (16 items) and the
electrical check failed only on ``reg_rst_n``, which reaches the reset
synchronizers with no buffer, as it did at ``0f45aee``. The 1.0 GHz period was
not signed off, the partitions were not rerun, and the other sign-off checks
were not run on these layouts.
