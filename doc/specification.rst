.. ============================================================================
.. specification.rst
.. Front-end readout image functional specification
.. ============================================================================

=====================================
Front-End Readout Image Specification
=====================================

1. Device and Function
======================

The readout image runs on an LFE5U-85F in the CABGA381 package. Release 1.0
closes timing on speed grade 8 and release 2.0 on speed grade 7 with the same
function, pins, rates and interface clocks.

The image receives 36 serial sensor links, 28 from pixel sensors and 8 from
fiber timing ASICs. It decodes every hit, corrects pixel timestamps for time
walk, sorts all hits by timestamp in block RAM and sends one time-ordered
stream upstream on three LVDS pairs. Fiber hits are clustered in time and
across adjacent channels, and single-hit clusters are dropped. The sorting
scheme, the link monitoring, the reset stream and the 75 % protocol efficiency
follow *The Mu3e Data Acquisition*, section II.B (front-end board) and
section II.E (synchronisation).

Every clock derives from one 125 MHz reference, so all links are mesochronous.
Time is counted in ticks of 8 ns. A bucket is two ticks (16 ns) and the sorter
ring holds 256 buckets (4.096 us).

The design load and the limits that the image is sized for are given in the
following table.

=============================================  ===========================
Quantity                                       Value
=============================================  ===========================
Pixel links, design load                       28 x 0.7 Mhit/s
Fiber links, design load                       8 x 2 Mhit/s, 2/3 single
Line limit of one link                         6 Mhit/s
Rate inside a link frame                       8 Mhit/s
Output capacity for hits                       28.125 Mhit/s
Design output                                  24.9 Mhit/s
Arrival tolerance (received timestamp)         2.000 us
Output deadline (corrected timestamp)          5.000 us
=============================================  ===========================

The design output is 28 x 0.7 = 19.6 Mhit/s of pixel hits plus one third of
16 Mhit/s of fiber hits (5.33 Mhit/s) that survive the cluster filter.

2. Clocks
=========

The clock plan is given in the following table. The pin, PLL and edge-clock
placement is in the pin and bank plan and the clock and reset plan.

=========  ==========  ===============================  ============================================
Clock      Frequency   Source                           Used by
=========  ==========  ===============================  ============================================
ref_clk    125 MHz     reference pair, global buffer    timestamp, run control, SPI, register bus
rx_eclk_l  200 MHz     PLL_RX_L through ECLKSYNCB       IDDRX2F of links 0 to 17
rx_clk_l   100 MHz     CLKDIVF /2 of rx_eclk_l          receivers and decoders of links 0 to 17
rx_eclk_r  200 MHz     PLL_RX_R through ECLKSYNCB       IDDRX2F of links 18 to 35
rx_clk_r   100 MHz     CLKDIVF /2 of rx_eclk_r          receivers and decoders of links 18 to 35
sort_clk   83.33 MHz   PLL_CORE, VCO 750 MHz / 9        sorter lanes, sequencer, merge, filters
tx_eclk    250 MHz     PLL_CORE, VCO 750 MHz / 3        ODDRX2F of the output lanes
tx_clk     125 MHz     CLKDIVF /2 of tx_eclk            output framer and encoders
=========  ==========  ===============================  ============================================

Every domain is asynchronous to every other, including ref_clk against tx_clk
and the two receive word clocks against each other.

Both releases run the clocks of this table from one RTL and one set of PLL
settings, at speed grades 8 and 7. The sort clock could come down at grade 7
as long as each nine-link lane keeps at least one write per peak hit, and the
arithmetic is given in the following table.

===============================================  ==========  ==========
Figure                                           83.33 MHz   75 MHz
===============================================  ==========  ==========
PLL_CORE divider from the 750 MHz VCO            9           10
Peak input of one lane, 9 links at 6 Mhit/s      54 Mhit/s   54 Mhit/s
Writes per peak hit                              1.54        1.39
Nine links back to back inside frames            72 Mhit/s   72 Mhit/s
Writes per hit inside frames                     1.16        1.04
===============================================  ==========  ==========

Section 8.3 sets a floor above the requirement's. The round-robin reads give
each link sort_clk / 9 reads per second, which must cover the 8 Mhit/s of a
link inside a frame, so sort_clk may not fall below 9 x 8 = 72 MHz. From the
750 MHz VCO only the divider of 10 (75 MHz) lies between that floor and 83.33
MHz. The sort clock stays at 83.33 MHz at grade 7, because the full image
meets it there (release 2.0 run record). No figure of this document therefore
depends on the speed grade, and the lower clock, which would move every
sort-domain figure of sections 9 and 10, is not used.

3. Link Protocol
================

3.1 Line coding
---------------

Each link runs at 400 Mb/s with 8b/10b coding (40 Msymbol/s), bit *a* of each
code group first. A link idles with K28.5. Hits travel in frames.

3.2 Frames
----------

A frame is the symbol sequence given in the following table.

=============  ==========  =================================================
Symbol         Count       Content
=============  ==========  =================================================
K28.0          1           frame start
FC[15:8]       1           frame counter, high byte
FC[7:0]        1           frame counter, low byte
hit bytes      5 x N       N hits, 0 <= N <= 12, most significant byte first
K28.4          1           frame end
K28.5          >= 16       idle gap before the next frame (sender rule)
=============  ==========  =================================================

The frame counter increments by one (modulo 2^16) from each frame to the next.
A full frame with its minimum gap takes 3 + 60 + 1 + 16 = 80 symbols (2 us)
for 12 hits, so a link at its line limit of 6 Mhit/s spends 60 of every 80
symbols, exactly 75 %, on hit bytes. Inside a frame hits follow back to back at
one byte per symbol, which is 8 Mhit/s, and the receiver must accept that rate
on every link at once. The receiver accepts any gap, including none.

3.3 Protocol errors
-------------------

The receiver checks the protocol in the following table. Every row is counted
in the link's protocol error counter. The row's action is taken and the link
continues.

===============================  ========================================================
Condition                        Action
===============================  ========================================================
K28.0 inside a frame             close the open frame, drop a partial hit, open a new one
K28.4 outside a frame            ignore
K28.4 after a partial hit        drop the partial hit, close the frame
K28.4 before the frame counter   close the frame (counter not read, section 8.4)
Data byte outside a frame        ignore the byte (hit outside a frame)
Any other K code but K28.5       ignore the symbol, frame state unchanged
Frame counter skip               accept the frame, count the frames missed (section 8.4)
61st hit byte in a frame         drop every further byte up to K28.4 or K28.0 (frame too long)
===============================  ========================================================

K28.5 is an idle anywhere, also inside a frame, and is never a protocol
error. FRAMES counts every K28.0, a frame that is too long is counted once,
and a data byte outside a frame once per byte. A K28.0 that ends a frame that
is too long also counts as a K28.0 inside a frame, two protocol errors in all,
while a frame that is too long and ends with K28.4 counts one. The frame counter is not
checked on the first frame after the link gains synchronization, nor on the
first frame after a frame whose counter was not read, and the frames missed
before it are counted in LOST_FRAMES instead, unless the expected value was
lost (section 8.4). Code and disparity errors are counted separately
(section 8.1) and the symbol is treated as a data byte of unknown value, so the
hit that contains it fails its parity check or its frame is broken.

