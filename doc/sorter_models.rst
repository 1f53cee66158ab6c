.. ============================================================================
.. sorter_models.rst
.. Murphi models of the sorter bucket protocol and write pipeline
.. ============================================================================

=====================================
Sorter Protocol Models
=====================================

1. Models
=========

The sorter's bucket protocol and its write pipeline are checked with two Murphi
models before the sorter RTL is written. Both are checked with rumur by
``make model`` in ``model/murphi``, which also runs five broken variants that
must fail. The models are listed in the following table.

===========================  ==============================  ==================================
File                         Level                           Contents
===========================  ==============================  ==================================
``sorter_bucket.m``          messages, one event per rule    two lanes, two links, writers,
                                                             read sequencer, read queue, merge,
                                                             retirement, timestamp reset
``sorter_pipeline.m``        one rule firing per sort_clk    one lane, two links, stages S0 to
                             cycle                           S4, both count copies, hit
                                                             memory, occupancy register and its
                                                             registered clear, forwarding,
                                                             sequencer with delayed hit reads
===========================  ==============================  ==================================

1.1 Bucket protocol model
-------------------------

Each event of the protocol is one atomic rule: a hit popped and handled by its
lane's writer, a time step, a skipped, read or retired bucket at the read
frontier, one hit read by a lane into the merge, and the timestamp reset with
its ring flush. The hit memory, the count memory and the occupancy register are
kept per lane and are never cleared, so stale slots and stale count words of
earlier turns stay visible to any read that should not see them. A read whose
slot holds a hit that is not queued for reading, a count word that disagrees
with the hits written, and a drop count that disagrees with the hits dropped
are each an error.

The read queue holds up to two bucket entries, each with the count words of
the lanes whose own occupancy bit was set. Lanes are read in lane, link and
slot order from the head entry, at one hit per rule. Time advances only while
the frontier bucket and the head entry are younger than the retire age, which
states that the sequencer handles a bucket, and the merge drops a retired
entry, within the cycle in which time would pass them.

1.2 Write pipeline model
------------------------

One rule firing is one sort_clk cycle. Its choices are the hit popped by the
arbiter (none, or a link and an age from two buckets late to two buckets
early, or a hit of the previous epoch), whether ``now`` advances by one
bucket, and whether the timestamp reset is seen. The stages are those of
the following table.

=======  ======================================================================
Stage    Action in the model
=======  ======================================================================
S0       arbiter pop, a fresh hit enters the S1 register
S1       epoch, early, late and busy checks, count copy W read issued,
         occupancy bit sampled
S2       count word from the RAM output (content before the writes of the
         cycle in which the read was issued), forwarded from S3 or S4
S3       count ``c``, count word write to both copies and occupancy set for
         every hit that passed S1; at ``c`` = slot count an overflow drop whose
         word is written back unchanged, else ``c`` + 1 written and slot ``c``
         taken
S4       hit memory write at slot ``c`` from the S4 register, and the result
         word of S3 kept for forwarding
=======  ======================================================================

The sequencer in the same cycle skips up to eight empty buckets at or above
the read age, or reads count copy S of one occupied bucket, or retires one
bucket at the retire age. The clear of the bucket's occupancy bit is
registered and lands at the next clock edge, where it wins over a set. The hit
memory reads of a bucket are made two cycles after its count read, all in one
cycle, because the read queue is covered by the bucket protocol model.

A hit counts in the count checks from its count write at S3. A hit memory read
of a slot whose hit has been counted but not yet written at S4 is an error, as
is a read that returns another hit.

The count word is read at the pass. In the RTL the read comes at least two
cycles later, through the bucket queue, but any writer access to a bucket after
its pass is an error in the model, so the later read returns the same word. The
model's read is the earliest possible one, which is the worst case for a
missed hit write.

2. Scaling
==========

The models keep the relations between the ages and shrink the ring. The
scaled values are given in the following table.

=====================================  ========  ============  ==============
Quantity                               Design    Bucket model  Pipeline model
=====================================  ========  ============  ==============
Lanes                                  4         2             1
Links per lane                         9         2             2
Slots per bucket and link              4         2             2
Ring, buckets                          256       4             8
Timestamp span, buckets                1024      16            16
Future window F                        8         1             1
Last write age W                       174       0             0
Read age R                             178       1             4
Retire age A_ret                       240       2             5
Earliest new-turn write, previous age  248       3             7
Count read to hit reads, cycles        3         none          2
Read queue entries                     open      2             none
Hits per run (hit identities)          unbound   3             3
Timestamp resets per run               any       1             1
=====================================  ========  ============  ==============

