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
``BENCH FAIL`` at a hang, and a watchdog ends every run after 60,000 cycles
(200,000 for the ``replacement`` run, which sets it with ``+watchdog``).

2 Runs
======

The bench has twelve runs, selected by ``+test=NAME``. Each run and the rules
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
                       for each of 38 bits, an allocation refused on each MSHR
``credits``            both response ports at zero credits with responses in all        Interface 10.7, R2
                       four banks, then L2 ready and credit stalls under random
                       traffic
``core_reset``         core reset in mid-traffic with fills in flight and an APB        Interface 9.1, R9, R10, R11, Spec 6
                       write during it, the first request at the ready edge, every
                       ray's stack empty after it, a reset across four edges while
                       responses wait for credits in every bank, and after two more
                       resets a line of tag 0 loaded beside each neighbouring set
``apb_reset``          APB reset one to three APB cycles after a SPILL_BASE write,      Interface 9.2, R10, second review 6
                       spills checked at either base, registers read at once
``registers``          reset values, field widths, unmapped addresses, SPILL_BASE in    Interface 8
                       use, STATUS overflow and clear, short APB reset pulses after an
                       overflow
``short_resets``       a read at once after APB reset pulses across one to three        Interface 9.1, 9.2
                       edges, and a core reset across four edges while responses wait
                       for credits in every bank
``replacement``        in every set of every bank, three held lines and three new       Spec 6, 7, 8.3
                       lines served one after another through the fourth way, as
                       many sets at once as the MSHRs allow, then the held lines
                       refetched; every way of four sets held while the walks of
                       another set end on each way; spill lines at four bases that
                       take the four ways of each set in turn; a fifth base with
                       address bit 51 set, evicted with one to four dirty sectors;
                       dirty spill lines left by RELEASE and evicted by spills at
                       another base; the least recently used line evicted in every
                       set; a spill in the fourth holding entry of a bank behind
                       three POP lookups and a full response FIFO
``reset_order``        core reset released before the APB reset, at power-on from a     Interface 2, 8.2, 9.1
                       random start and from three held SPILL_BASE values, spills at
                       the default
``reset_overlap``      ``apb_pclk`` started after the core's release, core reset        Interface 9.1, 9.2
                       inside an APB reset, APB pulses across the core's release, and
                       the registers' value after each reset alone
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

The figures of the top's bench check in sign-off run ``node_cache_4``, at
commit ``27dadc4`` with ``MSHR_ENTRIES`` at 24, are given in the table below.
The run times are the simulator's wall times, with other sign-off runs on the
machine.

=====================  ======  ==========  ========  ============================================
Run                    Result  Cycles      Time (s)  Figures
=====================  ======  ==========  ========  ============================================
``workload``           pass    9,240       0.9       fetch_rate 1.748
``latency``            pass    475         0.1       hit_latency 8, reissue_latency 4
``stack``              pass    35,111      2.6       344 spills, 344 refills, 320 read from L2
``misses``             pass    39,066      3.4       2,791 L2 reads, 141 writebacks
``credits``            pass    8,654       0.7       16 and 16 credits in use, 24 to 25 per bank
``core_reset``         pass    16,479      1.1
``apb_reset``          pass    21,968      1.6
``registers``          pass    12,252      0.8
``short_resets``       pass    5,552       0.5
``replacement``        pass    142,328     11.2      4,852 L2 reads, 832 writebacks
total                                      22.8
=====================  ======  ==========  ========  ============================================

Before commit ``60dd6fa`` the ``replacement`` run hung at ``MSHR_ENTRIES`` =
24 ("ray 3 got no response within 400 cycles", 48 fill beats pending). It held
three lines in each of eight sets of one bank, and these 24 fills took every
MSHR, so the line sent through the fourth way of each set found none until the
held lines were released, which the run did only after waiting for that line.
The run now works ``MSHR_ENTRIES`` / 4 sets at once (six at 24, the last group
of a bank two), since each set holds four MSHRs. Every run passed at 32, and
the ``replacement``, ``misses`` and ``workload`` runs at 48, in a copy of the
sources with the parameter changed. The top's bench check passed at
``60dd6fa`` in run ``bench_1`` with fetch_rate 1.748. With the watchdog of the
``replacement`` run then raised from 160,000 to 200,000 cycles, which keeps
its 142,328 cycles well inside it, the top's bench check passed again in run
``bench_2`` with the same figures.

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
the design. The coverage figures below were measured at commit ``645ca2e``
(lines and branches at ``df4049e``, the last run in which the command printed
them). Coverage was not run again with ``MSHR_ENTRIES`` at 24.

=======================  ===================  ==========
Item                     Result               Bar
=======================  ===================  ==========
lines                    99.5% (1,533/1,541)  90%
branches                 99.2% (703/709)      90%
=======================  ===================  ==========