4. Hit Formats
==============

4.1 Hits on the links
---------------------

Every hit on a link is 40 bits. Bits 39 to 32 travel first. The fields are
given in the following table.

======  ======  ==========================================
Bits    Width   Field
======  ======  ==========================================
39:29   11      timestamp, bits 10:0
28:25   4       timestamp, bits 14:11
24:23   2       type, 00 pixel, 01 fiber
22:1    22      payload
0       1       parity
======  ======  ==========================================

The pixel payload is column (8 bits, 22:15), row (9 bits, 14:6) and time over
threshold (5 bits, 5:1). The fiber payload is ASIC channel (5 bits, 22:18), fine time (5 bits,
17:13) and energy (12 bits, 12:1). Parity is even over all 40 bits.
The timestamp counts ticks of 8 ns and is the low 15 bits of the system time
(section 6.2). Types 10 and 11 are invalid, and a type that does not match the
link's kind (links 14 to 17 and 32 to 35 are fiber links) is an error. The
15-bit timestamp makes a hit's age known modulo 262.144 us. A sensor must never
deliver a hit more than 131 us after its timestamp.

4.2 Internal hit word
---------------------

From the decoder to the lane writer a hit is the 36-bit word in the following
table. The link number is implied by position from the sorter onward.

======  ======  ==============================================
Bits    Width   Content
======  ======  ==============================================
35      1       spare, 0
34      1       run epoch of the arrival check
33      1       fiber flag
32:22   11      corrected timestamp
21:0    22      payload, link bits 22:1
======  ======  ==============================================

4.3 Output hits
---------------

An output hit is 32 bits, sent most significant byte first. Its fields are
given in the following table.

======  ======  =====================================================
Bits    Width   Content
======  ======  =====================================================
31:26   6       link number, 0 to 35
25:22   4       corrected timestamp bits 3:0 (tick in the subframe)
21:0    22      payload
======  ======  =====================================================

5. Output Protocol
==================

5.1 Lanes and slots
-------------------

The output is one symbol stream striped over three lanes. Each lane is 8b/10b
at 500 Mb/s, so the three lanes together carry 150 Mbyte/s. A slot is three
symbols sent in the same 20 ns, one per lane. Symbol *i* of the stream is sent
on lane *i* mod 3 of slot *i* / 3. The lanes run from one clock in lockstep.

An idle slot is three K28.5. When the stream stops inside a slot, the remaining
positions are filled with K28.5, and a receiver discards K28.5 wherever it
appears. A slot of three K28.5 is sent at least once in every 64 slots, so a
receiver can deskew the lanes on it. Inside a header, subheader, hit or
trailer no two idle slots are sent in a row. After a transmit reset at least
16 idle slots are sent before the first frame.

5.2 Frames
----------

A frame covers 64 buckets (128 ticks, 1.024 us) and is sent for every such
period after the last timestamp zero, with or without hits. After a sort reset
the frames resume with the first period that begins after the restarted
frontier, and the periods before it get no frame. Its symbols are given in the
following table.

==========  ========  ===================================================
Symbol      Count     Content
==========  ========  ===================================================
K28.0       1         frame header
T[47:0]     6         timestamp of the frame's first tick, MSB first
K28.1       1         subheader of an occupied subframe
S           1         subframe number 0 to 7 (8 buckets, 128 ns each)
hit         4 x n     hits of that subframe in output order
K28.4       1         frame trailer
H[15:0]     2         hits sent in this frame
D[15:0]     2         hits of this frame dropped at the framer (saturating)
==========  ========  ===================================================

A subheader and its hits repeat for each occupied subframe in increasing
order. An empty subframe has no subheader. The full timestamp of an output hit
is T + 16 S + its 4-bit tick. Frames for periods that began before the last
timestamp zero are never sent. A frame that was open when the sort domain was
reset is closed with its trailer when the next frame header is due.

A frame cut by a transmit reset has no trailer. A receiver closes such a
frame when a lane loses alignment, when two idle slots follow each other
inside an item, or at the next K28.0, and drops the partial item. It never
joins the bytes before a line outage to those after it.

5.3 Overhead
------------

The framing overhead at the output capacity is derived in the following table
for one frame period of 1.024 us.

================================================  ===============
Item                                              Bytes per frame
================================================  ===============
Header, K28.0 and six timestamp bytes             7
Subheaders, at most eight of two bytes            16
Trailer, K28.4 and four count bytes               5
Fill of a partial slot at the frame end           2
Deskew slot, one per 51.2 slots                   3
Total                                             33
================================================  ===============

33 bytes per 1.024 us is 32.2 Mbyte/s. Hits at 28.125 Mhit/s take
112.5 Mbyte/s, so hits and framing need 144.7 of the 150 Mbyte/s, and framing
takes 21.5 % against the 25 % allowed.

6. Run Control and Timestamp
============================

6.1 Run-control stream
----------------------

The run-control input is an 8b/10b stream at 125 Mb/s, one bit per ref_clk
cycle, sampled in the input register on the rising edge of ref_clk. The decoder
aligns to K28.5 and treats each data symbol as one 8-bit command. The commands
are given in the following table.

=======  ===========  ======================================================
Code     Name         Action
=======  ===========  ======================================================
0x10     RUN_PREPARE  run state PREPARED
0x12     RUN_START    run state RUNNING
0x13     RUN_END      run state ENDED
0x30     RESET        zero the timestamp, toggle the run epoch
0x40     SNAPSHOT     copy every counter to its snapshot register
=======  ===========  ======================================================

Any other symbol, including a K code other than K28.5, and any code or
disparity error, is counted in RC_ERRORS and has no other effect. The decoder
aligns on any K28.5 of either disparity. The run state is reported in STATUS
(0 before the first command, then 1 PREPARED, 2 RUNNING, 3 ENDED) and changes
nothing else.

6.2 Fixed latency
-----------------

Let edge *n* be the ref_clk edge on which the input cell (IDDRX1F) presents the
last bit of a command symbol to the fabric. The cell's internal latency from
the pin is taken from the behavioural model and is the same on every board. The command acts on edge *n* + 32. For RESET the
timestamp reads 0 in the cycle after edge *n* + 32. Because the latency is
fixed in reference cycles and every board receives the stream within the
arrival window of its timing budget (interface document, section 6), every
board zeros its timestamp on the same reference edge. The timestamp counter,
the run epoch and the run-control decoder are reset only at power-up and by
RESET. No soft reset touches them.

The timestamp is a 48-bit count of ref_clk cycles, zero at power-up.

6.3 Hold flag and epoch
-----------------------

