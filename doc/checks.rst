====================
Project checks
====================

1 Scope
=======

The sign-off command judges timing, layout, logic and function. The scripts in
``scripts/`` cover the targets that it does not measure. Each prints its
figures, ends with a non-zero exit code on a miss, and fails when an input is
missing or cannot be read. They use the Python standard library, and
``check_eco_budget.py`` and ``check_handoff_sdc.py`` also run the timer in
batch mode.
``scan_shift.py`` builds its simulation in Verilator, and ``flat_timing.tcl``
runs in the timer of the layout tool.

2 Checks
========

The checks and their targets are listed in the table below.

=========================  ===============================================  ==============================
Script                     Holds                                            Target
=========================  ===============================================  ==============================
``check_floorplan.py``     utilization (cells, taps and macros over core)   54% bank, 52% ray-state, +/- 1
                           plain channels between partitions (top)          at most 12 um
                           keep-out around every macro                      the settings' ``macro_halo``
                           cells inside a keep-out (``--legal`` only)       none
                           macro pin edges face a channel                   at least 5 um of free space
                           data macros in mirrored pairs (bank)             as many pins west as east
                           signal pins on the planned edges                 bank S, ray-state N or E
                           top routing layer in the flow's settings         M6 partitions, M7 top
                           scan chains from ``scan_in`` to ``scan_out``     4 per partition, 5 at the top
``check_slvt.py``          SLVT share of standard cells                     at most 32% per level
``check_eco_budget.py``    west-edge port paths with the ECO overlay        534 ps in, 480 ps out
``scan_shift.py``          a shift through every chain (section 4)          length, inversion, order as traced
``flat_timing.tcl``        the hierarchy timed flat (section 5)             setup and hold slack at least 0,
                           clock arrival at every flip-flop                 skew 100 ps, insertion 595 ps
``check_ir_sum.py``        top's drop plus the worst partition's            at most 2.5% per rail
``prove_rtl_changes.sh``   each RTL change after freeze against the frozen  proven equal, or exactly the
                           module (section 7)                               recorded lines; no other RTL
                                                                            file changed
``compare_eco.py``         instances added, moved, resized and removed by   at most 8% of the top's and 1%
                           the ECO, against the base (fill, tap, decap and  of each partition's added or
                           end cap cells left out)                          moved
``check_handoff_sdc.py``   each hand-off SDC read by a plain timer with     no message, no ``source``
                           the hand-off netlist and libraries               line, port delays read
=========================  ===============================================  ==============================

At the top, the pin edges are those of the plan: ``trv*`` and ``rsp*`` on the
west edge, ``l2req*`` and ``l2fill*`` on the south edge, and ``apb*``,
``scan*``, ``clk`` and ``rst_n`` on the north-facing inner edge of the notch.
Cells in a keep-out are judged only on a legalized placement, since global
placement still overlaps the blockages.

3 Seen to fail
==============

Each check was run once on an input that it must reject. The results are given
in the table below. The DEF was the bank's global placement from the first
synthesis.

=========================  =================================================  ==============================================
Script                     Input                                              Result
=========================  =================================================  ==============================================
``check_floorplan.py``     the placement as built                             utilization 60.9%, FAIL, exit 1
``check_floorplan.py``     settings with ``route_layers`` set to M2-M7        top routing layer M7, FAIL
``check_floorplan.py``     one data macro turned from R0 to MY                pin edges 7 of 8 and pairs 1 west, 3 east,
                                                                              both FAIL
``check_floorplan.py``     ``scan_in[2]`` cut from its first flop             3 chains, 1,266 flops off chain, FAIL
``check_floorplan.py``     ``--legal`` on the global placement                71 cell centres in keep-outs, FAIL
``check_slvt.py``          the bank netlist with every RVT cell made SLVT     90.3%, FAIL, exit 1
``check_slvt.py``          a netlist that does not exist                      FAIL, exit 1
``check_eco_budget.py``    the top without its partitions' views              FAIL (not found), exit 1
``scan_shift.py``          the bank's placed netlist with the scan inputs of  chain 0 traced at 1,649 flops, order differs
                           chain 0's 11th and 12th flops swapped              at position 10, 1 flop on no chain, FAIL
``scan_shift.py``          in the same run, ``scan_en`` cut from the          chain 2 shows no shifted pattern, 817 flops
                           501st flop of chain 2                              in the wrong state, FAIL, exit 1
``flat_timing.tcl``        the placed netlists of the three levels            each routed netlist and parasitics file named
                                                                              as not read, FAIL, exit 1
``flat_timing.tcl``        the placed netlists with clocks propagated,        skew 5,082.7 ps, insertion 19,519.0 ps, FAIL
                           before any clock tree
``check_ir_sum.py``        reports written by hand, VDD 1.40% at the top      VDD 2.70%, FAIL, exit 1
                           and 1.30% in the bank
``check_ir_sum.py``        no sign-off report of the top                      FAIL (not found), exit 1
``check_eco_budget.py``    a parasitics file that does not exist              FAIL (not found), exit 1
``prove_rtl_changes.sh``   the arbiter with a grant limit of two read as one  response_arbiter not proven, FAIL, exit 1
``prove_rtl_changes.sh``   the dispatcher's order register reset to 0         1 of the front end's signals not proven, FAIL
``prove_rtl_changes.sh``   another RTL file changed after the freeze          names the file, FAIL, exit 1
``prove_rtl_changes.sh``   ``MSHR_ENTRIES`` of ``ray_state`` set to 28        other lines than the recorded ones, FAIL,
                                                                              exit 1
