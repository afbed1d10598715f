==========================================
Node Cache Specification
==========================================

.. contents::
   :depth: 1
   :local:

1 Design
========

The node cache sits between the traversal pipeline of one shader core and the
GPU's L2. It returns 64-byte BVH nodes, keeps an eight-entry traversal stack
for each of 128 rays in flight, and spills stacks that overflow into its own
cache lines. It is built in ASAP7 for a 937.5 MHz core clock (1,067 ps) and is
placed 12 times in the SoC, once per shader core. What is seen at the ports
and registers is specified in the Node Cache Interface document.

The design has three levels. The top is flat logic with two hardened partition
designs below it, and the four banks are instances of one design with no
parameter override. The levels are listed in the table below, with the
cells of each level as synthesized at commit 55b7b40.

=============== ============= ================================ ============ ===========================================
Level           Module        Instances                        Cells        Macros per instance
=============== ============= ================================ ============ ===========================================
top             node_cache    1                                21,103 own   none
bank partition  cache_bank    4 (u_bank0 to u_bank3)           25,919       4 fakeram_32x46 (tags), 4 fakeram_256x128 (data)
ray-state       ray_state     1 (u_ray_state)                  34,069       2 fakeram_256x128 (stacks), 1 fakeram7_128x64 (ray records)
=============== ============= ================================ ============ ===========================================

The design holds 158,848 synthesized cells in all. The first estimates of
12,000, 20,000 and 22,000 cells (about 114,000 in all) are replaced by
these counts, which lie 39% above them.

All 35 macros are single-port ASAP7 fake RAMs without a write mask, so every
write is a whole word. Each is reached only through its wrapper
(``sram_32x46``, ``sram_256x128``, ``sram_128x64``), and the project supplies
its own simulation model of each. The bank index is an input (``bank_id``) tied
by the top. The number of MSHRs is the parameter ``MSHR_ENTRIES`` of
``ray_state`` (24 to 48 accepted). It is 24, the accepted value nearest the
size estimate (section 16.1).

The constants shared by all levels are kept in the package ``node_cache_pkg``
and are listed in the table below.

================ ============== ====================================================
Name             Value          Meaning
================ ============== ====================================================
RAYS             128            rays in flight, 7-bit ray ID
MSHR_ENTRIES     24 (24 to 48)  MSHRs, 6-bit MSHR ID
STACK_DEPTH      8              on-chip stack entries per ray
SPILL_SECTORS    16             spilled sectors per ray
RSP_CREDITS      16             initial credits of each response port
L2_CREDITS       8              initial credits of the L2 request port
================ ============== ====================================================

2 Addresses and Cache Organisation
==================================

Byte addresses are 52 bits. A node pointer is a 64-bit byte address whose bits
63:52 are carried and ignored. Inside the block a node is named by bits 51:6,
a sector by bits 51:5 and a line by bits 51:7. The address fields are given in
the table below.

======== =========================================
Bits     Field
======== =========================================
51:14    tag (38 bits)
13:9     set (32 sets)
8:7      bank
6        node within the line (node 0 holds sectors 0 and 1, node 1 holds sectors 2 and 3)
6:5      sector within the line
======== =========================================

Each bank holds 16 KB as 4 ways of 32 sets of 128-byte lines, each of four
32-byte sectors with its own valid and dirty bit. One tag macro per way holds
the 38-bit tag of each set. The valid and dirty bits (8 per line) and the
pseudo-LRU state (3 bits per set) are flip-flops, and they are the live state
that every lookup reads. The tag word also stores a copy of the state bits
when the tag is written, but that copy is never read back. A fill or a spill
therefore never rewrites a tag word, and no state change can be lost to a
read-modify-write of the macro.

The four data macros of a bank hold the four 128-bit words of a node at word
address {way, set, node}. One read of all four returns a node. A sector write
touches the two macros that hold it.

3 Operations
============

A traversal request carries a ray ID, an opcode and a 64-bit payload. The four
operations are listed in the table below.

========= ====== ============== ============================================== ==========================================
Opcode    Code   Payload        Effect                                         Response
========= ====== ============== ============================================== ==========================================
FETCH     0      node pointer   read the node                                  the node
POP       1      none           pop the top entry, then fetch the node named   the node and the popped entry, or an
                                by its bits 51:6                               empty-stack response
PUSH      2      stack entry    push the entry                                 none
RELEASE   3      none           clear the stack and the spill depth            none
========= ====== ============== ============================================== ==========================================

A ray has at most one FETCH or POP outstanding. Its stack operations (POP,
PUSH, RELEASE) are applied in the order of acceptance, and port 0 counts as
older than port 1 when both accept in one cycle. Responses may leave on either
response port in any order.

4 Units
=======

The units of each level are given in the table below.

=========== ===============================================================================
Level       Units
=========== ===============================================================================
node_cache  port input registers with two-entry skid buffers and the dispatcher, request
            crossbar, response arbiter with credit counters, relay registers, merge and
            port output registers, L2 request arbiter and credit counter, fill input
            register, fill skid and fill target table, per-bank read buffers, APB registers
            and their crossings, reset synchronizers and the tag-sweep sequencing
cache_bank  input queue, tag pipeline, valid, dirty and pseudo-LRU flip-flops, way
            reservation, allocation with a held tag write, fill and spill writes, refill
            reads, a one-entry read holding register behind the data-macro stage, victim
            writeback buffer, three-entry response FIFO
ray_state   stack unit with spill and refill, ray records, MSHR file, ray lists with the
            next-pointer array, reissue walker, wait list, empty-stack responses
=========== ===============================================================================

