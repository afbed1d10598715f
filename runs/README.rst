====
Runs
====

Each run below decided something about the layout, and each has a record
beside this file with its reports, the cause and the fix. Timing is at the
slow corner (SS, 0.63 V, 100 C) with the constraints of ``constraints/``:
5% derates, 32 ps setup uncertainty, ideal clocks before the tree. Hold is
not repaired before the clock tree, and nothing is routed yet, so hold and
DRC are not run. Overflow is that of the trial global route of the placed
design, as the share of the die above the router's easy capacity.

The runs are listed in the table below. Area is the placed area of cells,
taps and macros, with the core utilization in brackets.

===== ============ ========= ================== ========== ========== ======== ================ ========= =====================
Run   Level        Commit    Stage reached      WNS (ps)   TNS (ps)   Hold     Overflow         DRC       Area (um2)
===== ============ ========= ================== ========== ========== ======== ================ ========= =====================
r01   cache_bank   21a01d0   placement          +58.4      0          not run  1%, routes       not run   9,755 (54.7%)
r02   ray_state    21a01d0   placement          +41.8      0          not run  2%, routes       not run   9,180 (53.3%)
r03   node_cache   7b559b8   floorplan, failed  not run    not run    not run  not run          not run   not run
r04   node_cache   7b559b8   global placement,  not run    not run    not run  not run          not run   not run
                             failed
r05   node_cache   7b559b8   placement, failed  -411.8     -42,454    not run  not run          not run   not run
                             (after global)
r06   node_cache   7b559b8   placement          -51.9      -206.9     not run  4%, routes       not run   98,267 (30.5%)
r07   cache_bank   7b559b8   placement          +19.5      0          not run  0%, routes       not run   10,350 (54.6%)
r07   ray_state    7b559b8   placement          +43.1      0          not run  3%, routes       not run   9,194 (53.1%)
r07   node_cache   7b559b8   placement          -70.8      -212.0     not run  3%, routes       not run   102,714 (30.6%)
r08   cache_bank   79a94f8   placement          +19.5      0          not run  0%, routes       not run   10,350 (54.6%)
r08   ray_state    79a94f8   placement          +49.7      0          not run  3%, routes       not run   9,203 (52.6%)
r08   node_cache   79a94f8   placement          -40.0      -114.7     not run  3%, routes       not run   103,002 (30.7%)
r09   cache_bank   8dcb83d   placement          +46.4      0          not run  1%, routes       not run   10,402 (54.9%)
r09   ray_state    8dcb83d   placement          +39.9      0          not run  3%, routes       not run   9,651 (52.6%)
r09   node_cache   8dcb83d   placement          -61.0      -199.8     not run  3%, routes       not run   103,686 (30.9%)
r10   cache_bank   ebead3c   placement          +57.4      0          not run  0%, routes       not run   10,455 (55.2%)
r10   ray_state    ebead3c   placement          +39.9      0          not run  3%, routes       not run   9,651 (52.6%)
r10   node_cache   ebead3c   placement          -5.2       -5.2       not run  4%, routes       not run   103,835 (31.0%)
r11   cache_bank   6725bac   placement          +75.4      0          not run  0%, routes       not run   10,448 (54.1%)
r11   ray_state    6725bac   placement          +45.5      0          not run  3%, routes       not run   9,662 (52.7%)
r11   node_cache   6725bac   placement          +29.7      0          not run  3%, routes       not run   105,283 (31.0%)
r12   node_cache   46b3f1a   routed, GDS        -154.5     -2,478.9   +4.4     0 over capacity  416       106,264 (31%)
r13   cache_bank   6e60156   routed, GDS,       +25.6      0          +10.0    0                0         56.3% of the core
                             whole sign-off
r13   ray_state    e5b31bf   routed, GDS,       met        0          met      0                0         not read
                             whole sign-off
r14   cache_bank   e7ad7ed   routed, GDS,       +1.7       0          +9.7     0                0         10,899 (56%)
                             whole sign-off
r14   ray_state    e7ad7ed   routed, GDS,       +39.6      0          +10.0    0                0         10,152 (55%)
                             whole sign-off
