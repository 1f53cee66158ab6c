.. ============================================================================
.. fiber_filter.rst
.. Datasheet of the fiber cluster filter
.. ============================================================================

=====================
Fiber Cluster Filter
=====================

1. Function
===========

``fiber_filter`` (rtl/sort/fiber_filter.sv) sits between the read stream of
one sorter lane and the merge, on sort_clk. Module A is filtered on lane 1
and module B on lane 3. The filter passes every item of the lane in the
order it arrives (bucket, then link, then slot) and drops the fiber hits of
single-hit clusters, as section 9.6 of the specification defines them.

The channel of a fiber hit is 32 times its link's position in the module
(local link less 5) plus its ASIC channel, payload bits 21:17. A fiber hit is
kept when another fiber hit of the same module has a corrected timestamp
within FIBER_WINDOW ticks of its own and the same or an adjacent channel.
Channels 31 and 32, 63 and 64, and 95 and 96 are adjacent. Items of local
links 0 to 4 are never judged and pass unchanged.

2. Parameter and Ports
======================

The parameter is given in the following table.

============  =====  =======  ===========================================================
Parameter     Type   Default  Meaning
============  =====  =======  ===========================================================
FIRST_LINK    int    14       link number of the module's first fiber link, 14 for module
                              A and 32 for module B (links FIRST_LINK to FIRST_LINK + 3
                              are judged)
============  =====  =======  ===========================================================

The ports are given in the following table. Every port is on ``clk``, and
``bucket_t`` and ``item_t`` are the types of ``sorter_pkg``.

===============  ========  ===  =====================================================
Port             Type      Dir  Meaning
===============  ========  ===  =====================================================
clk              1         in   sort_clk
rst              1         in   datapath reset, asserted asynchronously and released
                                on clk, clears everything the filter holds
enable           1         in   FIBER_FILTER_ENABLE, every hit passes while low
window           2         in   FIBER_WINDOW in ticks, 0 to 2 (3 acts as 2)
frontier         bucket_t  in   read frontier of the sequencer, the oldest bucket
                                not yet passed
in_valid         1         in   lane stream head valid
in_item          item_t    in   lane stream head
in_pop           1         out  takes the head, never high while in_valid is low
in_busy_valid    1         in   the lane may still deliver items after its head
in_busy_bucket   bucket_t  in   oldest bucket the lane may still deliver, as it was
                                one cycle before
out_valid        1         out  filtered stream head valid, from a register
out_item         item_t    out  filtered stream head, from a register
out_pop          1         in   the merge takes the head, only while out_valid
out_busy_valid   1         out  the filter may still deliver items after its head
out_busy_bucket  bucket_t  out  oldest bucket the filter may still deliver after its
                                head
drop             1         out  one cycle high for each dropped fiber hit, from a
                                register
===============  ========  ===  =====================================================

The stream ports follow the protocol of the sequencer's lane streams and of
``merge_node``. The head is taken in every cycle in which valid and pop are
both high, and the busy pair is a lower bound of every later item.

3. Operation
============

3.1 Data path
-------------

Each taken item spends one cycle in the input stage, where a fiber hit is
compared with the partner window, and is then written to the item store. The
store is read in order into a read-ahead buffer of four entries. The head of
that buffer is judged when its bucket is released and the two-entry output
buffer, which drives out_valid and out_item, has room. A pixel item or a kept
fiber hit moves to the output buffer. A dropped fiber hit leaves the
read-ahead buffer and pulses drop one cycle later. One item is judged per
cycle.

3.2 Cluster rule
----------------

The partner window holds the newest 32 fiber hits with their channel pair
numbers, their tick bit, their age in buckets behind the newest hit (0, 1, or
2 for two and more) and a keep flag. A new fiber hit is compared with every
window entry in its input cycle. Channels c and d are equal or adjacent
exactly when c / 2 = d / 2 or (c + 1) / 2 = (d + 1) / 2, so each entry holds
two pair numbers instead of its channel. The time test uses the entry's age
and the two tick bits, which suffices because a window of two ticks never
reaches a bucket two back. Each match sets the keep flag of the entry one
cycle later and the new hit's own keep flag when any entry matched. An entry
that a new hit pushes out of a full window moves its final flag into the flag
FIFO, whose oldest flag waits in a register.

