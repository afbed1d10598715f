=====================
Timing constraints
=====================

1 Clocks and modes
==================

The node cache is timed in two modes at every level. Every SDC is written in
picoseconds and femtofarads, the units of the ASAP7 standard-cell Liberty. The
clocks of each mode are listed in the table below.

=========  ==========  ===========  ==========================================
Clock      Port        func (ps)    shift (ps)
=========  ==========  ===========  ==========================================
clk        clk         1,067        10,000
apb_pclk   apb_pclk    10,000       10,000 (top level only)
=========  ==========  ===========  ==========================================

Both clocks carry 32 ps of setup and 8 ps of hold uncertainty. Cells and nets
are derated by 5% early and late. The SRAM macros have a typical Liberty view
only, so the partitions derate them by 10%. In ``func`` the case analysis holds
``scan_mode`` and ``scan_en`` at 0, and in ``shift`` at 1.

Every port budget counts from the mean clock arrival at the registers
(``at_mean_arrival``). Before clock-tree synthesis this is the ideal clock edge.
After it, the flow sets ``clock_tree_built`` and reads the SDC again, and each
budget then refers to the register nearest the mean arrival. Every input is
driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF. A partition's
timing views are written with ``timing_model_view`` set, which leaves the
driving cell out of the model's arcs.

2 Top-level budgets
===================

The top-level budgets are the specification's. They are listed in the table
below for ``func``. In ``shift`` every data port has 5,000 ps in each direction
against its own clock.

==========================  ==========  ===========  =============
Ports                       Input (ps)  Output (ps)  Clock
==========================  ==========  ===========  =============
trv0_*, trv1_*              427         373          clk
rsp0_*, rsp1_*              427         373          clk
l2req_*, l2fill_*           480         480          clk
apb_* (APB slave)           5,000       5,000        apb_pclk
scan_in, scan_out           480         480          clk
scan_in[4], scan_out[4]     5,000       5,000        apb_pclk
==========================  ==========  ===========  =============

The scan ports hold still in ``func`` and take the budget of the south-edge
ports there, so that they stay timed without an exception. Scan chain 4
(``scan_in[4]``, ``scan_out[4]``) shifts the APB registers and is timed
against ``apb_pclk``. Chains 0 to 3 belong to the top's core registers,
and chains 5 to 24 to the partitions, four each in the order ``u_bank0`` to
``u_bank3`` and ``u_ray_state``.

The ECO revision tightens the west edge to 534 ps in and 480 ps out. The file
``node_cache_eco_budget.sdc`` is read after ``node_cache_func.sdc`` and sets
these budgets, so that the base layout can be held to them from placement on.

3 Partition budgets
===================

A path between a partition and the top, or between two partitions, is one core
cycle long. After the 32 ps setup uncertainty, 1,035 ps remain. The launching
level's share covers its clock-to-output and its output buffering. The top's
share covers the crossbar and arbitration logic and the wire across the spine,
which is at most about 450 um (bank 3 to ``ray_state``). With the router's
estimate for M5 (19 ohm and 0.17 fF per um) and a BUFx4 every 100 um, that wire
costs about 200 ps at the slow corner. The receiving level's share covers its
input muxing, such as a bank's queue write, and the setup of its capture
register. The shares are given in the table below.

===================================  ===========  ===========  ============
Path                                 Launch (ps)  Top (ps)     Capture (ps)
===================================  ===========  ===========  ============
partition register to partition      275          325          435
top register to partition            (in top)     600          435
partition register to top register   275          760          (in top)
partition to top and back (takes)    275          475          285
synchronized reset to partition      (in top)     400          635
===================================  ===========  ===========  ============

The launch share is 275 ps. A dedicated port register and the inverter that
follows the kit's inverted-output flops take 95 ps at the slow corner before any
wire, and placement adds an output buffer, so a 200 ps share missed by about
80 ps in the bank's first layout estimate.

A partition's SDC holds the partition to its own share, and gives the rest of
the cycle to the outside as a port delay. The values that follow are used at
both partitions, in both modes, since the top's share is logic and wire and
does not follow the period.

====================================================  ==========  ===============
Partition ports                                       Delay (ps)  Kind
====================================================  ==========  ===============
outputs (launched from registers), ``scan_out``       760         output
inputs through the top's routing, ``scan_in``         600         input
``rsp_take`` (bank), ``ersp_take``, ``l2rd_ready``    750         input
``rst_n`` (already synchronized by the top)           400         input
``scan_in``, ``scan_out`` in ``shift``                5,500       input, output
====================================================  ==========  ===============

The scan budget in ``shift`` is the top's 5,000 ps and 500 ps for the route
between the notch and the partition. Every ``-min`` delay is 0, so hold at a
partition pin is closed as if the top changed the signal at the clock edge.

4 Timing exceptions
===================

The exceptions are the same at the top in both modes. The partitions have
none. Each is listed in the table below with its reason, which is also written
above it in the SDC.

======================================================  =======================================================
Exception                                               Reason
======================================================  =======================================================
``set_max_delay 1067 -ignore_clock_latency``            The resets are asynchronous at the pins and enter
from ``rst_n``, ``apb_preset_n``                        two-flop synchronizers. The wire to the first stages
                                                        is bounded by one core period.
``set_false_path -hold`` from ``rst_n``,                A synchronizer's first stage may go metastable.
``apb_preset_n``
``set_max_delay 1067 -ignore_clock_latency``            Configuration crosses as held data behind a
from ``apb_pclk`` to ``clk``                            synchronized toggle and settles within one core
                                                        period, before the toggle leaves its synchronizer.
``set_false_path -hold`` from ``apb_pclk`` to ``clk``   The clocks are asynchronous.
``set_max_delay 1067 -ignore_clock_latency``            Status and the acknowledge toggle return the same way.
from ``clk`` to ``apb_pclk``
``set_false_path -hold`` from ``clk`` to ``apb_pclk``   The clocks are asynchronous.
``set_case_analysis`` on ``scan_mode``, ``scan_en``     They select the mode.
======================================================  =======================================================

No multicycle path and no false path inside one clock is used. The bound of
1,067 ps is the longest that the specification's limits allow.