r15   node_cache   b70df7f   routed, GDS        see r15    0          see r15  0 over capacity  0         see r15
                             record
r16   cache_bank   f0f5ff5   routed, GDS,       +1.7       0          +9.7     0                0         10,899 (56%)
                             whole sign-off
r16   ray_state    f0f5ff5   routed, GDS,       +39.6      0          +10.0    0                0         10,152 (55%)
                             whole sign-off
r16   node_cache   f0f5ff5   routed, GDS,       +42.7      0          +12.1    0 over capacity  0         see r16
                             whole sign-off                                                               record
r17   node_cache   6f49038   routed, GDS        +37.5      0          +9.6     0 over capacity  0         see r17
                                                                                                          record
r18   node_cache   6f49038   ECO trial at       see r18    see r18    see r18  0 over capacity  not run   see r18
                             global route                                                                 record
r19   cache_bank   08a153b   routed, GDS,       +12.0      0          +10.3    0                0         10,949 (57%)
                             whole sign-off
r19   ray_state    08a153b   routed, GDS,       +46.4      0          +9.3     0                0         9,528 (55%)
                             whole sign-off
r19   node_cache   1e98395   routed, GDS,       +57.6      0          +9.5     0 over capacity  0         105,030 (31%)
                             whole sign-off                                                               
r20   node_cache   b4ce416   routed, GDS        +59.6      0          +10.6    0 over capacity  0         see r20
                                                (flow)                (flow)                              record
r21   cache_bank   13fb3a7   routed, GDS,       +12.0      0          +10.3    0                0         10,949 (57%)
                             release sign-off
r21   ray_state    13fb3a7   routed, GDS,       +46.4      0          +9.3     0                0         9,528 (55%)
                             release sign-off
r21   node_cache   13fb3a7   routed, GDS,       +48.7      0          +10.2    0 over capacity  0         see r21
                             release sign-off                                                             record
r22   node_cache   9950296   ECO on r21,        +48.6      0          +10.2    0 over capacity  0         see r22
                             GDS, sign-off                                                                record
r23   cache_bank   789f5b6   routed, GDS,       +12.0      0          +10.3    0                0         10,949 (57%)
                             release sign-off
r23   ray_state    789f5b6   routed, GDS,       +46.4      0          +9.3     0                0         9,528 (55%)
                             release sign-off
r23   node_cache   789f5b6   routed, GDS,       +48.7      0          +10.2    0 over capacity  0         see r23
                             release sign-off                                                             record
r23   node_cache   789f5b6   ECO on r23's base, +48.6      0          +10.2    0 over capacity  0         see r23
      (ECO)                  release sign-off                                                             record
r24   node_cache   203b377   routed, GDS        -48.9      -158.7     +11.6    0 over capacity  0         see r24
                                                (flow)                (flow)                              record
r24   node_cache   34c0368   routed, GDS        +37.7      0          +10.0    0 over capacity  0         see r24
                                                (flow)                (flow)                              record
r25   cache_bank   6b973de   routed, GDS,       +12.0      0          +10.3    0                0         10,949 (57%)
                             whole sign-off
r25   ray_state    6b973de   routed, GDS,       +46.4      0          +9.3     0                0         9,528 (55%)
                             whole sign-off
r25   node_cache   6b973de   routed, GDS,       +32.2      0          +9.6     0 over capacity  0         see r25
                             sign-off, FAIL                                                               record
                             (slew)
r25   node_cache   6b973de   ECO on r25's base, +32.2      0          +9.6     0 over capacity  0         see r25
      (ECO)                  sign-off, FAIL                                                               record
                             (slew)
r26   cache_bank   21a48b4   routed, GDS,       +12.0      0          +10.3    0                0         10,949 (57%)
                             release sign-off
r26   ray_state    21a48b4   routed, GDS,       +46.4      0          +9.3     0                0         9,528 (55%)
                             release sign-off
r26   node_cache   21a48b4   routed, GDS,       +32.2      0          +9.6     0 over capacity  0         see r26
                             release sign-off                                                             record
r26   node_cache   21a48b4   ECO on r26's base, +28.1      0          +9.6     0 over capacity  0         see r26
      (ECO)                  release sign-off                                                             record
