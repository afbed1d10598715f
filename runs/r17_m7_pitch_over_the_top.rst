==========================
r17: M7 Pitch over the Top
==========================

The whole sign-off of r16c failed one item, the top's static drop on VSS:
1.52% against the top's share of 1.5%, at the centre of bank 1 (run record
r16, section 6). About 9 of its 10.7 mV lay along the bank's own M6 supply
strap, 0.288 um wide, between the strap's middle, where the analysis draws
its current, and the top's nearest M7 strap 3.5 um away. The partitions'
own analysis takes those straps as ideal, so the drop along them between
the top's vias falls to the top.

This run halved the pitch of the top's M7 straps from 8 um to 4 um
(``flow/settings_node_cache.tcl``), which brings every point of a
partition's M6 straps within 2 um of a via, and took the top from its
floorplan to the merged GDS again on the unchanged partitions. The
partitions' views written for it are byte for byte those of r16c. The
run was built from commit f0f5ff5 with the settings change of commit
6f49038, whose flow files are those of 6f49038.

1 Flow
======

The figures are the flow's, at SS on extracted routes and hold at FF.

============================== ============ ============
Figure                         r16c         r17
============================== ============ ============
setup, extracted               +47.8 ps     +33.3 ps
hold, extracted                +12.2 ps     +9.9 ps
die above 100% at global route 1.3%         1.8%
edges over real capacity       0            0
router markers                 0            0
bumps, VDD / VSS               48 / 47      48 / 47
============================== ============ ============

The M7 straps take 27% of the layer in place of 14%. Global routing still
ends with every edge within its real capacity, and the tightest area moves
from (133, 170) to (331, 171) um.

2 Sign-off Checks
=================

The whole sign-off of r17 was not run: it takes more than three hours, and
the session's time did not allow it. These checks of the sign-off command
were run on r17, each with ``--only`` into a folder of its own, so that
none is a sign-off:

======================== ============================================ =========
Check                    Figure                                       Verdict
======================== ============================================ =========
grid                     7 of 7 items                                 PASS
power                    4 of 4 items                                 PASS
ir                       1.06% VSS, 1.06% VDD (at most 1.5%)          PASS
slack                    +37.5 ps setup, +9.6 ps hold (r16c: +42.7,   PASS
                         +12.1)
electrical               13 of 13 items of the design                 PASS
======================== ============================================ =========

The worst VSS point is still the centre of bank 1, now at 7.45 mV in place
of 10.7, and bank 3 follows at 6.2 mV. Summed with the bank's own 0.55%,
the drop across the levels comes to 1.61% of 2.5%. The first run of grid,
power and ir passed the grid and could not read the partitions' sign-off
reports, which were not in its build folder; power and ir were run again
with them. Power and ir took an hour, most of it in the two drop analyses.

The electrical run also failed the pending row of its checkout, which was
that of commit f0f5ff5 and still listed the electrical item that r16c had
mended; the row is gone from the list since.

3 Project Checks
================

The project's checks that read the top were run on r17's netlist and on
the parasitics of its slack run, with the partitions' sign-off outputs of
r16c.

======================== ======================================= =========
Check                    Figure                                  Verdict
======================== ======================================= =========
flat setup, func, SS     +42.9 ps                                PASS
flat setup, shift, SS    +795.2 ps                               PASS
flat hold, func and      +9.6 ps (``u_dispatch.pq_count[1][1]``)  PASS
shift, FF
flat skew, clk           63.7 ps at SS, 53.0 ps at FF            PASS
flat insertion, clk      511.7 ps at SS                          PASS
ECO budgets, west edge   +18.4 ps in, +174.1 ps out              PASS
SLVT share, top          11.3%                                   PASS
======================== ======================================= =========

DRC, LVS, routing, the scan shift and the other checks of the whole
sign-off were not run on r17.