The mutants caught at each level, at the default seed, are given in the
table below. The columns marked before give the draw at commit ``60dd6fa``
(runs ``node_cache_1``, ``cache_bank_1`` and ``ray_state_1``), the first with
``MSHR_ENTRIES`` at 24 and the held tag write of commit ``566bed6``. Those
marked after give the draw with the cases of sections 3.3 and 3.4 (runs
``node_cache_4`` and ``cache_bank_4`` at ``27dadc4``, ``ray_state_3`` at
``20f4e34``). The bars are 26 of 30 and 14 of 20 at every level.

=============  ============  ============  ================  ================
Level          All, before   All, after    Control, before   Control, after
=============  ============  ============  ================  ================
cache_bank     26 of 30      28 of 30      15 of 20          18 of 20
ray_state      28 of 30      28 of 30      17 of 20          17 of 20
node_cache     29 of 30      29 of 30      20 of 20          20 of 20
=============  ============  ============  ================  ================

Mutants that change only a RAM's idle pins are set aside by the command
without proof (two at the top, one in ``ray_state``). At ``645ca2e``, with 32
MSHRs, the top caught 29 of 30 and 20 of 20, and the cases that caught its
earlier survivors are listed in the table below.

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

One mutant of the top survives, in both draws: the response FIFO of bank 1
without its reset. While a core reset lasts, the top's response arbiter keeps
granting and its credit counters stand at their reset value, so every bank
FIFO is drained into the relay registers, which are held in reset and drop
what they take. A FIFO that keeps its entries into the reset therefore shows
nothing at the ports, whether the reset lasts four edges with responses
waiting in every bank (``short_resets``, ``core_reset``) or forty in
mid-traffic (``core_reset``). No port-level test can tell the mutant apart,
so it stays listed here as a weakness of the bench rather than of the design.

3.3 Bank Mutants
----------------

Each partition's sign-off run draws its mutants inside that partition's
modules, with the partition tested where it stands in the top. The bank's
state flip-flops are built per set and way, so most of its mutants show only
for one set and one way. With 32 MSHRs the ``replacement`` run raised the
bank from 21 to 27 of 30 by placing held lines and spill lines in every way
of every set.

The cases added for the survivors of ``cache_bank_1`` are listed in the table
below with the mutant that each caught in ``cache_bank_4``.

============================================  ===============  ============================================
Case                                          Run              Mutant caught
============================================  ===============  ============================================
all four ways of a set held while the walks   ``replacement``  a release of way 1 in any set frees way 1
of another set end on each way, then a new                     of set 7 (all and control)
line of the held set, whose held fills land
half first
a spill in the fourth holding entry of bank   ``replacement``  bit 0 of the fourth holding entry's spill
0, behind three POP lookups while the bank                     data inverted
waits on a full response FIFO, with bit 0 of
the group clear and then set
dirty spill lines left by RELEASE and         ``replacement``  stage 2 taking its next access while a
evicted by spills at another base                              victim read and a spill wait (control)
the least recently used line evicted in       ``replacement``  the update of pseudo-LRU bit 2 of set 30
every set, checked by its three newer lines                    enabled in every cycle (control)
still hitting
a line of tag 0 loaded beside each            ``core_reset``   none of the draw
neighbouring set after a core reset
============================================  ===============  ============================================

In the first case the held lines of each set request both nodes, and half of
each line is released before the new line is looked up again. Had the new
line taken the freed way, it would hit on the data of the held line. In the
second, the stack unit holds the data of one spill and sends the next only
once the last is acknowledged, so four spills can never wait in one bank
together. The fourth holding entry takes a spill only behind three other
lookups of ``ray_state``.

The tag 0 case checks that a line loaded after a reset still hits once a
neighbouring set has loaded three lines. A copy of the design in which an
allocation in an odd set also sets the present flag of every way of the even
set below it fails the run for sets 0, 12 and 30, on an extra L2 read. The
drawn mutant sets that flag for way 2 of set 0 alone, which the case cannot
show (see below).

The remaining survivors of ``cache_bank_4`` are listed below. None of them
can be shown at the block's ports.

* The present flag of way 2 of set 0 set by an allocation in way 2 of set 1
  (all). After a core reset the first line of a set always takes way 0 and
  the second way 2. The flag is therefore either set already or meets a set
  holding at most one line. A line of tag 0 then takes way 2 where it would
  have gone anyway, or in an empty set takes way 2 instead of way 0, which
  the pseudo-LRU tree follows with its halves swapped.
* The held tag write drained in every idle cycle (all). It rewrites the last
  tag word that was written, which differs from the macro only after the
  sweep of a core reset, and then in a way whose present flag is clear. No
  lookup, allocation or writeback reads that way before its next tag write.
* The writeback buffer's address register loaded in every cycle (control).
  The top samples it only with ``rd_valid``, and in that cycle it holds the
  head entry's address as before.