The bucket model is atomic, so a margin of one bucket stands for each design
margin: R - W, A_ret - R and the guard from A_ret to 256 - F. The pipeline
model keeps R - W = 4 exactly, because the margin that it protects is counted
in cycles of the write pipeline and does not scale. Time advances by zero or
one bucket per cycle, which covers the 0.75 buckets per cycle of the design
and every sampling pattern of the timestamp crossing.

The pipeline model keeps two buckets from A_ret to the earliest new-turn write.
A bucket passed at age A_ret - 1 has its hits read two cycles later, at age 6
at most, and the clear of a bucket retired at A_ret lands at age 6 at most,
both before the first write of the next turn at age 7. Its span was cut from
32 to 16 buckets and W from 1 to 0 when the S4 stage, the registered clear and
the read pipeline were added, because the earlier model already took 318 s on
two threads.

3. Properties
=============

Each property is an assertion at the event that could break it, an invariant,
or a liveness property. The properties are given in the following table.

=========================  ===================================================  =========
Property                   Check                                                Models
=========================  ===================================================  =========
Ownership                  a slot is taken at S3 and written at S4 only when    both
                           its previous hit is output, counted, or beyond the
                           retire age
Hit write before read      a hit read of a slot between the hit's count write   pipeline
                           at S3 and its hit write at S4 is an error
Data                       every hit read carries the identity, bucket, lane,   both
                           link and slot that were written there
No duplicate               a hit read twice, or read after it was counted,      both
                           is an error
Order                      merge output in nondecreasing bucket order, and in   bucket
                           lane, link and slot order within a bucket
Count                      the count word used by the writer and read by the    both
                           sequencer equals the hits written, and saturates
                           at the slot count (overflow drop with all slots
                           full, never a wrap); an overflow finds its
                           occupancy bit set
Accounting                 every popped hit ends in exactly one fate: output,   both
                           epoch, early, late, busy, overflow, retire or flush
                           drop, and each retire and queued drop count taken
                           from count words equals the hits it drops
Occupancy                  every counted or stored hit lies in a bucket whose   both
                           bit is set or whose hit reads are pending
Same-cycle bit access      the writer's S1 sample and S3 set never meet a       pipeline
                           sequencer read, skip or retire of the same bit in
                           one cycle, nor its registered clear one cycle later
Frontier                   the frontier age stays from R - 1 to A_ret           both
No deadlock                no state whose only successor is itself              both
                           (stuttering check), in the bucket model from every
                           state the frontier can be brought below A_ret
                           (liveness), in the pipeline model the frontier
                           invariant above holds in every cycle
Busy and retire            the busy drop is never taken; in the pipeline        both
                           model, where the sequencer never lags, the retire
                           drop is never taken
=========================  ===================================================  =========

Covers show that each case was reached, and a cover that is not reached is
an error. Both models reach an output, a flush and every drop reason except
those proven never taken (busy in both, retire in the pipeline model), and the
following cases: two lanes queued in one bucket,
a bucket read while another lane holds a stale count word of an earlier turn,
a hit read from a slot reused from an earlier turn, a queued entry dropped at
the retire age (bucket model), back-to-back hits on one bucket from one link
and from two links, a hit on the bucket written by the hit two cycles ahead,
three hits on one bucket in flight, a hit write in S4 while the next hit of
its bucket is in S3, a hit write pending at age R - 1 (one cycle before the
earliest pass of its bucket), and hit reads pending for two buckets at once
(pipeline model).

4. Rules Settled by the Models
==============================

The following rules were left open by the protocol as first stated and were
settled to write the models. The specification records them.

1. The busy check drops a hit when its previous-turn age, ``age + 256``, is
   at most the frontier age, the frontier age being the age of the next
   bucket the frontier has not passed. The rule as first stated (previous-turn
   age at least the frontier age) is inverted (section 6.2).
2. The frontier passes a bucket only when the bucket has reached the read age
   R, whether it reads, skips or retires it.
3. The frontier stops when the read queue is full. A bucket that reaches A_ret
   is retired whether or not the queue has space, so the frontier never falls
   behind A_ret.
4. A queue entry whose bucket reaches A_ret before all its reads are made has
   all its remaining reads dropped and counted in one cycle. Dropping one read
   per cycle lets a full queue lag the ring at full load (one read per cycle
   against up to 144 hits per bucket), until the age of a queued bucket wraps
   at the timestamp span and a dropped read looks young again.
