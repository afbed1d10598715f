=========================================
r21: The Final Base from One make signoff
=========================================

Run r21 is one ``make signoff`` from a clean clone at commit 13fb3a7 and an
empty build folder: every level built again from synthesis to its merged
GDS, each level's whole sign-off in both modes at SS, TT and FF, the scan
flush of every level beside them, and then the project's checks. Each
sign-off ran with ``--release``, so this run is also each level's release
run. The command was::

    make -j5 signoff THREADS=4 SIGNOFF_ARGS="--release" \
        SIGNOFF_ARGS_cache_bank="-j 4" SIGNOFF_ARGS_ray_state="-j 4" \
        SIGNOFF_ARGS_node_cache="-j 8"

It started at 01:55:34 UTC and ended at 04:24:00 UTC, 2 h 28 min 25 s of
wall time, with exit status 0, on 15 cores and 47 GB. The largest single
process of the make peaked at 25.9 GB of resident memory (``time -v``).
The used memory of the machine, sampled every 20 s, peaked at 46.5 GB at
03:12, while the ECO stage's checks and scan flush (run r22) ran beside
the top's sign-off; before those started it peaked at 32.2 GB, with both
partitions' sign-offs and the scan flushes running together. The make's
own peak beside nothing else was therefore not measured.

1 Build
=======

All three levels reached their merged GDS in about 16 minutes. The flow's
figures equal those of r19 (partitions) and r20 (top) to the last digit:
setup at SS on the flow's extraction +10.9, +36.7 and +59.6 ps, hold at FF
+10.1, +10.2 and +10.6 ps, 0 router markers at every level. The top's
picture drawn from this run's final DEF is byte for byte the committed
``doc/images/node_cache.png`` of r20.

2 Sign-off
==========

The last lines of each level's report are::

    SIGNOFF PASS cache_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ray_state: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS node_cache: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The main figures are given in the table below.

=================== ================ ================ ================
Figure              cache_bank       ray_state        node_cache
=================== ================ ================ ================
setup, SS           +12.0 ps         +46.4 ps         +48.7 ps
hold, FF            +10.3 ps         +9.3 ps          +10.2 ps
static drop, VDD    0.55%            0.46%            1.17%
static drop, VSS    0.55%            0.47%            1.07%
mutants, all        28 of 30         28 of 30         29 of 30
mutants, control    18 of 20         17 of 20         20 of 20
lines, branches     99.1%, 98.6%     99.7%, 99.3%     99.6%, 99.2%
run time            26 min           37 min           1 h 47 min
=================== ================ ================ ================

The fetch rate of the RTL bench is 1.748 per cycle at every level; the
top's gate simulation, which runs every bench run on the synthesized and on
the final netlist from three random starts and from all ones, printed 1.745
in each workload run, with hit latency 8 and first reissue 4 in each
latency run. The top's worst setup path at SS is the response arbiter's, as
in r19; its figure fell from +57.6 ps (r19) to +48.7 ps with the west-edge
repair of r20, and equals the slack check of r20 run alone.

3 What the Release Runs Add
===========================

With ``--release`` the record check compares every main figure with
``runs/signoff.csv`` (within 2%, and slack within 2% of the period); without
it, that check has nothing to judge. The partitions' figures equal the
recorded ones of r19 exactly (17 of 17 items each). The top's figures lie within the bounds of its
r19 record (18 of 18 items): setup +48.7 ps against +57.6 ps recorded
(within 21.3 ps), hold +10.2 against +9.5 ps, cell area 7,387 against
7,340 um2, power 268.2 against 268.2 mW. The record still holds r19's
figures, since a release run does not write it. Nothing is
open: ``signoff/pending`` is empty. The release bar would also leave extra
benches out of the mutant and coverage counts; the project has none.

4 Project Checks
================

The checks after the sign-offs (``make checks``) printed, in short::

    prove_rtl_changes: PASS
    utilization 54.3% (target 54 +/- 1), 52.5% (target 52 +/- 1); widest channel 11.9 um (at most 12)
    SLVT 1.2%, 2.9%, 11.8% of cache_bank, ray_state, node_cache (at most 32%)  PASS
    flat_timing: setup func  SS  worst     16.4 ps  PASS
    flat_timing: setup shift SS  worst    800.9 ps  PASS
    flat_timing: hold  func  FF  worst     10.1 ps  PASS
    flat_timing: hold  shift FF  worst     10.1 ps  PASS
    flat_timing: clk      skew        68.7 ps (at most 100), 48.8 ps at FF  PASS
    flat_timing: clk      insertion  506.9 ps (at most 595)  PASS
    rail VDD    top  1.17% + cache_bank  0.55% =  1.72% (at most 2.5%)  PASS
    rail VSS    top  1.07% + cache_bank  0.55% =  1.63% (at most 2.5%)  PASS
    west-edge input   budget 534 ps  worst slack     95.6 ps  PASS
    west-edge output  budget 480 ps  worst slack    116.8 ps  PASS
    x_reset: 0 unknown samples, PASS
    cache_bank: 4 of 4 chains shift as traced, 0 scan flops on no chain  PASS
    ray_state: 4 of 4 chains shift as traced, 0 scan flops on no chain  PASS
    node_cache: 25 of 25 chains shift as traced, 0 scan flops on no chain  PASS

The flat figures equal those of r20. The summed drop on VDD is lower than
r19's 1.80% because the top's own drop on VDD is 1.17% here against 1.25%
in r19.

5 Survivors
===========

The mutant survivors of the three runs are listed in each report. In
``cache_bank`` (28 of 30, 18 of 20): the present flag of set 0 way 2
(``held_set`` bit 0 stuck at 0), the held tag write's drain term
(``tag_held`` stuck at 1), and two write-back buffer conditions in control
logic. In ``ray_state`` (28 of 30, 17 of 20): a refill mask bit and the
load list's empty term of the MSHR file, the stack unit's and the L2 read
gate's internal reset, and the join list's empty term. At the top (29 of
30, 20 of 20): bank 1's response FIFO reset. The Node Cache Verification
notes give the directed cases written for the survivors of earlier draws
and the reason why each of these cannot be seen at the ports.
