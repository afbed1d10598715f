=====================================
r22: ECO on the Final Base
=====================================

The ECO stage (``eco/eco.tcl``, ``make eco``) ran on the routed top of run
r21, the final base, built from an empty build folder at commit 13fb3a7.
The ECO's scripts were those of commit 9950296, whose base flow files equal
those of 13fb3a7, so the base database was read as r21 wrote it and never
written. The targets were run from a work tree of 9950296 as::

    make eco eco-compare eq-eco gds-eco THREADS=4 \
        ECO_BASE=<r21 build folder> ECO_OUT=<own folder>

The ECO stage, the equivalence proof and the GDS merge each took a few
minutes at four threads. The hand-off views of both
revisions were built after it (``make handoff handoff-pins-doc``, two jobs).

1 Pins Moved
============

The 266 ``l2fill_*`` pins moved from the south edge (x 338.768 to
362.576 um, on M5 and M7) to the notch's east-facing inner edge at
x = 369.846 um (y 231.228 to 247.644 um, on M4 and M6), in bus order on
every second track of the window (281 slots). No other pin moved: the pin
order files of both revisions (``doc/pins``) list the same positions for
the other 1,778 pins. The stage printed::

    fill_window: 53944 instances in the base, without physical-only cells
    fill_window: x 369.846 um, y 231.12 to 247.86 um
    fill_window: 266 fill ports, 281 slots on every second track
    fill_move: 1577 buffers moved and 14 added along the fill nets

2 Instances Changed
===================

``make eco-compare`` printed::

    compare_eco: node_cache    53944 instances  added    22  moved  1577  resized   238  removed     0  added or moved   2.96% (at most 8%)  PASS
    compare_eco: cache_bank    32898 instances  added     0  moved     0  resized     0  removed     0  added or moved   0.00% (at most 1%)  PASS
    compare_eco: ray_state     42193 instances  added     0  moved     0  resized     0  removed     0  added or moved   0.00% (at most 1%)  PASS
    compare_eco: PASS

By name, from the two DEFs, all 1,601 changed instances are buffers (236 of
the resized ones were also moved): added
14 fill repeaters, 6 hold and 2 slew buffers; moved 1,312 hold and 259 port
buffers, 3 length and 3 repair buffers; resized 180 hold and 56 port
buffers and 2 repair buffers. No clock buffer, clock gate or flip-flop
changed.

3 Nets Rerouted
===============

