=====================================
r15: Spine Paths, Notch Pins and Slew
=====================================

Run r12 left the top 154.5 ps short of setup at extraction, with 416 router
markers at the notch pins and slew misses on long nets. This run took the
top from synthesis to its merged GDS four times, each on the partitions'
final views, and ends with a layout that meets setup, hold, slew and the
router's checks in the flow's own timing.

1 Spine paths
=============

The two worst paths of r12 crossed the spine in one cycle. On the response
arbiter's loop (a bank's ``rsp_valid`` to another bank's ``rsp_take``) the
arbiter itself took 330 ps of the path, as a serial scan over the five
requesters with an adder of grants. On the dispatch from the west port
registers to banks 2 and 3, 200 ps lay in the stamp comparison that orders
the two port heads, ahead of the bank decode and the credit check::

    u_port_in1.skid_count[0]$_DFF_P_/QN   561.62
    _27834_/Y (XNOR2x1)                    689.89   stamp comparison
    _27841_/Y (AO21x2)                     721.83   port0_older
    _28686_/Y (AO331x1)                    876.45   bank decode, credit
    u_bank2/pq_valid[0]                   1187.20   slack -139.15

The RTL was changed in three modules (the Node Cache Specification, section
16.1). The arbiter decodes each requester's rivals from its pointer before
the requests arrive. The dispatcher takes the order of the two heads from a
register, and each port stage gives its head's one-hot destination from a
register, both loaded from the heads of the next cycle. A proof of each
module against its frozen self passes (``scripts/prove_rtl_changes.sh``),
and the bench, coverage and mutants pass unchanged (fetch rate 1.756, hit
latency 8, reissue latency 4, mutants 29 of 30 and 20 of 20).

The figures of each try are given in the table below, at SS with the
flow's estimates up to global route and its extraction after routing, hold
at FF. Run r15a had the arbiter and the order register, r15b the
destination register too, r15c the slew repairs of section 3 as well, r15d
the repair of the last two nets, and r15e the port buffers and scan order
of section 4, which moved the placement.

======================== ========= ========= ========= ========= ========= =========
Stage                    r12       r15a      r15b      r15c      r15d      r15e
======================== ========= ========= ========= ========= ========= =========
placement (ideal)        -66.8     -12.1     +46.9     +46.9     +46.9     see text
tree and repair          -208.0    -74.2     +18.6     +27.5     +27.5     see text
global route and repair  -199.5    -75.2     +19.2     +11.9     +11.9     +29.6
extracted setup          -154.5    not run   +52.2     +42.3     +41.8     +11.1
extracted hold           +4.4      not run   +5.7      +12.8     +12.8     +11.8
slew misses              14        not run   9         2         0         0
router markers           416       137       0         0         0         0
======================== ========= ========= ========= ========= ========= =========

2 Notch pins
============

The 137 APB, scan, clock and reset pins stood on the notch floor, touching
the area that the router takes for an obstruction. In r15a each pin ended
0.048 um below the floor, on an M5 track, which left 137 spacing markers,
since the notch counts as wide metal and needs 0.072 um::

    violation type: Metal Spacing
        srcs: net:clk obstruction:
        bbox = (371.8560, 231.0720) - (371.8800, 231.1200) on Layer M5

From r15b each pin ends 0.096 um below the floor, and the router leaves
no marker.

3 Slew
======

The electrical repair on extracted routes buffers every net into or over a
partition for sharper edges at the top::

    [INFO RSZ-9972] Found 6570 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 6804 buffers in 6659 nets.

Each round that did so lost 240 ps of setup and was undone, so r15b ended
with nine slew misses, six of them at ``scan_en`` leaves in the L2 arbiter
(373 ps after routing, against 320). The mode inputs are held constant by
the constraints, which gives their trees no slew, and the routed wires of
the ``scan_en`` leaves came out half again as long as estimated (a BUFx8
leaf with 33 loads and 271 um of wire). From r15c the tree stage lifts the
case analysis for its electrical repair, repairs the 368 nets of the
``scan_en`` tree again with wires of at most 60 um and a margin of 30%,
holding every other net, and the repair on extracted routes leaves slew
alone. Two long spine nets then still read 358 and 321 ps, routed on low
layers through a crowded part of the spine. From r15d the finishing stage
repairs the nets over a limit alone, every other net held.

4 Sign-off of r15d
==================

The whole sign-off of r15d (stopped after its IR check, with no record)
read setup +37.8 ps at SS and hold +13.1 ps at FF on the partitions' views,
and no slew miss, and failed four items, each mended for r15e::

    fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
    fail gds/cells: 2 cells differ between the GDS and the database: ray_state is not drawn as in its library, cache_bank is not drawn as in its library
    fail port_buffers: 54 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[11], apb_paddr[2], apb_paddr[3], apb_paddr[4] and 49 more
    fail reset/rst_n: apb_preset_n to u_apb_regs.u_rst_sync.meta: stage 1 of 2 (u_apb_regs.u_rst_sync.meta) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[4], u_apb_regs.u_rst_sync.q

The APB slave decodes word addresses, and the two byte-address bits are
now allowed with that reason. The GDS merge had copied only the shapes of
each partition's own cell and none of its instances, so the top's copies of
the partitions held their routing alone; it now copies every cell with its
instances under the partition's own names. The 79 ports that met gates get
a buffer before the tree. The scan stitcher compared flop names against its
excluded patterns the wrong way round and then moved the wrong flop, so the
APB chain ended on the first stage of the APB reset synchronizer; the
excluded flops at a chain's end now move to its start. The reset entry of
the shift mode, which that mode's search never reaches, was dropped.

5 Partitions
============

The stage scripts were changed to take the layout tool's own options from
a hook. Both partitions were rebuilt from synthesis with them, and their
final DEFs, netlists and tree DEFs are byte for byte those of r14, so their
whole sign-off runs of r14 stand for this flow.

6 Checks of r15e
================

The project's checks on r15e gave the figures below.

======================== ======================================= =========
Check                    Figure                                  Verdict
======================== ======================================= =========
flat setup, func, SS     -18.5 ps, 1 endpoint (``scan_out[18]``)  FAIL
flat setup, shift, SS    +760.2 ps                               PASS
flat hold, func and      +10.4 ps                                PASS
shift, FF
flat skew, clk           62.4 ps at SS, 50.4 ps at FF            PASS
flat insertion, clk      512.8 ps at SS                          PASS
ECO budgets, west edge   +26.2 ps in, +130.8 ps out              PASS
scan shift, top          25 of 25 chains                         PASS
SLVT share               2.1%, 1.5%, 10.1%                       PASS
======================== ======================================= =========

The one flat miss runs from a register of bank 3 to the top's
``scan_out[18]`` in the functional mode, where the scan ports take the south
edge's 480 ps. The flow read it at +11.1 ps on the bank's timing view, and
flat timing reads it 29.6 ps worse. The cause of that difference was not
analysed. The whole sign-off of r15e ended before its last checks, so
``runs/signoff.csv`` holds no run of the top from it.
