=====================================
r18: ECO Trial of the Fill Pin Move
=====================================

The ECO moves the 266 ``l2fill_*`` ports of the top from the south edge at
the stem foot to the notch's east-facing inner edge and tightens the west
budgets to 534 ps in and 480 ps out (Node Cache Specification, section 14).
This run tried the move on a copy of the routed top of run r17 (commit
6f49038), with its partitions' slow and fast views, and judged it at global
route. The base database was read as it is and never written. The trial is
``eco/trial.tcl``, run by the ``eco-trial`` target of ``eco/eco.mk``, with
the constraints of ``eco/node_cache_func.sdc`` (the functional constraints
with the ECO budgets). The target was run as::

    make -f Makefile -f eco/eco.mk eco-trial eco-trial-picture \
        ECO_BASE=/var/cache/nc/base_r17/build ECO_OUT=/var/cache/nc/eco_trial

It takes two minutes at four threads and 3.2 GB. The ``eco-trial-picture``
target draws the window, the junction and the stem with the fill buffers
highlighted (``reports/window.png`` in the output folder).

1 Method
========

A global route of the routed base as it stands routes no net and counts
no demand (``Routed nets: 0``), because every net has wires, so the base
cannot be read that way. The trial therefore takes the fillers and every
signal wire off the copy and routes the whole top globally, which gives
the base figures. The
pin move and the buffer changes then run in one incremental session of the
router, whose end reroutes the 761 nets that they touched. Both columns of
the tables below come from global routes estimated by the router
(``estimate_parasitics -global_routing``), at SS for setup and FF for hold,
with the constraints as they are and no flow margin.

The window is found from the die outline. The outline's inner corner lies
at (369.846, 231.120) um, and the window runs up the east-facing edge to
the halo of bank 1 at y = 247.860 um (16.74 um). The edge is vertical, so
the pins take the horizontal layers M4 and M6, on every second track, clear
of the M6 supply straps that reach the edge, and end 0.096 um short of the
edge as the notch floor's pins do. They are placed one by one with
``place_pin`` in bus order from the corner up. No other pin moves.

Each fill input runs through a chain of single-load buffers (its port
buffer and, for most bits, four or five hold buffers) to the fill input
register. Its path runs west from the window, down the junction and across
to the register, with the legs down the junction spread over its width in
the order of the registers. The path is cut into equal stages of at most
40 um, and the chain's buffers are spread over them, the first beside the
pin. A chain shorter than its stages gets BUFx4 buffers.
The ready output gets new buffers along its path and keeps its driver at
its register. Every other cell is locked while the moved and new cells are
legalized, and a sizing pass (sizes and thresholds only) then runs on the
buffers of the fill nets alone, every other instance being held.

2 Pins
======

The pins as placed are given in the table below.

======================== ==============================================
Item                     Value
======================== ==============================================
pins moved               266 (265 inputs, ``l2fill_ready`` out)
span                     y 231.228 to 247.644 um at x 369.654 um
density                  15.9 pins per um of the window
M4                       162 pins on 348 tracks of the window, 46.6%
M6                       104 pins on 261 tracks of the window, 39.8%
free slots               281 on every second track, 15 left spare
======================== ==============================================

3 Timing
========

The worst slack of each port group is given in the table below. The fill
inputs are timed to the fill input register at the L2 budget of 480 ps.

========================== =========================== ===========================
Paths                      Base (r17 at global route)  ECO trial
========================== =========================== ===========================
fill in, setup, SS         +136.2 ps (``input_id[0]``)  +81.1 ps (``input_data[205]``)
fill out, setup, SS        +261.8 ps                    +143.0 ps
fill in, hold, FF          +45.2 ps (``input_id[4]``)   +19.7 ps (``input_id[4]``)
west in at 534 ps, SS      +0.9 ps                      +0.9 ps
west out at 480 ps, SS     +97.0 ps                     +97.0 ps
whole design, setup, SS    -24.3 ps                     -25.7 ps
========================== =========================== ===========================

