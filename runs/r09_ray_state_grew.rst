====================================
r09: ray_state Sized for 9,170 Flops
====================================

Commit 8dcb83d gave each bank four miss credits and ``ray_state`` four
miss-queue entries a bank. ``ray_state`` grew from 36,250 to 38,030 cells
and from 8,190 to 9,170 flops, and on its outline of r08 it placed at 55.2%
against its 52% target, so the floorplan check failed. Its core was derived
again the same way (``doc/floorplan.rst``, section 1) and widened from
159.894 to 167.670 um. The figures before and after are given in the table
below, on the RTL of 8dcb83d.

===================== ================ ================
Item                  r08 outline      r09 outline
===================== ================ ================
ray_state die (um)    162.054 x        169.830 x
                      111.510          111.510
floorplan             54.0%            51.5%
after placement       55.2%            52.6%
ray_state WNS         +56.7 ps         +39.9 ps
top WNS               -66.5 ps         -61.0 ps
top TNS               -730.9 ps        -199.8 ps
===================== ================ ================

The bank stands at 54.3% at the floorplan and 54.9% after placement on its
outline of r07, within the check's point of its target.

The top misses the -53 ps target by 8 ps, on the response arbiter's loop
again (r06 to r08 records):

================================= ======================== ======= ====== ======= ======= ======
Start                             End                      Slack   Setup  Logic   Buffers Length
                                                                                          (um)
================================= ======================== ======= ====== ======= ======= ======
u_bank3/rsp_valid                 u_bank0/rsp_take         -61.0   232.7  328.4   300.0   715
u_bank3/rsp_valid                 u_bank3/rsp_take         -61.0   235.2  311.4   325.7   678
u_port_in0.skid_count             u_bank3/pq_valid         -45.6   358.2  375.0   193.7   473
================================= ======================== ======= ====== ======= ======= ======

Over r06 to r09 the loop read -40 to -71 ps as the RTL of the arbiter and
the dispatcher changed, while the repair left it where it stood with its
effort raised. A trial with banks 2 and 3 turned R180 instead of MX, which
would bring their response pins to the junction's side, stopped at the
floorplan: turned about both axes, the bank's M3 and M5 pins cannot both
land on their tracks at any position, since the kit offsets the M3 tracks
(0.009 + 0.036 k um) and the M5 tracks (0.012 + 0.048 k um) so that a flip
in x puts one of the two layers off its grid. The loop is left to the
RTL: ``rsp_take`` reaches the bank's response FIFO through the adders of its
count (``count - take + push``), and the arbiter weighs all four banks in
the cycle that it grants.
