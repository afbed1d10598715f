====================================
r20: ECO Budgets in the Base's Flow
====================================

The specification's ECO readiness section holds the base's west-edge paths
to the ECO's budgets (534 ps in, 480 ps out) from the first layout, and the
project's ECO budget check reads them on the routed top with its sign-off
parasitics. On the layout of r19 the check failed by 3.0 ps::

    west-edge input   budget 534 ps into trv*, rsp*     worst slack     -3.0 ps at u_port_in1.head_dest[0]$_DFF_P_/D  FAIL
    west-edge output  budget 480 ps out of trv*, rsp*   worst slack     20.1 ps at trv0_ready  PASS

The flow had never read the ECO budgets. It repaired the west edge to the
base's own budgets (427 ps in, 373 ps out), and the earlier layouts met
the ECO's with 13 to 18 ps to spare only because their paths came out
short (r16c and r17). The ECO stage on a copy of r19 read the same input
path at -5.5 ps before routing.

The top's flow margins now read the ECO budget constraints after the
functional ones (``flow/margins_node_cache.tcl``), in every stage that
repairs timing after the tree, and set the hold margins after them, since
those budgets set the ``-min`` delays to 0. Sign-off still reads the base's
constraints as they are. The top was built again from its placement of r19,
on the same partitions. The figures are given in the table below.

=============================== ============== ==============
Figure                          r19            r20
=============================== ============== ==============
flow setup, SS                  +55.3 ps       +59.6 ps
flow hold                       +10.9 ps       +10.6 ps
router markers                  0              0
ECO budget check, input         -3.0 ps        +95.6 ps
ECO budget check, output        +20.1 ps       +116.8 ps
=============================== ============== ==============

The flow of r19 timed the west edge at the base's budgets, and that of r20
at the ECO's, which are tighter on both sides, so its figure covers both. The ECO budget check reads the routed top on
the parasitics that the sign-off command extracted (``--only parasitics``).

Flat timing of r20, on the routed netlists and sign-off parasitics of all
three levels (``make flat-timing``), is given in the table below. It was not
run on r19.

================================ =============== ===============
Figure                           SS              FF
================================ =============== ===============
setup, func                      +16.4 ps        not judged
setup, shift                     +800.9 ps       not judged
hold, func and shift             not judged      +10.1 ps
skew, clk                        68.7 ps         48.8 ps
insertion, clk                   506.9 ps        306.2 ps
================================ =============== ===============

The worst flat setup path ends at the output ``l2req_data[28]``, from its
register in the L2 arbiter. The whole sign-off of r20 has not been run.
