=========================================
r19: MSHR_ENTRIES at 24 and the Tag Read
=========================================

Synthesized at the freeze, the levels held 4 x 25,617 + 38,027 + 21,479 =
161,974 cells against the specification's estimate of about 114,000. The
requirements let ``MSHR_ENTRIES`` set the design's size within 24 to 48, so
it was set to 24, the nearest value. This run records the bench at each
value tried, the bank fault that the smaller value brought out, and the
layout of every level built again.

1 Bench at Each Value
=====================

Each value was tried in a scratch copy of the RTL and the testbench with
only ``MSHR_ENTRIES`` changed (``ray_state``, ``node_cache`` and the
testbench's package), built and run with the command that the sign-off's
bench check uses, at its default seed. The figures before the bank fix are
given in the table below.

====== =========== ============ ========== ======================================
MSHRs  Fetch rate  Hit latency  Reissue    Failing runs
====== =========== ============ ========== ======================================
24     1.743       8            4          ``workload`` (3 wrong nodes),
                                           ``replacement`` (no response)
28     1.710       8            4          none
32     1.756       8            4          none
40     1.728       8            4          ``workload`` (1 wrong node)
====== =========== ============ ========== ======================================

The wrong nodes were those of another line of the same bank and set. A
FETCH of 0x20001800 returned the data of 0x10001800, which way 0 of set
12 in bank 0 held. The lookup had read its four tags, then waited in
stage 1 for the data macros. While it waited, the bank drained a held tag
write into way 0 of set 24, and the tag macro's read port, which returns
the old word of the address that it writes, then showed set 24's old tag
(0x8000) to the waiting compare, which matched. At 32 MSHRs no bench run
returned a wrong node.

The held write now also waits while a lookup stands in stage 1
(``cache_bank.sv``, commit 566bed6). The wait cannot block stage 1, which
advances on the data macros alone. The figures after the fix are given in
the table below.

====== =========== ============ ========== ======================================
MSHRs  Fetch rate  Hit latency  Reissue    Failing runs
====== =========== ============ ========== ======================================
24     1.748       8            4          ``replacement`` (no response)
28     1.749       8            4          none
32     1.744       8            4          none
40     1.750       8            4          none
48     1.749       8            4          none
====== =========== ============ ========== ======================================

The ``replacement`` run at 24 holds three lines in each of eight sets of one
bank, which takes all 24 MSHRs, so the lines that should pass through the
fourth way found none until the held lines were released. That is an assumption of the testbench, not a fault
of the design. The run now works as many sets at once as the MSHRs allow.

2 Layout
========

Every level was built again from synthesis to the merged GDS, at commit
08a153b for the partitions and with its flow files for the top. The
synthesized cells are given in the table below against those of the
freeze.

============ ============ ============
Level        Freeze       r19
============ ============ ============
cache_bank   25,617       25,919
ray_state    38,027       34,069
node_cache   21,479       21,103
all          161,974      158,848
============ ============ ============

``ray_state`` was derived again at 51.5% (Node Cache Floorplan, section 1)
and narrowed from 167.778 to 157.464 um. With its stack channel at 20 um
its global route after repair ended with two edges over capacity at the
channel's mouth (35 to 38 um, 84 to 85.5 um), one track each. A placement
density of 0.58 instead of 0.62 left three. A 22 um channel routed clean
(commit f716a25).

The bank's flow then ended at -11.87 ps, on ``rsp_take`` into the enable of
a response FIFO clock gate::

     750.00  947.02 v input external delay
      20.68  970.78 v input2834/Y (BUFx6f_ASAP7_75t_SL)
      25.28  996.06 v _28101_/Y (XOR2x1_ASAP7_75t_SL)
      41.13 1037.19 v _28102_/Y (AO332x1_ASAP7_75t_SL)
      22.99 1060.18 v rebuffer4297/Y (BUFx6f_ASAP7_75t_SL)
    -51.60 1051.06   library setup time
                     -11.87   slack (VIOLATED)

Synthesis of the changed bank had mapped the enable with one more gate,
and the path showed what the earlier layouts had hidden with 1.7 ps to
spare. The tree stage sets every clock gate to ICGx4_SL before the tree is
built, because a larger gate's enable setup is about 40 ps longer, but
the tree builder then sized the gates up again (ICGx6p67DC and ICGx8DC,
as in every layout since r13). The gates are now held at their size
through tree synthesis (commit 08a153b), and the bank's slack after the
tree rose from -12.3 to +11.5 ps. Its first global route then left three
vertical edges at the tag macros one track over (100 um, 75 to 77.5 um),
on M5 and, with M5's adjustment lowered to 0.10, on M3. With M3 at 0.20
as well it routed clean.

The flow's figures of the final layouts, at SS on extracted routes and
hold at FF, are given in the table below against those of r16c and r17.

=================== ============== ============== ==============
Figure              r16c           r17            r19
=================== ============== ============== ==============
cache_bank setup    +1.7 ps        as r16c        +10.9 ps
cache_bank hold     +10.2 ps       as r16c        +10.1 ps
ray_state setup     +34.9 ps       as r16c        +36.7 ps
ray_state hold      +10.3 ps       as r16c        +10.2 ps
top setup           +47.8 ps       +33.3 ps       +55.3 ps
top hold            +12.2 ps       +9.9 ps        +10.9 ps
router markers      0              0              0 at every level
placed, bank        54.1%          as r16c        54.3%
placed, ray_state   52.7%          as r16c        52.5%
=================== ============== ============== ==============

The top's global route ends with 2.0% of the die above the router's easy
capacity and no edge over its real capacity.

3 Sign-off
==========

Each level's whole sign-off ran on this build, the partitions at commit
08a153b and the top at commit 1e98395, whose ``signoff/pending`` is empty.
The last lines of each report are::

    SIGNOFF PASS cache_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ray_state: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  ir           2 of 2 items passed, 8686 s
    PASS  routing      6 of 6 items passed, 10267 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS node_cache: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures are given in the table below.

=================== ================ ================ ================
Figure              cache_bank       ray_state        node_cache
=================== ================ ================ ================
setup, SS           +12.0 ps         +46.4 ps         +57.6 ps
hold, FF            +10.3 ps         +9.3 ps          +9.5 ps
static drop, VDD    0.55%            0.46%            1.25%
static drop, VSS    0.55%            0.47%            1.07%
mutants, all        26 of 30         28 of 30         29 of 30
mutants, control    15 of 20         17 of 20         20 of 20
lines, branches     99.1%, 98.6%     99.7%, 99.3%     99.6%, 99.2%
run time            52 min           80 min           2 h 51 min
=================== ================ ================ ================

The top's drop on VSS, which failed in r16c at 1.52%, now reads 1.07%, so
its pending row was taken out before the run. The drop summed across the
levels is 1.80% on VDD and 1.63% on VSS. The top's worst setup path runs
from bank 3's ``rsp_valid`` to bank 0's ``rsp_take`` through the response
arbiter, as in every layout since r12.

The project's ECO budget check then failed on this build by 3.0 ps, which
run r20 takes up.
