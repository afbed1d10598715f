==============================================
r26: Slew Repair and Release Sign-off
==============================================

Run r26 is one ``make signoff`` from a clean clone at commit 21a48b4 and an
empty build folder, each level's sign-off with ``--release``. The command
was::

    make -j5 signoff THREADS=4 SIGNOFF_ARGS="--release" \
        SIGNOFF_ARGS_cache_bank="-j 4" SIGNOFF_ARGS_ray_state="-j 4" \
        SIGNOFF_ARGS_node_cache="-j 8" SIGNOFF_ARGS_node_cache_eco="-j 8"

It started at 07:30:06 UTC on 2026-12-23 and ended with exit status 0
after 3 h 2 min 41 s, on 15 cores and 47 GB. The machine's used memory,
sampled every 20 s, peaked at 43.7 GB at 07:53, while the partitions'
sign-offs and the scan flushes ran together.

1 The Change
============

Run r25's tops failed their slew limit on two nets (``_12707_``, driven by
the INVx1 ``_25803_``, 399 ps at ``_25804_/A`` at SS, and the scan-enable
branch from ``rebuffer321`` to the SE pins of banks 2 and 3's read FIFOs,
348 ps), which the finishing stage's check did not report. Both nets lie
under the case analysis that the constraints put on ``scan_mode`` and
``scan_en``. The layout tool's timer gives such nets no slew: on r25's final
database with the sign-off's SS parasitics it read 0 ps at ``_25803_/Y``
and 280.6 ps at ``rebuffer321/A``, and with that case analysis lifted it
read 376.4 ps and 348.2 ps, and 398.6 ps at ``_25804_/A``, within 1 ps of
sign-off. The partitions' finishing stage already lifted it; the top's and
the ECO's did not.

Commit 21a48b4 adds ``flow/limit_nets.tcl``, which lists the nets over a
slew or load limit with the mode inputs' case analysis lifted. The top's
finishing stage and the ECO stage repair those nets with it lifted, read
the constraints again after the repair, and write their final electrical
report the same way. The pending rows of both tops' slew items were
removed in the same commit.

On r25's routed base the finishing stage then repaired 62 nets (59 in
r25) with 129 buffers and 80 resized instances, and read setup +33.5 ps
and hold +10.0 ps (r25: +37.7 / +10.0 ps) with an empty final electrical
report. An extraction of that database with the sign-off's via resistances
and extraction rules, read in the layout tool's timer with the case
analysis lifted, found no pin over the limit (``_25803_/Y`` 89.7 ps,
``rebuffer321/A`` 53.1 ps); the same session on r25's database found the
ten pins of r25's sign-off and one more. The ECO stage on the new base
read +31.9 / +10.0 ps and 0 nets over a limit. These layout figures were
first made in a working build and repeated exactly in this run.

2 Timeline
==========

The times below are those of the build folder's files.

==================================== =========== ===========
Step                                 ended       wall time
==================================== =========== ===========
cache_bank, ray_state to merged GDS  07:31:22    1 min
base top to merged GDS               07:39:49    10 min
ECO top to merged GDS                07:41:01    11 min
cache_bank sign-off                  07:50:57    21 min
ray_state sign-off                   07:58:06    28 min
base top sign-off                    09:11:15    1 h 13 min
ECO top sign-off                     10:31:34    1 h 20 min
project checks                       10:32:47    1 min
==================================== =========== ===========

3 Sign-off
==========

The last lines of each level's report are::

    SIGNOFF PASS cache_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ray_state: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS node_cache: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS node_cache_eco: 32 passed; not applicable: antenna, rebuilt

