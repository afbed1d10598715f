====================
Project checks
====================

1 Scope
=======

The sign-off command judges timing, layout, logic and function. The scripts in
``scripts/`` cover the targets that it does not measure. Each prints its
figures, ends with a non-zero exit code on a miss, and fails when an input is
missing or cannot be read. They use the Python standard library, and
``check_eco_budget.py`` also runs the timer in batch mode.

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
=========================  =================================================  ==============================================

The ECO budget check has not yet timed a placed top, because the partitions'
views do not exist yet. Its failure on a path that misses the budget is
therefore still to be seen.