5. The retire count of a bucket is the sum of its per-link counts in the lanes
   whose own occupancy bit is set. The queued drop count is the sum of the
   remaining counts of the entry.
6. Forwarding compares ring positions, not full bucket numbers. Two hits of
   the same ring position in the pipeline always belong to the same turn,
   because the write window (-8 to 172) is shorter than the ring.
7. Forwarding into S2 takes the result of S3 in the same cycle, else the
   result of the hit that left S3 in the previous cycle (S4), else the RAM
   output and the occupancy bit sampled in S1. S4 is needed because a read and
   a write of one address in one cycle return the old data, so a hit whose S1
   coincides with another hit's S3 misses that write.
8. A forwarded entry always carries the occupancy bit as set. A hit that
   overflows in S3 forwards its unchanged count word.
9. The sort domain takes the new epoch and the zeroed time at the same clock
   edge, and the flush happens at that edge. Hits that passed S1 in that
   cycle, and hits in S2 and S3, are counted as flushed. The flush clear has
   priority over the S3 occupancy set of that edge, which is the only cycle
   in which the writer and the sequencer side touch one occupancy bit. The S4
   forwarding entry and the sequencer's count read in flight are discarded,
   the latter counted as flushed. A hit popped in that cycle is checked in S1
   against the new epoch.
10. The flush count includes the hits stored in the ring and not yet taken by
    the sequencer. Each lane keeps a resident-hit counter (plus one per
    write, minus the count sum of each bucket read or retired) that gives
    this number, since the count words of 256 buckets cannot be summed in one
    cycle.
11. The epoch is one bit, so a hit that waits in an input FIFO across two
    timestamp resets looks current. Two resets must be further apart than the
    largest input FIFO latency. The models have one reset and do not check
    this.
12. The hit is written at S4, one cycle after its count word, from registers.
    A hit that overflows at S3 writes its count word back unchanged and sets
    its occupancy bit, which is already set, so neither write enable waits for
    the overflow test. A hit in S4 when the flush comes is counted as flushed
    and its write is discarded.
13. A hit read must come after the S4 write of every hit that its count word
    shows. R - W and the delay from the count read to the hit reads share
    this margin (section 6.7).

5. What the Models Leave Out
============================

The models leave out the following, each covered elsewhere or argued here.

* The round-robin arbiter and the link FIFOs. Any sequence of popped hits is
  allowed, one per cycle at most, which includes every arbiter order.
* Lanes reading ahead of the merge in parallel. The bucket model reads each
  hit at the latest moment the merge order allows, the worst case for
  ownership.
* The output FIFO and its full drop, which act after the merge.
* The rate of the sequencer and merge against time in the bucket model, which
  is stated by the guard on the time step, not derived. The pipeline model
  derives it for the sequencer (one bucket per cycle).
* More than three hits, more than one timestamp reset, and ages far outside
  the window (a hit is at most two buckets early or late).
* The fiber cluster filter, which trails the frontier.
* The bucket queue between the pass and the count read in the pipeline model,
  whose count read at the pass is argued in section 1.2.
* The push of a passed bucket into the lane's queue one cycle after the pass.
  The bucket model's read rule is atomic and its merge reads one queue in
  order, so the delay changes nothing there. No writer may touch a passed
  bucket, and the delay of 0.75 buckets is small against A_ret - R = 62
  buckets. The lane's busy bucket, which covers the pending push, orders the
  lanes at the merge. Neither model contains the per-lane queues or the merge
  tree, and that order is checked by the sorter testbench.
* The frontier's stepping. The pipeline model may skip up to eight empty
  buckets and then read an occupied one in one cycle, while the RTL passes one
  bucket, or the rest of its group of eight when all of them are clear. The
  model's frontier is never later than the RTL's, which is the worst case for
  the writer.
* The hit read expiry at A_ret in the pipeline model, whose reads come at most
  two buckets after the pass (section 2).

6. Findings and Counterexamples
===============================

