==========================================
Node Cache Interface
==========================================

.. contents::
   :depth: 1
   :local:

1 Overview
==========

The node cache serves one shader core's traversal pipeline on two request
ports and two response ports, and reaches the GPU's L2 through one request
port and one fill port. An APB slave holds its configuration and status. All
ports except the APB port are synchronous to ``clk``. Every input is sampled
and every output is driven at the rising edge of its clock. In this document
"edge" means a rising edge of ``clk`` unless ``apb_pclk`` is named. A bound
of N edges or N ``apb_pclk`` cycles after an event is met when the new value
is sampled at the port at the Nth edge after the edge of the event or
earlier. A register read returns the value at the edge before the one at
which it completes.

A transfer on a valid/ready port takes place at an edge at which both valid
and ready are high. Once valid is raised, the sender holds it and the payload
stable until the transfer. Ready never depends combinationally on valid.

2 Clocks and Resets
===================

The clock and reset ports are listed in the table below.

============== ===== ====== =====================================================
Port           Dir   Width  Meaning
============== ===== ====== =====================================================
clk            in    1      core clock, 1,067 ps (937.5 MHz)
rst_n          in    1      core reset, active low, asynchronous at the pin
apb_pclk       in    1      APB clock, 10 ns, asynchronous to ``clk``
apb_preset_n   in    1      APB reset, active low, asynchronous at the pin
============== ===== ====== =====================================================

Both resets may be asserted and released at any time. ``rst_n`` is held low
for at least four ``clk`` edges, and ``apb_preset_n`` is held low across at
least one ``apb_pclk`` edge. Both are low at power-on. ``clk`` runs from at
least four edges before ``apb_preset_n`` rises until 8 ``apb_pclk`` edges after
it. Each reset is synchronized inside the block. What a reset of one domain
alone does at the ports is given in section 9.

3 Traversal Request Ports
=========================

The two request ports are identical. Their signals are listed in the table
below, with N = 0 or 1.

============== ===== ====== =====================================================
Port           Dir   Width  Meaning
============== ===== ====== =====================================================
trvN_valid     in    1      request valid
trvN_ready     out   1      request ready, from a flip-flop
trvN_ray       in    7      ray ID
trvN_op        in    2      0 FETCH, 1 POP, 2 PUSH, 3 RELEASE
trvN_data      in    64     node pointer (FETCH) or stack entry (PUSH), ignored for POP and RELEASE
============== ===== ====== =====================================================

``trv0_ready`` and ``trv1_ready`` are equal at every edge. Bits 63:52 of a
node pointer are ignored, and bits 5:0 are taken as 0. A popped entry names
its node by bits 51:6 in the same way.

The sender must keep these rules, and the block's behaviour is not specified
where they are broken.

* A ray has at most one FETCH or POP outstanding, from the edge at which it is
  accepted to the edge at which its response is sampled. The ray's next FETCH
  or POP can be accepted from the edge after the one at which its response is
  sampled.
* No node pointer falls in a spill region in use since the last core reset
  (the 64 KB from any SPILL_BASE that the core has held since then). Node data
  changes only across a core reset, whose tag sweep invalidates the cache.
* SPILL_BASE is changed only while no ray holds spilled sectors and no stack
  operation is outstanding.

4 Node Response Ports
=====================

The two response ports are identical. Their signals are listed in the table
below.

============== ===== ====== =====================================================
Port           Dir   Width  Meaning
============== ===== ====== =====================================================
rspN_valid     out   1      a response, each one valid at exactly one edge
rspN_ray       out   7      ray ID
rspN_pop       out   1      the response answers a POP
rspN_empty     out   1      the POP found no entry on chip or spilled
rspN_node      out   512    the 64-byte node, byte 0 in bits 7:0, zero when empty
rspN_entry     out   64     the popped entry for a POP, otherwise zero
rspN_credit    in    1      a one-edge pulse returns one credit of this port
============== ===== ====== =====================================================