A new hit can only meet hits of its own bucket and of the bucket before. A
bucket holds at most 16 fiber hits of a module (four links of four slots), so
at most 31 earlier hits can be partners and 32 entries suffice. An entry that
leaves the window is at least two buckets older than the newest hit, so its
flag is final.

3.3 Release
-----------

Bucket b is released when every item of buckets up to b + 1 has passed the
input stage. The filter keeps the oldest bucket that can still arrive. That
is the bucket in the input stage, else the lane's busy bucket, else the
frontier of one cycle before, which the lane's busy bucket matches in time.
When this bound reaches b + 2 the frontier has passed b + 1, whether b + 1
held hits or was skipped, and every hit of b + 1 has met the window, so the
flags of bucket b are final. The bound is registered, and the release of the
first two read-ahead entries is registered behind it.

A quiet or dead link never holds the stream, because the frontier follows
time. The stream head needs no term in the bound. In its first cycle the
lane's busy bucket still covers it, and it waits longer only while the filter
refuses input, which happens only when the filter holds far more items than
two buckets.

3.4 Latency
-----------

The first item of a released bucket reaches out_valid five cycles after the
filter takes the last item of b + 1, or four cycles after the frontier passes
b + 1 when that is later. Each dropped fiber hit ahead of it adds one cycle.
A fiber hit waits one more cycle when its flag is on the move (the window
overflows in that cycle, or the flag register reloads from the flag FIFO).
With the merge always taking, the testbench measures at most six cycles from
the later of the two events, or from the previous output, to an output, with
one cycle per dropped hit in between not counted.

The wait for bucket b + 1 is the filter's cost. When lane 1 or lane 3 holds
36 hits in b + 1, the hits of b on that lane and on every later lane leave up
to 36 read cycles later than without the filter, and the hits of b + 1 on the
filtered lane leave up to 36 cycles later as well, because none of them is
released before the last one is read.

The sorter testbench measures, for each lane, the most cycles from the
frontier passing a bucket to the output FIFO write of one of its hits. Both
cases hold one hit of bucket b on every lane, a kept pair of b on link 14 and
36 hits of b + 1 on one lane, lane 0 in lane_latency and lane 1 in
filter_latency. The figures are given in the following table.

=====  =========================  ===========================
Lane   lane_latency (no filter)   filter_latency (filter A)
=====  =========================  ===========================
0      57                         11
1      20                         93
2      21                         57
3      22                         58
=====  =========================  ===========================

Behind a full bucket b + 1 the filter adds 36 cycles (432 ns) to the hits of
b on the later lanes (21 and 22 against 57 and 58) and to the hits of b + 1
on its own lane (57 against 93). A hit of b on a filtered lane leaves at
least six cycles later than on a lane without filter (17 against 11 cycles in
case age_limits).

4. Storage
==========

The sizes follow the lane limits of the specification (nine links of four
slots per bucket, 16 fiber hits per module and bucket) and are given in the
following table.

====================  ==================  ================  ========================================
Store                 Size                Resource          Reason
====================  ==================  ================  ========================================
Partner window        32 entries          flip-flops        16 + 15 partners of a new hit, plus one
Item store            512 x 41 bits       2 EBRs            items of b and b + 1 (2 x 36 = 72) must
                                                            fit while b waits
Held limit            120 items           counter           above the 72 items of b and b + 1, with
                                                            room for b + 2 while b drains
Flag FIFO             128 x 1 bit         distributed RAM   one flag per held fiber hit beyond the
                                                            window
Read-ahead buffer     4 x 40 bits         distributed RAM   one judgement per cycle with the block
                                                            RAM read issued on registered levels
Output buffer         2 x 40 bits         flip-flops        registered head for the merge
====================  ==================  ================  ========================================

