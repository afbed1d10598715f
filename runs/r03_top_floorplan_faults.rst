========================================
r03 to r05: Faults of the Top Level Flow
========================================

The first runs of the top stopped three times before placement finished.
Each fault was in the scripts, and each fix is in commit 7b559b8. The log
lines are kept among the tools' log excerpts (``tools/log_excerpts.rst``).

1 Notch pins off the die (r03)
==============================

The pin placer takes regions on the outer edges of the die only. It found no
slot for ``clk`` and ``rst_n`` in a region of the ``top`` edge past x = 360
um, since the top edge of the L ends at the notch. Placing the pins one by one with ``-force_to_die_boundary`` moved them to the
bounding box of the die, into the notch, at y = 450.32 um instead of
225.18 um. The notch pins are now placed one by one at their position on the
notch floor, each with an M5 shape of 0.024 x 0.192 um that ends on the edge.

2 Asynchronous resets called unconstrained (r04)
================================================

The set-up check of the timer listed ``rst_n`` and ``apb_preset_n`` as inputs
without a delay, and the first stage of their synchronizers
(``u_reset.u_rst_sync.meta`` and ``u_apb_regs.u_rst_sync.meta``) as
unconstrained endpoints. The constraints bound both by ``set_max_delay 1067 -ignore_clock_latency``,
as sign-off asks of an asynchronous input, and the timer reports that path
(1,025 ps of slack). The flow's check now passes an item that a bounded path
leaves or reaches, and still fails every other warning.

3 Overlapping rows (r05)
========================

Global placement reached -411.8 ps before repair. The legality check of
detailed placement then stopped on tap cells that overlapped in pairs, such
as those of rows 825_0 and 825_1. The boxes that keep rows in the spine overlapped between the notch floor and
the spine's south edge, so those rows were made twice. The spine is now one
box under the notch across the whole width and a second box above it, west
of the notch only.
