=============================================
r23: Release 1.0 from One make signoff
=============================================

Run r23 is one ``make signoff`` from a clean clone at commit 789f5b6 and an
empty build folder. It built every level of both revisions to its merged
GDS (the ECO's top by the ECO stage on the base's routed database), ran the
whole sign-off of each partition, of the base's top and then of the ECO's
top, each with ``--release``, the scan flush of every level beside them,
and then the project's checks on both revisions. The command was::

    make -j5 signoff THREADS=4 SIGNOFF_ARGS="--release" \
        SIGNOFF_ARGS_cache_bank="-j 4" SIGNOFF_ARGS_ray_state="-j 4" \
        SIGNOFF_ARGS_node_cache="-j 8" SIGNOFF_ARGS_node_cache_eco="-j 8"

It started at 09:30:25 UTC on 2026-12-22 and ended at 12:26:31 UTC,
2 h 56 min 6 s of wall time, with exit status 0, on 15 cores and 47 GB,
with nothing else running on the machine. The largest single process
peaked at 28.2 GB of resident memory (``time -v``). The machine's used
memory, sampled every 20 s, peaked at 43.4 GB at 09:52, while the builds'
last stages, both partitions' sign-offs and the scan flushes ran together;
it peaked at 29.8 GB during the base top's sign-off and at 32.4 GB during
the ECO top's.

1 Timeline
==========

The times below are those of the build folder's files and stamps.

==================================== =========== ===========
Step                                 ended       wall time
==================================== =========== ===========
cache_bank, ray_state to merged GDS  09:31:40    1 min
base top to merged GDS               09:39:20    9 min
ECO top to merged GDS                09:40:51    10 min
cache_bank sign-off                  09:49:44    19 min
ray_state sign-off                   09:59:10    27 min
base top sign-off                    11:09:57    1 h 11 min
ECO top sign-off                     12:25:16    1 h 15 min
project checks on both revisions     12:26:31    1 min
==================================== =========== ===========

The two tops' sign-offs ran one after the other, since the ECO's waits on
the base's.

2 Sign-off
==========

The last lines of each level's report are::

    SIGNOFF PASS cache_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ray_state: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS node_cache: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS node_cache_eco: 32 passed; not applicable: antenna, rebuilt

Each run's record check compared its figures with ``runs/signoff.csv``
and passed (17, 17, 18 and 18 items). The ECO's frozen check passed 9 of
9 items against the base's final DEF of this run, and its fault check
passed (the planted slow-L2 fault fails the workload run). The figures
from each run's ``report.json`` are given below.

=================== ============ ============ ============ ==============
Figure              cache_bank   ray_state    node_cache   node_cache_eco
=================== ============ ============ ============ ==============
setup, worst        +12.0 ps     +46.4 ps     +48.7 ps     +48.6 ps
hold, worst         +10.3 ps     +9.3 ps      +10.2 ps     +10.2 ps
static drop, worst  0.55%        0.47%        1.17%        1.08%
=================== ============ ============ ============ ==============

They equal r21's and r22's to the digit given.

3 Project Checks
================

Every project check passed. Their lines in the make's output give:

* flat timing, base: setup +16.4 ps (func, SS) and +800.9 ps (shift, SS),
  hold +10.1 ps (FF, both modes), clk skew 68.7 ps at SS and 48.8 ps at
  FF, insertion 506.9 ps;
* flat timing, ECO: setup +22.3 ps (func) and +800.9 ps (shift), hold
  +10.1 ps, clk skew 68.9 and 48.8 ps, insertion 507.0 ps;
* west-edge budgets (534 ps in, 480 ps out): +95.6 / +116.8 ps on the
  base, +96.1 / +116.3 ps on the ECO;
* ECO comparison: 22 added, 1,577 moved, 238 resized, 0 removed at the top
  (2.96%, at most 8%), 0 in each partition; equivalence of the ECO's
  netlist to the frozen RTL: EQUIVALENT;
* SLVT share 1.2%, 2.9%, 11.8% (base top) and 12.0% (ECO top);
* scan flush: 4 and 4 chains in the partitions, 25 of 25 at each top;
* four-state reset: 0 unknown samples;
* summed IR drop: VDD 1.72% and VSS 1.63% on the base, 1.62% and 1.63% on
  the ECO (at most 2.5%);
* the floorplan and RTL-change checks: passed.

4 Hand-off Views
================

After the make, ``make -j4 handoff THREADS=4`` on r23's build folder wrote
both revisions' views into ``build/handoff/base`` and ``build/handoff/eco``
in 47 s (largest process 2.1 GB), with exit status 0: for each level the
GDS (the top's merged), LEF, Liberty at SS, TT and FF, gate netlist, SPEF
for each corner, SDC for each mode and pin order. Both tops' pin order
files equal the committed ``doc/pins/node_cache_base.pins`` and
``doc/pins/node_cache_eco.pins`` line for line, their comment lines aside.
