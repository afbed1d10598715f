=======================================
Node Cache Protocol Models
=======================================

1. Design
=========

The miss, fill, writeback, spill, refill and reissue protocol of the node
cache is checked with two Murphi models before its RTL. Both are run by
``make model`` (``make -C model``) with rumur, four threads, the generated C
compiled with ``cc -O2 -mcx16 -pthread``. A run fails on any error, on a
deadlock, on a liveness failure and on a run over five minutes. Build outputs
and logs are kept in ``build/murphi``. Fields that a state does not
use are undefined, so that they do not multiply the states.

``model/messages.m`` holds the bank, the MSHR file with its lists and walker,
the top's writeback FIFO and L2 arbiter, L2 and the rays. Every message of
the bank and ``ray_state`` port lists is a channel or a pulse, and each
receiver raises an error on a message that its state does not expect (a fill
for an MSHR that is not open, an allocation acknowledge for an MSHR that is
not allocating, a spill acknowledge or refill data for a ray without one, a
release of a way that is not reserved, a ray parked twice, a second value in
a ray record). Components act in any order, so every interleaving of the
messages is explored.

``model/pipeline.m`` holds one bank and ``ray_state`` cycle by cycle. One
rule firing is one clock edge, with the ray request, the L2 fill beat and the
victim (pseudo-LRU) fixed for that edge. It contains the port queue, the sq
holding register, the allocation register, the input, tag-read and compare
stages, the tag macro, the valid, dirty and reservation flops, the
writeback buffer and FIFO, the miss queue with its credits, the MSHR table
with head and tail, the 128-entry next-pointer array (one entry per ray
here), the wait list, the walker, the brq register and the fill register.

2. Sizes
========

Each model is run at the smallest size at which requests collide.

.. table:: Model sizes

   ===================== ================ ================ ================
   Item                  messages fetch   messages stack   pipeline
   ===================== ================ ================ ================
   Rays                  3                2                2
   MSHRs                 2                2                2
   Sets x ways           1 x 2            1 x 2            1 x 2
   Lines                 2 node, 1 spill  2 node, 1 spill  2 node, 1 spill
   Sectors per line      2                2                2
   On-chip stack entries none             1                none
   Spill sectors per ray none             1                1
   Traffic               FETCH            PUSH, POP        FETCH, spill,
                                                           refill
   ===================== ================ ================ ================

A node is one sector here, so a line holds two nodes, and the two rays of
the stack run spill into the two sectors of one line. Two sectors show every
case that four show, because a fill, a spill or a refill touches one sector
and the masks only add one more bit each.

3. Properties
=============

The properties below are checked in every run.

.. table:: Properties

   ===================== ==============================================
   Property              Check
   ===================== ==============================================
   Ownership             A line is in one way only. An open or done MSHR
                         holds a reserved way whose tag is its line. A
                         fill lands only in a reserved way with its line.
   Data                  A fetch returns data of the fetched line that is
                         not stale. A refill returns the newest spilled
                         entries (each copy carries a freshness bit that a
                         new spill clears everywhere else).
   Order                 Empty-stack responses and the stack depth match
                         the order in which the ray sent its operations.
                         L2 performs requests to one line in acceptance
                         order, and reads go only behind every queued
                         writeback.
   Deadlock              From every state, a state is reachable in which
                         every request has completed, every MSHR is free
                         and the walker and wait list are empty (rumur
                         liveness). This covers every MSHR busy, joins
                         around a fill and wait-list release.
   ===================== ==============================================

4. Results
==========

The runs below were made with ``make model`` on rumur 2025.02.02.

.. table:: Runs

   ============== ============ ============ =========
   Run            States       Rules fired  Run time
   ============== ============ ============ =========
   messages fetch 3,478,083    15,270,564   140 s
   messages stack 4,268,942    22,549,960   147 s
   pipeline       1,805,442    3,353,987    170 s
   ============== ============ ============ =========

Most of each run time is the liveness pass, which follows the state search.

Each model was seen to fail on a planted fault, selected by a constant that
``make model`` leaves false.