A RESET raises the hold flag on edge *n* + 16 and drops it on edge *n* + 48.
The timestamp is distributed in Gray code with the hold flag and the epoch bit
to every other domain. A destination stops taking the Gray bus while it sees
hold, and its copy of the time stands still, so no destination samples the
multi-bit step to zero. When hold drops the destination takes the bus again
and sees the new time and the new epoch together. The epoch bit toggles on the
edge that zeros the timestamp.

RESET commands whose last bits lie at most 32 edges apart share one hold, from
the first edge *n* + 16 to the last edge *n* + 48. Each zeros the timestamp on
its own edge *n* + 32, but only the first zero in a hold toggles the epoch, so
every destination sees one new run, which starts from the time after the last
zero.

Hits carry the epoch of their arrival check. The lane writer drops and counts
every hit whose epoch is not the sort domain's current epoch. When the sort
domain sees a new epoch it flushes the ring and the read path as a sort reset
does (section 7.2), counting every hit it held. The framer drops and counts any
hit that reaches it with an old epoch.

6.4 Time after a zero
---------------------

While the 48-bit timestamp is below 2^15 (the first 262 us after a zero or
power-up) a hit is dropped and counted as pre-reset when its 15-bit received
timestamp exceeds the current 15-bit time plus 8, or when its corrected time
(received timestamp less its time-walk correction) would be negative. This test
comes before the arrival test. A hit stamped before the zero therefore never
enters the new run, except when the old count stood within 2.25 us after a
multiple of 2^15 ticks when the zero came, because its timestamp then cannot be
told apart from a new one (README, known issues).

7. Resets
=========

7.1 Sources
-----------

Each clock domain has a reset synchronizer with release on its own clock. Its
sources are the power-up reset, the lock of the PLL behind the domain, and the
domain's soft-reset bit in SOFT_RESET. Power-up and a lock loss set the reset
at once. The soft-reset bit passes a two-stage synchronizer on the domain
clock and sets the reset on an edge of that clock. The soft reset of ref_clk
is a pulse of 16 cycles. The others are levels that stay set until cleared.

A domain reset clears its registers asynchronously, and that path from the
clock edge through the cleared register is not timed. A register that the
reset keeps therefore never takes the output of a cleared register directly
while the reset is set. It takes it through the reset itself, or through the
datapath reset of the sort domain, both timed register outputs. Configuration registers, counters, the timestamp, the run
epoch, the register-bus request tags and the FIFO pointers are reset only at
power-up. Counters are cleared only at power-up and by their domain's CLEAR
register.

7.2 Reset of one domain alone
-----------------------------

What a reset of one domain does, when the other domains keep running, is given
in the following table.

========  ================================================================================
Domain    Effect
========  ================================================================================
ref_clk   The SPI slave abandons the frame in progress and waits for SPI_CS_N high. The
          bus master issues nothing to a domain until that domain's outstanding request
          has been answered. Timestamp, epoch and run control keep running.
rx_l      Links 0 to 17 lose synchronization and train again after release. A partial hit
          is lost with the link. Hits already in the input FIFOs stay and are sorted. The
          link counters keep their values, the expected frame counters are lost
          (section 8.4), and the loss is not counted in SYNC_LOSSES.
rx_r      The same for links 18 to 35.
sort      Writes into the input FIFOs are refused and counted per link in the rx domain.
          Every hit taken from an input FIFO and not yet written to the output FIFO or
          dropped is counted per lane in FLUSH. At release each input FIFO is emptied
          and the discarded hits are counted per link in FIFO_DISCARD, the occupancy
          registers are clear, and the read frontier restarts at the current time less R.
tx        The output lanes finish the symbols already queued (at most four slots) and then
          send K28.5. Writes into the output FIFO are refused and counted in OUT_REFUSED.
          At release the framer empties the output FIFO word by word, counting its hits
          in the tx domain's FLUSH, sends 16 idle slots and starts with the next frame
          header. Hits that reach the framer after the release and before the next
          start marker are counted in FLUSH as well. A loss of PLL_CORE lock also stops
          the lanes (section 7.3).
========  ================================================================================

No port accepts a transfer while the logic behind it is in reset. A register
access to a domain in reset completes with the error flag (section 12.1). A loss
of PLL lock acts as a reset of the domains behind that PLL, and STATUS shows
it.

7.3 Output lanes at a lock loss
-------------------------------

A loss of PLL_CORE lock makes the start sequencer hold the tx_clk divider and
the output cells in reset, so tx_clk stops and the lanes are held low from
within 40 ns of the drop until about 420 ns after the lock returns. The item
on the line at the stop is cut. Nothing that was decided before the stop
leaves after it. In the first two tx_clk cycles after the restart, the framer
empties its symbol queue, the item being pushed and the slots still on their
way to the pins, and the encoders and gearboxes start again from reset. Every
hit among them is counted in the tx domain's FLUSH, one per cycle, before the
output FIFO is emptied as at the release of any tx reset. The lanes then send
K28.5 for at least 16 slots and start with the next frame header. The cut
frame gets no trailer and is not counted in FRAMES.

SENT counts a hit when the output cells take the last bits of its last
symbol, five tx_clk cycles after the slot that holds that symbol. The cells
send those bits over the next 12 ns (1.5 tx_clk cycles), so a stop in that
time cuts a hit that is already counted in SENT. Each hit is still counted
once, in SENT or in FLUSH.

8. Receive Path
===============

8.1 Link receiver
-----------------

Each link has a DELAYF and an IDDRX2F that give four bits per rx_clk cycle.
After reset the link trains. It steps the delay over all 128 taps in steps of
TRAIN_STEP, and at each setting it searches for the K28.5 word boundary and
then counts code and disparity errors over 2^TRAIN_DWELL symbols. A setting is
clean when a boundary was found and no error was seen. The link settles in the
middle of the widest run of clean settings and is then synchronized. A run is
a series of adjacent clean settings whose word boundary lies at the same bit
position, counted modulo 10 against the received bit stream. The 128 taps span
more than one bit period, and a step can cross a data edge without a setting
that sees errors, so a change of the boundary position ends a run. Runs do not
wrap from tap 127 to tap 0. If no
setting is clean the link trains again.

A synchronized link counts every code error and disparity error. When
SYNC_LOSS_LIMIT errors fall within one block of 256 symbols, the blocks counted
from synchronization, or no K28.5 is seen for 4096
symbols, the link counts a sync loss and trains again. Hits are taken only from
a synchronized link.

8.2 Hit decoder
---------------

The decoder collects five hit bytes into a hit and checks, in this order:

1. parity, then type, dropping and counting a failing hit in HIT_ERRORS;
2. the pre-reset test of section 6.4, counted in PRE_RESET;
3. the arrival test, counted in LATE or EARLY;
4. room in the input FIFO and a sort domain out of reset, counted in LOST.

A hit that passes is counted in HITS and written to the input FIFO. The arrival
test takes d = (now - ts) mod 2^15, where now is the rx domain's copy of the
time and ts the 15-bit received timestamp. The hit is accepted when d <= 250
(2.000 us) or d >= 32760 (up to 64 ns in the future). It is late when
250 < d < 16384 and early otherwise. The rx copy of the time lags the reference
by at most four ticks, so a hit within six ticks of either window edge may
either pass or be dropped, but it is always counted. A hit arrives when the
last bit of its last byte reaches the pins, because a hit lasts 125 ns at the
pins, longer than that band.

