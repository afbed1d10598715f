==================================================
r08: Partition Keep-outs and the ray_state Outline
==================================================

The floorplan check of r07 failed on two items::

    utilization                  53.1% (target 52 +/- 1)                      FAIL
    keep-outs                    0 of 5 kept 1.00 um clear                    FAIL

``ray_state`` was sized to 52.0% at the floorplan, and its global placement
added 2.1% of area, mostly buffers on the MSHR file's wide selects. Its core
is now sized to 51.5% at the floorplan. At the top the rows were cut round
each partition, but no blockage marked the halo, so each partition now
carries the same 1 um hard blockage as a macro. Both partitions and the top
were run again from commit 79a94f8, whose RTL had also moved on. The figures
are given in the table below.

====================== =============== ===============
Item                   r07             r08
====================== =============== ===============
ray_state floorplan    52.0%           51.4%
ray_state after GPL    53.1%           52.6%
ray_state WNS          +43.1 ps        +49.7 ps
top keep-outs          0 of 5          5 of 5
top WNS                -70.8 ps        -40.0 ps
top TNS                -212.0 ps       -114.7 ps
top synthesized cells  21,421          21,597
====================== =============== ===============

The top gained 31 ps on the response arbiter's loop, now from bank 3's
``rsp_valid`` to bank 0's ``rsp_take`` (701 um, 15 buffers), with the RTL of
the dispatcher and the port heads changed in between. The loop and the
dispatch to bank 3 remain the worst paths:

================================= ======================== ======= ====== ======= ======= ======
Start                             End                      Slack   Setup  Logic   Buffers Length
                                                                                          (um)
================================= ======================== ======= ====== ======= ======= ======
u_bank3/rsp_valid                 u_bank0/rsp_take         -40.0   261.0  271.4   336.5   701
u_bank3/rsp_valid                 u_bank3/rsp_take         -39.6   262.1  271.7   341.4   690
u_port_in1.skid_count             u_bank3/pq_valid[0]      -35.1   346.7  393.5   167.6   423
================================= ======================== ======= ====== ======= ======= ======

The floorplan check now passes every item on both partitions. At the top it
fails only its pin-edge item, which takes ``rsp0`` and ``trv0`` as prefixes
that its plan does not list, while every port lies on its planned edge.
Placement of the top with ``set_effort high``, and with room for long late
nets, left the worst slack of r07 unchanged at -70.8 ps, so the loop is set
by the RTL and the floorplan, not by the repair.

The project's checks were run on the placed designs of r08, with the
results given in the table below. The equivalence runs prove the netlist
after global placement, with the scan chains stitched, equal to the RTL.

===================================== ============ ============ ============
Check                                 cache_bank   ray_state    node_cache
===================================== ============ ============ ============
equivalence with the RTL              proved       proved       proved
early sign-off                        passed       passed       passed
floorplan check                       9 of 9       8 of 8       8 of 9
SLVT share of cells                   1.3%         2.7%         7.4%
west-edge input at 534 ps             no ports     no ports     +51.0 ps
west-edge output at 480 ps            no ports     no ports     +6.4 ps
===================================== ============ ============ ============

The west-edge figures come from the project's budget check, which times the
DEF with the platform's wire values. The output path to ``trv1_ready`` is
close: one flop drives both ready ports and the dispatcher, and is placed
between them.
