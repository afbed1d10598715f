====================================
r06, r07: Placement of the Top Level
====================================

The top was placed on the abstracts and slow timing views written from the
placed partitions, which are estimates until the partitions are routed.

================= ========= ========= ============ ============== ============
Run               WNS (ps)  TNS (ps)  Logic cells  Buffers added  SLVT share
================= ========= ========= ============ ============== ============
r06               -51.9     -206.9    45,805       about 24,300   5.6%
r07               -70.8     -212.0    44,862       about 23,400   6.8%
================= ========= ========= ============ ============== ============

The top synthesizes to 21,421 to 21,514 cells. Global placement ends near
-500 ps, and its repair and the electrical repair add about 23,000 buffers,
most of them on the 512-bit response buses and the write-data and read-data
buses, which run up to 700 um along the spine.

1 Worst paths (r07)
===================

The worst paths are given in the table below, from the placer's list of
failing paths (times in ps).

================================= =============================== ======= ===== ====== ======= ===== ======
Start                             End                             Slack   Setup Launch Logic   Wire  Length
                                                                                       +buf          (um)
================================= =============================== ======= ===== ====== ======= ===== ======
u_bank0/rsp_valid                 u_bank0/rsp_take                -70.8   262.8 85.7   625.9   131.5 753
u_bank0/rsp_valid                 u_bank3/rsp_take                -33.0   262.9 85.7   592.3   127.1 699
u_port_in0.skid_count             u_bank3/pq_valid[1]             -23.4   345.2 42.4   553.6   117.2 437
u_port_in0.skid_count             u_bank2/pq_valid[0]             -14.1   347.2 40.2   572.2   89.6  241
u_fill.input_id                   u_bank3/fill_valid              -10.0   196.5 57.4   657.9   133.2 415
================================= =============================== ======= ===== ====== ======= ===== ======

The worst path is the response arbiter's loop. A bank's ``rsp_valid`` goes
to the arbiter, which weighs all four banks and the credits of both ports,
and ``rsp_take`` returns to the bank in the same cycle. Banks 0 and 3 stand
550 um apart, so the loop runs about 750 um whichever way the arbiter is
placed. The bank uses 86 ps to launch ``rsp_valid`` and 263 ps behind
``rsp_take``, both inside its budget, and the top's share, 750 ps less the
launch, is 664 ps against the 757 ps that the loop takes. The fix is in the
RTL: a registered grant, or one arbiter for each side of the junction.

The dispatch paths from the west port registers to banks 2 and 3 carry
250 to 440 um of wire after 300 to 400 ps of logic, so they too are near the
edge of one cycle.

2 Spine
=======

The trial global route found the top routable, with 3% to 4% of the die
above the router's easy capacity, the tightest gcell at 120% near the
junction's west side (271, 112). The measured cut counts are in
``doc/floorplan.rst``, section 3.

3 Not checked
=============

The partition views carry no clock tree, so the top's slack leaves out the
partitions' insertion delay and skew. Hold is not repaired before the tree.
