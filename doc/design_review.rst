.. ============================================================================
.. design_review.rst
.. Review findings against the plan and their coverage
.. ============================================================================

=============
Design Review
=============

1. Findings
===========

The plan was read against the requirements before the RTL was written, and
the design again as units were added. The changes of release 2.0 to sections
2, 9.4 and 10 of the specification were reviewed again against the
requirements alone, with concrete cases worked through them, and RV-11 to
RV-13 are the faults that review showed. Each finding below has a concrete
failing case, the fix taken into the specification, and the test or run that
covers it. Section 2 gives the result of every cover at the release commit. A cover marked *open* is
not yet run, and the README lists it among the known issues.

.. list-table::
   :header-rows: 1
   :widths: 8 10 40 35 35

   * - Id
     - Severity
     - Failing case
     - Fix
     - Cover
   * - DR-01
     - serious
     - A fiber cluster straddles buckets b and b+1 and the ASIC boundary (channels 31, 32). The filter cannot judge b before b+1 is read, and with silence after b the stream stalls.
     - Read frontier passes every bucket, filters release b when the frontier passes b+1, merge trails by one bucket (specification 9.5, 9.6)
     - top case ``fiber_clusters`` passes with the filters wired (commit 8f724e9): straddles of buckets 120/121 and channels 31/32 in both modules, followed by silence on every link of the module, with links 17 and 35 dead; fiber filter unit test
   * - DR-02
     - serious
     - Lane 0 writes bucket 40 in turn k, only lane 2 in turn k+1. The ORed bit makes lane 0 re-read its stale count and send its hit again 4.096 us late.
     - Each lane reads only on its own occupancy bit (specification 9.4)
     - top case ``stale_count`` passes, Murphi bucket model and its broken variant
   * - DR-03
     - serious
     - SPI read of a sort counter at 12.5 MHz needs two synchronizer crossings (88 to 116 ns), longer than the 80 ns before the first data bit.
     - Eight turnaround SCK cycles, 50-cycle timeout inside them (specification 12.1)
     - top cases ``spi_domains`` and ``histograms`` pass with the histograms built (commit 925d23b), control unit test passes
   * - DR-04
     - serious
     - A zero from Gray 0x7FF flips every bit on one edge and a destination samples a mixed code.
     - Hold flag from n+16 to n+48, destinations freeze their copy (specification 6.3)
     - top case ``timestamp_reset`` passes, control unit test of the time receiver passes
   * - DR-05
     - serious
     - A hit stamped 1880 queued at a zero at 1900 looks 172 ticks old and enters the new run.
     - Run epoch tag, writer drops old epoch, ring flushed (specification 6.3)
     - top case ``timestamp_reset`` passes
   * - DR-06
     - serious
     - A sort soft reset with req = ack = 1 replays the last write at release, and every later read is one behind.
     - Gray request tags, target loads its seen tag at release (specification 12.2)
     - top cases ``reset_rx_l``, ``reset_rx_r``, ``reset_sort``, ``reset_tx`` (the earliest access after each release), ``reset_ref`` (a frame in each ref_clk cycle around the release), ``first_cycle_rx_l``, ``first_cycle_rx_r``, ``first_cycle_core`` (a PLL lock loss released in each of the nine ref_clk cycles up to the one in which the request tag of a read or write moves in the target, for rx_l, rx_r, sort and tx), control unit test
   * - DR-07
     - serious
     - A sort soft reset loses ring, pipeline and refused hits uncounted.
     - Counters cleared only at power-up and by CLEAR, flushes and refusals counted (specification 7, 11)
     - the same four cases check their accounting identities, ``reset_sort`` with an input FIFO write in every rx_clk cycle around the release and ``reset_tx`` with a merge write in every sort_clk cycle around it, and ``first_cycle_core`` checks them over 37 PLL_CORE lock losses, whose cut hits are counted in FLUSH of tx (specification 7.3)
   * - DR-08
     - serious
     - Two 256 x 27 count copies in distributed RAM exceed the lane's 1,800 LUTs.
     - Counts in two block RAMs per lane, forwarding over the read latency (specification 9.1, 9.3)
     - out-of-context lane run (1,559 LUT sites, runs/sorter-ooc.md), Murphi pipeline model
   * - DR-09
     - moderate
     - Gray bits routed 11 ns and 2 ns apart pass a 12 ns bound but sort_clk decodes a value three ticks off.
     - Bound is the shorter period less setup (interface 8.1)
     - crossing check on routed delays of commit 03e050f (``runs/pnr-speed8-03e050f.md``): 1,357 endpoints on seeds 2 and 3, none unclassified, worst Gray bus skew 1.93 of 8.00 ns
   * - DR-10
     - moderate
     - With every link bursting, a writer reads an occupancy bit one cycle before the sequencer clears it and the hit is lost uncounted.
     - Fixed retirement age, BUSY check at the writer (specification 9.3, 9.4, 10)
     - long top case ``burst_all_links`` run with trained links (``runs/long-runs.md``): every hit is sent or counted; with stale merge heads retired at age A (specification 9.5) frame headers follow 0.66 to 1.36 us apart from the second frame of the burst on and 282 of 851 merged hits are sent, but the first frame of the burst follows the idle frame before it by 2.80 us, above the 1.536 us target (listed miss); sorter cases ``burst_all`` and ``stale_merge`` pass, Murphi bucket model
   * - DR-11
     - moderate
     - The ref_clk soft reset zeros this board's timestamp alone.
     - Timestamp and run control reset only at power-up and by RESET (specification 6.2)
     - top case ``reset_ref``
   * - DR-12
     - moderate
     - Nine hits of one link in one bucket wrap the 3-bit count and overwrite slot 0.
     - Count saturates at 4 (specification 9.3)
     - top case ``overflow_nine`` passes, sorter and lane unit tests pass
   * - DR-13
     - moderate
     - At 62.5 MHz nine links in frames (72 Mhit/s) outrun the lane.
     - PLL_CORE VCO at 750 MHz, sort_clk 83.33 MHz at both speed grades, with 75 MHz (VCO / 10) the only lower setting above the floor of section 8.3 (specification 2)
     - top case ``burst_one_lane`` at 83.33 MHz (``runs/rv05-dr13-cases.md``): the nine links of lane 0 send five frames back to back, and all 540 hits are written (none dropped at the writer), 356 are sent, every one within 5 us (4.956 us at most), and 184 are counted in DEADLINE. The sort clock stays at 83.33 MHz at speed grade 7 (specification 2, RV-13), so no case at 75 MHz is needed
   * - RV-01
     - serious
     - A pixel link sends 110 hits of one timestamp at 6 Mhit/s. Hit 100 arrives 16.67 us late, the 11-bit age reads 0.28 us, and it is sent 16.384 us off.
     - Four more timestamp bits in each hit, age known modulo 262 us (specification 4.1, 8.2)
     - top case ``late_wrap`` passes
   * - RV-02
     - serious
     - A zero at count 2040. An old hit stamped 2000 arrives 50 ticks later, checks as 0.78 us old, gets the new epoch and is sent with a time before zero.
     - Pre-reset test while the time is below 2^15, epoch checks after the ring (specification 6.3, 6.4). One alias case stays open (README, known issues)
     - top case ``timestamp_reset`` passes, hit decoder unit test of the pre-reset rule passes
   * - RV-03
     - moderate
     - After one access to the sort domain the ref_clk soft reset returns the request toggle to 0, and the running target sees a false request.
     - Tags and request registers reset only at power-up, no new request while one is unanswered (specification 12.2)
     - control unit test passes, top case ``reset_ref`` passes
   * - RV-04
     - moderate
     - A write to a domain in reset can only fail after the last SCK of a 48-bit frame, so its error is never reported.
     - Write frames carry eight turnaround cycles and a status byte (specification 12.1)
     - top case ``write_in_reset`` passes, control unit test passes
   * - RV-05
     - moderate
     - Lane 1 holds four hits of every link in buckets b and b+1 (eight hits per link, within one frame at the line limit). Its first hit of b (link 9, slot 0) is released only after the 35 reads of b behind it and the 36 reads of b+1. These 71 reads add 70 cycles to the 17 of a lone hit, so it is written 87 cycles (1.044 us) after the pass, not 53. With the oldest tick of b 2.856 us old at the pass, the write is at 3.900 us, not 3.476 us, and the 4.8 us deadline leaves room for 25 hits at the output capacity, not 37. The same hits on lane 0 are written from 11 cycles on.
     - Section 10 of the specification now takes the oldest tick of the bucket and every read of the lane up to the end of b+1 (87 cycles in all), which leaves room for 24 hits at the output capacity once the 24 ns of RV-10 are counted. Later hits of such a burst are dropped at the deadline and counted.
     - sorter cases ``lane_straddle_read`` (this case) and ``lane_straddle_read_lane0`` (the same hits on lane 0) pass: the first hit of b is written 87 and 11 cycles after the pass, and every release time is within section 10; sorter cases ``filter_latency`` and ``lane_latency`` bound the lone-hit figures
   * - RV-06
     - minor
     - Lane 0 writes hit h at S3 in cycle c, and a sort reset or a new epoch asserts the datapath reset at the edge that ends c. The lane reset clears the fate register, so h is counted in FLUSH and not in WRITES, but the histogram tap register, reset only at power-up, has taken h. The histograms of lane 0 then add up to WRITES + 1, live and snapshot.
     - The histogram ignores its tap register in every cycle of the datapath reset, as the lane clears its fate register (specification 12.3)
     - sorter case ``flush_histogram`` (lane 0 writes in every cycle across a zero) passes; with the tap taken during the reset (planted fault ``histogram-tap-unflushed``) it fails with one bin high, live and snapshot
   * - RV-07
     - minor
     - A second SNAPSHOT follows the first by four ref_clk cycles, which section 13 allows. Each receive side takes it only after all eleven counters have been folded since the first, 12 rx_clk cycles (120 ns) after it arrives (receive-side unit test, second snapshot four cycles after the first), while the sort and tx domains take it at once. The rx snapshot copies then hold up to 120 ns more hits than the sort copies (up to 35 hits over 36 links at 8 Mhit/s).
     - A snapshot that finds folds pending adds the live accumulator to the snapshot accumulator, which each fold now empties, so it is taken at once. Visits go on while a snapshot is decided and applied and are planned as folds of the new snapshot, so a counter read in progress no longer holds it back either.
     - receive-side unit test (commit 51e2197): the second snapshot, four rx_clk cycles after the first, matches the counts of the cycle of its pulse (on the previous RTL it matched no cycle within two of the pulse), 24 live reads each met by a snapshot 0 to 5 cycles later answer within 7 cycles with the snapshot taken in the cycle of its pulse or the next, and 40 snapshots at their closest spacing wrap neither accumulator. The accumulate costs 56 LUT4 and 12 CCU2C per link out of context.
   * - RV-08
     - minor
     - Lane 0 writes bin 3 of link 0 at S3 in every cycle from cycle 10. A read requested in cycle 40 takes the lane in cycle 41 and returns 30. The contention row of histogram reads (hits written before the cycle in which the read takes the lane) gives 31, because the write of cycle 40 reaches the histogram in cycle 41 and is held.
     - The contention row of a histogram read now gives the hits written at S3 before the cycle of the request, less those held back by an earlier read, and the write tap's hold rule is stated (interface, sections 7 and 8.4)
     - histogram unit test, scenarios of reads of a bin written in every cycle and of writes in every cycle with the third read waiting, passes against its reference
   * - RV-09
     - moderate
     - The histograms take 1,925 LUT4, 72 CCU2C and 8 DP16KD out of context at 467fad3 (runs/histogram-ooc.md), against 2,500 LUTs and 8 block RAMs for the whole register bus and monitoring unit, whose counter bank already holds one block RAM. The image synthesizes to 51,471 LUT-equivalents at 0cf9aa9 (runs/histogram-tests.md), 3,191 above the 48,280 of the estimate.
     - None. The overrun is accepted, because exact SNAPSHOT and CLEAR of the histograms are register-map functions and the device holds the image with room to spare (77 % of its logic, 62 % of its block RAM at 21e5a76). It is listed among the known issues.
     - synthesis and placement of commit 03e050f (``runs/pnr-speed8-03e050f.md``): 41,501 LUT4, 5,160 CCU2C and 130 DP16KD; at the release commit 21e5a76 (``runs/release-1.0-speed8.md``) 43,130 LUT4, 5,650 CCU2C and 130 DP16KD; the overrun stands and is listed among the known issues
   * - RV-10
     - minor
     - Sorter case ``lane_straddle_read`` (the case of RV-05). The frontier passes bucket b two sort_clk cycles (24 ns) after the sort copy of the time first shows b at age R, because the time is registered once in the sort domain (``now_q``) and the frontier once more. The oldest tick of b is then 2.880 us old at the pass, not 2.856 us, and the first hit of b is written at 3.924 us, not 3.900 us, which leaves 0.876 us and 24 hits at the output capacity, not 0.900 us and 25. On lane 0 the first write is at 3.012 us. The 5 us bound holds, because the framer drops every hit past its deadline.
     - Section 10 of the specification gains a row of 24 ns from age R to the pass, and section 9.4 states when the frontier passes. The time left (0.876 us, 24 hits), the lane 0 figure (1.788 us, 50 hits), the design-load term (1.716 us, 48 hits), the earliest write (2.864 us, 161 hits in the output FIFO) and the merge age of the first hit of b follow from it (the age was corrected again by RV-11). The RTL and the 5 us bound are unchanged.
     - sorter cases ``lane_straddle_read`` and ``lane_straddle_read_lane0`` check the 2-cycle lag, the age at the pass, the first write, every release time, the time left and the hits a framer at the output capacity takes by the deadline against the corrected figures; with the previous figures four checks of each case fail (``runs/rv05-dr13-cases.md``)
   * - RV-11
     - minor
     - The first hit of b in the case of RV-10 reaches the merge 2 + 87 = 89 sort_clk cycles (1.068 us, 66.75 buckets) after the sort copy of the time shows b at age R, so its bucket age is 244, or 245 when the copy skips a tick. Section 10 gave 242, the old 241 plus the 24 ns of RV-10, and release 1.0 gave 241 where its own figures gave 243.
     - Section 10 states the 89 cycles and ages 244 and 245. Its conclusion, that all hits of b are past A = 240, is unchanged.
     - arithmetic of this finding; no case measures the age at the merge (the sorter cases check the release times of RV-10)
   * - RV-12
     - minor
     - Lanes 0 and 2 leave 1.788 us and 50 hits between the output write and the framer deadline (RV-10), but the output FIFO occupancy of section 10 used the 48 hits and 1.716 us of design load, 70 words. With 50 hits, six frame markers and 16 reserved words the FIFO holds 72 words.
     - Section 10 takes the largest window, 72 of the 512 words.
     - arithmetic of this finding; the FIFO depth leaves 440 words of margin either way
   * - RV-13
     - minor
     - Section 2 allowed any sort clock with one write per peak hit (54 Mhit/s per lane). PLL_CORE at 750/11 = 68.18 MHz meets that with 1.26 writes per peak hit, but gives each link 68.18/9 = 7.58 M reads per second against the 8 Mhit/s that a link sends inside a frame, so the round-robin argument of section 8.3 that the input FIFO does not fill no longer holds.
     - Section 2 states the floor of 9 x 8 = 72 MHz from section 8.3, so 75 MHz is the only lower setting of the VCO, and keeps 83.33 MHz at both grades.
     - release 2.0 runs at 83.33 MHz at both grades (``runs/release-2.0.md``); top case ``burst_one_lane`` at 83.33 MHz