The corrected timestamp of a pixel hit is ts - walk[link][tot] modulo 2^11, from
a 32-entry table per link of 5-bit values (0 to 31 ticks, 248 ns). Fiber hits
are not corrected. No multiplier is used.

8.3 Input FIFO
--------------

Each link has a FIFO of 512 words of 36 bits in one block RAM, written on the
link's rx clock and read on sort_clk. It never fills in normal operation,
because a lane offers each of its nine links one read in every nine cycles
(9.26 Mhit/s) and a link delivers at most 8 Mhit/s.

8.4 Lost frames
---------------

Each link keeps the counter value E that it expects in the next frame, which
is the last frame counter read plus one. A counter is read when both of its
bytes arrive without a code or disparity error. On each frame whose counter
is read, LOST_FRAMES adds the difference d = (received - E) mod 2^16, and E
becomes the received value plus one. A frame counter skip while the link is
synchronized therefore adds the frames missed and also counts one protocol
error (section 3.3). The first frame after the link trains again adds the
frames sent while it was out of synchronization and counts no protocol error.
A frame that was open when synchronization was lost was received, and the
hits it still carried are lost without a count.

A frame whose counter is not read, because a counter byte has an error or the
frame ends or restarts before it, leaves E unchanged. It may be a received
frame or a spurious K28.0, so the next frame whose counter is read adds d - 1
when d is at least one and nothing when d is zero. Several such frames in a
row are taken as one, so k received frames without a readable counter leave
the count k - 1 high. That next frame is not checked for a skip (section
3.3).

E is lost by a reset of the rx domain and while the link is disabled. The
first frame whose counter is read after either, and so the first after the
first training, sets E and adds nothing. A sync loss, a retrain command and a
CLEAR keep E.

The count is exact while fewer than 2^16 frames are missed in a row. A gap is
taken modulo 2^16, so a link that misses 2^16 frames or more (32.8 ms of empty
frames of 20 symbols, 131 ms of full ones) adds the remainder only, and a
skip counts a protocol error only when that remainder is not zero. One
training pass takes 128 / TRAIN_STEP settings of 2^TRAIN_DWELL symbols,
0.82 ms at the defaults and 52.4 ms at TRAIN_STEP 1 and TRAIN_DWELL 14, so
settings whose pass exceeds 32.8 ms can wrap the count of a link that sends
empty frames. A counter that is received s below E (1 <= s < 2^16), as from a
sensor that restarts its count, adds 2^16 - s. A counter byte corrupted into
another valid code group is read as sent and adds a wrong difference. It shows
as a protocol error only on a frame that is checked for a skip, so on the
first frame after training, or after a frame without a readable counter, it
goes unseen.

LOST_FRAMES is 32 bits, saturates and has a snapshot copy like every other
counter. It counts frames, not hits, so it stands outside the accounting
identities of section 11. A SNAPSHOT, CLEAR or read that meets an add follows
the rules of the other counters (interface document, section 7), and the add
and the protocol error of one frame fall on the same side of a snapshot.

9. Sorter
=========

9.1 Lanes
---------

Lane 0 takes links 0 to 8, lane 1 links 9 to 17, lane 2 links 18 to 26 and
lane 3 links 27 to 35. Its local link number is the link number less nine times
the lane. Fiber module A is links 14 to 17 (lane 1) and fiber module B is links
32 to 35 (lane 3).

Each lane holds a hit memory of 256 buckets x 9 links x 4 slots of 36 bits
(18 block RAMs), two copies of a count memory of 256 words (one block RAM each,
written together, copy W read by the writer and copy S by the sequencer) and an
occupancy register of 256 bits. A count word holds nine 3-bit counts and their
6-bit total, and in copy S a flag that the total is one.

9.2 Ages
--------

The sort domain keeps the current bucket *now* = time[10:1] from its copy of
the timestamp. The age of bucket *b* is (now - b) mod 1024, read as a signed
number from -512 to 511, where the bucket of a hit is its corrected
timestamp bits 10:1. The ring index of a bucket is its bits 7:0.

The constants of the sorter are given in the following table and derived in
section 10.

=================  =========  =====================================================
Constant           Value      Meaning
=================  =========  =====================================================
F                  8          hits with bucket age below -F are dropped as early
W                  174        hits with bucket age above W are dropped as late
R                  178        a bucket is read when its age reaches R
A                  240        a bucket not read by age A is retired, and so is a merge
                              input's head that the merge has not taken by age A
=================  =========  =====================================================

9.3 Write pipeline
------------------

A round-robin arbiter takes at most one hit per cycle from the lane's nine
input FIFOs, starting after the link served last. The write pipeline has the
stages in the following table and never stalls.

=======  ==========================================================================
Stage    Action
=======  ==========================================================================
S0       the arbiter pops one hit
S1       drop if the epoch is old (EPOCH), the age is below -F (EARLY) or above W
         (LATE), or the age plus 256 is at most the age of the frontier bucket, the
         oldest bucket not yet passed (BUSY); otherwise read count copy W and the
         occupancy bit
S2       count word arrives; take the word and occupancy bit instead from the hit in
         S3 in the same cycle if it targets the same bucket, else from the hit that
         left S3 in the previous cycle if it did, because a read and a write of one
         address in one cycle return the old word
S3       c = occupancy ? count[link] : 0; if c = 4 drop (OVERFLOW); otherwise write
         the count word with count[link] = c + 1 and the total one higher into both
         copies, with every other count cleared and the total one when the
         occupancy bit was clear, and set the occupancy bit
S4       write the hit at slot c unless it overflowed
=======  ==========================================================================

A forwarded word always counts as occupied. An overflow at S3 forwards its
count word unchanged and also writes it back unchanged, so the count write does
not wait for the overflow test. The hit is written at S4 from registers. The
sequencer reads a hit at least two cycles after the count word that shows it,
so the later hit write is never missed. Forwarding compares ring positions,
which suffices because the write window is shorter than the ring. Back-to-back
hits on one bucket therefore see each other's counts, and the fifth and later
hits of one link in one bucket are dropped and counted. The count saturates at
4 and never wraps. A hit is counted as WRITES when S3 accepts it for writing.

9.4 Read sequencer
------------------

The read sequencer follows time, not data. It keeps a read frontier that
passes every bucket in order. A bucket may be passed when its age is at least
R. The sequencer takes ages from the sort copy of the time registered once
more, and the frontier is itself a register, so the frontier passes a bucket
two cycles (24 ns) after the sort copy first shows it at age R, or later when
occupied buckets wait ahead of it. In one cycle the sequencer passes up to
eight buckets whose occupancy bits are clear in all four lanes, or one
occupied bucket. For an occupied bucket every lane whose own occupancy bit is
set reads its count word from copy S, clears its bit and queues one hit-memory
read per hit, in link then slot order, at one read per cycle. A lane whose own bit is clear reads nothing, because its
count word may hold an earlier turn. The bucket enters the lane's read queue
one cycle after the pass, and the lane's busy bucket covers it in that cycle.

