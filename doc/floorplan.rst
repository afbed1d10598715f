====================
Node Cache Floorplan
====================

The node cache is laid out as one L-shaped top level that holds four copies
of the bank partition (``cache_bank``) and one ray-state partition
(``ray_state``). The partitions are hardened first, each with its own
floorplan, power grid and scan chains, and the top places them as blocks
around a T of its own logic. The sizes below follow from the synthesis of
the RTL at the commits that section 1 names, and from the specification,
section 11.

1 Partition Outlines
====================

A partition's core holds its placed cells and macros at the
specification's utilization (54% for the bank, 52% for ``ray_state``). The
cell area is that
of the synthesized netlist with the extra width of the scan flops added,
since every flop is swapped for its scan twin (SDFHx1 is 0.073 um2 larger
than DFFHQNx1) before placement. Taps and end caps count as cells, and the
macros count with the area of their abstracts. Placement then adds buffers
and larger sizes, about 1% of the area in the bank and 2% in ``ray_state``,
whose wide MSHR selects take most of its repair. The cores are therefore
sized half a point below the target at the floorplan (53.5% and 51.5%), so
that both stay within a point of it from the floorplan to the placed design.
The derivation is given in the table below.

============================== ============ ============
Item                           cache_bank   ray_state
============================== ============ ============
synthesized at commit          ebead3c      55b7b40
synthesized cells              25,625       34,069
flip-flops                     7,120        8,490
cell area (um2)                3,831.0      4,995.3
scan flops, extra area (um2)   519.0        619.8
taps and end caps (um2)        83.0         68.0
macro area (um2)               5,890.4      3,170.2
area in the core (um2)         10,323       8,853
utilization at the floorplan   53.5%        51.5%
core area (um2)                19,296.3     17,192.2
core W x H (um)                174.312 x    155.304 x
                               110.700      110.700
die W x H (um)                 176.472 x    157.464 x
                               112.860      112.860
============================== ============ ============

The core lies 1.08 um (four rows) inside the die on every side. Its width is
a whole number of sites (0.054 um) and its height a whole number of rows
(0.27 um). Both partitions have the bank's height, because ``ray_state``
stands below the spine beside the stem, like banks 2 and 3 under the notch.
The bank's width then follows from the die, as section 2 shows.

The first synthesis of the bank (commit c0dcd24, 21,807 cells) gave a core
of 17,843 um2 (172.044 x 107.190 um die). The bank grew by 15% with its
three-entry response FIFO and stack queue, which would have put it at 57%,
so the outlines were derived again from the synthesis of commit 7b559b8.
``ray_state`` grew again at commit 8dcb83d, by 980 flops of miss queues,
and the bank at ebead3c, and both were derived once more. ``ray_state`` was
derived again at commit 55b7b40, which sets ``MSHR_ENTRIES`` to 24 (34,069
cells against 38,030), and its die narrowed from 167.778 to 157.464 um. It
stays against the stem, so the area west of it grows, and the top's die is
unchanged.

2 Die
=====

The top is a 1.6:1 rectangle W x H without its north-east quarter. The
quarter under the notch must hold a bank below the spine, and each bank
quarter must hold two banks side by side with one plain channel between
them:

* H/2 = m + h + s, with the edge margin m = 2 um, the bank height h and the
  spine height under the notch s = 116 um (section 3).
* W/2 = m + 2w + c + m, with the bank width w and the channel c = 12 um.
* W = 1.6 H and w h equals the bank's die area at 54%.

With h = 112.86 um this gives H/2 = 230.86 um, which is rounded up to whole
rows (231.12 um), and W to an even number of sites. The figures are given in
the table below.

======================== ===================================================
Item                     Value
======================== ===================================================
die W x H                739.692 x 462.240 um (1.6002:1)
notch                    x above 369.846 um and y above 231.120 um
die area                 256,436 um2
bank quarter width       369.846 um, of which the banks and channel take 364.944
spine, west of the stem  y 115.86 to 247.86 um (132 um between the halos)
spine, under the notch   y 115.86 to 230.04 um (114.18 um)
stem                     x 337.842 to 369.936 um, y 1.08 to 115.86 um
======================== ===================================================

The partitions are placed at the lower-left corners given in the table
below, in um with the origin at the die's south-west corner. A partition's
x lies on the 0.144 um grid on which its M3 and M5 pins meet their tracks,
rounded towards the side that keeps the channels narrow. The top's own
rows exist only in the spine and the stem, one halo (1 um) clear of every
partition, so the channels between partitions stay plain and the corners of
the quarters outside the T hold no cells.

============= ==================== ============= ===========================
Instance      Lower left           Orientation   Pin edge
============= ==================== ============= ===========================
u_bank0       (2.016, 248.860)     R0            south, facing the spine
u_bank1       (190.368, 248.860)   R0            south, facing the spine
u_bank2       (369.936, 2.000)     MX            north, facing the spine
u_bank3       (558.288, 2.000)     MX            north, facing the spine
u_ray_state   (170.064, 2.000)     R0            north, facing the spine
============= ==================== ============= ===========================