2. Results at the Release Commit
================================

Every cover named in section 1 was run again on clean clones of commit
042a5e1, release 2.0, with the commands in the following table. The
results at release 1.0 (21e5a76) are given beside them.

==============================================  =====================  ==============================================  =========================================
Covers                                          Command                Result at 042a5e1                               Result at 21e5a76
==============================================  =====================  ==============================================  =========================================
top cases, unit tests, planted faults           ``make test``          24 checks pass, 32 top cases, no miss           23 checks pass, 30 top cases, no miss
sorter cases of RV-05, RV-06 and RV-10          ``make test``          pass (sorter unit test)                         RV-06 pass, RV-05 and RV-10 not yet cases
top case of DR-13 (``burst_one_lane``)          ``make test``          pass, 83.33 MHz                                 not yet a case
long cases (DR-10)                              ``make long``          four pass, ``burst_all_links`` listed miss      four pass, ``burst_all_links`` listed miss
Murphi models and broken variants               ``make model``         pass, six variants fail as expected             pass, six variants fail as expected
crossing check on routed delays (DR-09)         ``make release``       1,359 endpoints per seed at both grades,        1,359 endpoints per seed, none failing
                                                                       none failing
sort clock at grade 7 (DR-13, RV-13)            ``make release``       83.33 MHz met on four of four seeds             grade 7 not released
                                                ``SPEED=7``            (91.12 to 94.40 MHz)
arithmetic covers (RV-11, RV-12)                none                   text corrected, no run                          not yet found
==============================================  =====================  ==============================================  =========================================

The runs are recorded in ``runs/release-2.0-speed7.md``,
``runs/release-2.0-speed8.md``, ``runs/long-runs.md``, ``runs/model-check.md``
and ``runs/ci-time.md``.

3. Arithmetic Changed from the Plan
===================================

The plan's read point of 176 buckets did not include the lag of the receive
copy of the time (four ticks) in the largest corrected age at the write. With
it the largest age is 348 ticks, the write cut-off is W = 174 buckets, and the
read point is R = 178 buckets (specification, section 10). The output budget
left for the output FIFO falls from 2.168 us to 2.094 us.

The plan's output budget also took the read of a bucket at the moment it
reaches age R. The sort copy of the time and the frontier are each registered,
so the frontier passes the bucket 24 ns later (RV-10). With the 87 cycles of
RV-05 the worst case leaves 0.876 us for the output FIFO and framer.
