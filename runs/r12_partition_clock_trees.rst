==========================================
r12: Partition Clock Trees and SRAM Clocks
==========================================

The first clock trees of both partitions were built on the placements of
commit 78549e6, with the SRAM clock pins taken off their nets before the
tree and joined again after it. The registers came out well balanced, but
every SRAM was clocked far later than the registers that feed it. The
timer's skew report of the bank read::

    Clock clk
     412.84 source latency u_data0.u_macro/clk ^
    -161.06 target latency u_writeback_buffer.g_data[0].value[45]$_DFF_PP_/CLK ^
    ...
     278.18 setup skew

Each SRAM is clocked through a gate of its own (``g_data_gate``,
``g_tag_gate``, ``u_stack0_gate`` and the like), and placement had left
these x1 gates beside their enable logic, up to 80 um from the macros'
clock pins. The path to ``u_data0`` showed the gate driving that wire and
the macro's 25 fF pin::

         1   27.93  428.04  181.09 1418.29 ^ g_data_gate[0].u_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
                    321.74   11.15 1429.44 ^ u_data0.u_macro/clk (fakeram_256x128)

Every input of every macro then needed the macro's own 50 ps of hold plus
the lateness, and hold repair put 4,598 buffers into the bank.

The stage now moves each SRAM's gate beside its macro's clock pin before
the tree is built and sizes it to ``ICGx4_ASAP7_75t_R``. A gate at a leaf
still clocks its macro about 70 ps after the registers at the slow corner,
so each gate is fed from the buffer one stage up its branch. A trial that
let the gates climb further put all eight of the bank's gates on one net
below the root, whose extra wire made the registers under it up to 28 ps
later (port registers up to +27.8 ps from the mean, against 30 ps allowed)
while the macros stayed 22 to 32 ps late. The climb is therefore held to
one stage. The figures on the bank are given in the table below, at the
slow corner on estimated wires.

=============================== ============== ============== ==============
Item                            gates in place gates moved,   one stage up,
                                (78549e6)      two stages up  (f67448d)
=============================== ============== ============== ==============
register insertion (ps)         174 to 197     167 to 207     171 to 187
register spread (ps)            23             40             16
port registers from mean (ps)   -7 to +8       -12 to +28     -6 to +7
macros from the mean (ps)       +182 to +232   +22 to +32     +44 to +59
hold buffers after the tree     4,598          not repaired   2,778
=============================== ============== ============== ==============

In ``ray_state`` the same steps leave the three macros 47 to 53 ps after
the registers, and hold repair after the tree inserted 3,710 buffers. Most
of the hold buffers in both partitions now sit on scan inputs (1,217 of
the bank's at 78549e6) and on short register-to-register paths, not at the macros.
The macros' own 50 ps, at every corner, remains the largest single hold
demand. Clocking the macros earlier than the registers would cut it
further at the cost of the SRAM input setup paths, which had about 215 ps
of slack, and was not tried.