``prove_rtl_changes.sh``   the recorded change of ``cache_bank.sv`` removed   no recorded change, FAIL, exit 1
``check_handoff_sdc.py``   the constraints copied as they are, which source   ``source`` on line 50 (bank) and 43 (top),
                           the sign-off command's procedures                  FAIL, exit 1
``check_handoff_sdc.py``   a hand-off without the ECO's netlist               FAIL (not found), exit 1
``compare_eco.py``         a top of 200 instances with 17 added or moved      8.5%, FAIL; a partition at 1.5%, FAIL; a
                           (``tests/cases/compare_eco``, run by CI)           missing ECO layout, FAIL
=========================  =================================================  ==============================================

The ECO budget check failed on a path that misses its budget once: on the
routed top of run r15, timed on placement estimates with ideal clocks, the
output ``trv0_ready`` read -5.1 ps. The routed top is now timed on its
sign-off parasitics with the clocks propagated, where that output has
+111.0 ps in run r16c. The item of each supply net in the report's IR check is taken to
carry its drop as a percentage.

4 Scan Shift
============

``scan_shift.py`` proves that every scan chain of a level's netlist shifts.
It traces each chain from ``scan_in`` to ``scan_out`` through buffers and
inverters, and at the top through each partition's own chains, so that the
length of the chain, its inversion and the position of every flop follow
from the netlist. Since the kit's SDFH flops have only the QN output, every
flop inverts the shifted data, and the expected inversion of a chain is the
count of its flops and inverters. The traced order must equal the stitch
record of the flow (``reports/scan_chains.txt`` beside the netlist).

The netlist is then simulated in Verilator with the kit's cell models and
the project's SRAM models. The models exist for RVT only, so the copy under
simulation takes RVT names. Every scan input in that copy is held from the
falling clock edge, because the clock buffers and gates would otherwise
race the flops in a simulation without delays. With ``scan_mode`` and
``scan_en`` at 1, both clocks running together and every other input at 0,
a random pattern is shifted for 160 cycles more than the longest chain. Its
figures are given in the table below.

================  ==============================================  ==================================
Figure            Meaning                                         Passes when
================  ==============================================  ==================================
traced            flops on the chain in the netlist
seen              cycles after which ``scan_out`` repeats the     equal to traced
                  pattern
inverts           inversion seen and traced (0 or 1)              equal
wrong state       flops whose state after the load is not the     0
                  bit of their traced position
order             traced order against the stitch record          same
================  ==============================================  ==================================

A chain that cannot be traced, a chain that ends on another ``scan_out``
bit, and any scan flop on no chain also fail. The top is checked as one
hierarchy with its 25 chains, the partitions being read from their own
netlists.

A partition takes 3 to 5 minutes. The top took 35 minutes on a loaded
machine, most of it in compiling the simulation, so the script allows two
hours for each step before it fails.

5 Flat Timing
=============

``flat_timing.tcl`` times the whole hierarchy flat, which the sign-off
command does not do. Each partition instance takes its level's final
netlist and parasitics (``read_spef -path``), and the top's SDC of the mode
is read with the clocks propagated. Four sessions are run by ``make
flat-timing``: setup at the slow corner and hold at the fast corner, each
in ``func`` and ``shift``. Each prints its worst slack, total negative slack
and failing endpoint count, the worst paths, and the clock arrival at every
flip-flop of each clock. Its limits are given in the table below.

================================  =====================
Figure                            Limit
================================  =====================
worst setup slack (SS)            at least 0 ps
worst hold slack (FF)             at least 0 ps
spread of arrival over the flops  at most 100 ps
latest arrival at any flop        at most 595 ps
================================  =====================

The routed netlists and parasitics are read from the sign-off folders
(``layout/final.v``, ``parasitics/CORNER.spef``). A level that has none is
read from its latest netlist under ``build/``, and a placed one is timed
with ideal clocks. The run then names every file that it could not read and
fails, whatever its slack.

6 IR Drop Across Levels
=======================

The static drop of a partition adds to that of the top above it.
``check_ir_sum.py`` reads the sign-off reports of the three levels, adds the
top's drop on each rail to the largest drop of either partition on that
rail, and fails above 2.5%. A report without the IR check, a check that did
not end in pass or fail, and a rail without a figure all fail. Where a
report gives the worst net only, that figure is taken for every rail, which
can only overstate the sum.

7 RTL Changes after Freeze
==========================

``prove_rtl_changes.sh`` takes each changed module from the frozen commit,
renames it, and proves it equal to the present one with Yosys's equivalence
passes (``equiv_make``, ``equiv_simple`` and ``equiv_induct`` over three
cycles). The arbiter is compared alone. The port stages and the dispatcher
are compared together, inside the harness ``tests/cases/rtl_changes/
front_end.sv``, since the new registers of the one hold values that the
other computed before. Every output of the harness is proven equal in every
cycle, and so is the registered order of the heads to the frozen signal of
the same name.

Four files change behaviour or wiring on purpose and are not proven equal:
``cache_bank.sv`` (the held tag write), ``nc_config_sync.sv`` (the
SPILL_BASE that the core takes when it leaves reset), ``ray_state.sv`` and
``node_cache.sv`` (``MSHR_ENTRIES``, and in the top the wiring of the next
heads and of the APB reset pin to the configuration crossing). Each must differ from the frozen file by exactly the changed lines
recorded in ``tests/cases/rtl_changes``, which ``git diff -U0`` against the
frozen commit wrote, so that no other edit can enter them unseen. Their
function is left to the bench, which runs in full on the changed RTL. The
script also fails when any other RTL file differs from the frozen commit.