Bank 0 and bank 1 stand 11.880 um apart, and so do bank 2 and bank 3. Both
channels are plain and under the 12 um limit.

3 Spine
=======

The spine's height is set by the horizontal signals that cross it, on M4
and M6 at 70% of their tracks (25.5 signals per um), as the specification
derives in section 11.3. The counts below were taken from the placed top:
each net whose pins lie on both sides of a cut is counted once, so a net
that is buffered along the spine counts once at each cut.

====== ================================ ============== ========== ============
Cut    Position                         Specification  Measured   Height (um)
====== ================================ ============== ========== ============
C1     x = 90, across bank 0            1,359          2,156      85
C2     x = 184.4, bank 0 to bank 1      2,789          3,052      120
C3     x = 336, ray_state to junction   3,008          3,705      145
C4     x = 369.5, junction to bank 2    2,881          3,055      120
C5     x = 552.4, bank 2 to bank 3      2,133          1,605      63
C6     y = 55, across the stem          628            583        23 (width)
====== ================================ ============== ========== ============

Cuts C3 and C4 ask for 145 um and 120 um against the 132 um and 114 um
between the halos, so the spine runs at 74% to 77% of its tracks there. The
trial global route of the placed top finds it routable (3% of the die over
100% of the easy capacity, none of it beyond 118%). The spine is kept at the
specification's height until global routing gives its overflow, and is made
taller by the difference if that route overflows at C3 or C4.

4 Pins
======

4.1 Partitions
--------------

Every partition port lies on the edge that faces the spine, on M3 and M5,
two tracks apart. The pin placer orders the ports along that edge by the
wire length to the cells that load or drive them, so each bus ends below the
logic that uses it. The clock pin is fixed as given in the table below.

=========== ============ ======= ========================================
Partition   Edge         Ports   Clock pin
=========== ============ ======= ========================================
cache_bank  south        1,614   middle of the edge, within 1 um
ray_state   north        1,567   10 um from the east end, towards the junction
=========== ============ ======= ========================================

Banks 2 and 3 are mirrored about the x axis, so their pins keep the same x
positions as those of banks 0 and 1 and face north.

4.2 Top
-------

The top's ports are placed by interface, as given in the table below. West
pins use M4 and M6, south and notch pins M5 and M7, one track apart at the
south edge, where the L2 ports have only the stem's width.

==================== ==================================== =======
Group                Edge and span                         Ports
==================== ==================================== =======
trv0_*, trv1_*       west, y 115.86 to 247.86 um           150
rsp0_*, rsp1_*       west, with the requests               1,174
l2req_*, l2fill_*    south, x 338.8 to 368.9 um            583
clk, rst_n           notch floor, from x = 371.868 um      2
apb_*                notch floor, after clk and rst_n      83
scan_*               notch floor, after APB                52
==================== ==================================== =======

The pin placer takes regions on the outer edges only, so the notch pins are
set one by one on M5 tracks, 0.096 um apart, in the order of the table and
each group by name. The router takes the notch for a wide obstruction, which
needs 72 nm of spacing on M5, so each notch pin ends 0.096 um below the
notch floor. Pins that touched the floor left 137 shorts, 137 end-of-line
and 137 off-track markers (run r12), and pins 0.048 um below it left 137
spacing markers (run r15).

5 Macros
========

5.1 Bank
--------

The eight macros stand against the north edge of the bank, away from the
port edge, so that a 27 um strip along the south edge holds the input queue
and the response registers. A fakeram has all its pins on one side, read
data at its lower end and address, enables and clock at its upper end. The
four data macros form two mirrored pairs, each facing a channel of its own
datapath. The tag macros stand in two stacks level with the data address
pins, facing a channel of tag compare logic between the pairs. Neighbouring
columns without a channel stand two halos apart, so no row is left between
them, and the three channels share the rest of the width equally (30.4 um
each). The
placement is given in the table below.

=========== ================= ============= ====================== =========
Instance    Master            Orientation   Lower left (um)        Pins face
=========== ================= ============= ====================== =========
u_data0     fakeram_256x128   MY            (1.080, 27.744)        east
u_data1     fakeram_256x128   R0            (48.202, 27.744)       west
u_tag0      fakeram_32x46     MY            (66.922, 100.560)      east
u_tag1      fakeram_32x46     MY            (66.922, 87.360)       east
u_tag2      fakeram_32x46     R0            (103.404, 100.560)     west
u_tag3      fakeram_32x46     R0            (103.404, 87.360)      west
u_data2     fakeram_256x128   MY            (111.484, 27.744)      east
u_data3     fakeram_256x128   R0            (158.672, 27.744)      west
=========== ================= ============= ====================== =========

The data and tag macros are found by their masters and taken in the order
of their instance names, so the script holds no instance list.

5.2 ray_state
-------------

