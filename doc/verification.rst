=======================
Node Cache Verification
=======================

1 Testbench
===========

The node cache is verified at its ports by one self-checking testbench,
``node_cache_tb``, written from the Node Cache Interface document and the Node
Cache Specification. It does not look inside the design. Its units are listed
in the table below.

=====================  ========================================================================
Unit                   Function
=====================  ========================================================================
``traversal_driver``   offers queued requests on both traversal ports, off the clock edges
``response_checker``   keeps a model of every stack and of every outstanding FETCH and POP, and
                       checks each response against it and against the memory image
``l2_model``           L2 slice with request credits, fill latency, beat order, holds of single
                       sectors, and a memory image that writebacks update
``apb_driver``         APB master with checked reads and writes
=====================  ========================================================================

Node data comes from a hash of the sector address, so a node returned from the
wrong line or sector is detected. Every writeback is compared with the
sectors that the stack model spilled to that address, and every L2 read must
serve a waiting request or a spilled sector. The bench stops with
``BENCH FAIL`` at a hang, and a watchdog ends every run after 60,000 cycles.

2 Runs
======

The bench has ten runs, selected by ``+test=NAME``. Each run and the rules
that it covers are listed in the table below. Findings R1 to R13 are those of
the design review table, and the cases of the second review are cited by the
same table's numbers.

=====================  ===============================================================  =========================================
Run                    Checks                                                           Covers
=====================  ===============================================================  =========================================
``workload``           the traversal trace, ``fetch_rate`` at least 1.7 and at least    Interface 12, R1, R4
                       92% FETCH
``latency``            hit latency per bank and port, reissue latency per bank          Interface 7, R2
``stack``              one ray on both ports, spills of all 128 rays to every bank,     Interface 10.1, 10.4, Spec 7, R4, R5,
                       refills from L2, pops into a refill that misses, overflow,       second review 4, model 5.2, model
                       a spill into a set whose four ways are reserved as their walks   decision on tag forwarding
                       end, an allocation that evicts a spill line just before a spill
                       to that line
``misses``             joins, both ports on one line, both nodes in turn, more misses   Interface 10.2, 10.3, 10.4, 10.5, R3, R8,
                       than MSHRs, misses in every cycle around a fill, refill behind   R12, Spec 6, second review 1, 2, 3, 5,
                       a writeback with the request port stalled and with its credits   model 5.1
                       held, two parked operations of one ray, spill state kept
                       across a fill, the wait list, refill retries of rays above
                       95, every ray's refill held while another ray's spill is
                       acknowledged, reserved ways under partial fills, a miss on a
                       line just loaded by the walker, lines differing in one tag bit
                       for each of 38 bits, an allocation refused on each of the 32
                       MSHRs
``credits``            both response ports at zero credits with responses in all        Interface 10.7, R2
                       four banks, then L2 ready and credit stalls under random
                       traffic
``core_reset``         core reset in mid-traffic with fills in flight and an APB        Interface 9.1, R9, R10, R11
                       write during it, the first request at the ready edge, and a
                       reset across six edges while responses wait for credits in
                       every bank
``apb_reset``          APB reset one to three APB cycles after a SPILL_BASE write,      Interface 9.2, R10, second review 6
                       spills checked at either base, registers read at once
``registers``          reset values, field widths, unmapped addresses, SPILL_BASE in    Interface 8
                       use, STATUS overflow and clear, short APB reset pulses after an
                       overflow
``short_resets``       a read at once after APB reset pulses across one to three        Interface 9.1, 9.2
                       edges, and a core reset across four edges while responses wait
                       for credits in every bank
``replacement``        in every set of every bank, three held lines and three new       Spec 6, 7, 8.3
                       lines served one after another through the fourth way, then
                       the held lines refetched; spill lines at four bases that take
                       the four ways of each set in turn; a fifth base with address
                       bit 51 set, evicted with one to four dirty sectors; spills
                       queued four deep behind a full response FIFO
=====================  ===============================================================  =========================================