A bucket that reaches age A before the frontier passes it is retired. Its hits
are counted in RETIRE, its occupancy bits are cleared and the frontier passes
it, whether or not the read queue has room. When a bucket whose reads are
queued reaches age A, all its remaining reads are dropped in one cycle and
counted in RETIRE. In retirement the frontier passes at least one bucket per
cycle, faster than buckets age, so it never falls behind age A by more than the
pipeline depth. Hits that were read in time but wait too long behind the
merge are retired at the merge inputs (section 9.5) and counted in the same
RETIRE.

9.5 Merge and order
-------------------

The merge emits bucket *b* only after the frontier has passed bucket *b* + 1,
so the fiber filters can see one bucket ahead. It emits all hits of bucket *b*
before any hit of bucket *b* + 1, at up to one hit per cycle. Inside a bucket
the order is lane 0, 1, 2, 3, then local link, then slot, which is the order of
arrival at the writer. Ticks inside a bucket are not ordered. The merge writes
frame markers into the output FIFO at the start and the end of every frame
period (section 9.7). When the output FIFO has no room for a hit, the hit is
dropped and counted in OUT_FULL. Frame markers always find room, because hits
are refused when fewer than 16 words are free. The merge never stalls the
sequencer.

Each merge input shows its head and a busy bucket, both from flip-flops. The
busy bucket is a lower bound of every item that the input can still deliver
after its head. A lane's bound describes the cycle before, and a filter's
bound is registered once more, so it describes the cycle before that. An
input that shows no busy bucket delivers nothing older than the frontier of
one cycle before (a lane) or two cycles before (a filter), and a merge that
holds no hit and sees no busy bucket follows the frontier of four cycles
before. A late bound is safe because a bucket reaches a stream head at least
eight cycles after the frontier passes it, so in the meantime no other input
can show a newer hit.

The merge takes one hit per cycle for all four inputs, while each lane reads
up to one hit per cycle into its stream. Every input therefore drops its head
in any cycle in which the head's bucket age is A or more and its merge node
does not take it, and counts the hit in RETIRE of its lane. The four inputs
drop in parallel, whichever input the merge takes, so an input drains at
least one hit per cycle while its head is stale, as fast as its lane reads or
its filter releases. Under overload the merge position, and with it the frame
markers, then follows the time at about age A instead of falling further
behind. The node still sees a stale head and may take it, which keeps the
age compare out of the merge decision, so a merged hit can be a few cycles
older than A. Dropping a head only removes an item, so every busy bucket
stays a lower bound. A filter's output head is dropped after its judgement,
which depends only on the hits that entered the filter, so the drop changes
no partner decision.

9.6 Fiber cluster filter
------------------------

Each fiber module has one filter, between its lane's hit reads and the merge.
The channel of a fiber hit is 32 times its link's position in the module (0 to
3) plus its ASIC channel, 0 to 127. A hit is kept when another hit of the same
module lies within FIBER_WINDOW ticks of its corrected timestamp (0 to 2,
default 2) in the same or an adjacent channel, including across the boundary of
two ASICs (channels 31 and 32). Every other fiber hit is dropped and counted in
FILTER. With a window of at most two ticks every partner of a hit in bucket *b*
lies in bucket *b* - 1, *b* or *b* + 1. The filter releases bucket *b* when the
frontier has passed *b* + 1, whether *b* + 1 held hits or was skipped, so a
quiet or dead link never holds the stream. With FIBER_FILTER_ENABLE clear every
fiber hit passes. A change of FIBER_WINDOW applies to hits compared after it, so a
pair spanning the change may be judged with either window, and
FIBER_FILTER_ENABLE applies when a hit is judged.

9.7 Output FIFO
---------------

The output FIFO holds 512 words of 36 bits in one block RAM, written on
sort_clk and read on tx_clk. Its word formats are given in the following table.

======  ========================================  ==========================================
Bits    Hit (bit 35 = 0)                          Frame marker (bit 35 = 1)
======  ========================================  ==========================================
34:29   link number                               34 end (1) or start (0), 33 epoch
28:22   corrected timestamp bits 6:0              32:29 frame number bits 3:0
21:0    payload                                   0
======  ========================================  ==========================================

The frame number is the corrected timestamp bits 10:7. The framer extends it to
48 bits with its own copy of the time, taking the latest frame that does not
lie in the future.

9.8 Framer
----------

The framer takes a start marker as the frame header, the hits that follow as
that frame's hits, and an end marker as the trailer. It reads the output FIFO
through an input register and a two-word buffer, at up to one word per tx_clk
cycle. A hit can be pushed only in a deciding cycle, the cycle before a slot
(phases 4 and 1). It is dropped and counted in DEADLINE when its age at the
take from the buffer exceeds 600 ticks (4.8 us) in a deciding cycle, or 590
ticks (4.72 us) in any other cycle. The path from the
take to the capture of the hit's last bits in the output cell is at most 16
tx_clk cycles (128 ns), which with the output cell and the lag of the tx copy
of the time stays within 200 ns, so every sent hit leaves within 5 us of its
corrected timestamp. The framer drops and counts in EPOCH every hit that
follows a marker of an old epoch or of a frame that began before the last
zero, and sends nothing for such a frame. If a zero comes while a frame is
open, its later hits count in EPOCH and the frame still gets its trailer. The
trailer's dropped count covers that frame's DEADLINE and EPOCH drops. FRAMES
counts trailers, so a frame cut by a reset is not counted. SENT counts a hit
when the output cells take its last bits (section 7.3). The framer takes
nothing while its copy of the time is not valid.

Slots are taken in phases 0 and 2 of five tx_clk cycles. A deskew slot is
forced after 63 slots without an idle slot. Fill always follows the data
within a slot, so K28.5 on lane 0 marks an idle slot.

The output FIFO is ordered by time, so under overload the hits at its head
are the oldest. The framer takes words at up to 125 M/s, against at most
83.33 M/s written by the merge, so it works off a stale backlog and then sends
the oldest hits that can still leave in time, at the line rate. The lower limit
outside the deciding cycles drops the hits that would be late at the next
deciding cycle and those a few ticks behind them, so a deciding cycle finds a
hit that it can push even when several hits share one tick. With a single
limit of 600 ticks the head word sits at the deadline, and up to half of the
deciding cycles drop a hit instead of pushing one.

While the merge writes more hits than the line carries and the hits reach the
output FIFO younger than 590 ticks, the line is full, frames follow at their
period and their headers leave about 4.7 us after the period start. When an overload begins,
this lag grows once from its value at design load (3.2 to 3.8 us) to the
deadline, which lengthens the spacing of the frames sent meanwhile. When it
ends, the frames that waited behind the backlog leave back to back until the
lag is back at its value at design load.