* The data of the first waiting writeback entry loaded in cycles without a
  write (control). That entry is not ready, and its own sector data
  overwrites it before it is sent.

3.4 Ray-State Mutants
---------------------

With 32 MSHRs two cases were added to the ``misses`` run for the survivors of
``ray_state``. In the first, every ray in turn pops into a refill that misses
while the L2 model holds the refill's fill beat, and the ray 64 apart spills
and has its spill acknowledged. The ray's next POP must wait for its own
refill. In the second, an allocation is refused on each MSHR in turn because
the four ways of its set are reserved, with held lines of other sets taking
the MSHRs below it. They caught the busy flag of ray 48 cleared by any ray's
spill acknowledgement, the empty-list flag of a refusal on MSHR 26 inverted,
and a push not aborted when refill data lands (control), and raised the
partition from 25 to 27 of 30 and from 16 to 17 of 20.

With 24 MSHRs the draw catches 28 of 30 and 17 of 20, before and after the
cases of this section. After its mid-traffic reset the ``core_reset`` run now
checks that every ray's POP finds an empty stack, where it checked rays 1 to
15. The check was widened for the control survivor in the stack count of ray
112, and it would catch a count kept through a reset. The drawn mutant only
lets a commit in the first reset cycle set the count, and the run passes with
it.

The five survivors cannot be shown at the block's ports.

* Three change the MSHR file only for an entry that holds both a list of
  rays and refill sectors: the list head of MSHR 0 written by a refill that
  joins it, the empty-list flag of a walker load held at 1, and the
  empty-list flag of a join held at 0 (control). A refill names a line in the
  spill region, where no node pointer may fall (Node Cache Interface, section
  3), so a node miss and a refill never share an MSHR. At the partition's own
  ports the banks' miss inputs are free, which is why the partition's draw
  counts these mutants.
* One lets a commit of ray 112 set its stack count in the first cycle of a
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
from an unknown start. Both resets are applied together for 80 ns and the APB
reset is released first. A second simulation (``+order=core_first``) releases
the core reset after eight edges and the APB reset ten APB cycles later, and
judges each side from its own release. From the release on, the bench samples
every control output (``trv*_ready``, ``rsp*_valid``, ``rsp*_pop``,
``rsp*_empty``, ``l2req_valid``, ``l2req_write``, ``l2fill_ready``,
``apb_pready`` and ``apb_pslverr``) on each falling edge of its clock. It then
sends a FETCH at the first ready edge, returns its two fill beats, checks the
node, and reads the ID register. The script fails on any unknown sample, any
``$error`` and any simulator error.

Both orders pass with no unknown sample. The check was seen to fail on bad
inputs. With a core that lets its configuration acknowledge follow an
untrusted APB side through its reset, the ``core_first`` order ends with an
unknown acknowledge, and its ID read gets no ``apb_pready``. With
``+reset_edges=0`` the core reset falls and rises between two clock edges, so
no flip-flop is reset, and the bench reports the core control outputs unknown
from the first sample on (``xx00xxxxxxx00``) and ends at its watchdog.

3.6 Fetch Rate on the Netlists
------------------------------

The sign-off's gate simulation runs every bench run on the synthesized and
the final netlist of the top, from three random starts and from all ones.
On the synthesized and final netlists of both revisions (run r26) each
workload run printed a fetch rate of 1.745 per cycle, and each latency run
a hit latency of 8 and a first reissue of 4; the RTL gives 1.748.

The workload run fails by itself when the rate falls under 1.7. The planted
fault ``tests/cases/faults/slow_l2.patch``, listed in the ECO's sign-off
configuration, makes the bench's L2 model answer the workload run in 64 to
80 cycles instead of 16 to 32. The sign-off's fault check (run r22) printed::

    pass slow_l2: caught by bench:run/test=workload: BENCH FAIL, after: ERROR 9701000: fetch rate 1.683 per cycle, under 1.7

The other nine runs pass with it. Latencies of 32 to 48, 40 to 56 and 48
to 64 cycles still gave 1.751, 1.785 and 1.738 in the simulator, and 64 to
96 gave 1.615.

4 Not Covered
=============

The following behaviour is not checked, or is checked only in part.

* A core reset shorter than four edges. The interface states the outcome only
  from the fourth edge after ``rst_n`` falls. With the pin low across a single
  edge, responses held in the banks left the block after the reset.
* The four-edge core reset that failed once at ``df4049e`` (section 3.1). It
  passes at ``645ca2e`` in the ``core_reset`` and ``short_resets`` runs, but
  its cause was not found, so a traffic phase that shows it may remain.
* Scan shift and the scan chains, which the project's scan simulation covers.
* Values of ``MSHR_ENTRIES`` other than 24 in the sign-off runs, because the
  bench overrides no parameter. The runs made once at 32 and 48 in a copy of
  the sources are given in section 3.1.
* Gate-level runs are made by the sign-off command and are not repeated here.