The three macros stand against the south edge, away from the port edge on
the north. The two stack macros are a mirrored pair around the stack unit's
channel (22 um), turned so that their read data (the spill sector) lies at
their north end, towards the ports. The ray record macro stands in the
south-east corner with its pins facing west, into the MSHR file and the
wait list, which take the rest of the core. On the narrower outline of
commit 55b7b40 the channel's mouth, at the north-east corner of the second
stack macro, was two tracks short at global route after repair with a
20 um channel (and three with the placement density lowered from 0.62 to
0.58), and routed clean at 22 um.

=============================== ================= ============= ==========
Instance                        Master            Orientation   Pins face
=============================== ================= ============= ==========
u_stack_unit.u_stack0.u_macro   fakeram_256x128   R180          east
u_stack_unit.u_stack1.u_macro   fakeram_256x128   MX            west
u_record.u_macro                fakeram7_128x64   MX            west
=============================== ================= ============= ==========

5.3 Keep-outs
-------------

Each macro carries a 1 um hard placement blockage on every side, and rows
are cut 1 um around it, so no cell sits on its pins. At the top the same
halo surrounds each partition.

6 Power
=======

6.1 Split of the drop
---------------------

The static drop limit of 2.5% per rail is shared between the levels, since
their drops add. The split is given in the table below, at the nominal
0.70 V.

============================== ========= =========
Share                          Percent   mV
============================== ========= =========
M8 and M9 mesh, bump to strap  1.0%      7.0
M7 straps and vias to M6       0.5%      3.5
top level                      1.5%      10.5
inside each partition          1.0%      7.0
rail total                     2.5%      17.5
============================== ========= =========

6.2 Partition grid
------------------

A partition routes and carries supply on M1 to M6. Its grid is given in the
table below. The M6 straps are the partition's supply pins, so the top feeds
it along every strap.

======== ============ ========== =========== ============ ===============================
Layer    Direction    Width      Spacing     Pitch        Use
======== ============ ========== =========== ============ ===============================
M1, M2   horizontal   0.018      rails       0.54         cell rails (followpins)
M5       vertical     0.120      0.072       5.40         straps over the rows
M6       horizontal   0.288      0.096       5.40         straps and supply pins
M5       vertical     0.120      0.072       2.16         straps over each macro
======== ============ ========== =========== ============ ===============================

The macros bring VDD and VSS as M4 bars across their width. The M5 straps
over each macro meet them and rise to the M6 straps.

The rails carry little current between straps. A bank draws about 32 mW of
macros and an estimated 7 mW of cells on 19,296 um2, which is 2.9 uA per um2
at 0.70 V. A VDD rail feeds a strip 0.54 um wide and is about 28 ohm per um
(M1 and M2 in parallel), so between M5 straps 5.4 um apart it drops
2.9 uA/um2 x 0.54 um x 28 ohm/um x 5.4^2 um2 / 8, which is 0.2 mV. An M5
strap of 0.12 um (3.9 ohm per um) feeds a strip 5.4 um wide between M6
straps 5.4 um apart, and drops 0.06 mV. The vias and the macros' own bars
take most of the 7.0 mV share, which the sign-off IR analysis measures.

6.3 Top grid
------------

The top routes M1 to M7 and keeps M8 and M9 for power. Its grid is given in
the table below.

======== ============ ========== =========== ============ ===============================
Layer    Direction    Width      Spacing     Pitch        Use
======== ============ ========== =========== ============ ===============================
M1, M2   horizontal   0.018      rails       0.54         cell rails in the spine and stem
M5       vertical     0.120      0.072       5.40         straps over the top's rows
M6       horizontal   0.288      0.096       5.40         straps over the top's rows
M7       vertical     0.544      0.256       8.00         straps to the M6 straps and pins
M8       horizontal   2.000      2.000       8.00         mesh
M9       vertical     2.000      2.000       8.00         mesh
======== ============ ========== =========== ============ ===============================

Each net takes 25% of M8 and M9, as the specification's bump pitch assumes.
The M7 straps drop vias onto each partition's M6 supply pins. The cut pitch
of the V6 arrays is 0.078 um and that of the V8 arrays 0.114 um, because
the default arrays break the kit's via spacing rules.

7 Scan
======

Every flop becomes a scan flop after the floorplan, and the chains are
stitched by placement after the first global placement. The chains of a
clock domain take vertical stripes of equal flop count, and each stripe is
walked in bands 4.32 um high that turn at either end, starting from the port
edge. SDFH has only QN, so each flop inverts the shifted data. The chains
are given in the table below.

=========== ======================= ========== ===========================
Level       Chains (scan_in bits)   Clock      Flops per chain
=========== ======================= ========== ===========================
cache_bank  4 (3:0)                 clk        1,780
ray_state   4 (3:0)                 clk        2,291 to 2,293
node_cache  4 (3:0)                 clk        1,965 to 1,967
node_cache  1 (4)                   apb_pclk   125
=========== ======================= ========== ===========================

At the top the partition chains run port to port, as the RTL joins them
(``scan_in[24:5]``), and the stitcher takes only the top's own free scan
ports. No chain ends on the first stage of a synchronizer.