9.9 Flush
---------

A new epoch and the zeroed time are taken by the sort domain on the same
clock edge. Hits that passed S1 in that cycle and hits in S2 and S3 are counted
in FLUSH, and the forwarding entry and any count read in flight are discarded.
A hit popped in that cycle is discarded with them and counted in FLUSH,
because the lane's datapath is reset for that one cycle. Clearing the
occupancy bits on the flush wins over an S3 write that sets one in the same
cycle. Each lane keeps a count of its resident hits, which gives the FLUSH
increment. RESET commands that share one hold start one run (section 6.3).
The epoch is one bit, so RESET commands in separate holds must lie more than
1 us apart, which is longer than the largest input FIFO latency.

10. Latency and Ring Budget
===========================

A hit must be accepted when it reaches the pins within 2 us of its received
timestamp, and it must leave within 5 us of its corrected timestamp. The terms
that set the sorter constants are given in the following table.

==============================================  ======================  =========
Term                                            Bound                   Ticks
==============================================  ======================  =========
Arrival tolerance                               2.000 us                250
Lag of the rx copy of the time                  32 ns                   4
Largest time-walk correction                    0.248 us                31
Pins to sorter write, worst case                0.500 us                63
Largest corrected age at the write                                      348
==============================================  ======================  =========

A corrected age of 348 ticks is a bucket age of at most 174, so W = 174. From
the age test at S1 to the count write being visible to the sequencer takes
three sort_clk cycles (36 ns, 2.25 buckets), so the first read of a bucket
waits until age R = W + 4 = 178. The newest tick of a bucket at age R is
355 ticks (2.84 us) old, and the frontier passes the bucket 24 ns later, when
that tick is 2.864 us old (section 9.4).

The worst case from pins to the write is made of 100 ns in the receiver and
decoder, 48 ns across the input FIFO, 108 ns of round-robin wait and 24 ns to
S1, which is 280 ns against the 500 ns allowed.

The arrival test accepts hits up to 8 ticks in the future, and the sort copy
of the time may lag the rx copy by up to five ticks, so the writer keeps bucket
ages down to -F = -8. A bucket is written in its next ring turn at the earliest
at age 256 - 8 = 248 of its previous turn. Retiring at A = 240 leaves eight
buckets, in which the frontier's pipeline (three cycles) and a queued read
complete.

The output budget is given in the following table for the worst case of one
filtered lane, a bucket b holding 36 hits on lane 1 or 3 and followed by a
full bucket b + 1. Its first hit leaves the filter only after all 72 reads of
both buckets have passed it, 87 sort_clk cycles after the frontier passes b.
A lone hit takes 11 cycles from the pass to the output FIFO write on lanes 0
and 2 and 17 cycles on lanes 1 and 3, which includes the wait for the frontier
to pass b + 1. The sorter testbench measures these figures (cases
lane_latency, filter_latency and age_limits) and checks every release time of
this case against the budget below (case lane_straddle_read, and
lane_straddle_read_lane0 for the same hits on lane 0). The registered busy
bucket of the filters adds no cycle to them, and the testbench gives the same
counts with it as without. An idle merge closes a frame one cycle (12 ns) later than
with the frontier of three cycles before, which the budget does not count.

==============================================  ===========
Term                                            Bound
==============================================  ===========
Age R, oldest tick of the bucket                2.856 us
Age R to the pass of the frontier               0.024 us
Pass to output write behind full b and b + 1    1.044 us
Left for the output FIFO and framer             0.876 us
Framer read to last bit at the pins             0.200 us
Framer deadline (600 ticks)                     4.800 us
==============================================  ===========

At the output capacity of 28.125 Mhit/s the 0.876 us between that output write
and the framer deadline hold 24 hits in the output FIFO before hits are
dropped. Each further hit of the same bucket is written one cycle (12 ns)
later, so in such a burst the later hits of the bucket are dropped at the
deadline and counted in DEADLINE. On lanes 0 and 2 the same hits are written
from 11 cycles after the pass, which leaves 1.788 us, or 50 hits. At design
load a bucket holds less than one hit on average and the same term is 17
cycles, which leaves 1.716 us, or 48 hits.

A hit accepted at the arrival limit of 2 us is therefore written to the output
FIFO at most 3.924 us after its corrected timestamp in this case, plus 12 ns
for each hit merged ahead of it. The framer takes it by the deadline of 4.8 us
or drops it and counts it in DEADLINE, and a hit taken by then has left the
pins by 5.0 us. At the output capacity the largest of these windows, the 50
hits of lanes 0 and 2, six frame markers (1.788 us touch at most three frame
periods) and the 16 words kept free for markers take 72 of the 512 words of
the output FIFO. Only a write rate above the output capacity fills it further.
The framer then drops stale words at up to 125 M/s against the merge's 83.33
M/s at most (section 9.8), so the FIFO holds no hit older than the deadline
for long. A hit is written at least 2.864 us after its timestamp, so at most
1.936 us of writes at 83.33 Mhit/s, 161 hits, wait in the FIFO, and with the
markers and the 16 reserved words the FIFO does not fill. A full FIFO refuses
hits and counts them in OUT_FULL.

The retirement of stale merge heads at age A leaves this budget intact. In its
worst case the first hit of b reaches the merge 89 cycles (1.068 us, 66.75
buckets) after the sort copy of the time shows age R, at bucket age 244, or
245 when that copy skips a tick, and the later hits of b follow one per cycle,
all past A, but a stale head is dropped only in a cycle in which its merge
node takes another input's hit or has no room. While the rest of the image is
quiet the node takes each of them as it comes, so all of them are written as
above (sorter cases filter_latency and lane_straddle_read). They are dropped
only when another input shows hits as old, that is when the merge is already
saturated, and then they are counted in RETIRE.

11. Counters and Drops
======================

Every hit that enters the image is either sent or counted in exactly one drop
counter. The counters are given in the following table. The register
addresses are in section 12.

==========================  ========  ===========  =========================================
Counter                     Domain    Scope        Counts
==========================  ========  ===========  =========================================
CODE_ERRORS                 rx        link         8b/10b code errors while synchronized
DISPARITY_ERRORS            rx        link         disparity errors while synchronized
PROTOCOL_ERRORS             rx        link         rows of section 3.3
SYNC_LOSSES                 rx        link         losses of synchronization, not retrain commands or receive resets
FRAMES                      rx        link         frames received
HIT_ERRORS                  rx        link         hits with bad parity or type
PRE_RESET                   rx        link         hits older than the last zero
LATE                        rx        link         hits more than 2 us old at arrival
EARLY                       rx        link         hits more than 64 ns in the future
LOST                        rx        link         FIFO full or sort domain in reset
HITS                        rx        link         hits written to the input FIFO
LOST_FRAMES                 rx        link         frames missed by their frame counter (8.4)
FIFO_DISCARD                sort      link         hits emptied from an input FIFO
WRITES                      sort      lane         hits written to the ring
EPOCH                       sort      lane         old-epoch hits at the writer
EARLY                       sort      lane         bucket age below -F at the writer
LATE                        sort      lane         bucket age above W at the writer
BUSY                        sort      lane         bucket not yet passed in its last turn
OVERFLOW                    sort      lane         fifth and later hit of a link in a bucket
RETIRE                      sort      lane         hits not read by age A, or dropped stale at a merge input
FLUSH                       sort      lane         hits discarded by a reset or new epoch
FILTER                      sort      module       fiber hits in single-hit clusters
MERGED                      sort      image        hits written to the output FIFO
OUT_FULL                    sort      image        hits refused by a full output FIFO
OUT_REFUSED                 sort      image        hits refused while tx is in reset
SENT                        tx        image        hits whose last bits reached the output cells
DEADLINE                    tx        image        hits past the framer's age limit (9.8)
EPOCH                       tx        image        old-epoch hits at the framer
FLUSH                       tx        image        hits discarded by a tx reset or a stop of tx_clk
FRAMES                      tx        image        frames sent
==========================  ========  ===========  =========================================

