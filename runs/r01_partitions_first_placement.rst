=======================================
r01, r02: First Placement of Partitions
=======================================

The bank and ``ray_state`` were taken from synthesis through floorplan,
global placement with scan stitching, and placement with repair. Both closed
setup at the slow corner with ideal clocks.

============ ======= ======= ========== ========== =============== ==========
Level        Cells   Flops   WNS (ps)   TNS (ps)   Utilization     Chains
============ ======= ======= ========== ========== =============== ==========
cache_bank   21,807  5,916   +58.4      0          54.0% / 54.7%   4 x 1,479
ray_state    36,091  8,153   +41.8      0          52.0% / 53.3%   4 x 2,038
============ ======= ======= ========== ========== =============== ==========

Utilization is given at the floorplan and after placement. Synthesis
estimated the bank 41 ps short of the clock and ``ray_state`` 91 ps short,
both on high-fanout nets that it leaves to the layout to buffer. Placement
repair closed them.

The bank's worst path runs from ``rsp_take``, which the specification gives
750 ps of input delay, through the response FIFO's count to its valid
flags::

    750.00  750.00 v input external delay
     10.62  760.62 v rsp_take (in)
     35.34  824.46 ^ _27577_/CON (FAx1_ASAP7_75t_L)
     54.08  878.54 v _27578_/SN (FAx1_ASAP7_75t_L)
      0.05  936.53 v u_response_fifo.valid[2]$_SDFF_PP0_/D (SDFHx4_ASAP7_75t_R)
             58.42   slack (MET)

The trial global route found both routable, with 1% and 2% of the die above
the router's easy capacity. The netlist after global placement was proved
equal to the RTL with ``scan_en`` held at 0, and the early sign-off passed on
the bank (lock, placement taps, exceptions, constrained, sdc).

The early sign-off failed on ``ray_state``: its functional constraints gave
the scan ports a maximum delay of 0 ns, below the limit's budget. That is a
fault of the constraints, reported to their owner, and not of the layout.