The protocol models' counterexamples and planted faults map to directed cases
as follows.

=========================================  ==================================================
Model case                                 Directed case
=========================================  ==================================================
5.1 release of a way that a newer MSHR     ``misses``: node 1 missed and filled, node 0 sent
holds                                      in each of eight cycles around the fill, its
                                           sectors held while four more lines allocate
5.2 spill waits for an ended walk          ``stack``: four held misses reserve the set, the
                                           spill misses, the fills are released 0 to 14
                                           cycles after the push
read passes a writeback                    ``misses``: refill after an eviction with the L2
                                           request port stalled, and with all 8 credits held
no tag forwarding                          ``stack``: allocation that evicts a spill line,
                                           with the second ray's spill 0 to 7 cycles after
=========================================  ==================================================

3 Results
=========

3.1 Bench
---------

The figures of the bench run at commit ``df4049e`` are given in the table
below. At ``645ca2e`` every run, ``short_resets`` included, passes with the
same figures. The run times are the simulator's wall times on a loaded machine.

=====================  ============  ==========  ============================================
Run                    Result        Time (s)    Figures
=====================  ============  ==========  ============================================
``workload``           pass          1.0         fetch_rate 1.756
``latency``            pass          0.1         hit_latency 8, reissue_latency 4
``stack``              pass          3.8         344 spills, 344 refills, 320 read from L2
``misses``             pass          1.6         2,042 L2 reads, 13 writebacks
``credits``            pass          0.8         16 and 16 credits in use, 24 to 25 per bank
``core_reset``         pass          1.1
``apb_reset``          pass          2.1
``registers``          pass          1.5
``short_resets``       open          0.1         SPILL_BASE_HI reads 0x6, expected 0x8
total                                11.9
=====================  ============  ==========  ============================================

At commit ``df4049e`` the ``short_resets`` run failed on the design. When
``apb_preset_n`` was low across one or two edges of ``apb_pclk``, a read whose
setup phase followed the pulse completed at the next edge, before the
two-flop synchronizer had asserted the reset inside the block, and returned
the value written before the pulse. Commit ``645ca2e`` answers APB accesses
from their access phase, and the run passes since.

A core reset across exactly four edges also failed once at ``df4049e``. With
the case placed at the end of the ``core_reset`` run, after a reset in
mid-traffic, ``l2fill_ready`` rose before ``trv*_ready``, and responses to
rays 32 and 34, accepted before the reset, left the block after it. At
``645ca2e`` the ``core_reset`` run applies that case across four edges again,
and it passes. The cause of the earlier failure was not found, and since the
outcome depended on the phase of the traffic it may still be present. It is
listed as open in section 4.

3.2 Coverage and Mutants
------------------------

The sign-off command runs coverage and mutants only when every run passes on
the design. The figures below were measured at commit ``645ca2e``, the first
at which every run passes, with the default seed. Lines and branches are those
of the last run in which the command printed them (commit ``df4049e``).

=======================  ===================  ==========
Item                     Result               Bar
=======================  ===================  ==========
lines                    99.5% (1,533/1,541)  90%
branches                 99.2% (703/709)      90%
mutants, all             29 of 30             26 of 30
mutants, control         20 of 20             14 of 20
=======================  ===================  ==========

Two mutants were set aside by the command without proof, because they change
only a RAM's idle pins. Before these runs the bench caught 26 of 30 and 19 of
20. The cases that caught the earlier survivors are listed in the table below.

=============================================  ===========================================
Mutant                                         Caught by
=============================================  ===========================================
refill retry encoder, group 5 always set       ``misses``, refill retries of rays above 95
reservation of an allocated way never held     ``misses``, reserved ways under partial
                                               fills
tag macro input bit 44 held at 0 (way 3)       ``misses``, one tag bit for each of 38 bits
=============================================  ===========================================

Bit 44 of the tag word is tag bit 36 (address bit 50), not the copy of the
line state in bits 7:0, which is never read back. No earlier test used a node
address with bit 50 set, so the tag bits above the ones in use had never been
compared.