Once the image is quiet, verification checks the two accounting identities
below. FLUSH of a lane counts every hit taken from an input FIFO by that lane
and then discarded by a reset or a new epoch, wherever it was on the way to the
output FIFO. FLUSH of the tx domain counts the hits emptied from the output
FIFO after a tx reset and those cut from the line by a stop of tx_clk
(section 7.3).

* The sum of HITS over all links equals the sum of every FIFO_DISCARD, the
  lanes' EPOCH, EARLY, LATE, BUSY, OVERFLOW, RETIRE and FLUSH, FILTER_A,
  FILTER_B, MERGED, OUT_FULL and OUT_REFUSED.
* MERGED equals SENT, DEADLINE, EPOCH and FLUSH of the tx domain.

Hit and frame counters are 32 bits and wrap. Error and drop counters of the rx
domain are 16 bits and saturate, except LOST_FRAMES, which adds up to 65,535
at once and is 32 bits. All others are 32 bits and saturate.

12. Register Bus
================

12.1 SPI frame
--------------

The register port is an SPI slave in mode 0 (data sampled on the rising edge of
SCK, changed on the falling edge) with SCK at most 12.5 MHz, oversampled on
ref_clk. Every frame is 64 SCK cycles with SPI_CS_N low. Its fields are given
in the following table, MSB first.

=========  ======================  =========================================
SCK        Read frame              Write frame
=========  ======================  =========================================
1          MOSI 1                  MOSI 0
2-16       MOSI address[14:0]      MOSI address[14:0]
17-24      turnaround              MOSI data[31:24]
25-48      MISO data[31:8]         MOSI data[23:0]
49-56      MISO data[7:0]          turnaround
57-64      MISO status[7:0]        MISO status[7:0]
=========  ======================  =========================================

A read is issued after SCK 16 and a write after SCK 48. Each has eight SCK
cycles (640 ns at 12.5 MHz) to complete before its data or status is shifted
out. The status byte is given in the following table.

=====  ==================================================================
Bit    Meaning
=====  ==================================================================
7      always 1
3      address not decoded
2      previous access to that domain still outstanding, not issued
1      no answer within the timeout of 50 ref_clk cycles (400 ns), or the
       access was cut off by the target's reset, so the outcome is unknown
0      target domain in reset, not performed
=====  ==================================================================

A read that fails returns data 0. A frame that ends before its issue point
issues nothing, and a write frame cut after SCK 48 is performed. Bits
0 and 2 can be set together. SPI_CS_N must fall at least 8 ns before the first
rising SCK edge. A write of 1 to SOFT_RESET bit 0 starts the 16-cycle ref_clk
reset when SPI_CS_N rises, so the frame that wrote it still returns its
status.

12.2 Access into a clock domain
-------------------------------

The address bits 14:12 select the domain. An access to another domain crosses
on its own channel. The master writes the address and data registers, then
advances a 2-bit request tag in Gray order. The target takes the access when its
synchronized tag changes, performs it, and returns the tag with the read data.
The master accepts only an answer carrying the tag of its outstanding request.
It issues nothing to a domain while that domain's last request is unanswered,
and such an access completes at once with status bit 2. At the end of its reset
a target loads its last-seen tag from the synchronized request tag and answers
it without performing it, which frees the channel. The tags and the request
registers are reset only at power-up.

12.3 Register map
-----------------

The domains are given in the following table.

===============  ========  =============================================
Address          Domain    Content
===============  ========  =============================================
0x0000-0x0FFF    ref_clk   global registers
0x1000-0x1FFF    rx_l      links 0 to 17, index = link
0x2000-0x2FFF    rx_r      links 18 to 35, index = link - 18
0x3000-0x3FFF    sort      lanes, merge, filters
0x4000-0x4FFF    tx        framer
0x5000-0x5FFF    sort      time-over-threshold histograms
===============  ========  =============================================

The global registers are given in the following table. The snapshot copy of
every counter in every domain is read at the counter's address plus 0x20,
except for the histograms, whose copies are given with them.

=======  ============  ====  ==========================================================
Offset   Name          Mode  Content
=======  ============  ====  ==========================================================
0x000    ID            R     0x52444F31
0x001    VERSION       R     31:16 release major, 15:0 release minor (0x00020006)
0x002    STATUS        R     0 PLL_RX_L lock, 1 PLL_RX_R lock, 2 PLL_CORE lock,
                             4 to 7 rx_l, rx_r, sort, tx in reset, 8 epoch,
                             9 hold, 11:10 run state
0x003    SOFT_RESET    RW    0 ref_clk (pulse, reads 0), 1 rx_l, 2 rx_r, 3 sort, 4 tx
0x004    TIME_LOW      R     timestamp 31:0, latches 47:32 for TIME_HIGH. The time is
                             taken one ref_clk cycle before STATUS would be taken in
                             the same access.
0x005    TIME_HIGH     R     timestamp 47:32 as latched
0x006    SCRATCH       RW    any value
0x007    SNAPSHOT      W     any write takes a snapshot in every domain
0x008    CLEAR         W     any write clears RC_COMMANDS, RC_ERRORS, RC_RESETS, BUS_ERRORS
0x009    BUILD_ID      R     bits 159:128 of the git tree hash of rtl/ as synthesized
0x00A    BUILD_STATE   R     1:0 state of rtl/ at synthesis (section 12.4)
0x010    RC_COMMANDS   R     run-control commands decoded
0x011    RC_ERRORS     R     run-control code, disparity and unknown-command errors
0x012    RC_RESETS     R     RESET commands applied
0x013    BUS_ERRORS    R     accesses completed with a status error bit
=======  ============  ====  ==========================================================

The registers of one link are at domain base + 0x80 x index + offset, as
given in the following table. Domain-wide receive registers are at index 31.

