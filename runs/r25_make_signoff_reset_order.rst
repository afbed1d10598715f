==============================================
r25: Sign-off of the Reset-Order Mend
==============================================

Run r25 is one ``make signoff`` from a clean clone at commit 6b973de and an
empty build folder, with ``--record`` in place of ``--release``, since the
figures of the tops had moved with run r24's layout. The command was::

    make -j5 signoff THREADS=4 SIGNOFF_ARGS="--record" \
        SIGNOFF_ARGS_cache_bank="-j 4" SIGNOFF_ARGS_ray_state="-j 4" \
        SIGNOFF_ARGS_node_cache="-j 8" SIGNOFF_ARGS_node_cache_eco="-j 8"

It started at 03:36:02 UTC on 2026-12-23 and ended at 05:22:30 UTC with
exit status 2, on 15 cores and 47 GB. Its largest process peaked at
25.7 GB of resident memory, and the machine's used memory, sampled every
20 s, at 42.8 GB at 03:51, while the partitions' sign-offs and scan
flushes ran together. The base top failed its sign-off, so make ran no
sign-off of the ECO's top, and the ECO's checks that read that sign-off
failed for want of it. The ECO's sign-off was then run alone on the same
build folder (section 3).

1 Timeline
==========

The times below are those of the build folder's files.

==================================== =========== ===========
Step                                 ended       wall time
==================================== =========== ===========
cache_bank, ray_state to merged GDS  03:37:17    1 min
base top to merged GDS               03:46:12    10 min
ECO top to merged GDS                03:47:18    11 min
cache_bank sign-off                  03:56:43    20 min
ray_state sign-off                   04:03:48    27 min
base top sign-off                    05:21:07    1 h 34 min
project checks                       05:22:30    1 min
==================================== =========== ===========

2 Sign-off
==========

The last lines of each level's report are::

    SIGNOFF PASS cache_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ray_state: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL node_cache (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The partitions' figures equal r23's. The base top failed one check::

    FAIL  electrical   9 of 13 items passed, 2175 s
            fail slew/func/SS: 10 pins over; worst _25804_/A 0.3994 ns (at most 0.32), _37134_/A2 0.3878 ns (at most 0.32)
            fail slew/func/TT: 5 pins over; worst u_rd_fifo2.g_entry[0].data[196]$_DFF_P_/SE 0.3244 ns (at most 0.32), rebuffer321/A 0.3243 ns (at most 0.32)

The shift mode reads the same pins. The ten pins lie on two nets. Net
``_12707_`` is driven by an INVx1 (``_25803_``) and carries 21.5 fF in the
sign-off's SS parasitics to four loads, whose worst slew is 399 ps. The
other is one branch of the scan-enable tree, from ``rebuffer321`` to the
SE pins of read FIFO entries of banks 2 and 3 (348 ps at SS, 324 ps at TT).
The finishing stage repairs the nets that its own extracted check reports
over a limit (59 in this run), and its final report
(``final_electrical.rpt``) lists no pin. A separate session on the same
final database with the flow's extraction reads the scan-enable branch at
344.7 ps and other pins over the limit, so the two sessions do not agree,
and the cause was not found. The base's crossings, slack, IR drop, DRC,
LVS, routing, coverage, mutant and gate-simulation checks passed. The
figures of each sign-off's ``report.json`` are given below.

=================== ============ ============ ============
Figure              cache_bank   ray_state    node_cache
=================== ============ ============ ============
setup, worst        +12.0 ps     +46.4 ps     +32.2 ps
hold, worst         +10.3 ps     +9.3 ps      +9.6 ps
static drop, worst  0.55%        0.47%        1.24%
lines / branches    99.1 / 98.6% 99.7 / 99.3% 99.6 / 99.5%
mutants (all, ctrl) 28/30, 18/20 28/30, 17/20 29/30, 20/20
=================== ============ ============ ============

The run wrote its figures into ``runs/signoff.csv`` (``--record``): the
partitions' rows did not change, and the base top's did (setup +32.2 ps
against +57.6 ps, 21,022 synthesized cells against 21,098).

3 The ECO's Sign-off
====================

The ECO's whole sign-off was run alone on r25's build folder, with
``--record``, from 05:23 UTC::

    signoff run signoff/node_cache_eco.toml --out build/signoff/node_cache_eco --record -j 8

It ended at 07:02 UTC in::

    SIGNOFF FAIL node_cache_eco (not signed off): 30 passed; failed: electrical; not applicable: antenna, rebuilt, record

It fails the slew limit on the same two nets as the base, which the ECO leaves
as they are (worst 405 ps at ``_25804_/A`` at SS, 326 ps on the scan-enable
branch at TT). Its frozen check passed 9 of 9 items against the base's final
DEF, and its setup and hold are +32.2 ps and +9.6 ps, as the base's. Its drop
is 1.07% on VDD and 1.08% on VSS. The ECO's flat timing and budget checks,
which had failed in the make for want of this sign-off's parasitics, were then
run (``make flat-timing-eco eco-budget-eco``) and passed: flat setup +18.6 ps
(func, SS) and +693.0 ps (shift, SS), hold +9.6 ps, clk skew 73.0 ps at SS and
64.5 ps at FF, insertion 512.1 ps, west-edge budgets +49.8 / +159.0 ps.
``make ir-sum-eco`` then gave 1.07% + 0.55% = 1.62% on VDD and 1.08% + 0.55% = 1.63%
on VSS (PASS). Its record check wrote the ECO's figures into
``runs/signoff.csv``.

4 Project Checks
================

The base's checks passed. Their lines in the make's output give:

* flat timing: setup +35.4 ps (func, SS) and +696.7 ps (shift, SS), hold
  +9.6 ps (FF, both modes), clk skew 71.6 ps at SS and 63.7 ps at FF,
  insertion 510.6 ps at SS;
* west-edge budgets (534 ps in, 480 ps out): +49.1 / +159.9 ps;
* summed IR drop: VDD 1.24% + 0.55% = 1.79%, VSS 1.07% + 0.55% = 1.63%
  (at most 2.5%);
* ECO comparison: 57 added, 1,385 moved, 88 resized, 0 removed at the
  top (2.54%, at most 8%), 0 in each partition; the ECO's netlist is
  EQUIVALENT to the frozen RTL;
* SLVT share 1.2%, 2.9%, 9.4% (base top) and 9.4% (ECO top);
* scan flush: 4 and 4 chains in the partitions, 25 of 25 at each top;
* four-state reset: 0 unknown samples in both release orders;
* hand-off: ``make handoff handoff-pins-doc`` on the build wrote both
  revisions' views in 1 min 42 s, and ``make handoff-sdc-check`` read all
  12 delivered SDC files in a plain timer and passed;
* the floorplan and RTL-change checks: passed.

5 Not Run
=========

The repair of the two nets of section 2 and a whole sign-off of both tops
after it were not run.