Each record check passed against the figures that run r25 wrote into
``runs/signoff.csv``, which this run, with ``--release``, left as they
are. The electrical check of each top::

    node_cache      pass slew/func/SS: 0 pins over; worst u_fill.input_data[17]$_DFF_P_/D 0.3145 ns (at most 0.32)
    node_cache      pass slew/func/TT: 0 pins over; worst rebuffer2115/A 0.2903 ns (at most 0.32)
    node_cache_eco  pass slew/func/SS: 0 pins over; worst u_ray_state/miss_wb2 0.3086 ns (at most 0.3199)
    node_cache_eco  pass slew/func/TT: 0 pins over; worst rebuffer2115/A 0.2931 ns (at most 0.32)

The shift mode reads the same pins. The figures of each sign-off's
``report.json`` are given below.

=================== ============ ============ ============ ============
Figure              cache_bank   ray_state    node_cache   ECO top
=================== ============ ============ ============ ============
setup, worst        +12.0 ps     +46.4 ps     +32.2 ps     +28.1 ps
hold, worst         +10.3 ps     +9.3 ps      +9.6 ps      +9.6 ps
static drop, VDD    0.55%        0.47%        1.24%        1.07%
static drop, VSS    -            -            1.07%        1.08%
placed cells        32,890       42,190       56,779       56,836
lines / branches    99.1 / 98.6% 99.7 / 99.3% 99.6 / 99.5% same RTL
mutants (all, ctrl) 28/30, 18/20 28/30, 17/20 29/30, 20/20 29/30, 20/20
=================== ============ ============ ============ ============

The partitions' figures equal r25's. The ECO's frozen check passed 9 of 9
items (0 changes to the clock tree, logic, outline, ports, other pins and
the M8 and M9 mesh), and its planted fault was caught::

    pass slow_l2: caught by bench:run/test=workload: BENCH FAIL, after: ERROR 9701000: fetch rate 1.683 per cycle, under 1.7

The gate simulation of both tops printed a fetch rate of 1.745, a hit
latency of 8 and a first reissue of 4 on the synthesized and final
netlists.

4 Project Checks
================

Every check that the make runs after the sign-off passed. Their lines in
the make's output give:

* flat timing, base: setup +35.4 ps (func, SS) and +696.7 ps (shift, SS),
  hold +9.6 ps (FF, both modes), clk skew 71.6 ps at SS and 63.7 ps at FF,
  insertion 439.0 to 510.6 ps at SS and 251.5 to 315.2 ps at FF;
* flat timing, ECO: setup +29.6 ps (func, SS) and +693.2 ps (shift, SS),
  hold +9.6 ps, clk skew 73.3 ps at SS and 64.0 ps at FF, insertion
  439.2 to 512.6 ps at SS and 252.1 to 316.2 ps at FF;
* west-edge budgets (534 ps in, 480 ps out): +49.1 / +159.9 ps (base),
  +46.6 / +162.2 ps (ECO);
* summed IR drop: base VDD 1.24% + 0.55% = 1.79%, VSS 1.07% + 0.55% =
  1.63%; ECO VDD 1.07% + 0.55% = 1.62%, VSS 1.08% + 0.55% = 1.63% (at most
  2.5%);
* ECO comparison: 57 added, 1,385 moved, 81 resized, 0 removed of the
  top's 56,784 instances (2.54%, at most 8%), 0 in each partition; the
  ECO's netlist is EQUIVALENT to the frozen RTL (``make eq-eco``);
* SLVT share 1.2%, 2.9%, 9.4% (base top) and 9.4% (ECO top);
* scan flush: 4 and 4 chains in the partitions, 25 of 25 at each top;
* four-state reset: 0 unknown samples in both release orders;
* the floorplan and RTL-change checks.

After the make, ``make handoff handoff-pins-doc`` wrote both revisions'
views in 1 min 31 s; the pin order files equal r25's.
``make handoff-sdc-check`` read all 12 delivered SDC files in a plain timer
and passed. ``make picture-final-node_cache eco-picture`` drew the pictures
in ``doc/images``.

5 Not Run
=========

Nothing of ``make signoff`` was left out. The finishing stage's setup
figure moved from +37.7 to +33.5 ps with the three further nets; no other
repair setting was tried.
