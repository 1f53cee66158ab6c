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
RV-13 are the faults that review showed. The sections of release 2.1 on lost
frames and image identification (3.3, 8.1, 8.4, 11, 12.3, 12.4 and 13) were
reviewed in the same way before their RTL was tested, and RV-14 to RV-31 are
its findings. RV-32 and RV-33 are faults of release 2.3, shown by the cases
given with them, and release 2.4 changes sections 6.3, 7.1 and 9.9 to mend
them. RV-34 is the fault that kept release 2.4 from routing at grade 7, and
release 2.5 mends it in the RTL. RV-35 is the timing miss of release 2.5's
committed grade-7 seed, which release 2.6 mends in the RTL and in section 10.
Each finding below has a concrete failing case, the fix taken into the
specification, and the test or run that covers it. Section 2 gives the result
of every cover at the release commit. A cover marked *open* is not yet run,
and the README lists it among the known issues.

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
     - sorter case ``straddle_merge_age`` (``runs/checks-2.1.md``): the first hit of b is written to the output FIFO 89 cycles after age R at bucket age 245, and reaches the merge input at 86 cycles, age 243 (242 in the merge's own copy of the time); 72 of 72 hits written, none dropped stale; a planted R of 180 gives age 246 and fails the case
   * - RV-12
     - minor
     - Lanes 0 and 2 leave 1.788 us and 50 hits between the output write and the framer deadline (RV-10), but the output FIFO occupancy of section 10 used the 48 hits and 1.716 us of design load, 70 words. With 50 hits, six frame markers and 16 reserved words the FIFO holds 72 words.
     - Section 10 takes the largest window, 72 of the 512 words.
     - sorter case ``output_fifo_window`` (``runs/checks-2.1.md``): bursts of lane 0 and then lane 2 fill the output FIFO to at most 49 words (48 hits) against 56 (72 with the reserve), no OUT_FULL, and a planted larger reserve fails the case. Case ``output_fifo_two_lanes``, both lanes at once, reaches 62 words (78 with the reserve), so the 72 words hold for one lane's burst at a time; section 10 allows more while the write rate exceeds the output capacity, and the FIFO depth leaves 434 words
   * - RV-13
     - minor
     - Section 2 allowed any sort clock with one write per peak hit (54 Mhit/s per lane). PLL_CORE at 750/11 = 68.18 MHz meets that with 1.26 writes per peak hit, but gives each link 68.18/9 = 7.58 M reads per second against the 8 Mhit/s that a link sends inside a frame, so the round-robin argument of section 8.3 that the input FIFO does not fill no longer holds.
     - Section 2 states the floor of 9 x 8 = 72 MHz from section 8.3, so 75 MHz is the only lower setting of the VCO, and keeps 83.33 MHz at both grades.
     - release 2.0 runs at 83.33 MHz at both grades (``runs/release-2.0.md``); top case ``burst_one_lane`` at 83.33 MHz
   * - RV-14
     - serious
     - A code error turns an idle into K28.0, and the real frame that follows carries the expected counter E. Taken to carry E, the spurious frame moves E to E + 1, and the real frame then adds 65,535 lost frames with no frame lost.
     - A frame whose counter is not read leaves E unchanged, and the next frame whose counter is read adds d - 1 when d is at least one and nothing when d is zero (specification 8.4). A counter byte corrupted into another valid code group still adds a wrong difference, which the specification states.
     - hit decoder cases ``hit_lost_frames`` and ``bad/hit_lost_wrap``, receive-side unit test (``runs/lost-frames-rtl.md``); top case ``frame_counter_skips`` with a counter-cut frame (``runs/lost-frames-cases.md``)
   * - RV-15
     - moderate
     - A frame with a damaged counter byte is followed by a frame that skips. One paragraph of section 8.4 counted a protocol error for every skip while synchronized, another skipped the check after a damaged counter.
     - Section 3.3 and 8.4 state that the frame after a frame without a readable counter is not checked for a skip, and that only the frame counter row is skipped.
     - hit decoder case ``hit_lost_frames`` (a damaged high counter byte, then two frames missed)
   * - RV-16
     - moderate
     - A disparity error on a counter byte. Section 8.4 named code errors only, so the byte would be read, although section 3.3 gives a symbol with a disparity error an unknown value.
     - A counter is read only when both bytes arrive without a code or disparity error (specification 8.4). The receiver's symbol error flag is the OR of both.
     - hit decoder case ``hit_lost_frames`` (damaged high and low counter bytes, given to the parser as the receiver's symbol error flag); the OR of the two error kinds is read from the RTL, no case sends a disparity error on a counter byte
   * - RV-17
     - moderate
     - A frame K28.0, FC high, K28.4 matched no row of section 3.3, and a damaged counter on the first frame after a reset had no expected value to carry.
     - Section 3.3 gains the row K28.4 before the frame counter, and section 8.4 leaves an unset E unset until a counter is read.
     - hit decoder case ``hit_lost_frames``, receive-side unit test (reset and disable cases)
   * - RV-18
     - moderate
     - A SNAPSHOT or CLEAR in the rx_clk cycle of an add of 4,095 lost frames, and the PROTOCOL_ERRORS count of the same frame one cycle away from it.
     - The interface document (section 7) gives the outcome: a read or snapshot holds the count before or after the whole add, a CLEAR in the cycle of the add wins, and the add and its protocol error are taken in one cycle.
     - receive-side unit test, snapshot and clear mid-add with planted faults (``runs/lost-frames-rtl.md``)
   * - RV-19
     - moderate
     - TRAIN_STEP 1 and TRAIN_DWELL 14 give a training pass of 52.4 ms, longer than the 32.8 ms of 2^16 empty frames, so the count after the training is short by 65,536 and nothing shows it.
     - None in the design. Section 8.4 states that the count is exact while fewer than 2^16 frames are missed in a row and which training settings can exceed it. The defaults give 0.82 ms, and timing each outage would take a 22-bit counter per link.
     - model unit tests of the wrap (3, 2^16 + 3, 2^16 and 70,000 frames into a dead line add 3, 3, 0 and 4,464); no top case, since 32.8 ms of line time takes about an hour of simulation (``runs/lost-frames-cases.md``)
   * - RV-20
     - moderate
     - An untracked file under rtl/ in a clean checkout. A generator that compares with HEAD reads state 1, one that hashes the working tree reads state 2, and a repository with no commit has no state.
     - Section 12.4 hashes untracked files as state 2, gives state 0 without a repository or commit, and builds a release only from state 1 with no ignored file under rtl/.
     - flow unit tests of ``scripts/build_id.py`` (``runs/image-identification.md``)
   * - RV-21
     - minor
     - An rx reset during training. Section 3.3 counted the frames missed before the first frame after synchronization, section 8.4 added nothing after a reset.
     - Section 3.3 adds "unless the expected value was lost", and section 7.2 states what an rx reset does to the counters and to E.
     - receive-side unit test (reset case)
   * - RV-22
     - minor
     - A link misses exactly 2^16 frames. The next counter equals E, so no design can count the protocol error that section 8.4 promised.
     - A skip counts a protocol error only when the remainder is not zero (specification 8.4).
     - model unit test of the wrap
   * - RV-23
     - minor
     - A sensor repeats its last counter. The text gave 2^16 - s with s counted from the last counter, one more than the design adds.
     - Section 8.4 counts s below E, which adds 2^16 - s.
     - top case ``frame_counter_skips`` (two step-backs)
   * - RV-24
     - minor
     - Whether a retrain, a disable or an rx reset counts in SYNC_LOSSES, and whether an rx reset clears the rx counters, was not stated in the reviewed sections.
     - Section 8.1 names the only causes of a sync loss. Section 7.2 now states that an rx reset keeps the link counters and counts no sync loss.
     - text; ``reset_rx_l`` and ``reset_rx_r`` top cases compare every counter with the model
   * - RV-25
     - minor
     - A frame too long whose K28.4 is lost. It was not stated whether a K28.0 ends the drop of further bytes.
     - The row of section 3.3 reads "up to K28.4 or K28.0", which is what the parser does.
     - text; the parser takes K28.0 ahead of every data byte
   * - RV-26
     - minor
     - The rule that a snapshot copy is at the counter's address plus 0x20 collides with the histograms (0x5020 is HISTOGRAM[1][0]).
     - Section 12.3 excepts the histograms, whose copies are at 0x5800.
     - text
   * - RV-27
     - none
     - The reference "interface document, section 8.4" in section 12.3 seemed to land on the new section 8.4 of the specification.
     - None. The reference is to the interface document, whose section 8.4 is the histogram write tap.
     - text
   * - RV-28
     - minor
     - The global CLEAR (0x008) cleared "the global counters" while section 13 spoke of CLEAR clearing live counters.
     - Section 12.3 lists the four counters of the global CLEAR, and section 13 states that each CLEAR clears its own domain.
     - text; top case ``registers_global``
   * - RV-29
     - minor
     - "The hash covers the content of the files only" is wrong, because a rename or a mode change alters a git tree hash.
     - Section 12.4 says that the hash covers names, modes and content.
     - text
   * - RV-30
     - minor
     - Grade 8 and grade 7 images of one commit, and an image with changed constraints, read the same BUILD_ID and BUILD_STATE 1.
     - None. The identifier names the RTL by design, so unchanged RTL keeps it. The release package manifest records the commit, speed grade and seed of each bitstream.
     - ``make package`` manifest (``runs/package-speed8-2ed651a.md``)
   * - RV-31
     - minor
     - State 0 said "BUILD_ID reads 0" and also "whatever BUILD_ID reads", and value 3 was not assigned.
     - Section 12.4 gives BUILD_ID 0 in state 0 and marks value 3 reserved.
     - text; netlist smoke test and top case ``registers_global`` read both registers
   * - RV-32
     - serious
     - Two RESET symbols ten edges apart. Both zeros fall inside one hold, the epoch toggles twice, and every destination sees the old epoch with a time that has jumped back, so the sorter neither flushes nor restarts and no hit of the next 20 us leaves.
     - Only the first zero of a hold toggles the epoch. RESET commands in one hold start one run, and commands in separate holds lie more than 1 us apart (specification 6.3, 9.9).
     - top case ``reset_pair``; run-control unit test with pairs 10, 20 and 30 edges apart, three back to back and two 40 edges apart
   * - RV-33
     - serious
     - SOFT_RESET bit 4 written while the framer pops. The tx reset rises at a point of the tx_clk cycle set by the ref_clk launch, and the output FIFO's read address, kept through the reset, samples a pop enable that is changing.
     - Each soft reset passes a synchronizer and sets its domain reset on an edge of the domain clock, and every kept register takes cleared logic through the reset itself (specification 7.1).
     - ``scripts/check_resets.py`` on the synthesized netlist in ``make test``, with flow self-tests; top cases ``reset_rx_l``, ``reset_rx_r``, ``reset_sort``, ``reset_tx``
   * - RV-34
     - serious
     - ``make release SPEED=7`` of release 2.4: the committed seed 1 and seeds 3 and 4 stop unrouted at 9,000 s. Each rx domain reset reaches about 8,400 registers, and router1's work on one rip-up of a net grows with the square of its loads.
     - The rx, sort and tx resets are split into identical copies of the last synchronizer stage, each placed near its loads, and the sorter's read sequencer takes a copy of the datapath reset (clock and reset plan, section 2). The image is the same cycle for cycle.
     - ``make release SPEED=7`` and ``SPEED=8`` (every seed routed); common unit test (three-copy synchronizer, copies kept apart in synthesis, merged copies caught); copy assertions in ``domain_reset`` and the sorter, and in the sorter proof
   * - RV-35
     - serious
     - ``make release SPEED=7`` of release 2.5: the committed seed 1 misses rx_clk_l at 97.32 MHz. The path runs from link 7's receiver decoder through the parser's symbol decode to the enable of its frame byte counter, four LUTs with 8.77 ns of routing, and 13 of the 16 rx_clk critical paths of the eight routed seeds run from the receiver's decoder flops into the parser.
     - The parser registers the symbol and link_up on arrival, with the symbol classes decoded ahead of the register, and runs one rx_clk cycle behind them. The pins-to-write budget of section 10 takes 100 ns in the receiver and decoder, 280 ns of the 500 ns allowed.
     - ``make release SPEED=7`` and ``SPEED=8``; ``receive-copies`` proves the parser's flags on the registered inputs, with its planted fault; top-level cases against the model's 500 ns pins-to-write bound; receive side out of context at grade 7 (``runs/receive-ooc-speed7-2.6.md``)

2. Results at the Release Commit
================================

Every cover named in section 1 was run again on clean clones of commit
b1077c1, release 2.4, with the commands in the following table. The results
at release 2.3 (b6c9381) are given beside them.

==============================================  =====================  ==============================================  =========================================
Covers                                          Command                Result at b1077c1                               Result at b6c9381
==============================================  =====================  ==============================================  =========================================
top cases, unit tests, planted faults,          ``make test``          28 checks pass, 35 top cases, no miss           27 checks pass, 34 top cases, no miss
proofs of the register copies
sorter cases of RV-05, RV-06, RV-10 to RV-12    ``make test``          pass (sorter unit test)                         pass (sorter unit test)
top case of DR-13 (``burst_one_lane``)          ``make test``          pass, deadline drops judged                     pass, deadline drops judged
lost-frame and identification cases             ``make test``          pass (``frame_counter_skips``,                  pass (``frame_counter_skips``,
(RV-14 to RV-31)                                                       ``registers_global``, unit tests)               ``registers_global``, unit tests)
RESET pair in one hold (RV-32)                  ``make test``          pass (``reset_pair``, run-control unit test)    fails (both)
soft-reset assertion (RV-33)                    ``make test``          pass (``resets``, flow self-tests)              fails (``scripts/check_resets.py``)
long cases (DR-10)                              ``make long``          four pass, ``burst_all_links`` listed miss on   four pass, ``burst_all_links`` listed miss
                                                                       its header spacing alone
Murphi models and broken variants               ``make model``         pass, six variants fail as expected             pass, six variants fail as expected
crossing check on routed delays (DR-09)         ``make release``       1,371 endpoints per routed seed, none failing   1,359 endpoints per routed seed, none
                                                                       with the check of 1722ac4 (four faults on the   failing (grade-7 seed 2 not routed)
                                                                       new synchronizer stage with the check of
                                                                       b1077c1)
sort clock at grade 7 (DR-13, RV-13)            ``make release``       83.33 MHz met on seed 2 (93.71 MHz); seeds 1,   83.33 MHz met on the three routed seeds
                                                ``SPEED=7``            3 and 4 stopped unrouted                        (93.38 to 93.91 MHz); seed 2 unrouted
==============================================  =====================  ==============================================  =========================================

At release 2.5 (254b9d2) ``make test`` passes 28 checks on a clean clone,
and the cover of RV-34 was run: ``make release SPEED=7`` and ``SPEED=8``
routed every seed of both grades (release 2.4 left four of eight unrouted),
grade 8 met every clock on four of four seeds, and grade 7 on seeds 2, 3 and
4 but not on the committed seed 1 (rx_clk_l 97.32 MHz); the common unit test
and the sorter proof pass with the copy checks (``runs/release-2.5-speed7.md``,
``runs/release-2.5-speed8.md``, ``runs/signoff-2.5.md``). The other covers
were not rerun on 254b9d2 apart from the sign-off targets of that record.

At release 2.6 (6f71009) ``make test`` passes 28 checks, and the cover of
RV-35 was run: ``make release SPEED=7`` and ``SPEED=8`` met every clock on
four of four seeds at both grades, the committed grade-7 seed at 120.79 MHz on
rx_clk_l, and no rx_clk critical path runs from the receiver's decoder into
the parser. ``receive-copies`` passes 7 of 7 with its planted faults refuted,
and the top cases, ``make long``, the four-state run and the netlist smoke
test pass as at release 2.5 (``runs/release-2.6-speed7.md``,
``runs/release-2.6-speed8.md``, ``runs/signoff-2.6.md``). The receive side
out of context at grade 7 meets 133 MHz on one seed of four before and after
the change (``runs/receive-ooc-speed7-2.6.md``).

The runs are recorded in ``runs/release-2.4-speed7.md``,
``runs/release-2.4-speed8.md``, ``runs/long-runs.md``, ``runs/model-check.md``,
``runs/ci-time.md``, ``runs/reset-pair.md`` and
``runs/soft-reset-assertion.md``.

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