There is no ready. The receiver must take every response. Each port has 16
credits (RSP_CREDITS) after a core reset, and a response uses one credit of
the port that it leaves on. ``rspN_valid`` is raised only while that port holds
a credit. The receiver returns a credit with a pulse on ``rspN_credit``, and
may return credits on both ports at one edge. It must never return more than
it has been given.

Every FETCH and every POP gets exactly one response. PUSH and RELEASE get none.
A response may leave on either port, and responses of different rays may leave
in any order. A POP that finds the stack and its spilled sectors empty gets a
response with ``rspN_pop`` and ``rspN_empty`` set and the node and entry fields
zero.

5 L2 Request Port
=================

The L2 request port carries line reads and sector writebacks. Its signals are
listed in the table below.

============== ===== ====== =====================================================
Port           Dir   Width  Meaning
============== ===== ====== =====================================================
l2req_valid    out   1      request valid
l2req_ready    in    1      the L2 slice takes the request
l2req_write    out   1      1 for a writeback of one sector, 0 for a read
l2req_addr     out   47     sector address bits 51:5 (a read's sector bits are 0)
l2req_mask     out   4      read: the sectors requested, write: 0
l2req_id       out   6      read: the MSHR ID that its fill beats carry, write: 0
l2req_data     out   256    write: the sector data, byte 0 in bits 7:0, read: 0
l2req_credit   in    1      a one-edge pulse returns one request credit
============== ===== ====== =====================================================

The port is valid/ready with credits. The block holds 8 credits (L2_CREDITS)
after a core reset, raises ``l2req_valid`` only while it holds one, and uses
one per transfer. The L2 slice must keep these rules.

* It performs the requests to one address in the order in which it accepts
  them, so a read accepted after a writeback of the same sector returns the
  written data.
* It answers every read with one fill beat for each requested sector.
* It is reset by ``rst_n`` (section 9.1).

Writebacks carry only dirty sectors. Since nodes are never written, every
writeback falls in the spill region. When a writeback and a read are both
waiting, the writeback is sent first. No sector is read while an earlier read
of the same sector is outstanding.

6 L2 Fill Port
==============

The fill port returns read data one sector a beat. Its signals are listed in
the table below.

============== ===== ====== =====================================================
Port           Dir   Width  Meaning
============== ===== ====== =====================================================
l2fill_valid   in    1      fill beat valid
l2fill_ready   out   1      the block takes the beat, from a flip-flop
l2fill_id      in    6      the ``l2req_id`` of the read
l2fill_sector  in    2      the sector within the line
l2fill_data    in    256    the sector data, byte 0 in bits 7:0
============== ===== ====== =====================================================

The port is valid/ready. ``l2fill_ready`` is high except during a core reset
and the tag sweep after it (section 9.1), and for at most one edge after a
fill meets a spill in one bank. The beats of one read may come in any sector
order and may be interleaved with the beats of other reads. A beat must answer
a read that is outstanding and must name one of its requested sectors.

7 Latency
=========

Both latencies are counted in edges between port events. Edge A is the edge at
which a FETCH is accepted. Edge R is the first edge at which ``rspN_valid`` is
high with that ray's ID on either port.

**Hit latency** is R - A for a FETCH that hits, when its bank has no other
lookup, fill or allocation in flight, its response port holds a credit, and no
other response is waiting for a port. It is at most 8 and is planned at 7.

**Reissue latency** is measured on a FETCH that misses and opens an MSHR with
no other ray and no refill on it. Edge F is the edge at which the last fill
beat of its line is accepted on the fill port, and R is the edge of its
response. With the hit latency H of the same bank measured in the same run,
the reissue latency is R - F - (H - 1). It is at most 5 and is planned at 4.

The reissue figure follows from the pipeline in the Node Cache Specification,
section 5. The walker puts the first reissue into the bank's holding register
4 edges after F, where a hit accepted at edge A arrives at A + 1. From that
register both take the same H - 1 edges to the port, so R = F + 4 + (H - 1).
The conditions above are the same as for the hit, with the fill port idle
after F.

POP responses and responses delayed by misses, bank conflicts, fills or
credits have no bound.

8 APB Port and Registers
========================

8.1 Port
--------

The APB port is an APB slave on ``apb_pclk``. Its signals are listed in the
table below.

============== ===== ====== =====================================================
Port           Dir   Width  Meaning
============== ===== ====== =====================================================
apb_psel       in    1      select
apb_penable    in    1      access phase
apb_pwrite     in    1      write
apb_paddr      in    12     byte address
apb_pwdata     in    32     write data
apb_prdata     out   32     read data
apb_pready     out   1      the access completes
apb_pslverr    out   1      the address is not mapped
============== ===== ====== =====================================================

Reads and writes complete with one wait state (``apb_pready`` is high in the
second cycle of the access phase), with two exceptions that wait longer. A
write to SPILL_BASE_LO or SPILL_BASE_HI while CONFIG_BUSY is 1 waits
(``apb_pready`` low) until CONFIG_BUSY returns to 0. Every access waits while
the APB side is in reset (section 9.2). An access to an address not in the
table below completes with ``apb_pslverr`` high, reads 0 and changes nothing.
A write to a read-only field completes without error and changes nothing.

8.2 Registers
-------------

The registers are listed in the table below. The bit fields of STATUS are
given in the table after it. Every register is a 32-bit word at a word
offset, and an access is decoded from ``apb_paddr[11:2]`` alone, so the two
low address bits are not read.

======== ================ ======== ============ =====================================================
Offset   Name             Access   Reset        Meaning
======== ================ ======== ============ =====================================================
0x000    ID               RO       0x4E430100   block ID and version
0x008    SPILL_BASE_LO    RW       0x00000000   bits 31:16 are SPILL_BASE bits 31:16, bits 15:0 read 0
0x00C    SPILL_BASE_HI    RW       0x00000008   bits 19:0 are SPILL_BASE bits 51:32, bits 31:20 read 0
0x010    STATUS           RO, W1C  0x00000000   overflow status and configuration state
======== ================ ======== ============ =====================================================

======== ================ ======== =========================================================
Bits     Field            Access   Meaning
======== ================ ======== =========================================================
0        SPILL_OVERFLOW   W1C      a PUSH was dropped because its ray had 16 sectors spilled
14:8     OVERFLOW_RAY     RO       the ray of the overflow that last set SPILL_OVERFLOW
16       CONFIG_BUSY      RO       a SPILL_BASE transfer to the core is in flight
======== ================ ======== =========================================================

The default SPILL_BASE is 0x8_0000_0000. A write to either SPILL_BASE register
sends the whole SPILL_BASE to the core and sets CONFIG_BUSY from the next
``apb_pclk`` edge until the core has taken it. While the core is out of reset
this takes at most 6 ``apb_pclk`` cycles. SPILL_OVERFLOW is set at most 8
``apb_pclk`` cycles after the dropped PUSH is accepted, if no ray has a refill
or spill outstanding. Further overflows while it is set change nothing. Of
several overflows that occur before SPILL_OVERFLOW is set, OVERFLOW_RAY
records the first. Writing 1 to bit 0 clears it, and OVERFLOW_RAY keeps its
value until the next overflow sets bit 0 again.

9 Reset of One Domain
=====================

9.1 Core Reset Alone
--------------------

The traversal pipeline and the L2 slice are reset with ``rst_n``. They hold
their valid outputs and credit returns low while ``rst_n`` is low. The block
behaves as follows.

* From the fourth edge after ``rst_n`` falls until the reset ends,
  ``trvN_ready`` and ``l2fill_ready`` are low and every valid output
  (``rspN_valid``, ``l2req_valid``) is low.
* Requests accepted before that get no response, and their reads and fills are
  discarded with the L2 slice's state.
* The stacks, spilled-sector counts, MSHRs and all credits are cleared. After
  the reset each response port holds 16 credits and the L2 request port 8.
* The cache content is invalidated by a 32-cycle tag sweep. Dirty spilled
  sectors are dropped and are not written back.
* ``trvN_ready`` and ``l2fill_ready`` rise together at most 40 edges after the
  first edge at which ``rst_n`` is high. A request offered at that edge is
  accepted and served like any other.
* The APB registers keep their values and APB accesses go on normally. The
  core takes the SPILL_BASE that the APB registers hold when it leaves reset.
  A SPILL_BASE write made during the reset is in force when the core accepts
  its first request, and CONFIG_BUSY may stay 1 until then.
* When the two resets overlap, and at power-on in either order of release,
  the core holds the SPILL_BASE that the registers read once both resets
  have ended: the default, or a value written since the APB side left its
  reset.

9.2 APB Reset Alone
-------------------

The core side of the block is not affected. Requests, responses, L2 traffic
and credits go on without a pause, and the core keeps the SPILL_BASE that it
had. At the APB port the reset behaves as follows.

* From the fourth ``apb_pclk`` edge at which ``apb_preset_n`` is low, and for
  at most 8 ``apb_pclk`` edges after the first edge at which it is high, the
  APB side is in reset and ``apb_pready`` is low. An access that completes
  before that fourth edge is one made before the reset. An access started
  while the APB side is in reset completes once it leaves reset.
* On leaving reset the registers read their reset values, even though the core
  may still use another SPILL_BASE. The next SPILL_BASE write brings the two
  together again.
* The reset sends nothing to the core. A SPILL_BASE write completed less than
  4 ``apb_pclk`` cycles before the reset may reach the core or not, and the
  core then holds either the old or the new SPILL_BASE whole. It never takes
  the defaults and never a mix of two values.
* Overflows that occur while the APB side is in reset are not recorded.

10 Requests That Meet
=====================

Each case below states the outcome, or that the order is free, where two
requests meet on one ray, address or resource. In every case each FETCH and
POP gets exactly one response with the data of memory (the L2 slice's image)
or of the ray's stack, as the operations in order of acceptance define it.

10.1 One Ray on Both Ports in One Cycle
---------------------------------------

Port 0 is older. Stack operations of one ray take effect in the order of
acceptance, so a PUSH on port 0 and a POP on port 1 return the pushed entry,
and a POP on port 0 with a PUSH on port 1 returns the previous top and leaves
the pushed entry on top. A RELEASE and a PUSH in one cycle leave the stack
empty if the RELEASE is on port 1 and holding the entry if it is on port 0.
A FETCH and a stack operation of the same ray are independent, and their
order is free. Two FETCH or POP requests of one ray break the rule of
section 3.

10.2 One Line or One Bank From Both Ports
-----------------------------------------

Two FETCHes of different rays in one bank are both taken in one cycle and are
looked up one after the other, port 0 first. If they name one line that is
missing, the line gets one MSHR. The second ray joins it, and the L2 slice sees
one read for the sectors of both nodes, or a second read for the sectors that
the second ray added after the first read was sent. Both rays receive their
nodes, in either order. A FETCH that arrives while its line's fill is in
progress either joins the MSHR before its last sector is written or hits after
it, and it never causes a second read of a sector already requested.

10.3 A Fill Against a Lookup
----------------------------

A fill beat is always written in the cycle after it is accepted, unless a
spill to the same bank wins that cycle, in which case the beat is written one
cycle later (section 6). A lookup that meets a fill in its bank waits one
cycle. A lookup of the sector being filled sees either the state before the
fill and misses, joining the MSHR, or the state after it and hits. The order
is free. The filled line keeps the valid and dirty bits of all its other
sectors, including sectors spilled into it while the fill was in flight.

10.4 A Spill Against a Refill
-----------------------------

A ray with a spill or refill outstanding is busy, and its next stack operation
waits until the spill is written or the refill has landed. The stack
operations of the other rays wait behind it. So one ray's spill and refill
never overlap, and a refill always returns the entries that the ray's last
spill of that sector wrote. Spills and refills of different rays that share a
line touch different sectors and are independent, and their order is free.

10.5 A Writeback Against a Re-read of Its Sector
------------------------------------------------

When a line with a dirty spilled sector is evicted, the writeback of that
sector is accepted by the L2 slice before any read of the line is accepted.
A refill of the sector therefore misses, reads it back after the writeback,
and returns the spilled entries. The case shows only when the writeback has
to wait, so it is tested with the L2 request port short of credits, and the
refilled entries are compared with the spilled ones.

10.6 APB Writes During Traffic
------------------------------

A SPILL_BASE write never stalls the core ports. The core takes the new value
at one edge, and every spill or refill that forms its address after that edge
uses it. Under the rule of section 3 no sector is spilled or refilled across
the change. Reads of STATUS and writes that clear SPILL_OVERFLOW may be made
at any time. An overflow that coincides with the clearing write is recorded
afterwards.

10.7 Credits at Zero
--------------------

A response port with no credit sends nothing. Responses for it wait in the
banks, and if the other port holds credits they leave there. With both ports
at zero, the banks' response FIFOs fill, their lookups stop, their queues fill
and ``trvN_ready`` falls. Nothing is lost, and traffic resumes once a credit
returns. With no L2 request credit, reads and writebacks wait
inside the block. Misses then park and hits go on being served.

11 Scan Ports
=============

The scan ports are listed in the table below.

============== ===== ====== =====================================================
Port           Dir   Width  Meaning
============== ===== ====== =====================================================
scan_en        in    1      shift enable
scan_mode      in    1      scan mode, holds every reset inactive
scan_in        in    25     chain inputs
scan_out       out   25     chain outputs
============== ===== ====== =====================================================

Chain 4 is clocked by ``apb_pclk`` and all others by ``clk``. The assignment of
chains to levels is given in the Node Cache Specification, section 10. In
``func`` mode ``scan_en`` and ``scan_mode`` are held at 0.

12 Workload Trace
=================

The workload run measures the sustained node rate on the traversal trace
defined here, and gives the activity for the power analysis.

* The BVH has a top tree of 9 levels (511 nodes) in heap order. Node n is at
  0x0_1000_0000 + 64n, the root is node 0 and the children of n are 2n + 1 and
  2n + 2. Each of its 256 leaves has 8 primitive nodes, and primitive k of leaf
  j is at 0x0_2000_0000 + 64(8j + k). The top tree takes 32 KB, which all rays
  share, and the primitives 128 KB.
* Each of the 128 rays starts with a FETCH of the root. After the response to
  an inner node it picks one child at random. With a chance of 4% it first
  sends a PUSH of the other child's pointer. It then sends a FETCH of the
  chosen child. After a leaf it fetches one of the leaf's primitives at
  random. After a primitive it sends a POP if it has entries pushed, and
  otherwise a FETCH of the root. The node of a POP continues the walk as a
  fetched node would.
* The source offers up to two requests a cycle, one per port, as soon as rays
  have them.
* Both response ports return each credit at the edge after the response.
* The L2 slice takes every request at once, returns each request credit one
  edge later, and returns the fill beats of a read 16 to 32 cycles after it
  was accepted, uniformly at random.
* The first 3,000 cycles after the trace starts are a warm-up. The figure
  ``fetch_rate`` is the number of responses that carry a node (FETCH and
  non-empty POP) in the following 6,000 cycles, divided by 6,000. It must be
  at least 1.7.
* At least 92% of the requests accepted in that window must be FETCH. The
  expected share is about 93%. The working set (32 KB of tree and 128 KB of
  primitives) is larger than the 64 KB cache, so about 12% of requests miss
  even in an ideal cache of this size. The RTL at commit ``645ca2e`` reads
  13.8% of requests from L2 in the window.
