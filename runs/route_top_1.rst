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

The top now sets the aim with ``-coupling 1`` (``signoff_aim_options`` in
``flow/mcf_top.tcl``). The aim's other terms stay, and the partitions keep the
full aim because their option list is empty.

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
======================  =================  =================  =========  ========

Hold buffers fell from 17,742 to 6,812 over the three stages. Routing left no
router markers and no open wires.

Sign-off's slack check on the routed top with the fix gave +13 ps of setup in
the functional mode at the slow corner and +8.5 ps of hold at the fast one
(at ``0f45aee`` it gave -302 ps of setup and +14 ps of hold). The flow
read 20 ps more setup slack than sign-off, so the aim is now slightly
optimistic at the top. The partitions were not rerun, and the other sign-off
checks were not run on this layout.