The dispatcher sends the two skid heads in acceptance order. Each cycle it
sends the older head, and the younger one too if its destination can take it
and nothing older waits. FETCH goes to bank addr[8:7]. POP, PUSH and RELEASE go
to the stack queue of ``ray_state``. The top holds a credit counter for each
bank's request queue (4 entries) and for the stack queue (4 entries), so a
request never waits inside the crossbar.

Each bank takes up to two requests a cycle into a four-entry queue that is
bypassed when it is empty, so two requests for one bank do not cost a port
slot. A bank performs one lookup a cycle. Its lookup order is a fill write
first, then the four-entry holding queue for ``ray_state`` traffic (reissues,
POP node fetches, spills, refills), then allocation commands, then the request
queue. The holding queue is four entries deep because the credit loop between
``ray_state`` and the bank is four cycles long, and the walker must reissue one
ray a cycle. An allocation's tag write waits in a register for the next cycle
in which no lookup reads the tag macros, and lookups of that set compare
against the held tag meanwhile, so an allocation does not cost a lookup slot.
A fill beat takes the data macros one cycle after it arrives, and a node or
refill read that meets it waits in a one-entry holding register instead of
stalling the tag pipeline.

5 Pipelines
===========

5.1 Hit Path
------------

The hit path of a FETCH is given edge by edge in the table below. Edge A is
the rising edge at which the request is accepted at the port. The planned
column is the layout target. The latest column is what the bank is allowed
when it needs one more stage, and it still meets the bound of 8 given in the
Node Cache Interface, section 7.

=========== =========== ================== =====================================================
Planned     Latest      Level              Register loaded at the edge
=========== =========== ================== =====================================================
A           A           top, west end      port input register (skid buffer behind it)
A+1         A+1         top to bank        bank queue or bypass register
A+2         A+2         bank               tag macro read
A+3         A+4         bank               tag compare, data macro read
A+4         A+5         bank               response FIFO head valid
A+5         A+6         top spine          relay register of the bank
A+6         A+7         top, west end      merge into the port output register
A+7         A+8         outside            ``rspN_valid`` sampled high
=========== =========== ================== =====================================================

The relay of banks 0 and 1 sits at the bank's tap on the spine, and that of
banks 2 and 3 at the junction of the spine and the stem. A response is given
its port, and takes that port's credit, in the cycle that it leaves the bank's
FIFO, so nothing behind the bank needs back-pressure. The arbiter picks up to
two of the four FIFO heads and the empty-stack response each cycle, for ports
that hold a credit, round robin.

5.2 Reissue Path
----------------

The reissue path is given in the table below. Edge F is the rising edge at
which the last requested fill beat of a line is accepted at the fill port.

======== ======================================================================
Edge     Work
======== ======================================================================
F        fill input register, fill target table read (bank, set, way)
F+1      data write and valid-bit update in the bank, fill notice registered in ``ray_state``
F+2      MSHR completion detected, walker loaded with the list head
F+3      first reissue in the ``ray_state`` request register (``brq``)
F+4      bank holding register, from then on as a hit from edge A+1
======== ======================================================================

The top routes ``brq`` to the bank without a register, so the bank captures the
reissue at F+4. From there the reissue follows the hit path, and its response
reaches the port as that of a hit accepted at F+3 would. The Node Cache
Interface, section 7, derives the measured figure from these port events.

6 Misses, MSHRs and the Reissue Walk
====================================