Every broken variant is a one-constant rewrite of its model made by the
Makefile, and ``make model`` passes only when rumur fails it on the named
property. A broken variant runs on one thread, so its trace is the shortest
and the same on every run. Each trace below is given first in
model units and then as a testbench case in design units (bucket numbers are
16 ns buckets of the corrected timestamp, ``t`` is the sort domain's ``now``).

6.1 Lane reading on the ORed occupancy bit (DR-02)
--------------------------------------------------

Variant ``bucket-or-occupancy`` reads the count word of every lane when the OR
of the occupancy bits is set. It fails on "read of a hit that was not queued".
The trace is given in the following table.

====  ========================================================================
Step  Event (model units, ring 4, R = 1, A_ret = 2)
====  ========================================================================
1     ``now`` = 0: hit X on lane 0, link 0, bucket 0, written at slot 0
2     ``now`` = 2: the frontier reaches bucket 0 at age 2 and retires it, X is
      counted as a retire drop, lane 0 keeps count word (1, 0)
3     ``now`` = 3: hit Y on lane 1, link 0, bucket 4 (same ring position,
      next turn), written at slot 0
4     ``now`` = 5: the frontier reads bucket 4 with both lanes, lane 0 uses
      its stale count and reads X, which was already counted
====  ========================================================================

The testbench case is a hit on link 3 for bucket 40 at ``t`` = 40, read
normally, and one ring turn later a hit on link 20 only, for bucket 296 at
``t`` = 296. Exactly one output (the second hit) must follow, and no hit of
link 3. A second case holds the sequencer behind (queue full) so that bucket
40 is retired, and expects the retire count to be 1 and no output of the
link 3 hit.

6.2 Busy check as first stated
------------------------------

Variant ``bucket-busy-as-stated`` drops a hit as busy when ``age + 256`` is at
least the frontier age. It fails on "busy drop while the ring position holds
no unread hit" after one step: at ``now`` = 0 with the frontier at age 1, the
first hit (lane 0, link 0, bucket 1, age -1) has previous-turn age 3, which is
at least 1, and it is dropped into an empty ring. In design units every hit
with age from -80 to 172 is dropped as busy. The testbench case is a single
hit on link 0 for bucket ``t`` at time ``t``, which must be output. With the
corrected rule the busy drop is never taken in either model, because
retirement at 240 keeps the frontier ahead of every previous-turn age (248 or
more) that a new write can have. The check stays in the RTL as a counted
safety net.

6.3 No forwarding
-----------------

Variant ``pipeline-no-forward`` takes the count word and occupancy of S2
from the RAM and the S1 sample only. It fails on "slot overwritten before its
hit was read". The trace is given in the following table.

=====  =======================================================================
Cycle  Event (model units, ring 8, ``now`` = 0 throughout)
=====  =======================================================================
1      hit A, link 0, bucket 0 (age 0) popped
2      hit B, link 0, bucket 0 popped (back to back with A)
4      A in S3 writes count 1 and takes slot 0, while B in S2 holds the RAM
       word (count 0) and a clear occupancy bit
5      B in S3 takes slot 0 again, which A still holds
=====  =======================================================================

The testbench case is two hits on link 0 for bucket 99, popped in
consecutive cycles at ``t`` = 100. Both must be output, at slots 0 and 1.

6.4 Forwarding from S3 only
---------------------------

Variant ``pipeline-s3-forward-only`` forwards from S3 but not from S4. It
fails on the same property with the following trace.

=====  =======================================================================
Cycle  Event (model units, ring 8, ``now`` = 0 throughout)
=====  =======================================================================
1      hit A, link 0, bucket 0 (age 0) popped
2      no hit popped
3      hit C, link 0, bucket 0 popped
4      A in S3 writes the count word of bucket 0, and C in S1 reads that word
       in the same cycle, so it gets the old word
5      C in S2 with A in S4, not forwarded, while A's hit is written
6      C in S3 takes slot 0 again, which A holds
=====  =======================================================================

The testbench case is a hit on link 0 for bucket 99, one idle cycle, and a
second hit on link 0 for bucket 99, at ``t`` = 100. Both must be output, at
slots 0 and 1. The same case with a hit on link 1 for bucket 98 in the middle
cycle, and with a third hit on link 0 for bucket 99 in the middle cycle,
covers the other S4 and S3 paths.

6.5 Read queue drops one read per cycle
---------------------------------------

The first run of the bucket model dropped a retired queue entry one read per
rule and let time pass while reads were pending. It failed on "slot
overwritten while its queued read can still be made": a hit on lane 0, link
0, bucket 31 was queued, its read was not made for 16 buckets, and a new hit
for bucket 15 at ``now`` = 15 found the queued read with a wrapped age of
-16. This led to rule 4 of section 4. The testbench case writes 36 hits per
lane (four on each of nine links) into each of 20 consecutive buckets, spread
over the write window, so that the merge at one hit per cycle falls behind the
frontier, and checks that every hit is output or counted exactly once.

6.6 Read margin
---------------

Variant ``pipeline-read-margin-2`` sets R = W + 2. It fails on "writer sets
and sequencer handles one occupancy bit in one cycle". Hit A on link 0 for
bucket 0 is popped at ``now`` = 0 with age 0 = W, passes S1, and time
advances in each of the next two cycles, so A reaches S3 at age 2 = R, in the
cycle in which the sequencer reaches bucket 0. The bit is not yet set, so the
sequencer skips the bucket while A sets its bit, and A is never read. The
same model passes with R = W + 3 (section 6.7), so the design margin of 4
buckets keeps one bucket beyond the minimum, provided the sequencer takes the
occupancy bit in its first stage. The testbench case is a hit for bucket
``t`` - 174 popped at ``t`` with ``now`` advancing in each of the next three
cycles, which must be output.

6.7 Hit read in the count read cycle
------------------------------------

Variant ``pipeline-hit-read-with-count`` sets R = W + 3 and reads the hits of
a bucket in the cycle of its count read. It fails on "read of a slot before
its hit write". The trace is given in the following table.

=====  =======================================================================
Cycle  Event (model units, ring 8, R = 3)
=====  =======================================================================
1      ``now`` = 0: hit A, link 0, bucket 0 (age 0 = W) popped
2      ``now`` = 0: A in S1 passes the age checks, time advances
3      ``now`` = 1: A in S2, time advances
4      ``now`` = 2: A in S3 writes count 1, sets the occupancy bit and takes
       slot 0, time advances
5      ``now`` = 3: A in S4 writes its hit, and the sequencer passes bucket 0
       at age 3 = R, reads the count word (1) and slot 0 at the same edge, so
       the read returns the slot's content before A's write
=====  =======================================================================

The hit write at S4 lands one cycle after the count write, so it is missed
only when the frontier can pass a bucket in the cycle after its last count
write and the hits are read in the count read cycle. The variants run by hand
in the following table show how R - W and the read delay share the margin.

======  =================  ==========  =======  =======  ============================
R - W   Count read to hit  States      Threads  Time     Result
        reads, cycles
======  =================  ==========  =======  =======  ============================
4       2 (model default)  5,169,212   2        172 s    no error
4       0                  4,599,292   1        399 s    no error (the cover of hit
                                                         reads pending for two buckets
                                                         cannot be reached)
3       2                  4,672,484   1        396 s    no error
3       1                  4,140,932   2        147 s    no error (the same cover)
3       0                  34,408      1        2 s      read of a slot before its hit
                                                         write
======  =================  ==========  =======  =======  ============================

With the design's R - W = 4 the hit write lands before the frontier can pass
the bucket, so the delay of three cycles from the count read to the hit reads
is a second margin. With R - W = 3 a delay of one cycle is enough. The testbench case is ``model_read_margin``, whose hits
reach S1 at age W with the bucket passed at the earliest, so it carries the
same stimulus in design units.

7. Runs
=======

The models were run by ``make model`` with rumur 2025.02.02, the verifier
compiled by gcc 12 with ``-O2 -mcx16``. The good models ran on two threads
(``MODEL_THREADS=2``) and the broken variants on one thread, on a host loaded
by other jobs, at commit f8e0110. The results are given in the following
table, and the run record is ``runs/model-check.md``.

=============================  ===========  ===========  =======  ==================
Run                            States       Rules fired  Time     Result
=============================  ===========  ===========  =======  ==================
bucket                         8,571,072    22,387,904   186 s    no error
pipeline                       5,169,212    18,371,384   187 s    no error
bucket-or-occupancy            116,737      283,846      4 s      fails as required
bucket-busy-as-stated          2            1            < 1 s    fails as required
pipeline-no-forward            16,817       38,830       < 1 s    fails as required
pipeline-s3-forward-only       40,593       92,498       2 s      fails as required
pipeline-read-margin-2         10,331       37,054       < 1 s    fails as required
pipeline-hit-read-with-count   34,408       120,156      2 s      fails as required
=============================  ===========  ===========  =======  ==================

Each run stays under five minutes, which the run script enforces with a
time-out that counts as a failure. Without ``MODEL_THREADS`` the good models
use every host thread. A first bucket model with a ring of eight buckets and
four hits ran for 926 s and 42 GB before it stopped on the ordering checker's
own age wrap, and was cut to the sizes of section 2. The pipeline model before
the S4 stage was added took 318 s on two threads and was cut as section 2
describes.
