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

It takes two minutes at four threads and 3.3 GB. The ``eco-trial-picture``
target draws the window, the junction and the stem with the fill buffers
highlighted (``reports/window.png`` in the output folder).

1 Method
========

The router's global route skips every net that has wires and counts none
of their tracks, so an incremental route on the routed base sees an empty
die. The trial therefore takes the fillers and every signal wire off the
copy and routes the whole top globally, which gives the base figures. The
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
register. The path from the window to the register is cut into equal
stages of at most 40 um, and the chain's buffers are spread over them, the
first beside the pin. A chain shorter than its stages gets BUFx4 buffers.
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
fill in, setup, SS         +136.2 ps (``input_id[0]``)  +81.7 ps (``input_data[145]``)
fill out, setup, SS        +261.8 ps                    +134.9 ps
fill in, hold, FF          +45.2 ps (``input_id[4]``)   +22.3 ps (``input_id[4]``)
west in at 534 ps, SS      +0.9 ps                      +0.9 ps
west out at 480 ps, SS     +97.0 ps                     +97.0 ps
whole design, setup, SS    -24.3 ps                     -25.6 ps
========================== =========================== ===========================

The worst fill path after the ECO runs through the bit's port buffer and
six former hold buffers, now about 28 um apart::

    480.00  979.64 ^ input external delay
     39.31 1020.66 ^ port_buffer_130/Y (BUFx2_ASAP7_75t_R)
     50.11 1070.77 ^ hold52919/Y (BUFx2_ASAP7_75t_R)
    ...
     57.45 1350.88 ^ hold66099/Y (BUFx2_ASAP7_75t_R)
           1353.02   data arrival time
    438.33 1505.33   clock network delay (propagated)
                     81.72   slack (MET)

The fill input register's clock comes through its clock gate at 438 ps,
61 ps ahead of the mean arrival that the budget refers to, so the gate
takes 61 ps from every fill path. The ECO keeps the clock tree, so this
stays. The design's worst path in the base (``u_bank2/wdata[1]``, -24.3 ps)
is read about 58 ps worse at global route than on r17's extraction
(+33.3 ps). After the ECO it is unchanged, and a bank 3 input
(``u_bank3/alloc_addr[17]``, -25.6 ps) whose net the router took round the
fill nets in the junction comes first. Hold at FF
falls on the identifier bits, whose registers stand in the junction and
whose new path is shorter than the old one. Flat timing read input hold
about 22 ps worse than the flow in run r16, so +22.3 ps leaves little, and
the ECO's own repair must keep the flow's hold margin on these inputs.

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
window     M4      7.8%         34.1%
window     M5      5.4%         17.7%
window     M6      7.7%         26.4%
window     M7      3.4%         8.8%
junction   M4      61.3%        64.3%
junction   M5      27.9%        43.9%
junction   M6      55.3%        57.0%
junction   M7      20.2%        32.7%
stem       M4      11.7%        11.3%
stem       M5      32.0%        26.4%
stem       M6      7.2%         7.6%
stem       M7      26.3%        21.3%
========== ======= ============ ============

The router's congestion report lists gcell edges above the adjusted
capacity (90% of the tracks above M3). None lies in the window before or
after, the junction has 11 before and 40 after, and the stem 3 and 18. No
edge anywhere exceeds the real capacity::

    base: [INFO GRT-9010] 267 gcell edges exceed the adjusted capacity by 267 tracks; all have free tracks.
    ECO:  [INFO GRT-9010] 261 gcell edges exceed the adjusted capacity by 262 tracks; all have free tracks.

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
resized                        39       all on the fill nets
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
become the repeaters of the longer path. The ECO therefore needs no spare
cells: it adds 42 buffers, and no new logic or flip-flop. Nothing changes
near the west-end port registers, whose paths are unchanged by the move
and pass the ECO budgets in the base (+0.9 ps here at global route, +18.4 ps
in and +174.1 ps out on r17's extraction). The junction needs no reserved
tracks either: its vertical layers rise to 43.9% (M5) and 32.7% (M7) of
their free tracks, the horizontal ones by 3 points and 2 points, and no
edge exceeds its capacity. The window holds the pins on every second track
with 15 slots spare.

The trial therefore asks for no change to the base flow. The specification's
ECO readiness text should be corrected, because it promises spare cells and
reserved tracks that the ECO does not use and places the register where it
is not. The corrected points are given in the table below.

=================================== ==============================================================
Point                               Correction
=================================== ==============================================================
fill input register                 in the stem (data and sector) and the junction (identifier), about 175 um of wire from the window; the fill paths close at the ECO with the base's hold buffers moved along the path (+81.7 ps at global route)
spare cells                         none; the ECO adds 42 buffers and moves 1,448 (2.64% of the top)
free tracks at the junction         none reserved; M5 and M7 reach 44% and 33% of their free tracks
fill pins (ECO)                     window y 231.12 to 247.86 um, on M4 and M6 (the edge is vertical), 15.9 pins per um, 47% of M4 and 40% of M6 tracks
=================================== ==============================================================

7 What Failed or Went Unchecked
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

Nothing was routed in detail, extracted or signed off. The figures rest on
global routes and the partitions' views, and hold at FF was read but not
repaired. The ECO's detailed route on the routed base, its antenna check,
its equivalence proof and the [frozen] comparison of sign-off were not run,
and neither was flat timing.