One mutant survives.

* The response FIFO of bank 1 without its reset. While a core reset lasts,
  the top's response arbiter keeps granting and its credit counters stand at
  their reset value, so every bank FIFO is drained into the relay registers,
  which are held in reset and drop what they take. A FIFO that keeps its
  entries into the reset therefore shows nothing at the ports, at four edges
  of reset (``short_resets``) as at six (``core_reset``). No port-level test
  can tell the mutant apart, so it stays listed here as a weakness of the
  bench rather than of the design.

The earlier survivor in the APB reset sequencing (``settled`` held at 1) is
caught by ``short_resets`` now that the run passes.

3.3 Partition Mutants
---------------------

Each partition's sign-off run draws its mutants inside that partition's
modules, with the partition tested where it stands in the top. Before the
``replacement`` run, ``cache_bank`` caught 21 of 30 (bar 26) and 15 of 20 in
control logic (bar 14), and ``ray_state`` caught 25 of 30 and 16 of 20. Most
of the bank's survivors were tied to one set and one way, because the
state flip-flops are built per set, and the earlier runs never placed a
spill line, or a held line, in that way. They are listed in the table below.

=============================================  ===========================================
Mutant                                         Caught by ``replacement``
=============================================  ===========================================
release of set 13 way 1 lost                   the fourth new line is refused while three
                                               lines wait
set 11 way 1 released by a way 0 release       as above
held valid update clears a spilled sector      spill lines in every way, refill misses
(sets 1, 24 and 28)                            and reads stale data from L2
writeback address bit 51 held at 0 (one        writeback at the base with bit 51 set
buffer entry, sector 3)
=============================================  ===========================================

The figures measured with the ``replacement`` run, at the default seed, are
given in the table below against the bars of 26 of 30 and 14 of 20.

=============  ==================  ==================  ===========
Level          All, before         All, after          Control
=============  ==================  ==================  ===========
cache_bank     21 of 30            27 of 30            16 of 20
ray_state      25 of 30            25 of 30            16 of 20
node_cache     29 of 30            29 of 30            20 of 20
=============  ==================  ==================  ===========

The ``replacement`` run takes 8 s on an idle machine, which brings the ten
runs to about 21 s. With three sign-off runs beside it the same run took
18 s and the ten runs 45 s, and the sign-off bench check still passed.

Three bank mutants survive. A release that frees way 1 of set 7 in every
set shows only when a held line of set 7 sits in way 1 while a walk in
another set ends on way 1, and a later line then takes that way. A
present flag set for the neighbouring set shows only for a line with tag
0 right after a core reset. Bit 0 of the fourth holding entry's spill data
was not reached, because the spills queued behind the full response FIFO
did not fill all four entries. ``ray_state`` still missed its bar by one
after this run. Its survivors are taken up in section 3.4.

3.4 Ray-State Mutants
---------------------

Two cases were added to the ``misses`` run for the survivors of
``ray_state``.

In the first, every ray in turn pops into a refill that misses, and the L2
model holds the refill's fill beat. Meanwhile the ray 64 apart pushes its
ninth entry, and its spill is written and acknowledged. The ray's next POP
must wait for its own refill and return the refilled entry. The case fails if
a refill hits, because it would then never be outstanding. Between the two
halves of the sweep, rays 64 to 127 pop back to one entry while rays 0 to 63
push, so that pushes of other rays are under way as refill data lands.

In the second, an allocation is refused because the four ways of its set are
reserved, once on each of the 32 MSHRs. The design gives a miss the lowest
free MSHR, so held lines of other sets take the entries below the one to be
refused. The refused ray must be served once the held lines land.

The mutants that these cases caught are listed in the table below.

=============================================  ===========================================
Mutant                                         Caught by
=============================================  ===========================================
busy flag of ray 48 cleared by the spill       ``misses``, every ray's refill held while
acknowledgement of any ray                     another ray's spill is acknowledged
empty-list flag of a refusal on MSHR 26        ``misses``, an allocation refused on each
inverted                                       MSHR
push not aborted when refill data lands in     ``misses``, pushes under way as refill data
its data stage (control)                       lands
=============================================  ===========================================

