==========================================
Node Cache ECO: Fill Pin Move
==========================================

1 Change
========

The L2 slice moved when the shader core's texture L1 grew, so the ECO
revision of the node cache takes its 266 L2 fill pins (``l2fill_*``) from
the south edge to the notch's east-facing inner edge, and tightens the
traversal input budget and the node response output budget. The RTL, the
outline, both partitions, every other pin and every clock buffer stay as
the base revision has them.

The ECO is a script on the routed database of the base (``eco/eco.tcl``,
``make eco``), which writes its own database, DEF and netlist into the ECO's
build folder (``build/eco``). Its functional constraints are
``eco/node_cache_func.sdc``. ``make gds-eco`` merges its GDS with the
base's partition layouts. Scan shift gives every core port 5 ns by name,
whatever its edge, so the ECO keeps the base's shift constraints. Its
sign-off configuration is ``signoff/node_cache_eco.toml``, with the ECO
budgets in ``signoff/node_cache_eco.limits.toml`` ahead of the top's own
limits.

2 Port Budgets
==============

The budgets of the two revisions are given in the table below. They count
from the mean clock arrival at the block's registers.

============================== ========= ============ ============
Ports                          Mode      Base (ps)    ECO (ps)
============================== ========= ============ ============
``trv*``, ``rsp*`` inputs      func      427          534
``trv*``, ``rsp*`` outputs     func      373          480
``l2req_*``, ``l2fill_*``      func      480          480
core scan ports                func      480          480
``apb_*``, APB scan chain      func      5,000        5,000
every port                     shift     5,000        5,000
============================== ========= ============ ============

3 Pins
======

Each group's edge and span in the two revisions is given in the table
below, as the pin order files of the hand-off give them for the routed top
of run r17 and the ECO stage's output on it (Node Cache Runs, r18,
section 7). Spans run along the edge between the outermost pin centres. Only
the fill pins move.

============== ========================== ===================== =========
Group          Edge                       Span (um)             Layers
============== ========================== ===================== =========
``trv0_*``     west                       y 116.556 to 128.700  M4, M6
``trv1_*``     west                       y 117.756 to 128.940  M4, M6
``rsp0_*``     west                       y 138.684 to 222.012  M4, M6
``rsp1_*``     west                       y 139.164 to 221.264  M4, M6
``l2req_*``    south                      x 341.580 to 368.912  M5, M7
``l2fill_*``   base: south                x 338.844 to 363.756  M5, M7
``l2fill_*``   ECO: notch, east-facing    y 231.228 to 247.644  M4, M6
``clk``        notch, north-facing        x 371.868             M5
``rst_n``      notch, north-facing        x 371.964             M5
``apb_*``      notch, north-facing        x 372.060 to 379.932  M5
``scan_*``     notch, north-facing        x 380.028 to 384.924  M5
============== ========================== ===================== =========

The east-facing edge is vertical, so the fill pins take the horizontal
layers, 162 on M4 and 104 on M6, at x = 369.654 um. They stand in bus order
from the notch's inner corner (369.846, 231.120) up to the halo of bank 1,
on every second track, 16.2 pins per um of the span.

4 Layout Changes
================

The instances that the ECO stage changed on r17 are given in the table
below (``scripts/compare_eco.py``, ``make eco-compare``), as shares of the
top's 56,463 instances without fill and tap cells.

============================== ======== ==============================================
Change                         Count    Share or content
============================== ======== ==============================================
added                          53       0.09%, all buffers: 42 repeaters of the fill
                                        chains, 7 hold and 4 slew buffers
moved                          1,448    2.56%: 1,180 hold and 263 port buffers of the
                                        fill nets, 5 other repair buffers
added or moved                 1,501    2.66%, against the limit of 8%
resized                        11       buffers of the fill nets and of the slew repair
removed                        0
clock buffers and gates        0        of 552 changed
``cache_bank`` instances       0        of 32,178
``ray_state`` instances        0        of 46,074
============================== ======== ==============================================

The ECO adds no logic and no flip-flop, so no clock leaf or scan chain
changes. The stage took the wires off the 1,764 nets that the move and the
repair touched and routed them again in detail, then did the same for the 8
nets of the slew repair.

5 Timing
========

The ECO stage's own figures on r17, at SS for setup and FF for hold on the
flow's extraction and the ECO's constraints, are given in the table below
(Node Cache Runs, r18, section 7).

============================== ==========================================
Figure                         ECO stage on r17
============================== ==========================================
setup, whole design            +15.6 ps (``trv1_op[1]`` at 534 ps)
hold, whole design             +9.9 ps
fill inputs, setup             +82.5 ps (``l2fill_data[207]``)
fill inputs, hold              +22.8 ps (``l2fill_id[3]``)
router markers                 0
antennas                       0
============================== ==========================================

The top is timed here through the partitions' timing models, and the SRAMs
have a typical view only, so these figures are estimates. The fill input
register's clock comes through its clock gate about 61 ps ahead of the mean
arrival, and the ECO keeps the clock tree, so every fill path keeps that
loss.

6 Proofs and Sign-off
=====================

The ECO's netlist is proved equal to the frozen RTL by ``make eq-eco``. On
the ECO stage's output from r17, against the RTL of that run (commit
``6f49038``), the proof is equivalent. It compared 4,886 points (1,524
output bits, 3,311 input pins of the five partition instances and 51
register inputs) over 8,019 registers on each side, with ``scan_en`` held
at 0, and took 15 s and 1.3 GB.

The ECO revision's sign-off, with its ``[frozen]`` comparison against the
base's final DEF, has not been run. No ECO layout has been timed on
sign-off parasitics or flat across the partitions. Every figure above comes
from r17 and is taken again on the final base database.

7 Views
=======

``make handoff`` builds both revisions' views into ``build/handoff/base``
and ``build/handoff/eco``, as listed in the table below. The ECO's
partition views are links to the base's.

==================== ==============================================================
View                 Files of each level
==================== ==============================================================
GDS                  ``LEVEL.gds``, a link to the build's GDS (the top's is merged)
LEF                  ``LEVEL.lef``, the top's with its blockages cut back to the L
Liberty              ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
netlist              ``LEVEL.v``, without fill and tap cells
SPEF                 ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
SDC                  ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
pin order            ``LEVEL.pins``
==================== ==============================================================

Each corner's Liberty is written in a session of its own, from the
functional constraints without their driving cells. The timing models leave
out exceptions given with ``-to``, such as the bounds on the crossings
between ``clk`` and ``apb_pclk``, so they may be tighter than the block.
