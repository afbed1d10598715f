=====================
Partition Clock Trees
=====================

Each partition (``cache_bank`` and ``ray_state``) has one clock, ``clk``,
which enters at its own clock pin and is distributed by a buffered tree of
its own. The top's trunk drives that pin. The tree is built after placement
by ``flow/cts.tcl`` with the settings of ``flow/settings_backend_LEVEL.tcl``,
and is repaired, routed and extracted with the rest of the partition. The
specification gives a partition 170 to 250 ps of insertion delay and allows
100 ps of skew at any flip-flop, flat.

1 Structure
===========

The tree is built of ``BUFx12_ASAP7_75t_L`` only, root included. Its clock
nets are routed on M4 to M6 and estimated on M5 before routing. The leaves
drive at most 24 clock pins within 40 um, and the builder is held to 40 ps
of skew. The tree's size and shape are given in the table below.

================================ ============= =============
Item                             cache_bank    ray_state
================================ ============= =============
register clock pins              7,120         9,170
clock gates (ICG)                19            26
SRAM macros                      8             3
tree buffers                     346           435
leaf buffers                     321           418
levels, root to register         4 to 5        4 to 5
clock wire (um, estimate)        12,575        13,214
================================ ============= =============

2 Clock Gates
=============

Every gate of a register group (the response FIFO entries, the stack and
writeback queues and the fill register in the bank, the miss-intake slots,
the stack queues and the refill and spill registers in ``ray_state``) is a
sink of the tree, and the builder balances the registers behind it against
the free-running ones. A gate with several hundred registers behind it
therefore sits near the root, about 130 ps before the registers' mean
arrival at the slow corner, and its enable must arrive that much earlier.

Every gate is set to ``ICGx4_ASAP7_75t_SL`` before the tree is built and
kept at that size through every repair. Placement had sized the
register-group gates up to ``ICGx8DC``, whose enable setup is about 40 ps
longer at the slow corner. The bank's response FIFO enables come from
``rsp_take``, with 317 ps of the cycle left to the bank after the top's
share, and they missed by 36 ps on ``ICGx8DC_ASAP7_75t_L``.

3 SRAM Clocks
=============

Every SRAM is clocked through a gate of its own, which is enabled by the
macro's chip enable. The tree builder would otherwise put the macros on a
tree of their own, balanced apart from the registers, so the macro clock
pins are taken off their nets before the tree is built and joined again
after it. Before the tree is built, each SRAM's gate is moved beside its
macro's clock pin. Placement had left the gates near their enable logic,
up to 80 um from the pins, and an x1 gate drove that wire and the macro's
25 fF pin with a 430 ps slew.

A gate at a leaf clocks its macro one gate delay after the registers, and
the macros' 50 ps hold requirement then grows by that much on every input.
Each gate is therefore fed from the buffer one stage above its leaf, where
that brings the macro nearer the registers' mean arrival. Nets further up
span half the partition, and in a trial where all eight bank gates went
two stages up, the extra wire made every register under that net up to
28 ps later. Hold repair after the tree inserted 2,080 buffers in the bank
and 2,486 in ``ray_state``, against 4,598 in the bank with the gates at
their leaves. Most of them sit on scan inputs and on short
register-to-register paths.

4 Figures
=========

The figures of the tree after timing repair, on estimated wires, are given
in the table below. Insertion is the clock pin latency of the registers.
Port registers are the registers that a port reaches or that drive one,
which includes every register on the synchronized reset. Their offset is
taken from the mean arrival of all registers.

========================================= =============== ===============
Item                                      cache_bank      ray_state
========================================= =============== ===============
insertion, slow corner (ps)               185.4 to 202.9  210.1 to 227.1
mean, slow corner (ps)                    191.3           220.2
spread, slow corner (ps)                  17.5            17.0
insertion, fast corner (ps)               106.4 to 122.9  116.1 to 132.4
port registers from the mean, slow (ps)   -5.9 to +11.6   -9.9 to +6.7
port registers from the mean, fast (ps)   -5.2 to +11.0   -10.2 to +6.1
macros from the mean, slow (ps)           +22.8 to +31.6  +13.3 to +21.4
macros from the mean, fast (ps)           +15.4 to +25.5  +8.1 to +15.1
========================================= =============== ===============

Both partitions lie inside the specification's 170 to 250 ps, so with a
trunk of 280 to 300 ps every flip-flop stays under the 595 ps limit. The
port registers lie inside the 30 ps allowed around the mean arrival.

The sign-off's figures of the routed and extracted partitions, from their
whole runs of the final flow, are given in the table below. Clock
arrival is the registers' mean at each corner.

========================================= =============== ===============
Item                                      cache_bank      ray_state
========================================= =============== ===============
mean clock arrival, SS (ps)               188.6           223.3
mean clock arrival, TT (ps)               138.2           161.9
mean clock arrival, FF (ps)               110.6           128.4
skew (ps)                                 20.2            17.8
port register skew (ps)                   13.8            11.4
clock slew at the registers, TT (ps)      26.0            24.4
========================================= =============== ===============
