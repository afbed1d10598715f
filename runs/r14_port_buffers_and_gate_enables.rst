==========================================
r14: Port Buffers and Clock Gate Enables
==========================================

The first full sign-off of the bank ran on its third route of r13, built
from the placement of commit f67448d. Setup and hold passed in both modes
at every corner (+25.6 ps and +10.0 ps), as did the clocks, DRC, LVS,
routing, IR drop and the gate-level runs. Three checks failed::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 74 ports meet logic with no buffer or pad between:
            alloc_addr[0], alloc_addr[10], alloc_addr[11], alloc_addr[12], alloc_addr[13] and 69 more
    FAIL  mutants      1 of 2 items passed
            fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
    ERROR record       0 of 1 items passed

Placement leaves the ports as synthesis made them, and 74 of the bank's
ports met logic gates directly (``alloc_addr``, ``alloc_mshr``,
``fill_set``, ``fill_way`` and ``fill_sector`` into AO32 gates,
``miss_addr`` and ``alloc_ack_mshr`` from them). The clock-tree stage now
buffers every port but the clock and the mode inputs before the tree is
built: 1,611 buffers in the bank and 1,530 in ``ray_state``, about 0.5% of
the core each. The mutants belong to the testbench, and the record needs a
run with ``--record``.

The buffer on ``rsp_take`` broke the bank's setup at three clock gate
enables of the response FIFO::

    Startpoint: rsp_take (input port clocked by clk)
    Endpoint: u_response_fifo.g_entry[0].u_gate.u_cell
              (rising clock gating-check end-point clocked by clk)
                            197.67  197.67   clock network delay (propagated)
                            750.00  947.67 ^ input external delay
         8    8.02   13.39   19.22  972.34 ^ input2565/Y (BUFx12f_ASAP7_75t_SL)
         2    1.49   13.86   20.30  992.64 ^ remap2105/Y (AND2x2_ASAP7_75t_SL)
         1    4.52   37.25   33.31 1025.96 ^ _27360_/Y (AO332x2_ASAP7_75t_SL)
                             56.81 1123.81   clock network delay (propagated)
                            -94.07  997.74   library setup time
                                    -29.38   slack (VIOLATED)

The top's share of this loop leaves the bank 317 ps after the mean clock
arrival, and each gate, with 585 registers behind it, is clocked 141 ps
before that mean. Placement had sized the gates for those registers, up to
``ICGx8DC``, whose enable setup is 94 ps at the slow corner. Three changes
were tried, each from the saved placement.

* Repair aimed at 850 ps on ``rsp_take``, as placement does: the miss grew
  from 19.7 to 29.4 ps after the tree, and the aims were dropped.
* Copies of the gates, each with fewer registers: the miss grew to 43 ps
  before repair, since the enable then drove more gates.
* Every gate set to ``ICGx4_ASAP7_75t_SL`` before the tree: trying each
  size on the saved tree gave the slacks below, and the plain x4 was kept.

=========================== ===============
Gate of ``g_entry[0]``      Slack (ps)
=========================== ===============
ICGx8DC_ASAP7_75t_L         -36.0
ICGx8DC_ASAP7_75t_SL        -22.1
ICGx4_ASAP7_75t_R           -15.2
ICGx4_ASAP7_75t_L           -4.3
ICGx4_ASAP7_75t_SL          +1.2
=========================== ===============

With the x4 gates the bank read -3.1 ps after the tree and -0.9 ps after
the routed repair, which had sized the gates back up to ``ICGx8DC_SL``,
whose setup was 52 ps against the x4's. With the gates kept at their size
through every repair, the bank reads +2.0 ps on extracted routes at the
end of the routed repair. The figures of the bank's worst setup endpoint
are given in the table below, at the slow corner.

==================================== =========== =========== ===========
Layout                               After tree  Global      Extracted
                                                 route       routes
==================================== =========== =========== ===========
no port buffers (first sign-off)     +3.2        +24.6       +28.9
port buffers                         -19.7       -23.0       -20.0
port buffers, repair aims            -29.4       not run     not run
x4 gates, repair aims                -6.9        -6.4        -4.4
x4 gates                             -3.1        -5.8        -0.9
x4 gates kept through repair         -4.2        -5.5        +2.0
==================================== =========== =========== ===========

Both partitions were then built again from the saved placements with the
final flow of commit e7ad7ed, which also repairs slew with a 10% margin and
repairs the scan enable trees on extracted routes (an x1 inverter in
``ray_state``'s ``scan_en`` tree had driven ten pins to 333 ps against the
320 ps limit, unseen by the flow's timer, since the constraints hold
``scan_en`` constant). The bank's whole sign-off of that build passes
every check, and its only failures were pending rows under which nothing
failed any more::

    PASS  slack        36 of 36 items passed
    FAIL  electrical   13 of 14 items passed
            fail pending/port_buffers: nothing fails under the pending row
            cache_bank:electrical:port_buffers: remove the row
    FAIL  mutants      2 of 3 items passed
            fail pending/*: nothing fails under the pending row cache_bank:mutants: remove the row
    figures: ... setup_slack_ns=0.001724 hold_slack_ns=0.009678 ...

With those rows removed, the same build of the bank gives
``SIGNOFF PASS cache_bank: 27 passed``. The bank's figures before and
after are given in the table below.

=============================== ================= =================
Item                            first sign-off    final flow
=============================== ================= =================
setup slack, all modes (ps)     +25.6             +1.7
hold slack, all modes (ps)      +10.0             +9.7
ports on logic unbuffered       74                0
design area (um2)               10,860 (56%)      10,899 (56%)
router markers                  0                 0
=============================== ================= =================

The whole sign-off of ``ray_state`` from the same flow ends open on its
mutants alone, which belong to the testbench (25 of 30 caught against a
bar of 26)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    OPEN  mutants      1 of 2 items passed
    figures: ... setup_slack_ns=0.039596 hold_slack_ns=0.010015 ...
    SIGNOFF OPEN ray_state (not signed off): 26 passed; open: mutants

Its figures before and after are given in the table below. The run before
the slew repair was stopped before its constraint audit finished.

=============================== ================= =================
Item                            before the slew   final flow
                                repair
=============================== ================= =================
setup slack, all modes (ps)     met               +39.6
hold slack, all modes (ps)      met               +10.0
pins over the slew limit        10 (333 ps)       0
design area (um2)               10,274 (56%)      10,152 (55%)
router markers                  0                 0
=============================== ================= =================

Neither partition holds its utilization target after the back end: the
bank was placed at 54.1% and ends at 56%, and ``ray_state`` at 52.7% and
55%, with about 2,000 to 2,500 hold buffers and 1,500 to 1,600 port
buffers added after placement. The outlines carry no allowance for them.
