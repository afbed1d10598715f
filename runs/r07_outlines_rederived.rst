======================================
r07: Outlines Derived Again at 7b559b8
======================================

Between r01 and commit 7b559b8 the bank grew from 21,807 to 25,115 cells
(a third response FIFO entry, a three-deep stack queue, registered bank
outputs). On the outline of r01 its floorplan reached 57.3% against the
specification's 54% (10,229 um2 in a core of 17,843 um2).

The outlines of both partitions and of the top were derived again from the
synthesis of 7b559b8, in the same way (``doc/floorplan.rst``, sections 1
and 2), and all three levels were run again from a clean export of that
commit. The figures before and after are given in the table below.

================== ===================== =====================
Item               Before (r01, r02)     After (r07)
================== ===================== =====================
bank die (um)      172.044 x 107.190     175.392 x 111.510
bank floorplan     57.3%                 54.0%
bank WNS           +58.4 ps              +19.5 ps
ray_state die      166.212 x 107.190     160.488 x 111.510
ray_state WNS      +41.8 ps              +43.1 ps
top die (um)       720.576 x 450.360     735.372 x 459.540
top WNS            -51.9 ps              -70.8 ps
================== ===================== =====================

The bank lost 39 ps because its worst path, from ``rsp_take`` through the
response FIFO's count, gained logic with the third FIFO entry. The top lost
19 ps on the response arbiter's loop, which grew with the die (r06 and r07
record). The equivalence of the bank's netlist after global placement with
the RTL was proved again.
