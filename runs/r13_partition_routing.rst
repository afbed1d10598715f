======================================
r13: Partition Routing at the Pin Edge
======================================

Both partitions were routed from the placements of commit f67448d and the
trees of r12. Every marker that the router left lay along the edge that
carries the ports, and every overflow of the global route lay over or
beside the SRAMs. Four runs of each partition settled them, each started
from the saved tree.

The first detailed route of ``ray_state`` ended with 154 markers, all
within 0.1 um of the north die edge::

    violation type: Lef58EolKeepOut
        srcs: net:brq_data[16] net:VSS
        bbox = (13.1700, 112.8600) - (13.1700, 112.8600) on Layer M5
    violation type: Metal Spacing
        srcs: net:refill_data[48] net:VSS
        bbox = (13.2900, 112.7760) - (13.3440, 112.8600) on Layer M5

The power grid's M5 straps are drawn to the die edge, where the ports sit
on M5 between them, and a port within a spacing of a strap's end breaks an
end-of-line rule that the router cannot mend. The bank's route still had
19 markers on M4 after ten rounds and was stopped. Its straps run to the
south edge among its ports in the same way. The route stage now cuts every
M5 strap back to 0.1 um past the core, which keeps its vias to the rails
and to the M6 straps.

The second route ended with 291 markers in ``ray_state`` and 297 in the
bank, 106 and 99 of them of the kind below::

    [WARNING DRT-9952] 106 violation(s) show only when the ports are taken
    away, as laycheck also judges (first: net VSS).

Where the straps had met the die edge, the grid had also drawn VDD and VSS
port shapes on M5, which now stood alone among the signal ports. The
partition's supply ports are its M6 straps, so the stage removes the M5
shapes, and the third route of both partitions closed with no marker.

The router had accepted that third run's global route with overflow on
edges whose tracks were free but whose adjusted capacity was full: 56
edges on M6 in the bank and 9 in ``ray_state``. The bank's lay over its
data macros, where the macros block M1 to M4 and their own straps crowd
M5, so M6 alone carries horizontal wires. Between two supply straps M6
has four tracks there, and the 25% reserve left three. M5 and M6 hold no
cell pins, so their reserve fell to 15% and none, the stage now counts the
congested edges itself and stops on any, and the fourth route of both
partitions had no overflow and no marker. After the port buffers of r14,
one M3 edge in the halo beside ``ray_state``'s second stack macro
overflowed by a track, and M3 keeps a 20% reserve in that partition.

The figures of each run are given in the table below.

============ ================= =============== =============== ===============
Run          Change            Overflow        Markers         Markers
                               (edges)         cache_bank      ray_state
============ ================= =============== =============== ===============
first        none              not recorded    19, stopped     154
second       straps cut        not recorded    297             291
third        M5 supply shapes  56 and 9        0               0
             removed           accepted
fourth       M5 and M6 reserve 0               0               0
============ ================= =============== =============== ===============