=============  ==================  ====  ====================================================
Offset         Name                Mode  Content
=============  ==================  ====  ====================================================
0x00           LINK_STATUS         R     0 synchronized, 1 training, 8:2 tap, 15:9 width of the widest clean run in taps
0x01           LINK_CONTROL        RW    0 enable (1), 1 retrain (write 1, self-clearing)
0x08           CODE_ERRORS         R     counter
0x09           DISPARITY_ERRORS    R     counter
0x0A           PROTOCOL_ERRORS     R     counter
0x0B           SYNC_LOSSES         R     counter
0x0C           FRAMES              R     counter
0x0D           HIT_ERRORS          R     counter
0x0E           PRE_RESET           R     counter
0x0F           LATE                R     counter
0x10           EARLY               R     counter
0x11           LOST                R     counter
0x12           HITS                R     counter
0x13           LOST_FRAMES         R     counter of frames missed (section 8.4)
0x60-0x7F      WALK[0..31]         RW    correction in ticks for time over threshold 0 to 31, 0 after power-up
31, 0x00       TRAIN_STEP          RW    tap step, 1 to 16, default 4
31, 0x01       TRAIN_DWELL         RW    log2 of symbols per setting, 4 to 14, default 10
31, 0x02       SYNC_LOSS_LIMIT     RW    errors in 256 symbols, default 16
31, 0x03       CLEAR               W     clears the domain's counters
=============  ==================  ====  ====================================================

A disabled link is held untrained and receives nothing.

The sort domain registers are given in the following table. Lane *k* uses
base 0x3000 + 0x100 k.

====================  ====================  ====  ===========================================
Address               Name                  Mode  Content
====================  ====================  ====  ===========================================
lane + 0x00           WRITES                R     counter
lane + 0x01           EPOCH                 R     counter
lane + 0x02           EARLY                 R     counter
lane + 0x03           LATE                  R     counter
lane + 0x04           BUSY                  R     counter
lane + 0x05           OVERFLOW              R     counter
lane + 0x06           RETIRE                R     counter of hits not read by age A, or dropped stale at a merge input
lane + 0x07           FLUSH                 R     counter
lane + 0x10 + i       FIFO_DISCARD[i]       R     counter of local link i, 0 to 8
0x3400                MERGED                R     counter
0x3401                OUT_FULL              R     counter
0x3402                OUT_REFUSED           R     counter
0x3403                FILTER_A              R     counter, module A
0x3404                FILTER_B              R     counter, module B
0x3800                CLEAR                 W     clears the domain's counters
0x3801                FIBER_WINDOW          RW    0 to 2 ticks, default 2
0x3802                FIBER_FILTER_ENABLE   RW    0 pass every fiber hit, 1 filter (default)
0x3803                SORT_STATUS           R     7:0 frontier age in buckets
0x5000 + 32 l + t     HISTOGRAM[l][t]       R     hits of link l with payload bits 4:0 = t
====================  ====================  ====  ===========================================

HISTOGRAM[l][t] counts the hits of link l written at S3 (counted in WRITES)
whose payload bits 4:0 equal t, which are the time over threshold of a pixel
hit and the low five energy bits of a fiber hit. The 1,152 histograms are
32-bit saturating counters with snapshot copies at 0x5800 + 32 l + t. They
are cleared at power-up and by the sort domain's CLEAR, and a sort reset
leaves them. A SNAPSHOT or CLEAR takes a hit exactly when it takes the hit in
its lane's WRITES, so below saturation the histograms of a lane's nine links
add up to its WRITES. A hit at S3 in the cycle before a datapath reset is
counted in FLUSH and in no bin. The exception is a hit held back by a
histogram read, which is counted up to two cycles late (interface document,
section 8.4).

The tx domain registers are given in the following table.

=======  ============  ====  ==============================
Address  Name          Mode  Content
=======  ============  ====  ==============================
0x4000   SENT          R     counter
0x4001   DEADLINE      R     counter
0x4002   EPOCH         R     counter
0x4003   FLUSH         R     counter
0x4004   FRAMES        R     counter
0x4010   CLEAR         W     clears the domain's counters
=======  ============  ====  ==============================

Reading an address that no register decodes, or a write-only register,
returns 0 with status bit 3. Writing a read-only register changes nothing and
sets status bit 3. Addresses 0x6000 to 0x7FFF return status bit 3 at once.

12.4 Image identification
--------------------------

VERSION gives the release of the image, 2.6 in this release. BUILD_ID holds
the first eight hexadecimal digits of the git tree hash of the rtl/ folder
from which the image was synthesized. The hash covers the names, modes and
content of the files, so an image rebuilt from unchanged RTL keeps its
identifier whatever the commit. The synthesis flow computes it from the
checkout, with uncommitted and untracked files hashed as they are.
BUILD_STATE tells how the identifier was obtained, as given in the following
table.

=====  ================================================================
Value  State of rtl/ at synthesis
=====  ================================================================
0      unknown: no git repository or no commit, and BUILD_ID reads 0
1      clean: equal to the commit checked out
2      modified: uncommitted or untracked files, hashed as they are
3      reserved
=====  ================================================================

A BUILD_STATE of 0 marks an image of unknown origin. A release is built only
from state 1, with no file under rtl/ that git ignores. The identifier names
the RTL, not the constraints or the speed grade, which the release package
records. The bitstream carries BUILD_ID as its USERCODE, so a JTAG station
reads it without the register port.

13. Snapshot
============

A SNAPSHOT command or a write to SNAPSHOT makes every domain copy all its
counters at once into their snapshot registers. Snapshot requests are spaced
at least four ref_clk cycles apart, and a register write that comes within that
gap of a command joins its snapshot. Each domain copies on the first edge of
its own clock at which it sees the synchronized command, so all counters of
one domain are taken in the same cycle, and the domains within four cycles of
their clocks of one another (48 ns). A RUN-control SNAPSHOT acts on the same
reference edge on every board.

Each CLEAR register clears the live counters of its own domain, and the
global CLEAR those of the ref_clk domain. Snapshot copies are kept.

14. Model Checking
==================

The bucket protocol and the lane write pipeline were checked in Murphi models
before the sorter RTL. The models, their sizes, what they leave out and their
results are described in the sorter model document. They settled the rules in
the following table, and each counterexample of a broken variant is a
testbench case.

==========================================================  ==================================
Rule                                                        Model that forced it
==========================================================  ==================================
BUSY when age + 256 is at most the frontier age             bucket (as first written, every
                                                            hit was dropped)
Queued reads of a bucket at age A dropped all at once       bucket (one per cycle fell behind
                                                            and a slot was overwritten)
Forwarding from S3 and from the hit that left S3            pipeline (S3 alone overwrote a
                                                            slot after one idle cycle)
R - W of at least 3 with the occupancy bit sampled in the   pipeline (R - W = 2 let writer and
sequencer's first stage                                     sequencer touch one bit)
Each lane reads on its own occupancy bit                    bucket (the ORed bit re-read a
                                                            stale count, DR-02)
Hit write at S4 read only after it lands: R - W of 4, or    pipeline (R - W = 3 with the hits
R - W of 3 with the hits read after the count read cycle    read in the count read cycle
                                                            returned the slot's old content)
==========================================================  ==================================