.. table:: Planted faults

   ============================ ============== ===========================
   Constant                     Run            Failure
   ============================ ============== ===========================
   PLANT_RESERVE_BIT            messages fetch open MSHR on a way that is
                                               not reserved, 6,893 states
   PLANT_READ_PASSES_WRITEBACK  messages stack refill returned stale
                                               entries, 122,183 states
   PLANT_NO_TAG_FORWARD         pipeline       node data from another
                                               line, 33,317 states
   ============================ ============== ===========================

5. Counterexamples
==================

5.1 A walk's release frees a way that a newer MSHR holds
---------------------------------------------------------

Ray 0 fetches node 1 of line A and misses, MSHR 0 opens and reserves way 0.
Ray 1 fetches node 0 of A and misses before the fill lands. The fill
completes MSHR 0 and the walker loads it, which frees it. Ray 1's miss then
finds no open MSHR for A and opens MSHR 0 again, whose allocation matches
way 0. The first walk ends and its release clears the reservation, so MSHR
0 waits for a fill on a way that a later allocation may take as its victim.
The fill then writes line A's data under another tag.

Fix: the bank keeps a reservation count for each way instead of one bit.
An allocation that reserves a way adds one and a release subtracts one, and
a way is a victim only at zero. Two bits are enough, because a line has at
most one open MSHR, one done MSHR waiting for the walker and one walk. The
models carry the count, and ``PLANT_RESERVE_BIT`` restores the single bit.

5.2 A spill that found no way waits for a walk that has already ended
----------------------------------------------------------------------

Both ways are reserved by MSHRs for lines A and B when ray 0's spill is
looked up, so it misses with kind SPILL. While the miss sits in the miss
queue both walks end. ``ray_state`` then parks the spill until the next walk
ends, no walk is left, ray 0 stays busy and the stack queue stops behind
it. This was found by the stack run with pops naming nodes of two lines,
which exceeded five minutes after the fix and was cut to one line.

Fix: ``ray_state`` notes every walk end while a spill is out. A spill miss
that arrives after such a walk end is sent again at once, and only
otherwise parked until the next walk end. ``PLANT_SPILL_WAITS_FOR_WALK``
restores the parking rule, but the committed stack run, with one line of
popped nodes, cannot reserve both ways and does not reach the case.

6. Decisions
============

The following points are left open by the plan and the micro-architecture
notes and were fixed as stated for the models.

* A tag written by the compare stage (allocation, or a spill that takes a
  victim) is forwarded to the lookup in the tag-read stage, whose macro read
  returned the old word in the same cycle. Without it a spill behind an
  allocation writes into a way that has just changed its line
  (``PLANT_NO_TAG_FORWARD``).
* A victim is any unreserved way in the message model and the pseudo-LRU way
  in the pipeline model. Neither prefers an empty way.
* The bank reserves a miss slot for every lookup in flight, so it never
  produces a miss without a miss credit.
* A join that finds a done MSHR is sent back through the brq register and
  waits for it. No deadlock was found with two sq credits and two miss
  queue entries.
* An allocation acknowledge, a spill acknowledge, refill data and a release
  are acted on in the cycle that they arrive, with no queue.
* The fill notice and the fill write take one cycle, from the fill register.
* Refill misses with a writeback of their line still in the bank set the
  ray's refill-retry bit, as for a missing MSHR.
* The spill buffer holds one spill. A push that must spill while it is busy
  waits at the head of the stack queue.

7. What the models leave out
============================

* More than one set or bank, the pseudo-LRU tree of four ways, and node
  lines shared between rays beyond one set of two ways.
* Stack depth beyond one on-chip entry and one spill sector, the ring base,
  the read-modify-write of stack words, the spill overflow flag and RELEASE
  (dropped when the stack run exceeded five minutes).
* The combination of fetch and stack traffic in one message run (over five
  minutes), and pops naming nodes of two lines. The pipeline model combines
  fetches from two rays with spills and refills of one ray.
* Response credits, the response FIFO, the relay and port registers, the
  top's dispatch and the APB crossing. Responses are always taken.
* L2 credits beyond a one-entry writeback FIFO and one request per cycle.
  L2 returns beats in any order after any delay.
* Resets, the tag sweep and scan.
* Hit and reissue latency. These are timing figures that the testbench
  measures.