The filter takes no item while its held count is 119 or more. The count
takes the merge's pops one cycle late and the drops with the drop pulse, so
it exceeds the items held by at most two. Bucket b is released once every
item of b and b + 1, at most 72, is inside, and items of released buckets
leave as the merge takes them, so the limit never deadlocks. The 41st store bit marks
fiber items.

5. Settings, Reset and Special Cases
====================================

FIBER_WINDOW is applied when a new hit is compared. After a change, hits
compared before it keep their result, so a pair that spans the change may be
judged with either window. FIBER_FILTER_ENABLE is applied when a hit is
judged. With enable low every hit passes and drop stays low, and the window
keeps running, so that setting enable again takes effect at once.

rst clears the window, the flag FIFO, the store pointers, the buffers and the
held count, and holds drop low. Every item held at that moment is discarded
without a drop pulse. The sorter's held counter counts those items in FLUSH.
A hit taken after the reset never meets a hit from before it. in_pop stays
low during the reset and in the first cycle after it.

6. Resources and Timing
=======================

The out-of-context figures at 111 MHz on speed grade 8 are given in the
following table, from runs/fiber-filter-ooc.md.

=================  ======================================
Quantity           Value
=================  ======================================
LUT4               1,007
CCU2C              54
TRELLIS_COMB       1,277 of the 1,500 budgeted
TRELLIS_FF         934
DP16KD             2
TRELLIS_DPR16X4    18 (flag FIFO and read-ahead buffer)
Fmax seeds 1 to 4  174.5, 164.8, 172.8, 150.5 MHz
=================  ======================================

The sorter with both filters in place is placed out of context by
scripts/sorter_ooc.sh (runs/sorter-filters-ooc.md).

7. Connection in the Sorter
===========================

The connections at the filter position of ``sorter`` are given in the
following table, for m = 0 (module A, lane k = 1) and m = 1 (module B, lane
k = 3). Lanes 0 and 2 connect straight to the merge.

===============  ===========================
Filter port      Sorter signal
===============  ===========================
rst              datapath_reset
enable           fiber_filter_enable
window           fiber_window
frontier         frontier
in_valid         read_valid[k]
in_item          read_item[k]
in_pop           read_pop[k]
in_busy_valid    read_busy_valid[k]
in_busy_bucket   read_busy_bucket[k]
out_valid        merge_valid[k]
out_item         merge_item[k]
out_pop          merge_pop[k]
out_busy_valid   merge_busy_valid[k]
out_busy_bucket  merge_busy_bucket[k]
drop             filter_drop[m]
===============  ===========================

8. Verification
===============

tests/unit/fiber_filter/run.sh runs the testbench for both modules. A
behavioural lane model drives the filter with the frontier, the bucket queue,
the busy bucket and a stream buffer of 16 items, timed as the read sequencer
does, with random read delays and short stops of the time. The expected
stream comes from a direct pairwise statement of the rule. The checks per
scenario are the exact output stream, the drop count, no head before its
release, no head older than a busy bucket promised before, an idle filter
after the end and the latency of section 3.4. The scenarios cover clusters
across bucket and ASIC boundaries followed by silence on every link (DR-01),
same-channel pairs, windows 0, 1 and 2, isolated hits, pixel items between
fiber hits, enable low, dense random traffic with a slow merge, full buckets,
a full window, flag hand-overs and a flush in mid-bucket (also at the ring
wrap). tests/unit/fiber_filter/faults.py plants the faults of its table in
copies of the filter and shows that every check of module A fails on at
least one of them.

Inside the sorter, tests/unit/sorter/run.sh checks every judgement of both
filters against the pairwise rule over all fiber hits that entered the filter
between two datapath resets, FILTER_A and FILTER_B against the judged drops,
and the accounting identity with the filter drops. The case fiber_filter covers
kept pairs, single hits, the ASIC and link boundaries, pairs across a bucket
boundary (one of them with its later hit read behind 20 pixel hits, which
catches a release one bucket early), windows 0, 1 and 2, a FIBER_WINDOW write
of 7 and the filter disabled and enabled again in mid-run. Five faults of
tests/unit/sorter/faults.py (window or enable tied off, drops not counted,
module links shifted by one, release one bucket early) each fail this case.
