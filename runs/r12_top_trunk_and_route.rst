=====================================
r12: Top Clock Trunk, Routing and GDS
=====================================

The top was taken from placement through its clock tree, routing, fill and
the merged GDS on the partitions' views. The trial runs used the views
that the partitions had at the time. The top was then placed again for the
partitions' final outlines (the bank grew to 176.472 x 112.860 um and
``ray_state`` became 167.778 x 112.860 um), and the last run took it from
there on the views written from the partitions' final databases once
their ports were buffered (commit cf4d8ec).
The figures below are those of the last run unless a trial is named.

1 Clock trunk
=============

The tree builder gives the top's own registers their tree, with the five
partition clock pins taken off the clock. Each partition is then fed from
the clock port by a chain of its own (a head buffer at the port, a repeater
every 80 um along the spine and a tap beside the pin). A partition's
registers see its pin arrival plus the latency of its own tree, which its
timing view states as ``max_clock_tree_path``. The leaf trees and the
chains are padded until every partition's registers meet the mean arrival
of the top's registers at the slow corner, and the head buffer's strength
trims the rest.

The first trial read the views from placement, whose clock pin has no tree
behind it (1.3 pF and no latency). The chains then arrived 320 ps after the
top's registers, the leaves were delayed by 14 buffers and the top's
registers reached 696 ps. Those views cannot balance the top, and every
later run used views with the partitions' trees. A whole delay buffer adds
24 ps, which left chains up to 12 ps from their mark, so the strength of
each chain's head is chosen last. The tree of r12e is given in the table
below after timing repair, at the slow corner, with the fast corner in
brackets.

================================== ==========================================
Item                               Value
================================== ==========================================
top registers (clk)                7,866 behind 490 tree buffers
insertion, top registers           468.0 to 490.3 ps (274.4 to 295.9)
mean, top registers                476.9 ps (284.2)
port registers from the mean       -6.6 to +13.4 ps (-4.5 to +11.6)
trunk, to a partition pin          218.6 to 243.0 ps (130.0 to 149.2)
partitions' own trees (views)      246.1 and 260.8 ps (144.7 and 153.6)
partition registers from the mean  +2.4 to +12.1 ps (-0.6 to +9.7)
leaf delay                         6 buffers (BUFx4, 24 ps each)
================================== ==========================================

The top's registers and each partition's mean thus lie within 25 ps of
one another near 480 ps at the slow corner, against the limit of 595 ps.
The spread inside each partition comes on top, and only a flat timing run
measures the skew across the levels.

2 Global route
==============

With the stock adjustment of 0.25 on every layer, global routing of the
top still left 8,761 tracks over after 25 of its 50 rounds. The spine's
horizontal layers were sized at about 74% of their tracks (the floorplan
document, section 3), which that adjustment leaves no room for. With 0.25
on M2, 0.20 on M3 and 0.10 on M4 to M7 it ended with no edge beyond its
real capacity (320 edges over the adjusted one, all with free tracks), the
tightest place at 116% of easy capacity at (140, 167) um, at the foot of
bank 0.

The electrical repair on global routes then took every net that runs into
or over a partition for one that needs sharper edges::

    [INFO RSZ-9972] Found 32306 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 47435 buffers in 43694 nets.

No limit asks for this, and timing by the tables alone (as sign-off reads
it) did not change it, so routing repairs only setup and hold, and the
electrical repair stays in the tree stage.

3 Timing
========

The figures of each stage are given in the table below. Setup is at SS on
estimated wires up to global route and on extracted ones after fill, hold
at FF.

======================== ============ ============ ============ ============
Stage                    WNS (ps)     TNS (ps)     Hold (ps)    Hold cells
======================== ============ ============ ============ ============
placement (ideal clock)  -66.8        -524.0       not run      0
tree and repair          -208.0       -14,880.1    +5.3         4,179
global route and repair  -199.5       -4,428.0     +4.6         6,435
extracted, after fill    -154.5       -2,478.9     +4.4         10,614
======================== ============ ============ ============ ============

The worst paths are the response arbiter's loop (a bank's ``rsp_valid``
to every bank's ``rsp_take``, -154.5 ps from bank 3 to bank 0) and the
dispatch from the west port registers to banks 2 and 3
(``u_port_in1.skid_count`` to ``u_bank2/pq_*``, -139.2 ps). The views
with a buffer on every partition port cost the loop about 60 ps after the
tree against the views written before, on the same placement.
With the tree in place the loop loses what it had at placement: bank 0's
chain and bank 3's share nothing but the port, so the 5% derate on both
(about 24 ps) earns no pessimism removal, and the latency inside each
bank's view is derated too. Only the RTL can mend the loop (a registered
grant, as the placement record r06 says). Detailed routing was started
from this miss on purpose, so that the rest of the flow could be proved.

4 Detailed route
================

Detailed routing of the first run on final outlines still stood at 195
markers after 16 rounds, all at the notch pins, so the router now stops
after 20. Its last round, which weighs the rules in full, leaves 416
markers, every one between x = 371.8 and 384.9 um just under the notch
floor (y = 231.12 um)::

    [WARNING DRT-9950] 274 violations lie between ports or fixed metal and a notch of the die, which counts as an obstruction (first: _03808_). No wire mends them.
    Violations left: 137 Lef58SpacingEndOfLine on M5, 137 RightWayOnGridOnly on M5, 137 Short on M5, 3 Corner Spacing on M6, 2 Lef58SpacingEndOfLine on M6.

The 137 APB and scan pins stand on M5 at a 0.096 um step along the notch
floor, and the floorplan fills the notch with an obstruction on every
layer that their ends touch. Each pin takes a short, an end-of-line and an
off-grid marker against it. The cure lies in the floorplan: pins held back
from the notch edge or an obstruction that leaves the pin layers open at
the floor. The route left no antenna marker, 2,362,737 um of wire and
973,002 vias. After fill and extraction 14 nets break the 320 ps slew
limit, most of them long spine nets behind the placement's buffers.

The GDS merges the top with each partition's own layout (``final.gds``).
The partitions' kit cells are taken from the top's copies, and their other
cells (vias, fake RAMs) are copied under the partition's name where the
top already holds one of that name. The kit has no layout of the fake
RAMs, which stay empty.

5 Not checked
=============

The full sign-off of the top has not run on this layout yet: the
partitions' own full runs held the machine until after the GDS was
written, and only one whole run goes at a time. The partitions' views
changed twice while the top was built. The last run took the latest from
the tree on, on a top placed on the views before them, whose outlines and
pins the latest keep.

The figures above rest on the partitions' timing views, and the SRAMs
inside them have a typical view only, so slack across a partition's edge
is an estimate. The skew across the levels was not measured flat, and
neither was the drop on the grid. The 14 slew misses after extraction and
the router's markers at the notch pins are open, and the setup misses
wait on the RTL.