A FETCH or POP lookup hits when the tag matches and both sectors of the node
are valid. Otherwise the bank sends the ray to ``ray_state`` on its miss
output. A miss never waits in the bank pipeline. The bank stops lookups that
could miss only while it holds no miss credit (4 per bank, so that one miss
in flight does not halve the bank's lookup rate).

``ray_state`` takes one miss a cycle from the four per-bank miss queues, round
robin, and handles it as follows.

* The line has a writeback still inside its bank (``miss_wb``). The ray goes
  to the wait list.
* The line matches an MSHR that is waiting for its allocation or its fill. The
  ray joins that MSHR's list, and the node's sectors are added to the
  requested mask. Sectors added after the L2 read was sent get a second read.
* The line matches an MSHR that is already complete, or the line under walk.
  The ray goes to the wait list and looks the line up again when it is
  released, where it hits. A second MSHR on a line under walk would reserve
  the walked way again, and the walk's release would then free the way while
  the new MSHR still waits on it.
* No MSHR matches and one is free. The MSHR is allocated and an allocation
  command goes to the bank.
* No MSHR is free. The ray goes to the wait list.

The bank answers an allocation as follows. If the tag matches, it reserves
that way and acknowledges a hit (no tag write and no writeback). Otherwise it
picks the pseudo-LRU way among the ways that are not reserved, writes the new
tag with no valid sectors, moves the victim's dirty sectors into its writeback
buffer before the new tag is visible, reserves the way and acknowledges. An
allocation waits while the writeback buffer cannot take four more sectors. It
is refused when all four ways are reserved, or when a writeback of the
requested line is still in the bank. On a refusal the MSHR's list moves to the wait list
and the MSHR is freed.

An MSHR holds the line address, the way, the requested, issued and received
sector masks, the head and tail of its list of parked rays, and a four-bit
refill mask. The next pointers of the lists (128 x 7 bits) and each ray's node
bit and opcode bit are flip-flops, so a reissue needs no macro read. The
pointer of a wait-listed FETCH and the entry popped by a parked POP wait in the
ray record (one 64-bit word per ray).

When the received mask covers the requested mask, the MSHR is complete. The
walker loads its list (a queue of complete MSHRs waits if the walker is busy)
and the MSHR is freed at that load. Each cycle the walker issues the ray at its
pointer and selects the next from the 128 next pointers. Refill-mask sectors
are issued first, as refill lookups. The select, the end-of-list test and the
arbitration against new requests close in one cycle, because the recurrence
cannot be pipelined, and the walker's flip-flops are placed as one group. When
the walk ends, a release command lets the bank choose the way as a victim
again. Reissued requests take priority over new traversal requests at the
bank.

The wait list is linked through the rays' own next pointers. One waiting ray
is released each cycle after the walker, as long as the list is not empty and
at least one MSHR is free. Its address comes from the ray record. Rays whose
refill found no MSHR are marked with a refill-retry bit and are served the
same way by a priority encoder.

7 Spill and Refill
==================

Each ray's stack is a ring of 8 slots in the two stack macros. Slot s of ray r
is in macro (s >> 1) & 1, word {r, s >> 2}, half s & 1, so the bottom group of
four slots is one word in each macro and one read of both gives a 256-bit
sector. Per ray, the count (0 to 8), the base half of the ring and the spill
depth (0 to 16) are flip-flops.

Spilled sector d of ray r lives at SPILL_BASE + (d x 128 + r) x 32. SPILL_BASE
is 64 KB aligned, so the sector address bits are r[1:0] in 6:5, r[3:2] in 8:7
(the bank), r[6:4] in 11:9 and d in 15:12. Four rays share a line, the first
spills of all rays take 8 lines in each bank, and the whole spill region is
64 KB. Entry k of a spilled sector (k = 0 at the bottom) is in bits
64k+63:64k.

The stack operations work as follows.

* A PUSH with count below 8 writes the next slot.
* A PUSH onto a full stack with depth below 16 sends the bottom group as a
  SPILL lookup, flips the base, sets the count to 4, increments the depth and
  then pushes. A spill that hits writes the sector valid and dirty. A spill
  that misses takes a victim way without an L2 read. A spill that finds no
  free way is retried when any walk ends.
* A PUSH onto a full stack with depth 16 is dropped, the stack is unchanged,
  and the overflow is reported to the APB status register.
* A POP with count above 0 takes the top entry and sends a POP lookup for the
  node that the entry names. If the count becomes 0 and the depth is above 0,
  it also sends a REFILL lookup for sector depth-1 and decrements the depth.
* A POP with an empty stack and depth 0 returns an empty-stack response.
* A RELEASE sets count and depth to 0.

A refill that hits reads the sector, returns it to ``ray_state`` and clears
the sector's dirty bit, since the entries are dead once refilled. A refill
that misses opens or joins an MSHR through its refill mask, never through the
ray lists, because the ray may also be parked on a node miss. While a ray has
a refill outstanding or a spill not yet acknowledged, it is busy, and its next
stack operation waits at the head of the stack queue with the operations of
other rays behind it. The refill data lands as the new bottom group with a
count of 4 and clears the busy state.

8 Partition Interfaces
======================

8.1 cache_bank
--------------

The ports of ``cache_bank`` are listed in the table below. Outputs come from
flip-flops. Credit outputs are one-cycle pulses that return one entry.

=================== ===== ====== ====================================================================
Port                Dir   Width  Meaning
=================== ===== ====== ====================================================================
clk                 in    1      core clock
rst_n               in    1      synchronized core reset, active low, low for at least four cycles
scan_en, scan_mode  in    1      scan shift enable, scan mode
scan_in, scan_out   in/o  4      scan chains (output tied to 0 until stitched)
bank_id             in    2      bank index, tied by the top, used only to rebuild writeback addresses
sweep_done          out   1      the tag sweep after reset has ended
pq_valid            in    2      new lookups from the traversal ports, slot 0 older
pq_ray0, pq_ray1    in    7      ray of each slot
pq_addr0, pq_addr1  in    46     node pointer bits 51:6
pq_credit           out   1      a request queue entry was freed (top counter starts at 4)
sq_valid            in    1      lookup from ``ray_state``
sq_kind             in    2      0 FETCH, 1 POP, 2 SPILL, 3 REFILL
sq_ray              in    7      ray
sq_addr             in    47     sector address bits 51:5 (bit 5 is 0 for FETCH and POP)
sq_entry            in    64     the popped entry of a POP, returned with the response
sq_credit           out   1      a holding entry was freed (``ray_state`` counter starts at 4)
wdata               in    256    fill data with ``fill_valid``, spill data with a SPILL on ``sq``
fill_valid          in    1      write one fill beat (always accepted, highest priority)
fill_set            in    5      set
fill_way            in    2      way
fill_sector         in    2      sector
alloc_valid         in    1      allocation command
alloc_mshr          in    6      MSHR ID
alloc_addr          in    45     line address bits 51:7
alloc_credit        out   1      allocation holding register freed (counter starts at 1)
alloc_ack_valid     out   1      result of an allocation
alloc_ack_mshr      out   6      MSHR ID
alloc_ack_ok        out   1      a way was reserved
alloc_ack_way       out   2      the way
alloc_ack_hit       out   1      the line was present (no tag write, no writeback)
release_valid       in    1      a walk ended, the way may be a victim again
release_set         in    5      set
release_way         in    2      way
miss_valid          out   1      a lookup missed (at most one a cycle)
miss_kind           out   2      FETCH, POP, SPILL (no way), REFILL
miss_ray            out   7      ray
miss_addr           out   47     sector address
miss_entry          out   64     the popped entry of a POP
miss_wb             out   1      a writeback of the line is still in the bank
miss_credit         in    1      ``ray_state`` freed a miss-queue entry (bank counter starts at 4)
spill_ack_valid     out   1      a spill was written
spill_ack_ray       out   7      its ray
rsp_valid           out   1      response FIFO head valid (three entries)
rsp_ray             out   7      ray
rsp_pop             out   1      response to a POP
rsp_node            out   512    node
rsp_entry           out   64     popped entry
rsp_take            in    1      the top takes the head in this cycle (combinational)
rd_valid            out   1      read data valid
rd_kind             out   1      0 writeback, 1 refill
rd_ray              out   7      ray of a refill
rd_addr             out   47     sector address of a writeback, with ``bank_id`` in bits 8:7
rd_data             out   256    sector data
rd_credit           in    1      the top freed a read-buffer slot (counter starts at 2)
=================== ===== ====== ====================================================================

8.2 ray_state
-------------

The ports of ``ray_state`` are listed in the table below. Inputs with a
suffix 0 to 3 come from the bank of that number.

=========================== ===== ====== ==============================================================
Port                        Dir   Width  Meaning
=========================== ===== ====== ==============================================================
clk, rst_n                  in    1      core clock, synchronized core reset, low for at least four cycles
scan_en, scan_mode          in    1      scan controls
scan_in, scan_out           in/o  4      scan chains
spill_base                  in    36     SPILL_BASE bits 51:16, held by the top
sweep_done                  out   1      stack state is initialized
stq_valid                   in    2      stack operations from the ports, slot 0 older
stq_ray0, stq_ray1          in    7      ray
stq_op0, stq_op1            in    2      POP, PUSH or RELEASE
stq_entry0, stq_entry1      in    64     entry of a PUSH
stq_credit                  out   2      stack-queue entries freed this cycle, as a count (top counter starts at 4)
brq_valid                   out   1      request to a bank, from a flip-flop
brq_bank                    out   2      bank
brq_kind                    out   2      as ``sq_kind``
brq_ray                     out   7      ray
brq_addr                    out   47     sector address
brq_entry                   out   64     popped entry
brq_data                    out   256    spill data
brq_credit                  in    4      one per bank (counters start at 4)
alloc_valid                 out   1      allocation command
alloc_bank                  out   2      bank
alloc_mshr                  out   6      MSHR ID
alloc_addr                  out   45     line address
alloc_credit                in    4      one per bank (counters start at 1)
alloc_ack_valid             in    4      one per bank
alloc_ack_mshr0..3          in    6      MSHR ID
alloc_ack_ok0..3            in    1      a way was reserved
alloc_ack_way0..3           in    2      the way
alloc_ack_hit0..3           in    1      the line was present
release_valid               out   1      a walk ended
release_bank                out   2      bank
release_set                 out   5      set
release_way                 out   2      way
miss_valid                  in    4      one per bank
miss_kind0..3               in    2      kind
miss_ray0..3                in    7      ray
miss_addr0..3               in    47     sector address
miss_entry0..3              in    64     popped entry
miss_wb0..3                 in    1      writeback of the line still in the bank
miss_credit                 out   4      one per bank
spill_ack_valid             in    4      one per bank
spill_ack_ray0..3           in    7      ray
refill_valid                in    1      refill data (one a cycle, forwarded by the top)
refill_ray                  in    7      ray
refill_data                 in    256    sector data
l2rd_valid                  out   1      L2 read for an MSHR
l2rd_ready                  in    1      the top takes the read (combinational)
l2rd_mshr                   out   6      MSHR ID
l2rd_addr                   out   45     line address
l2rd_mask                   out   4      sectors not yet requested
l2rd_way                    out   2      way, for the fill target table
fill_valid                  in    1      fill notice, in the cycle that the bank writes the beat
fill_mshr                   in    6      MSHR ID
fill_sector                 in    2      sector
ersp_valid                  out   1      empty-stack response
ersp_ray                    out   7      ray
ersp_take                   in    1      the top takes it in this cycle (combinational)
overflow_valid              out   1      a push past 16 spilled sectors was dropped
overflow_ray                out   7      its ray
=========================== ===== ====== ==============================================================

8.3 Protocol Rules Between the Partitions
-----------------------------------------

Every channel between the levels is credit-based or always accepted, so no
partition output waits on a combinational ready except ``rsp_take``,
``ersp_take`` and ``l2rd_ready``. The rules are as follows.

* A sender holding no credit does not assert valid. A credit pulse returns one
  entry. Counters start at the values given in the port tables when the core
  reset is released.
* ``fill_valid`` is always accepted by the bank and wins over any lookup for
  the data macros. The lookup waits one cycle.
* ``wdata`` carries spill data in a cycle with a SPILL on ``sq`` to that bank
  and fill data otherwise. When a fill and a spill meet one bank in one cycle,
  the spill wins and the fill waits one cycle in the top's fill skid register.
  ``l2fill_ready`` falls while the skid is occupied. The fill notice to
  ``ray_state`` goes out in the cycle that the beat is written.
* Valid and dirty bits are flip-flops, so every lookup sees every earlier
  fill, spill, refill or allocation of its bank.
* A way stays reserved from its allocation until ``release_valid`` names it. A
  reserved way is never chosen as a victim.
* An MSHR accepts no join after its last requested sector is written. A join
  that reaches a complete MSHR is sent back to the bank, where it hits.
* A lookup that misses on a line whose writeback is still in the bank is
  marked ``miss_wb`` and goes to the wait list. An allocation of such a line is
  refused. The top's L2 arbiter sends every queued writeback before any read.
* The top forwards read data of kind refill to ``ray_state`` one sector a cycle
  and queues writebacks in a two-sector buffer per bank.
* ``spill_base`` changes only on the edge at which the core takes a new
  configuration from the APB domain.

9 Resets
========

``rst_n`` and ``apb_preset_n`` are asynchronous at the pins. Each is
synchronized in its own domain by a two-flop synchronizer and distributed as a
synchronous reset, so every flip-flop is a plain scan flip-flop. The
partitions receive the core reset already synchronized. No port accepts a
transfer while the logic behind it is in reset. The port-level timing of both
resets is given in the Node Cache Interface, section 9.

A core reset alone clears the MSHRs, the stacks, the ray lists, the wait list
and every credit counter, and leaves the APB registers as they are. The SRAMs
have no reset. After the release, each bank writes every tag word with tag 0
and no valid or dirty bit in 32 cycles, and ``trv*_ready`` and
``l2fill_ready`` stay low until all four banks report ``sweep_done``. The core
then takes its configuration before it accepts a request. The L2 slice and the traversal pipeline are reset with
``rst_n``, as for any credit link, so no transfer or credit is in flight
across a core reset.

An APB reset alone returns the APB registers to their defaults while the core
keeps running on its last configuration. On reset the APB side loads its
request toggle from the synchronized acknowledge, so the reset itself starts
no transfer, and it stays in reset until its request toggle equals the
settled acknowledge.

The APB reset pin is also synchronized into the core domain. The core trusts
the APB side's held copy and request toggle only once the pin has been low
and the APB side has since been in reset and left it. Since both resets are
low at power-on and ``clk`` runs while the APB reset ends (Node Cache
Interface, section 2), neither the power-up state nor a core reset can make
the APB side trusted. When the core leaves reset, it takes the held copy from a
trusted APB side, and otherwise the default SPILL_BASE at once, which is
what an APB side in reset holds or will hold. The core ignores changes of
the request toggle while the APB side is not trusted, and through its own
reset it then holds the acknowledge at 0, which the APB side takes over when
it leaves reset. A write completed just
before an APB reset alone therefore reaches the core whole or not at all,
and the defaults never reach it.

10 Modes and Scan
=================

The design has two modes. The clocks of each are given in the table below.

========= =========== ======================= ==========================
Mode      Clock       Period                  Note
========= =========== ======================= ==========================
func      clk         1,067 ps (937.5 MHz)    core
func      apb_pclk    10 ns (100 MHz)         asynchronous to ``clk``
shift     clk         10 ns                   scan shift
shift     apb_pclk    10 ns                   scan shift
========= =========== ======================= ==========================

Every flip-flop is on a scan chain. ``scan_mode`` forces every reset inactive.
The clock gates are ``clock_gate`` wrappers around the ASAP7 integrated clock
gate with the test enable driven by ``scan_en``, so they are open for the
whole of a shift. They gate the clock of every SRAM (enable is the macro's
chip enable) and of the wide register groups, which are the bank's response
FIFO, writeback buffer and spill data register, and the stack unit's spill
buffer. Chains never mix the two clock domains and never end on the first
stage of a synchronizer. The chains are listed in the table below.

============= ================= ============== ====================================
Level         Chains            Clock          Top-level scan bits
============= ================= ============== ====================================
node_cache    4 core            clk            scan_in[3:0], scan_out[3:0]
node_cache    1 APB             apb_pclk       scan_in[4], scan_out[4]
u_bank0       4                 clk            scan_in[8:5], scan_out[8:5]
u_bank1       4                 clk            scan_in[12:9], scan_out[12:9]
u_bank2       4                 clk            scan_in[16:13], scan_out[16:13]
u_bank3       4                 clk            scan_in[20:17], scan_out[20:17]
u_ray_state   4                 clk            scan_in[24:21], scan_out[24:21]
============= ================= ============== ====================================

Chains are stitched by location after synthesis, balanced in length within
each level. In RTL every ``scan_out`` is tied to 0.

11 Floorplan
============

11.1 Outline and Placement
--------------------------

The top is an L, a 1.6:1 rectangle (W x H) without its north-east quarter,
where the texture L1 of the shader core sits. The partitions sit around a
T of top-level logic that carries the wide buses. The spine runs west to east
and the stem runs from the spine down to the south edge just west of W/2. Top
wires cross a partition only on M7, which is vertical, so every horizontal bus
stays in the spine.

* Banks 0 and 1 sit side by side in the north-west quarter above the spine,
  bank 1 against the notch.
* Banks 2 and 3 sit side by side under the notch below the spine, bank 3
  farthest from the west edge.
* ``ray_state`` sits in the south-west quarter below the spine, against the
  stem.
* The west end of the spine holds the port input registers, the dispatcher,
  the response arbiter and the port output registers beside their pins.
* The junction of the spine and the stem holds the fill input register, the
  fill target table and the fill skid, the relays of banks 2 and 3, the APB
  registers and the reset synchronizers. The foot of the stem holds the L2
  request registers and the L2 arbiter beside the south pins.

Every partition's pin edge faces the spine. The bank has its pins on its south
edge, and banks 0 and 1 are placed R0 while banks 2 and 3 are placed MX. The
pins of ``ray_state`` are on its north edge. Within a bank the data macros
stand upright in two mirrored pairs with their pin edges facing the datapath
between them, and the tag macros sit in a row beside them.

11.2 Partition Outlines
-----------------------

A partition's area is its cell area plus its macro area, divided by its
utilization (54% for the bank, 52% for ``ray_state``). The macro areas follow
from the kit's abstracts, as shown in the table below.

================= ================ ========= ============= ===============
Macro             Size (um)        Area      In a bank     In ray_state
================= ================ ========= ============= ===============
fakeram_256x128   16.72 x 84.00    1,404.5   4             2
fakeram_32x46     6.08 x 11.20     68.1      4             0
fakeram7_128x64   16.72 x 21.60    361.2     0             1
total (um2)                                  5,890.4       3,170.2
================= ================ ========= ============= ===============

The cell area is taken from the first synthesis of each level. Until it is
measured, the plan's first-cut outline areas stand, which imply the cell areas
given in the table below (about 0.13 um2 and 0.15 um2 per cell).

=========== ============ ================ ============= ===================
Level       Cells        Cell area (um2)  Utilization   Outline area (um2)
=========== ============ ================ ============= ===================
cache_bank  20,000       2,642 (plan)     54%           15,800
ray_state   22,000       3,353 (plan)     52%           12,544
=========== ============ ================ ============= ===================

The shapes follow from the outline of the top (section 11.4). The bank is
164 x 97 um (15,908 um2), which holds the upright data macros (84 um) with a
row of logic above and below them. ``ray_state`` is 130 x 97 um (12,610 um2).

11.3 Spine Height
-----------------

The spine's height is set by the signals that cross it at each cut. The
buses are arranged as follows.

* The two dispatch slots (ray, opcode and 64-bit payload, 73 bits each) run
  east from the west end with a valid bit for each destination.
* Each response port has one bus (valid, ray, pop, empty, node and entry, 586
  bits) from the junction to the west end. The relays drive it through an
  AND-OR merge with the port chosen by the arbiter.
* One fill bus (256 data bits, set, way and sector, a valid per bank) runs from
  the junction to all banks. The ``brq`` bus of ``ray_state`` (379 bits,
  spill data included) runs to all banks. Each bank's ``wdata`` is selected at
  its tap.
* The read buffer of each bank sits at its tap. One writeback bus (304 bits)
  runs to the junction and one refill bus (264 bits) to ``ray_state``, each
  granted one bank a cycle.
* Each bank has its own miss, allocation-acknowledge and spill-acknowledge
  lines to ``ray_state`` (143 with credits). The allocation and release
  commands are shared (64).

Horizontal wiring of the top uses M4 (48 nm pitch, 20.8 tracks per um) and M6
(64 nm pitch, 15.6 tracks per um), 36.5 tracks per um together. At 70% of them
the spine carries 25.5 signals per um. The signal count and the height needed
at each cut are given in the table below. Cut C6 is a horizontal cut through
the stem, which uses M5 and M7 (36.5 tracks per um as well).

====== =============================== ======= ========= ======= ======= ======= ======== ======= ==========
Cut    Position                        Request Response  Write   Read    Miss    Other    Total   Needed um
====== =============================== ======= ========= ======= ======= ======= ======== ======= ==========
C1     west end, bank 0 tap            162     1,197     0       0       0       0        1,359   53
C2     bank 0, bank 1                  159     1,193     646     572     207     12       2,789   109
C3     bank 1 and ray_state, junction  112     1,180     648     576     350     142      3,008   118
C4     junction, bank 2                112     1,174     648     576     350     21       2,881   113
C5     bank 2, bank 3                  109     587       646     572     207     12       2,133   84
C6     stem below the junction         0       0         266     304     0       58       628     25 (width)
====== =============================== ======= ========= ======= ======= ======= ======== ======= ==========

"Other" holds scan, reset and sweep lines, and at C3 also the L2 read request
(59), the fill notice (9) and the configuration and status lines (44). C4
carries every signal of banks 2 and 3, and C3 adds the traffic between
``ray_state`` and the junction, so the spine is at least 118 um west of the
junction and 113 um under the notch. The stem's 30 um is enough for C6.

The Node Cache Architecture, section 8, estimated the busiest cut at about
1,830 signals and the spine at 70 um. That count held one write-data bus and
one read-data bus and left out the request, miss and control lines of the
banks. With the partition ports of section 8 every bank brings its own
response, write-data, read-data and miss lines, and the cuts on either side of
the junction carry about 2,900 to 3,000 signals.

11.4 Die Size
-------------

The quarter under the notch must hold a bank below the spine, so
H/2 = 2 + h + 116, with a 2 um edge margin, a bank of height h and the
spine's 116 um there. Each of the two bank quarters must hold two banks and
one 12 um channel, so W/2 = 2 + 2w + 12 + 2. With W = 1.6 H and w = 15,800 / h
this gives 1.6 h^2 + 173 h - 31,600 = 0, so h is about 97 um and w about
164 um. The outline is then as in the table below. It is recomputed the same
way when the first synthesis gives the cell areas.

==================== ====================================================================
Item                 Value
==================== ====================================================================
die W x H            688 x 430 um, the north-east quarter (x > 344, y > 215) removed
die area             221,880 um2
bank outline         164 x 97 um
ray_state outline    130 x 97 um
spine                y 99 to 233 west of x = 344 (134 um), y 99 to 215 under the notch (116 um)
stem                 x 314 to 344, y 0 to 99
junction             x 314 to 344, y 99 to 215
==================== ====================================================================

The partitions are placed at the lower-left corners given in the table
below (um, origin at the die's south-west corner).

=========== ============= =============
Instance    Lower left    Orientation
=========== ============= =============
u_bank0     (2, 233)      R0
u_bank1     (178, 233)    R0
u_bank2     (344, 2)      MX
u_bank3     (520, 2)      MX
u_ray_state (182, 2)      R0
=========== ============= =============

The plain channels are 12 um between banks 0 and 1 and between banks 2 and 3,
and 2 um between ``ray_state`` and the stem and between bank 1 and the notch.
The west spine is 16 um taller than C3 needs, so that the lowest 18 um of the
notch's east-facing edge (y 215 to 233) open onto top-level area for the
ECO's fill pins. The strip north of banks 0 and 1 (y 330 to 430) is top-level
area with no placement demand.

11.5 Pins
---------

The pin sides and the track use of each group are given in the table below.
West pins use M4 and M6, south and notch pins M5 and M7, and the ECO's pins
on the notch's east-facing edge M4 and M6.

==================== =================================== ======= ===================================
Group                Edge                                Pins    Span and track use
==================== =================================== ======= ===================================
trv0_*, trv1_*       west                                150     y 99 to 233, with the responses
rsp0_*, rsp1_*       west                                1,174   together 10 per um, 27% of tracks
l2req_*              south, at the stem foot             317     x 314 to 344, with the fills
l2fill_* (base)      south, at the stem foot             266     together 19 per um, 53% of tracks
l2fill_* (ECO)       notch, east-facing (section 14)     266     16 per um, 47% of M4, 40% of M6
apb_*                notch, north-facing                 83      beside the inner corner
scan_*               notch, north-facing                 52      beside the inner corner
clk, rst_n           notch, at the inner corner          2
==================== =================================== ======= ===================================

12 Clock Plan
=============

The clock enters at the notch's inner corner (344, 215), which is next to the
junction and within about 390 um of the farthest register (the west-end port
registers). A top-level trunk feeds the five partition clock pins and the
leaf groups of the top. The budgets are given in the table below. They keep
every flip-flop's insertion delay inside a 100 ps window, so the flat skew
holds with 45 ps to spare against the insertion limit.

================================ ================= ============================================
Item                             Budget            Reason
================================ ================= ============================================
trunk, to a partition clock pin  280 to 300 ps     about 390 um of buffered trunk
inside a partition               170 to 250 ps     local tree of the partition
any flip-flop                    450 to 550 ps     sum of the two, limit 595 ps
flat skew                        at most 100 ps    limit
port registers                   mean +- 30 ps     port budgets count from the mean arrival
================================ ================= ============================================

The top's own leaf groups are built to the same 450 to 550 ps window. SRAM
clock pins are joined to the register tree after tree synthesis and are not
balanced on a tree of their own. Registers on port paths are held within 30 ps
of the mean arrival, because a port register that is early or late by d takes
d from its port budget. With 32 ps of setup uncertainty and the 30 ps
allowance, a west-edge input keeps 1,067 - 534 - 32 - 30 = 471 ps to its
register at the ECO budget, and a response output keeps
1,067 - 480 - 32 - 30 = 525 ps from its register to the pin.

13 Power Plan
=============

M8 and M9 carry only power, as a VDD and VSS mesh over the whole top fed from
bumps. M7 straps connect it to the partitions' M6 straps over their whole area
and to the top's own M5 and M6 grid. The partitions route and carry supply on
M1 to M6. The static IR limit of 2.5% per rail is shared, since the drops of
the levels add. The split is given in the table below, in millivolts at the
nominal 0.70 V.

=============================== ========= ==========
Share                           Percent   mV
=============================== ========= ==========
M8 and M9 mesh, bump to strap   1.0%      7.0
M7 straps and vias to M6        0.5%      3.5
top level total                 1.5%      10.5
inside each partition           1.0%      7.0
rail total                      2.5%      17.5
=============================== ========= ==========

The macro powers assumed for the IR analysis are listed in the table below.

================= ======= ======== ========== ============ ==========
Macro             mW      Count    Bank (mW)  ray_state    Total (mW)
================= ======= ======== ========== ============ ==========
fakeram_256x128   6       18       24         12           108
fakeram_32x46     2       16       8          0            32
fakeram7_128x64   3       1        0          3            3
total                     35       32         15           143
================= ======= ======== ========== ============ ==========

The bump pitch follows from the mesh's share of the drop. The sheet resistance
of M8 and M9 is not in the kit's extraction data, so the M7 figure derived
from it (12.5 ohm per um at 32 nm width, 0.40 ohm per square) is used. Each
net takes 25% of each layer (2 um straps, VDD and VSS alternating at an 8 um
pair pitch), so a net's mesh is 1.6 ohm per square. The densest load is a
bank, at 32 mW of macros and an estimated 7 mW of cells on 15,908 um2, which
is 3.5 uA per um2 at 0.70 V. For bumps of one net on a square lattice of pitch
p, the drop at the centre of a lattice cell is taken as J R p^2 / 4. Holding it
to 7.0 mV gives p of at most 4 x 7.0 mV / (3.5 uA/um2 x 1.6 ohm), square
rooted, which is 71 um. The bumps are therefore a VDD and VSS checkerboard at
50 um pitch, which puts each net on a 71 um lattice, about 44 bumps for each
net over the die. The IR analysis of the top is fed from these bump positions,
not from every strap. The cell power is an estimate until the workload run
gives its activity.

14 ECO Readiness
================

The ECO moves the L2 fill pins to the notch's east-facing inner edge and
tightens the traversal input budget to 534 ps and the response output budget
to 480 ps. The RTL and the clock buffers stay as they are. The base layout is
built for it in these ways.

* The notch's east-facing edge keeps top-level area between the inner corner
  and the halo of bank 1 (y 231.12 to 247.86 um as built, 16.7 um), which
  holds the 266 fill pins on every second track of M4 and M6.
* The west-edge port paths are closed to the ECO budgets from the first
  layout.
* The ECO may add or move at most 8% of the top's instances and 1% of each
  partition's. New flip-flops join existing clock leaves and scan chains.

A trial of the move on the routed top (Node Cache Runs, r18) showed that the
base needs nothing more. The fill input register stands in the stem (data
and sector bits) and in the junction (identifier bits), about 175 um of
wire from the window. Its paths close after the move with the base's port
and hold buffers moved along the longer path as repeaters (+81.1 ps at
global route), and 2.64% of the top's instances are added or moved. The ECO
adds only buffers, so no spare cells are placed. The junction's M5 and M7
reach 44% and 33% of their free tracks without a reservation, so no tracks
are reserved.

15 Decisions of the Second Review
=================================

The second review's six cases are settled in the design as given in the table
below. The Node Cache Design Review carries each with its test.

====== ================================================ ===========================================================
Case   Subject                                          Decision
====== ================================================ ===========================================================
1      a ray parked on a node miss and a refill miss    refills never use the ray lists (refill mask per MSHR,
                                                        refill-retry bit per ray)
2      a fill rewriting a tag word                      valid and dirty bits live in flip-flops, no tag-word rewrite
3      a refill read overtaking a queued writeback      ``miss_wb`` parks the lookup, allocation of the line is
                                                        refused, writebacks go to L2 before reads, and L2 performs
                                                        requests to one address in acceptance order
4      one ray record holding several values            a busy ray's stack operations wait, so the record holds one
                                                        value per ray
5      wait list stranded                               release continuously while the list is not empty and an
                                                        MSHR is free
6      APB reset just after a write                     the core ignores toggle changes while the APB reset is
                                                        asserted, and the APB side stays in reset until its toggle
                                                        matches the settled acknowledge
====== ================================================ ===========================================================

16 RTL Freeze
=============

The RTL is frozen at commit ``645ca2e``. Every bench run, coverage and the
mutant check pass on it, and the partitions' layouts are built from it. Later
RTL changes need a reason from a report, a review or a failing test. The
outlines that follow from the specification's utilization and the synthesis
of the RTL (for ``ray_state`` with ``MSHR_ENTRIES`` at 24, section 16.1) are
given in the table below, with their derivation in the Node Cache Floorplan,
sections 1 and 2.

============ ======================= ============ ==================
Level        Die W x H (um)          Die (um2)    Utilization target
============ ======================= ============ ==================
cache_bank   176.472 x 112.860       19,916.6     54%
ray_state    157.464 x 112.860       17,771.4     52%
node_cache   739.692 x 462.240, L    256,436      not set
============ ======================= ============ ==================

The top's outline is the 1.6:1 rectangle without its north-east quarter. Its
size follows from the partitions and the spine, not from a utilization.

16.1 Changes after Freeze
-------------------------

Each RTL change after the freeze is listed in the table below with the
report that called for it. A change that keeps every register and port of
a module is proven equal to the frozen module, and a registered copy of a
frozen signal is proven equal to that signal in every cycle after reset
(``scripts/prove_rtl_changes.sh``, run in CI). The bench is run on the
changed RTL in full.

================================= ================================================ ===========================================
Module                            Change                                           Reason
================================= ================================================ ===========================================
``nc_rsp_arbiter``                The rivals ahead of each requester are decoded   The top's first routed layout missed setup
                                  from the pointer before the requests arrive,     by 154.5 ps on the response arbiter's loop
                                  and a grant needs at most two of them. The       from one bank's ``rsp_valid`` to another
                                  grants are those of the frozen serial scan.      bank's ``rsp_take``; 330 ps of it lay in
                                                                                   the serial scan of the arbiter (Node Cache
                                                                                   Runs, r12).
``nc_dispatch``, ``nc_port_in``   The order of the two port heads and each         The same layout missed by 139.2 ps from the
                                  head's destination (one-hot, four banks and      west port registers (``skid_count``) to
                                  the stack queue) are registers, loaded from the  banks 2 and 3, and 200 ps of the path lay
                                  heads of the next cycle, which each port stage   in the stamp comparison ahead of the bank
                                  now also gives. They hold the frozen             selection (Node Cache Runs, r12). The
                                  comparison's and decode's values in every        order register alone left the path 74 ps
                                  cycle.                                           short after the tree (run r15).
``node_cache``                    Wiring of the next heads to the dispatcher       as above
``cache_bank``                    A held tag write also waits while a lookup       At 24 and at 40 MSHRs the ``workload`` run
                                  stands in stage 1, because the tag macro's       returned another line's node, with the same
                                  read port returns the old word of the address    set and a different tag. The lookup had
                                  it writes.                                       read its tags, waited in stage 1 for the
                                                                                   data macros, and then compared the word
                                                                                   that the drained write of another set left
                                                                                   on the read port (Node Cache Runs, r19).
``ray_state``, ``node_cache``     ``MSHR_ENTRIES`` from 32 to 24                   Synthesized at the freeze, the levels held
                                                                                   161,974 cells against the estimate of
                                                                                   about 114,000. The requirements let
                                                                                   ``MSHR_ENTRIES`` set the size within 24 to
                                                                                   48, and 24 is the nearest value. Every bench
                                                                                   run meets its target at 24 (Node Cache
                                                                                   Runs, r19).
``nc_config_sync``                The core synchronizes the APB reset pin (wired   With ``rst_n`` released before the APB
                                  in ``node_cache``). When it leaves reset it      reset had acted, the core took the unreset
                                  takes the default SPILL_BASE unless the APB      held copy of the APB side and spilled to a
                                  side has been through its reset and left it,     power-up address. With the APB reset low,
                                  and only then the held copy. A request toggle    ready waited for it, beyond the 40 edges of
                                  is taken only from such an APB side.             the Node Cache Interface, section 9.1
                                                                                   (Node Cache Runs, r24).
================================= ================================================ ===========================================

The bank change, the configuration crossing and ``MSHR_ENTRIES`` alter
behaviour, so they are not proven equal to the frozen modules. Each changed
file must differ from the frozen one by exactly the lines recorded for it
(``tests/cases/rtl_changes``).