The stage took the wires off the 1,857 nets that the move and the first
repair touched (1,837 of them had wires), routed them again globally (269
tracks of overflow at first, 55 gcell edges above the adjusted capacity
after the router's passes, all with free tracks) and in detail. The
router's markers went from 904 to 0 in 27 passes. One net (``net31750``)
was then over its slew limit; two buffers mended it and 4 more nets were
routed again. The result has 0 router markers and 0 antenna violations.

4 Slack Before and After
========================

The flow's own figures are on its extraction with the ECO's constraints
(``eco/node_cache_func.sdc``). The sign-off figures come from the sign-off
command's slack and electrical checks run alone on the ECO
(``--only slack,electrical``, both PASS, 36 and 13 items), and on the base
from r21's whole run.

================================ ================== ==================
Figure                           Base (r21)         ECO (r22)
================================ ================== ==================
flow setup, SS                   +59.6 ps           +54.9 ps
flow hold, FF                    +10.6 ps           +10.3 ps
fill inputs, setup (flow)        not read           +63.3 ps
sign-off setup, func SS          +48.7 ps           +48.6 ps
sign-off setup, func TT / FF     +198.1 / +268.4 ps +195.9 / +259.1 ps
sign-off hold, func FF           +10.2 ps           +10.2 ps
sign-off setup, shift SS         +800.9 ps          +800.9 ps
================================ ================== ==================

5 Project Checks on the ECO
===========================

Each check was run on the ECO's database with the partitions of r21 and
the ECO's sign-off parasitics from the run of section 4::

    flat_timing: setup func  SS  worst     22.3 ps  total        0.0 ps       0 endpoints  PASS
    flat_timing: setup shift SS  worst    800.9 ps  total        0.0 ps       0 endpoints  PASS
    flat_timing: hold  func  FF  worst     10.1 ps  total        0.0 ps       0 endpoints  PASS
    flat_timing: hold  shift FF  worst     10.1 ps  total        0.0 ps       0 endpoints  PASS
    flat_timing: clk      skew        68.9 ps (at most 100)  PASS
    flat_timing: clk      insertion  507.0 ps (at most 595) at u_relay0.relay_node[19]$_DFF_P_/CLK  PASS
    west-edge input   budget 534 ps into trv*, rsp*     worst slack     96.1 ps at u_port_in0.head_dest[1]$_DFF_P_/D  PASS
    west-edge output  budget 480 ps out of trv*, rsp*   worst slack    116.3 ps at trv0_ready  PASS
    /.../eco/node_cache/6_final.v SLVT   6477 of  53961 cells  12.0% (at most 32%)  PASS

The worst flat setup path ends at ``l2req_data[53]`` from its register in
the L2 arbiter, as on the base. The ECO budget check was run from the base's
checkout, since the script reads the partitions' views under ``build/``.

The equivalence proof (``make eq-eco``) ended::

    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0; ...
    control_rule: off (glitches on clocks and resets are not looked for); boxes, compared at their pins alone: 5

The scan flush of the ECO's netlist, with the base's stitch record (the
ECO adds no flop), ran after the whole sign-off below and printed::

    node_cache: 25 of 25 chains shift as traced, 0 scan flops on no chain  PASS

6 What Failed on the Way
========================

* Before its timing repair the stage read -67.7 ps at ``l2fill_ready``,
  the ready output that now leaves at the notch, and -11.1 ps on bank 3's
  fill valid. A sizing pass on the fill nets' buffers (275 resized, most of
  them to another threshold) brought both to +3.3 ps on estimated wires;
  one hold miss (-1.9 ps at ``u_fill.input_data[52]``) took one buffer, and
  four more after the sizing took five.
* The router started at 904 markers and took 27 passes to reach 0.
* On r19's top (r20's record) the same stage read -16.9 ps on the west
  input, which the base's flow now repairs to the ECO's budgets; on the
  final base the west edge keeps +96.1 ps.

7 Whole Sign-off
================

The ECO's whole sign-off ran after r21's, alone on the machine but for the
scan flush below, at commit b87b5f2 with ``--record``::

    signoff run signoff/node_cache_eco.toml -D base=<r21 build folder> \
        -D eco=<ECO folder> --record -j 8

It took 1 h 50 min (routing check 6,265 s); its largest process peaked at
32.0 GB. The report ends::

    PASS  frozen       9 of 9 items passed, 544 s
    PASS  gatesim      20 of 20 items passed, 552 s
    PASS  slack        36 of 36 items passed, 4106 s
    PASS  ir           2 of 2 items passed, 4541 s
    PASS  routing      6 of 6 items passed, 6265 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 336 s
    SIGNOFF PASS node_cache_eco: 31 passed; not applicable: antenna, rebuilt, record

Its figures: setup +48.6 ps at SS (bank 3's ``rsp_valid`` to bank 0's
``rsp_take``, as in the base), hold +10.2 ps at FF, drop 1.07% on VDD and
1.08% on VSS (summed with the worst partition 1.62% and 1.63%,
``scripts/check_ir_sum.py``), power 268.6 mW, wire length 2.415 m. The
frozen check counted 3,712 nets whose wires differ from r21's: the 1,861
that the stage rerouted and neighbours that the router moved. Its first
run on this base failed on pin order alone (80 request pins with a new
neighbour where a fill pin had been), which is why ``pin_order`` left the
kept list of ``[frozen]`` (commit b87b5f2). The record rows of
``node_cache_eco`` in ``runs/signoff.csv`` come from this run.

8 Not Run
=========

The ECO's sign-off with ``--release`` and one ``make signoff`` that builds
and signs off both revisions from an empty build folder were not run.
