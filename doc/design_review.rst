==========================================
Node Cache Design Review
==========================================

1 Scope
=======

The architecture plan was reviewed against the requirements before any design
work, independently of its writing. The review worked concrete cases through
the plan and reports only faults that it could show. A second review of
the plan added six cases. This document keeps the result. Each row gives the
failing case, its severity, the fix now in the Node Cache Specification or the
reason for none, and the bench run or protocol model that is to show it.

Bench runs are named by their ``+test`` argument. The results of the runs are
recorded in the run table, not here, and a row names a test whether or not it
has passed yet.

2 First Review
==============

The findings of the first review are listed in the table below. R1 to R12 are
serious and R13 is minor.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Both ports hold a FETCH for one bank, and a single bank input register
       stalls one port, which limits the rate to about 1.70 per cycle before
       any miss or spill.
     - serious
     - Each bank takes two requests a cycle into a four-entry queue that is
       bypassed when empty (Specification, section 4).
     - test=workload (``fetch_rate`` at least 1.7 on RTL and both netlists),
       test=misses (both ports on one bank)
   * - R2
     - A relay register at every tap puts bank 3's hit at 10 cycles, and
       credits checked at the west end leave responses on the bus with
       nowhere to go.
     - serious
     - One relay stage per bank. The port and its credit are taken before a
       response leaves the bank (Specification, section 5.1).
     - test=latency (hit latency of each bank at most 8), test=credits (a
       port without credits while all four banks hold responses)
   * - R3
     - A FETCH of node 1 of a present line with sectors 2 and 3 invalid
       allocates a new victim, so the tag sits in two ways or live sectors
       are lost.
     - serious
     - Such a miss takes an MSHR on the matching way, with no tag write and
       no writeback (Specification, section 6).
     - test=misses (both nodes of one line in turn), model pipeline.m (a tag
       in one way of a set only)
   * - R4
     - Spill addresses of the form ray x 16 + depth put all first spills in
       bank 0 and fill its 128 lines.
     - serious
     - Sector d of ray r is at SPILL_BASE + (d x 128 + r) x 32, so the first
       spills take 8 lines in each bank (Specification, section 7).
     - test=stack (all 128 rays spill, every bank holds spill lines),
       test=workload
   * - R5
     - A POP whose refill misses is followed by a POP that sees an empty stack
       or refills twice, and a PUSH meanwhile is overwritten.
     - serious
     - A ray with a refill or spill outstanding is busy, and its next stack
       operation waits (Specification, section 7).
     - test=stack (pop into a refill miss, then pop and push at once, with the
       reference model's stack compared after every operation)
   * - R6
     - The spine carries about 1,830 signals between banks 0 and 1, more than
       a 40 um spine holds.
     - serious
     - The spine's height is derived from the signal count at each cut. With
       the partition ports of the specification the busiest cut carries about
       3,000 signals, so the spine is 118 um west of the junction and 113 um
       under the notch (Specification, section 11.3).
     - global route of the top with no overflow in the spine, the
       specification's cut table
   * - R7
     - With W x H = 545 x 340 um the quarter under the notch cannot hold the
       spine and a bank.
     - serious
     - H/2 is at least a bank's height plus the spine plus margin, and the
       outline follows from it (Specification, section 11.4).
     - the floorplan check (outline, partition placement, channels at most
       12 um)
   * - R8
     - With every MSHR busy a miss waits in its bank and blocks the walker's
       reissue, and MSHRs free only through the walker, so nothing moves.
     - serious
     - A miss never waits in the bank. With no free MSHR or way it parks on
       the wait list. MSHRs free at walker load and a way is reserved until
       its walk ends (Specification, section 6).
     - model pipeline.m (no deadlock with every MSHR busy), test=misses (more
       distinct misses than MSHRs, also built with MSHR_ENTRIES = 24)
   * - R9
     - A core reset with L2 reads in flight returns the credit counter to its
       initial value, old credits overflow it and old fills land on cleared
       MSHRs.
     - serious
     - The L2 slice is reset with ``rst_n`` (Interface, section 9.1, and the
       integration notes).
     - test=core_reset (L2 model reset with ``rst_n`` in mid-traffic, access
       at the first edge after the reset ends)
   * - R10
     - An APB reset returns the request toggle to 0, which the core takes as a
       write of the defaults in mid-traffic.
     - serious
     - On reset the APB side loads its request toggle from the synchronized
       acknowledge. A core reset takes the current configuration once
       (Specification, section 9).
     - test=apb_reset (spills and refills keep their addresses),
       test=core_reset (configuration after the reset)
   * - R11
     - The tag macros have no reset, so a FETCH at the first edge after reset
       reads an unknown tag.
     - serious
     - A 32-cycle sweep writes every tag word invalid and clean, with
       ``trvN_ready`` low until it ends (Specification, section 9).
     - the four-state reset simulation, test=core_reset (access at the first
       edge after the reset ends)
   * - R12
     - A miss joins the MSHR in the cycle that the walker loads it and is
       never walked, or allocates a second way.
     - serious
     - Valid bits are live flip-flops that every lookup reads. An MSHR takes
       no join after its last sector is written, and a late join is sent back
       to the bank, where it hits (Specification, sections 6 and 8.3).
     - model pipeline.m (cycle by cycle), test=misses (a miss landing in each
       cycle around a fill)
   * - R13
     - A 480 ps output budget with 550 ps of insertion appears to fail at SS.
       The budgets count from the mean clock arrival, so what binds is that
       port registers lie within 30 ps of it.
     - minor
     - The clock plan holds port registers within 30 ps of the mean arrival
       (Specification, section 12).
     - the sign-off clock checks at every level, the project's skew and
       insertion script

3 Second Review
===============

The cases of the second review all held for the plan. They are listed in the
table below, each with the decision taken.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Decision
     - Test or run
   * - S1
     - A POP's node misses and its refill misses too. The ray parks on two
       lists through one next pointer, so the first list is cut and the rays
       behind it hang.
     - serious
     - Refills never use the ray lists. Each MSHR has a four-bit refill mask
       and each ray a refill-retry bit (Specification, sections 6 and 7).
     - test=stack (a POP whose node and refill both miss, with other rays
       joining both lines), model messages.m
   * - S2
     - A fill writes the whole tag word and erases the valid and dirty bits of
       another ray's sector spilled into the same line.
     - serious
     - Valid and dirty bits live in flip-flops and are the only live copy. A
       fill or spill never rewrites the tag word (Specification, section 2).
     - test=stack (a refill miss and another ray's spill into one line),
       model pipeline.m
   * - S3
     - A refill's L2 read overtakes the queued writeback of the same sector
       and returns stale stack entries.
     - serious
     - A miss on a line with a writeback still in the bank waits, allocation
       of such a line is refused, writebacks go to L2 before reads, and the
       L2 slice performs requests to one address in acceptance order
       (Specification, section 8.3, Interface, section 10.5).
     - test=misses (a refill behind a writeback with the L2 port short of
       credits), model messages.m
   * - S4
     - One 64-bit ray record must hold a popped entry, two parked pushes and a
       wait-listed pointer at once, so values are lost.
     - serious
     - A busy ray's stack operations wait in the stack queue, so the record
       holds only one value per ray (Specification, section 7).
     - test=stack (pushes and a POP while a refill is outstanding)
   * - S5
     - All MSHRs are busy and many rays wait on one new line. Each free
       releases one waiter, most of them join or hit, and the rest wait
       forever once no MSHR is open.
     - serious
     - Waiters are released one a cycle for as long as the list is not empty
       and an MSHR is free (Specification, section 6).
     - test=misses (96 rays waiting on one line with no other traffic),
       model pipeline.m
   * - S6
     - An APB reset within two APB cycles after a SPILL_BASE write loads the
       request toggle from an acknowledge that has not returned yet, and the
       core takes the defaults.
     - serious
     - The core ignores toggle changes while the synchronized APB reset is
       asserted, and the APB side stays in reset until its toggle matches the
       settled acknowledge (Specification, section 9).
     - test=apb_reset (reset one and two APB cycles after a write)

4 Protocol Models
=================

The miss, fill, writeback, spill, refill and reissue protocol is model-checked
in two models. The message model (``model/messages.m``) exists. The model of
the bank and MSHR pipeline, cycle by cycle (``model/pipeline.m``), is planned.
Their findings, and what each model leaves out, are listed in the
Node Cache Protocol Models document, and each finding that changes the design
is entered here as a row.
