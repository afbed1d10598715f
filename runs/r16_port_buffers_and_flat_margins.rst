===================================
r16: Port Buffers and Flat Margins
===================================

The whole sign-off of r15e failed its electrical check on 17 ports, and
flat timing of r15e missed setup by 18.5 ps on one endpoint. This run took
the top three times from its placed database (r15e's, unchanged) through
the tree, routing and the merged GDS on the partitions' final views
(r16a, r16b, r16c), and ran the whole sign-off and the project's checks on
the last two layouts. The partitions were not rebuilt for r16a and r16b.
The whole sign-off of r16c was stopped when its machine was shut down, and
every level was then built again from synthesis in an empty build folder at
commit f0f5ff5 (section 5).

1 Port buffers
==============

The electrical check of r15e's whole sign-off failed::

    fail port_buffers: 17 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[11], apb_paddr[4], apb_paddr[5], apb_paddr[6] and 12 more

The tree stage had buffered 79 ports with a plain ``insert_buffer`` on the
port's net. A trace of r15e's final database found two faults. The input
buffers of ``apb_paddr[4]`` to ``[11]`` were gone, taken out again by later
repairs, so those ports met the address decoder's OR gates. On the outputs,
the buffer had been put between the driver and the port, but the read-data
registers' hold multiplexers (``AO32``, ``AO332``) still read the port's
net, and ``apb_pready`` and ``apb_pslverr`` fed OR and AND gates there.
``apb_prdata[18]`` was driven by an inverter alone.

From r16a the tree stage builds each port buffer by hand: every pin but the
port moves to a new inner net, the buffer joins the port's net and the inner
net, and it is set ``dont_touch``. Inverters count as logic, which adds
``apb_prdata[18]``, ``scan_mode`` and ``scan_out[4]`` to the 79 (82 ports). A
trace of r16b's final database finds no port whose net reaches any cell but
a buffer, a flip-flop or a partition; the same trace of r16a, which let
inverters pass, found none either.

The whole sign-off of r16b (section 4) then failed the same item on 7
ports, which shows that the check wants a buffer in front of registers and
partition pins too::

    fail port_buffers: 7 ports meet logic with no buffer or pad between: apb_preset_n, rst_n, scan_in[13], scan_in[14], scan_in[15] and 2 more

The trace found ``apb_preset_n`` and ``rst_n`` on the first stages of the
reset synchronizers, ``scan_in[13]`` to ``[16]`` on bank 2's scan inputs and
``scan_out[10]`` on bank 1's scan output. From r16c the tree stage buffers
every port whose net reaches anything but a buffer, registers and
partitions included, which is 351 ports of the placed database (256 of
them ``l2fill_data`` bits into the fill registers). The clocks are left to
the tree, and ``scan_en``, a constant in both modes that the check passes,
to the tree that the electrical repair builds for it. The same trace of
r16c's final database finds only ``scan_en``, on one scan flop's enable
beside its tree's first buffer.

2 Flat margins
==============

Flat timing reads the three levels' routed netlists and sign-off
parasitics together, and the constraints' port budgets then refer to the
register at the mean arrival of all 45,527 registers, most of them inside
the partitions. On the partitions' views the top sees only its own
registers and the views' clock pins, and its reference register arrives
later. The flat reading is therefore worse at output setup and input hold
than the flow's own.

Run r16a held the core scan outputs 40 ps tighter for the flow's repair
(``flow/margins_node_cache.tcl``), since r15e had read the path from bank 3
to ``scan_out[18]`` 29.6 ps worse flat. Flat setup then passed at +6.3 ps,
and flat hold failed on 27 core inputs at FF::

    flat_timing: hold  func  FF  worst    -10.9 ps  total      -53.0 ps      27 endpoints  FAIL
    flat_timing: path    -10.9 ps  scan_in[3] -> u_fill.input_data[80]$_DFF_P_/SI
    flat_timing: path     -5.6 ps  l2fill_data[37] -> u_fill.input_data[37]$_DFF_P_/D

Flat, the input's reference register arrived at 244.0 ps and the fill
register at 302.4 ps; the flow had read at least +10.9 ps on these paths,
so its reference sat about 22 ps later. The 27 were 25 ``l2fill_data`` bits,
``scan_in[3]`` and ``rsp0_credit``. Run r16b also held the core inputs' hold
budget 25 ps tighter for the flow's repair. Both margins tighten only what
the layout tool repairs against; sign-off and flat timing read the
constraints as they are.

3 Figures
=========

The flow's figures are at SS on extracted routes, hold at FF, with the
margins of section 2 in force for r16a and r16b. The flat figures are those
of ``scripts/flat_timing.tcl`` on each run's sign-off netlist and
parasitics.

========================== ========= ========= ========= =========
Figure                     r15e      r16a      r16b      r16c
========================== ========= ========= ========= =========
flow setup, extracted      +11.1     +20.1     +23.8     +47.8
flow hold, extracted       +11.8     +10.9     +9.8      +12.2
flat setup, func, SS       -18.5     +6.3      +13.7     +32.5
flat setup, shift, SS      +760.2    +771.5    +772.9    +768.0
flat hold, func and shift  +10.4     -10.9     +9.2      +10.4
flat skew, clk, SS / FF    62.4/50.4 68.0/51.8 68.2/52.3 63.8/53.6
flat insertion, clk, SS    512.8     506.4     506.1     518.2
ports failing the check    17        not run   7         0
========================== ========= ========= ========= =========

The last row is the count that sign-off's electrical check gave; r16a had
no sign-off of its own.

4 Sign-off of r16b
==================

The whole sign-off of r16b, at eight cores, was stopped 2 hours 10 minutes
in, after its power check had passed at 2 hours 3 minutes, to start the
run of r16c. Lock, size,
structure, design, equiv, rtl, bench, coverage, placement, gatesim,
mutants, lvs, crossings, grid, parasitics, slack, corners, macros, drc and
power had passed, and electrical had failed on the 7 ports of section 1.
Its IR, routing, clocks, sdc, constrained, exceptions and levels checks
had not ended, and it has no record.

5 Rebuild of r16c
=================

The whole sign-off of r16c was stopped before its end, with every other
run, when its machine was shut down, and the build folder was lost with
it. All three levels were then built again from synthesis in an empty
build folder at commit f0f5ff5, at four threads, which took about 21
minutes to the merged GDS. The top's flow came out at +47.77 ps of
extracted setup and +12.15 ps of hold with no router marker, the figures
of the first r16c, so the layout is taken to be the same one. The
partitions were signed off again from this build (section 7).

6 Whole Sign-off of r16c
========================

The whole sign-off of the rebuilt r16c, at eight cores, took 3 hours 20
minutes and ended::

    SIGNOFF FAIL node_cache (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS is +42.7 ps and hold at FF +12.1 ps over both modes, the
electrical check passes with every port buffered, and DRC, LVS, routing,
crossings, clocks and levels pass. The one miss is the top's static drop
on VSS::

    FAIL  ir           1 of 2 items passed, 10866 s
            fail drop/VSS: 1.5216 % (at most 1.5), 10.7 mV at u_bank1 (278.604, 305.29)

VDD reads 1.47% at the same place, and the four banks read 10.7, 10.5, 9.1
and 7.8 mV on VSS, against at most 5.9 mV anywhere in the top's own
logic. The point is the centre of bank 1. The current file of the
analysis shows how a partition is drawn: each of its 21 M6 supply straps,
0.288 um wide and as long as the partition, takes its share of the
partition's current at its middle, and the current runs along the strap to
the top's M7 straps, which meet it every 8 um. The nearest VSS strap of M7
lies 3.5 um from the centre of bank 1, and the strap segment between them
carries 1.95 mA through about 4.7 ohm, some 9 mV of the 10.7. The drop
across the levels passes all the same: 1.52% at the top and 0.55% in the
bank make 2.07% of the 2.5% budget (``scripts/check_ir_sum.py``).

The partitions' own analysis takes their M6 straps as ideal, so the drop
along those straps between the top's vias is the top's. A finer M7 pitch
over the partitions brings every point of the straps closer to a via; it
is tried as run r17.

7 Checks of r16c
================

The project's checks were run on the rebuilt r16c and its sign-off
outputs, with the figures below.

======================== ======================================= =========
Check                    Figure                                  Verdict
======================== ======================================= =========
flat setup, func, SS     +32.5 ps (``l2req_data[152]``)           PASS
flat setup, shift, SS    +768.0 ps                               PASS
flat hold, func and      +10.4 ps, inside the banks               PASS
shift, FF
flat skew, clk           63.8 ps at SS, 53.6 ps at FF            PASS
flat insertion, clk      518.2 ps at SS                          PASS
ECO budgets, west edge   +13.3 ps in, +111.0 ps out              PASS
IR summed over levels    2.02% VDD, 2.07% VSS (at most 2.5%)     PASS
SLVT share               2.1%, 1.5%, 10.7%                       PASS
utilization, placed      54.1% bank, 52.7% ray_state             PASS
plain channels           widest 11.9 um (at most 12)             PASS
scan shift, partitions   4 of 4 chains each                      PASS
scan shift, top          25 of 25 chains                         PASS
======================== ======================================= =========

Both partitions had their whole sign-off again on this build, and both
give SIGNOFF PASS. Their figures, written with ``--record``, are those
already in ``runs/signoff.csv`` to the last digit, so the partitions are
the ones of r14 and r15. The ECO budgets of r16b were +73.7 ps in and
+32.6 ps out; the port buffers of r16c moved the input path's worst
endpoint, ``u_dispatch.stamp[1]``, 60 ps closer to its budget and the
output's 78 ps further from it. That shift was not analysed further.