The worst fill path after the ECO runs through the bit's port buffer and
six former hold buffers, now about 28 um apart::

    480.00  979.59 ^ input external delay
     38.82 1019.97 ^ port_buffer_197/Y (BUFx2_ASAP7_75t_R)
     49.28 1069.26 ^ hold53269/Y (BUFx2_ASAP7_75t_R)
    ...
     55.51 1351.79 ^ hold66105/Y (BUFx2_ASAP7_75t_R)
           1354.25   data arrival time
    438.32 1505.32   clock network delay (propagated)
                     81.13   slack (MET)

The fill input register's clock comes through its clock gate at 438 ps,
61 ps ahead of the mean arrival that the budget refers to, so the gate
takes 61 ps from every fill path. The ECO keeps the clock tree, so this
stays. The design's worst path in the base (``u_bank2/wdata[1]``, -24.3 ps)
is read about 58 ps worse at global route than on r17's extraction
(+33.3 ps). After the ECO it is unchanged, and a bank 3 input
(``u_bank3/alloc_addr[17]``) whose net the router took round the fill nets
in the junction comes first. Hold at FF
falls on the identifier bits, whose registers stand in the junction and
whose new path is shorter than the old one. Flat timing read input hold
about 22 ps worse than the flow in run r16, so +19.7 ps leaves nothing,
and the ECO's own repair must keep the flow's hold margin on these inputs
(section 7).

4 Routing
=========

The router's guides were counted over three regions: the window's corner
of the spine (x 349.8 to 369.8 um, y 226.1 to 247.9 um), the junction
between ``ray_state`` and bank 2 (x 337.8 to 369.9 um, y 114.9 to
231.1 um) and the stem below it. Each figure is the guide length along the
layer against the track length that the supply straps leave free, as given
in the table below. The M7 straps take 31% of M7 in the junction.

========== ======= ============ ============
Region     Layer   Base         ECO trial
========== ======= ============ ============
window     M4      7.8%         30.6%
window     M5      5.4%         19.0%
window     M6      7.7%         22.9%
window     M7      3.4%         10.9%
junction   M4      61.3%        63.8%
junction   M5      27.9%        43.8%
junction   M6      55.3%        56.2%
junction   M7      20.2%        32.2%
stem       M4      11.7%        12.4%
stem       M5      32.0%        26.4%
stem       M6      7.2%         8.0%
stem       M7      26.3%        21.2%
========== ======= ============ ============

The router's congestion report lists gcell edges above the adjusted
capacity (90% of the tracks above M3). None lies in the window before or
after, the junction has 11 before and 24 after, and the stem 3 and 12. No
edge anywhere exceeds the real capacity::

    base: [INFO GRT-9010] 267 gcell edges exceed the adjusted capacity by 267 tracks; all have free tracks.
    ECO:  [INFO GRT-9010] 264 gcell edges exceed the adjusted capacity by 265 tracks; all have free tracks.

5 Changes
=========

The instances changed against the base are given in the table below, as
shares of the top's 56,463 instances without fill and tap cells. The
partitions are not touched.

============================== ======== ==================================
Change                         Count    Share or note
============================== ======== ==================================
moved                          1,448    2.56%, port and hold buffers
added                          42       0.07%, BUFx4
added or moved                 1,490    2.64% of the 8% limit
resized                        4        all on the fill nets
removed                        0
clock tree cells changed       0        of 591 clock buffers and gates
fill input register            locked   not moved or resized
partitions                     0        of each partition's instances
============================== ======== ==================================

The 42 new buffers went to 31 data bits whose chains had four buffers for
five stages, to ``l2fill_id[2]`` and ``[5]``, whose port buffers later
repairs of the base had taken out, four to ``l2fill_valid`` and five to
``l2fill_ready``.

6 What the Base Needs
=====================

The fill input register was placed by the base flow in the stem, not in the
junction: the data and sector bits stand at y 78 to 88 um, about 80 um from
the old pins and 175 um of wire from the window, and only the identifier
bits stand in the junction (y 167 to 174 um). The base's hold buffers sit
beside the register, because the old path was short, and in the ECO they
become the repeaters of the longer path. The register therefore costs the
ECO its 1,448 moves, but it does not stop it. None of the other three
limits it either:

* The window holds the 266 pins on every second track of M4 and M6 with
  15 slots spare.
* Its tracks and the junction's are enough without a reservation. The
  junction's vertical layers rise to 43.8% (M5) and 32.2% (M7) of their
  free tracks, the horizontal ones by 3 points and 1 point, and no edge
  exceeds its capacity.