The figures at the default seed are given in the table below.

=============  ============  ============  ================  ================
Level          All, before   All, after    Control, before   Control, after
=============  ============  ============  ================  ================
ray_state      25 of 30      27 of 30      16 of 20          17 of 20
node_cache     29 of 30      29 of 30      20 of 20          20 of 20
=============  ============  ============  ================  ================

The two cases add about 22,000 cycles to the ``misses`` run, which now takes
39,924 cycles against the 60,000 of the watchdog, and 3.3 s in the sign-off's
bench check. The ten runs take 21 s there. The top's bench, coverage and
mutant checks, as CI runs them, took 9 min 36 s before and 10 min 55 s after,
on a machine shared with layout runs, and its mutant check 573 s and 648 s.

Three mutants of each draw survive, and none of them can be shown at the
block's ports.

* Four change the MSHR file only for an entry that holds both a list of rays
  and refill sectors. They are the list head of MSHR 8 written by a refill
  that joins it, the list head of MSHR 31 written into MSHR 15 when a node
  miss joins its empty list, the empty-list flag of a walker load held at 1,
  and the empty-list flag of a join held at 0 (control). A refill names a line
  in the spill region, where no node pointer may fall (Node Cache Interface,
  section 3), so a node miss and a refill never share an MSHR. At the
  partition's own ports the banks' miss inputs are free, which is why the
  partition's draw counts these mutants.
* One lets a commit set the stack count of ray 112 in the first cycle of a
  reset (control). Every later reset cycle clears the count again, and a core
  reset of four edges or more, the shortest that the interface specifies,
  holds the partition in reset for at least four cycles.
* One drops the reset term from the enable of the L2 read register's clock
  gate (control). The top's read stage enters reset a cycle before the
  partition and its count stays at zero, so the read ready input is high in
  every cycle of the partition's reset and the gate is open anyway.

3.5 Four-State Reset
--------------------

``tests/x_reset/run.sh`` runs its own bench in the simulator in four states
from an unknown start. Both resets are applied together for 80 ns and the
APB reset is released first. From the release on, the bench samples every
control output (``trv*_ready``, ``rsp*_valid``, ``rsp*_pop``, ``rsp*_empty``,
``l2req_valid``, ``l2req_write``, ``l2fill_ready``, ``apb_pready`` and
``apb_pslverr``) on each falling edge of its clock. It then sends a FETCH at
the first ready edge, returns its two fill beats, checks the node, and reads
the ID register. The script fails on any unknown sample, any ``$error`` and
any simulator error.

The check passes with no unknown sample. It was seen to fail on a bad input:
with ``+reset_edges=0`` the core reset falls and rises between two clock
edges, so no flip-flop is reset, and the bench reports the core control
outputs unknown from the first sample on (``xx00xxxxxxx00``) and ends at its
watchdog.

4 Not Covered
=============

The following behaviour is not checked, or is checked only in part.

* A core reset shorter than four edges. The interface states the outcome only
  from the fourth edge after ``rst_n`` falls. With the pin low across a single
  edge, responses held in the banks left the block after the reset.
* The four-edge core reset that failed once at ``df4049e`` (section 3.1). It
  passes at ``645ca2e`` in the ``core_reset`` and ``short_resets`` runs, but
  its cause was not found, so a traffic phase that shows it may remain.
* The core reset released before the APB reset has frozen the configuration
  crossing, from an unknown start. The configuration acknowledge then stays
  unknown in four-state simulation and the core never accepts a request. In
  silicon the acknowledge has some value and the crossing settles, so the
  four-state bench releases the APB reset first, as at power-on.
* Scan shift and the scan chains, which the project's scan simulation covers.
* Parameter values other than the design's (``MSHR_ENTRIES`` 24 and 48),
  because the bench overrides no parameter.
* Gate-level runs are made by the sign-off command and are not repeated here.
