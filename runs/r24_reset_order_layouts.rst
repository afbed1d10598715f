==========================================
r24: Layouts of the Reset-Order Mend
==========================================

Run r24 is the layout of the base and the ECO after the mend of the
configuration crossing, in one build folder, before the sign-off run r25.
It took two RTL states to a routed top: commit 203b377, the first form of
the mend, and commit 34c0368, which also holds the configuration
acknowledge at 0 through a core reset from an untrusted APB side. The
partitions' RTL did not change, and their layouts equal r23's.

1 Faults Mended
===============

Two faults of the crossing between the APB side and the core were found
against the Node Cache Interface, sections 2 and 9.

* With ``rst_n`` released before the APB reset had acted, the first
  capture after the core reset took ``config_hold``, which no reset
  reaches, whenever the synchronized quiet flag was low. The APB reset
  then aligned its request toggle with the acknowledge, so the core kept
  the power-up value and spilled to it (for example a writeback to sector
  address 0x2A7F47B690B40 in the bench run ``reset_order`` at f506a73).
* The capture waited while the APB side was quiet, and ``nc_reset`` held
  ready until the capture. A core reset inside an APB reset gave ready 315
  edges after the release of ``rst_n`` (``reset_overlap`` at f506a73),
  against the bound of 40.

The mend synchronizes ``apb_preset_n`` into the core and trusts the APB
side only after its pin has been low and the side has since been quiet and
left quiet. The core takes the held copy from a trusted side and the
default otherwise, at once. In four-state simulation the ``core_first``
order then still failed its ID read, because the acknowledge followed an
unknown request through the core reset; commit 34c0368 holds it at 0
unless the APB side is trusted. Both new bench runs fail at f506a73 and
pass at 34c0368, and the four-state check passes in both orders.

2 Layout at 203b377
===================

The top was built from synthesis to its merged GDS and the ECO on it, at
four threads. The flow's figures, at SS for setup and FF for hold, are
given in the table below with those of f506a73's RTL, built beside it
in another folder.

=========================== ============== ==============
Stage                       f506a73        203b377
=========================== ============== ==============
placement, setup            +32.8 ps       +37.2 ps
tree, setup after repair    +18.2 ps       +3.8 ps
global route, before repair -108.3 ps      -186.4 ps
global route, after repair  +15.4 ps       -131.2 ps
final, setup                +59.6 ps       -48.9 ps
final, hold                 +10.6 ps       +11.6 ps
=========================== ============== ==============

All but one of the failing paths ended at bank 3, the partition farthest east:
from the dispatcher's order register ``port0_older`` to ``pq_valid`` (-48.9,
-35.1 ps), from ``skid_count`` of port 1 (-20.3 ps), from ``ray_state`` (-18.5
ps) and from bank 0 (-4.0 ps). The other ran from the input ``l2req_ready`` to
the L2 arbiter's clock gate (-9.3 ps). On the worst one the dispatcher's logic
took 342 ps against 291 ps at f506a73, and the wire of about 280 um to bank
3's pins 264 ps against 220 ps. The global router's overflow after repair rose
from 6,226 to 25,357, with a column of congested cells at x = 250 um, y 150 to
200 um beside the dispatcher (84 reported cells against 18). The RTL change
touched none of these paths, and the synthesis and placement of the top differ
throughout.

Three repair settings were tried on the same tree database, in copies of the
build folder, to see whether the routed repair could close the paths. Long
late nets kept apart changed nothing (-131.2 and -48.9 ps), more rounds of
repair gave -84.7 ps at the final stage, and both together with the repair of
ends within reach gave -55.4 ps. None was kept. The ECO on this base ended its
routing with 5,839 router markers.

3 Layout at 34c0368
===================

The change of 34c0368 was needed for the four-state check, and the top
was built again from synthesis with the flow unchanged. Its figures are
given in the table below.

=========================== ==============
Stage                       34c0368
=========================== ==============
placement, setup            +61.6 ps
tree, setup after repair    +23.2 ps
global route, before repair -106.8 ps
global route, after repair  -1.0 ps
final, setup                +37.7 ps
final, hold                 +10.0 ps
router markers, final       0
ECO final, setup / hold     +36.3 / +10.0 ps
ECO router markers          0
=========================== ==============

The worst setup end at the final stage is ``scan_in[5]`` to bank 0
(+37.7 ps, under the flow's tighter port margins), then port 1's
``skid_count`` to bank 3 (+47.7 ps). The ECO moved 1,385 buffers and added
51 along the fill nets, took the wires off 1,606 of the 1,702 nets that it
changed and routed them again, and ended with 0 markers after 18 passes. This layout was taken to sign-off in run r25.

4 Not Done
==========

The cause of the worse placement and routing at 203b377 was not found
beyond the figures above, and no setting of the flow was changed for it.
The flow remains sensitive to small changes of the netlist, so a later RTL
change may again move the paths into bank 3 by tens of picoseconds.