===== ============ ========= ================== ========== ========== ======== ================ ========= =====================

Runs r01 and r02 ran the flow of commit 21a01d0 in the main working tree,
whose RTL then held edits that were not yet committed. Runs r03 to r06 ran
the top's scripts as they were being written, which commit 7b559b8 holds
with their fixes, on partitions placed from the same working tree. Run r07 ran all three levels
from a clean export of commit 7b559b8, r08 from one of commit 79a94f8 and
r09 from one of commit 8dcb83d with the ``ray_state`` outline of 336ca96,
r10 from one of commit ebead3c, and r11 from one of commit d07971e with the
partition positions of 6725bac, each with the outlines of
``doc/floorplan.rst``, section 1, as they stood. Run r12 took the top from
placement to its merged GDS in the main working tree on the partitions'
views of their final databases, and its figures are at extraction: setup
at SS, hold at FF, and the router's markers after detailed routing.

The rows of r13 come from the whole sign-off runs of the routed partitions
(``runs/r13_partition_routing.rst``): setup is the sign-off's worst slack over
every mode and corner, hold its worst hold slack, and DRC the router's
markers in its routing check. Only the verdicts of the ``ray_state`` run were
read before a later run replaced its report, so its slacks are given as met.
The rows of r14 come the same way from the whole sign-off runs of the
final partition flow (``runs/r14_port_buffers_and_gate_enables.rst``),
whose area is the design area of the routed partition with the core
utilization in brackets. Run r15 took the top from synthesis to its merged
GDS in several tries on the partitions' final views
(``runs/r15_spine_paths_and_notch_pins.rst``), whose figures are given in
its record.

The rows of r16 are the rebuilt r16c of ``runs/r16_port_buffers_and_flat_margins.rst``:
all three levels built from synthesis in an empty build folder at commit
f0f5ff5, with the whole sign-off's worst setup and hold slack of each level.
The partitions' figures equal those of their r14 and r15 runs. The top's
run failed its IR check alone, and its DRC column is the router's markers.

Run r17 (``runs/r17_m7_pitch_over_the_top.rst``) took the top from its
floorplan to its merged GDS again with the M7 straps at half their pitch,
on the partitions of r16, at commit 6f49038. Its slacks are those of the
sign-off command's slack check run alone.

Run r21 (``runs/r21_final_make_signoff.rst``) is one ``make signoff`` from
a clean clone at commit 13fb3a7 and an empty build folder, each level's
sign-off run with ``--release``: its rows give each whole sign-off's worst
setup and hold slack and the routing check's verdict; the areas are those
of r19, whose sign-off figures it repeats exactly at the partitions. Run r22
(``runs/r22_eco_on_the_final_base.rst``) is the ECO stage on r21's routed
top, with the ECO's own sign-off; its rows give the ECO's whole sign-off at
commit b87b5f2 (SIGNOFF PASS), and the figures of the stage itself are in
its record.

Run r23 (``runs/r23_release_1_0.rst``) is release 1.0: one ``make
signoff`` from a clean clone at commit 789f5b6 and an empty build folder,
which built both revisions and ran every level's sign-off with
``--release`` (SIGNOFF PASS at all four) and every project check. Its
figures equal those of r21 and r22.

Run r24 (``runs/r24_reset_order_layouts.rst``) took the top and the ECO
through the flow at the two RTL states of the reset-order mend; its rows
give the flow's final figures. Run r25
(``runs/r25_make_signoff_reset_order.rst``) is one ``make signoff`` from a
clean clone at commit 6b973de with ``--record``: the partitions passed, the
base top failed its slew limit on two nets, and the ECO's top, signed off
alone on the same build folder after the make, failed the same limit on the
same nets (SIGNOFF FAIL, 30 passed).

Run r26 (``runs/r26_release_slew_repair.rst``) is one ``make signoff``
from a clean clone at commit 21a48b4 and an empty build folder, whose
finishing and ECO stages check and repair the mode inputs' nets with their
case analysis lifted. Every level's sign-off ran with ``--release``
(SIGNOFF PASS at all four), and every project check passed.
