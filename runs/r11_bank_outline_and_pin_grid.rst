==================================
r11: Bank Outline and the Pin Grid
==================================

The bank reached 55.2% after global placement in r10, a point and a fifth
past its 54% target. Its outline was derived again from the synthesis of
ebead3c, with the core sized to 53.5% at the floorplan, so that placement,
which adds about 1% of area, lands it on the target. The partitions' height
and the die follow from the new bank (``doc/floorplan.rst``, sections 1 and
2).

The first run on the new die failed the floorplan check's channel item::

    partition channels           widest 12.0 um (at most 12)                  FAIL

Bank 1 was placed at x = 190.488 um and moved by 24 nm to 190.512 um, since a
partition's M3 and M5 pins meet their tracks only on a 0.144 um grid, and
the channel became 12.024 um. The top now rounds each partition's x to that
grid itself, towards the side that keeps the channels narrow, and the
channels are 11.880 um. The figures before and after are given in the table
below.

======================= ================ ================ ================
Item                    r10              r11, first run   r11
======================= ================ ================ ================
bank die (um)           175.392 x        176.472 x        176.472 x
                        111.510          112.860          112.860
bank after placement    55.2%            54.1%            54.1%
bank WNS                +57.4 ps         +75.4 ps         +75.4 ps
ray_state WNS           +39.9 ps         +45.5 ps         +45.5 ps
top die (um)            735.372 x        739.692 x        739.692 x
                        459.540          462.240          462.240
channels                11.952 um        12.024 um        11.880 um
top WNS                 -5.2 ps          -24.5 ps         +29.7 ps
top TNS                 -5.2 ps          -92.9 ps         0
======================= ================ ================ ================

Moving bank 1 by 0.144 um changed the top's worst slack by 54 ps, through
the placer's other choices, so a single run of the top reads only to about
30 ps either way. A fresh timing session on the saved placement of r11 reads
+19.6 ps at ``u_bank3/pq_addr0[27]``, where the placement stage read
+29.7 ps at ``u_bank0/rsp_take``.

Every level passes the floorplan check but for the top's pin-edge item,
which takes ``rsp0`` and ``trv0`` as prefixes that its plan does not list.
All three netlists after global placement were proved equal to the RTL. The
project's budget check puts the west-edge inputs at +44.4 ps against 534 ps
and the outputs at +25.8 ps against 480 ps, and the SLVT shares are 3.1%,
3.3% and 8.1%.
