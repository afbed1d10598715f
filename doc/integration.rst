==========================================
Node Cache Integration Notes
==========================================

1 Placement
===========

The SoC holds 12 node caches, one beside each shader core's traversal
pipeline. Each is a hard macro of L shape, 739.692 x 462.240 um without its
north-east quarter (x > 369.846 um, y > 231.120 um), where the shader core's
texture L1 is placed. The outline is derived in the Node Cache Floorplan,
section 2, and the abstract of each delivered revision gives it exactly. The
pins sit on the edges given in the table below.

==================== ==============================================================
Edge                 Pins
==================== ==============================================================
west                 ``trv0_*``, ``trv1_*``, ``rsp0_*``, ``rsp1_*`` (toward the traversal pipeline)
south                ``l2req_*``, and ``l2fill_*`` in the base revision (toward the L2 slice)
notch, east-facing   ``l2fill_*`` in the ECO revision
notch, north-facing  ``clk``, ``rst_n``, ``apb_*``, ``scan_*``
==================== ==============================================================

The block routes on M1 to M7. M8 and M9 hold its power mesh, so SoC signals
must not cross it on M8 or M9. It needs VDD and VSS bumps in a checkerboard at
50 um pitch over its whole area, which keeps its static drop within 2.5% of
the supply (Specification, section 13).

2 Clocks and Resets
===================

``clk`` is the 937.5 MHz core clock, one eighth of the 7,500 MT/s rate that
the GPU fabric locks to. It enters at the notch's inner corner. Inside the
block every flip-flop sees 439 to 511 ps of insertion delay at SS in the
base (run r26) and 439 to 513 ps in the ECO, against a bound of 595 ps, and the Liberty
views carry it. ``apb_pclk`` is a 100 MHz clock asynchronous to
``clk``. In scan shift both clocks run at 100 MHz.

``rst_n`` and ``apb_preset_n`` are asynchronous at the pins and are
synchronized inside. Either may be asserted alone. ``clk`` must run from at
least four edges before ``apb_preset_n`` rises until 8 ``apb_pclk`` edges
after it, at power-on too. A core reset clears the
traversal state, and the block accepts requests again at most 40 cycles after
its release, once the tag sweep has ended. An APB reset leaves traffic
running. The port behaviour of each is given in
the Node Cache Interface, section 9.

3 What the Neighbours Must Do
=============================

The L2 slice must keep these rules, which the design relies on.

* It is reset with ``rst_n``, so no request, fill or credit is in flight
  across a core reset.
* It performs the requests to one address in the order in which it accepts
  them. A read accepted after a writeback of the same sector returns the
  written data.
* It returns one fill beat for every sector named in a read's mask, carrying
  the read's ``l2req_id``, and sends no other beat.
* It returns each request credit with a one-cycle pulse on ``l2req_credit``.
  The block starts with 8 credits.

The traversal pipeline must also be reset with ``rst_n``. It takes every
response without back-pressure, returns each response credit with a pulse on
``rspN_credit`` (16 per port at reset), and keeps at most one FETCH or POP
outstanding per ray. Software sets SPILL_BASE only while no ray holds spilled
sectors. No node lies in a spill region in use since the last core reset
(the 64 KB from any SPILL_BASE that the core has held since then), and node
data changes only across a core reset, whose tag sweep invalidates the
cache.

4 Port Budgets
==============

The budgets of each revision are given in the table below. They count from
the mean clock arrival at the block's registers. Setup uncertainty is 32 ps
and hold uncertainty 8 ps.

==================== ============= ============= =================================
Ports                Base (ps)     ECO (ps)      Meaning
==================== ============= ============= =================================
``trv*_`` input      427           534           external delay before the pin
``rsp*_`` output     373           480           external delay after the pin
``l2req_*`` output   480           480           external delay after the pin
``l2fill_*`` input   480           480           external delay before the pin
``apb_*`` in, out    5,000         5,000         against ``apb_pclk``
==================== ============= ============= =================================

5 Views Delivered
=================

Both revisions are delivered, the base and the ECO, each with the views in
the table below. They are built by ``make`` from the repository, as the README
describes.

==================== ==============================================================
View                 Content
==================== ==============================================================
GDS                  merged layout of the top and both partitions
LEF                  abstract with pins, obstructions on M1 to M7, and the M8 and M9 mesh
Liberty              SS, TT and FF timing models of the block
netlist              Verilog of the top, with both partitions
SPEF                 parasitics of each level
SDC                  constraints of ``func`` and ``shift``
pin order            pin names and positions per edge
==================== ==============================================================

The SDC files are written by the timer from each level's final database with
the clock tree built, and source no other file. Their port delays count from
the clock arrival at one named register clock pin (``-reference_pin``), the
register nearest the mean clock arrival at the registers at SS and FF.

The SRAM macros have only a typical Liberty view. Timing of paths through a
macro at SS and FF, in the block's own sign-off and in its Liberty views,
therefore rests on a derated typical model and is an estimate.

6 The ECO
=========

The ECO revision follows the L2 slice, which moved when the texture L1 grew.
The ``l2fill_*`` pins (266) move from the south edge to the notch's
east-facing inner edge, between y = 231.2 um and y = 247.7 um, on M4 and M6.
The traversal input budget tightens to 534 ps and the response output
budget to 480 ps. The RTL, the outline, every other pin and all clock
buffers stay as they are, and the ECO's netlist is proved equivalent to the
base RTL. The pin order file of each revision (``doc/pins``) shows the move,
and the ECO revision is meant for the next stepping once its floorplan is
approved. The Node Cache ECO note gives the change in full.

7 The Two Revisions
===================

The figures of each revision that an integrator reads are given in the
table below, from run r26. Setup is at SS and hold at FF; the sign-off
figures are the sign-off command's, the flat figures are timed across all
three levels.

================================ ====================== ======================
Figure                           Base                   ECO
================================ ====================== ======================
``l2fill_*`` pins                south, x 338.8 to      notch, east-facing,
                                 366.3 um, M5 and M7    y 231.2 to 247.6 um,
                                                        M4 and M6
west-edge budgets, in / out      427 / 373 ps (built    534 / 480 ps
                                 to 534 / 480 ps)
west-edge slack at 534 / 480 ps  +49.1 / +159.9 ps      +46.6 / +162.2 ps
sign-off setup / hold            +32.2 / +9.6 ps        +28.1 / +9.6 ps
flat setup (func) / hold         +35.4 / +9.6 ps        +29.6 / +9.6 ps
clock insertion, SS / FF         510.6 / 315.2 ps       512.6 / 316.2 ps
clock skew, SS / FF              71.6 / 63.7 ps         73.3 / 64.0 ps
static drop, VDD / VSS           1.24% / 1.07%          1.07% / 1.08%
sign-off verdict                 SIGNOFF PASS           SIGNOFF PASS
================================ ====================== ======================

Both revisions share the partitions' views, which the ECO leaves alone.