* The clock buffers stay, and with them the 61 ps by which the register's
  gated clock leads the mean arrival. The fill paths keep +81 ps beyond it.

The ECO needs no spare cells. It adds 42 buffers in the trial, and 53 with
the hold and slew repair of the ECO stage (section 7), and no logic or
flip-flop. Nothing changes near the west-end port registers, whose paths
are not touched by the move and already pass the ECO budgets in the base
(+0.9 ps here at global route, +18.4 ps in and +174.1 ps out on r17's
sign-off parasitics).

The trial therefore asks for no change to the base flow. The specification's
ECO readiness text should be corrected, because it promises spare cells and
reserved tracks that the ECO does not use and places the register where it
is not. The corrected points are given in the table below.

=================================== ==============================================================
Point                               Correction
=================================== ==============================================================
fill input register                 in the stem (data and sector) and the junction (identifier), about 175 um of wire from the window; the fill paths close at the ECO with the base's hold buffers moved along the path (+81.1 ps at global route)
spare cells                         none near the fill input register or the west-end port registers; the ECO adds 53 buffers and moves 1,448 (2.66% of the top)
free tracks at the junction         none reserved; M5 and M7 reach 44% and 33% of their free tracks
fill pins (ECO)                     window y 231.12 to 247.86 um, on M4 and M6 (the edge is vertical), 15.9 pins per um, 47% of M4 and 40% of M6 tracks
=================================== ==============================================================

7 ECO Stage on the Same Copy
============================

The ECO stage (``eco/eco.tcl``, target ``eco`` of ``eco/eco.mk``) takes
the same move on to a routed database. It shares the window and the move
with the trial, keeps every wire that the move does not touch, repairs
setup by sizing and hold with the flow's margins on the fill nets alone,
and routes the changed nets in detail. After extraction it repairs the nets
that the new wires pushed over a slew or load limit, every other net being
held, and routes again. It was run once on a copy of r17, to check the
script, not as the ECO revision, whose base is not built yet. It took three
minutes at four threads and 4.5 GB. Its figures, at SS and FF on the
flow's own extraction, are given in the table below.

============================== ==========================================
Figure                         ECO stage on r17
============================== ==========================================
setup, whole design            +15.6 ps (``trv1_op[1]`` at 534 ps)
hold, whole design             +9.9 ps
fill in, setup                 +82.5 ps (``input_data[207]``)
fill in, hold, with margin     +22.8 ps (``input_id[3]``)
router markers                 0 after 20 rounds
antennas                       0
slew and load                  2 nets repaired (4 buffers, 2 resized)
added or moved                 53 and 1,448, 2.66% (``compare_eco.py``)
resized, removed               11, 0
clock tree cells changed       0 of 552
============================== ==========================================

The first run of this stage put the legs down the junction at the
registers' own x. Detailed routing then ended 20 rounds with 66 markers,
all at the stem's mouth beside the corner of ``ray_state``::

    19 at ( 338.43 114.49 ) - ( 339.29 115.44 ): more nets than tracks
    14 at ( 338.49 115.46 ) - ( 339.38 116.64 ): more nets than tracks

Spreading the legs over the junction's width cleared them, and the trial
figures above are those of the spread legs.

8 What Failed or Went Unchecked
===============================

The first try moved only the buffers near the old pins (the port buffers)
with their pins and left the hold buffers at the register. Each fill net
then ran about 170 um unbuffered, and the fill inputs missed by 671.5 ps
(``input_data[233]``, SS only). A second try left the fill nets to the
layout tool's own repair, with every other net and cell held. Its design
repair added 4,013 buffers on 1,138 nets (7.1% of the top alone), and its
timing repair then took out 5,140 buffers, the fill inputs' port buffers
among them, resized 5,200 and repaired hold at SS, where no hold is judged.
Both were dropped for the spread chains of section 1.

The trial's figures rest on global routes and the partitions' views, and
hold at FF was read there but not repaired. The ECO stage's database was
not signed off: its equivalence proof, DRC, LVS, the [frozen] comparison
of sign-off, the west-edge budget check on sign-off parasitics and flat
timing were not run, and no GDS was merged.
