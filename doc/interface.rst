.. ============================================================================
.. interface.rst
.. Ports, registers, unit boundaries and contention outcomes
.. ============================================================================

=========================
Readout Image Interfaces
=========================

1. Top-Level Ports
==================

The image has the ports in the following table. Package pins and banks are in
the pin and bank plan.

============  =====  ======  =========  ====================================================
Port          Width  Dir     Standard   Function
============  =====  ======  =========  ====================================================
ref_clk       1      in      LVDS       125 MHz reference, 100 ohm on die
link_rx       36     in      LVDS       sensor links, 400 Mb/s 8b/10b, 100 ohm on die
out_tx        3      out     LVDS       output lanes 0 to 2, 500 Mb/s 8b/10b
rc_in         1      in      LVCMOS33   run-control stream, 125 Mb/s 8b/10b
spi_sck       1      in      LVCMOS33   SPI clock, mode 0, at most 12.5 MHz
spi_cs_n      1      in      LVCMOS33   SPI select, active low
spi_mosi      1      in      LVCMOS33   SPI data in
spi_miso      1      out     LVCMOS33   SPI data out, driven low while SPI_CS_N is high
============  =====  ======  =========  ====================================================

The image has no reset pin. The power-up reset follows configuration and
lasts 1024 ref_clk cycles.

2. Link Inputs
==============

A link carries the symbol stream of section 3 of the specification. Its bit
rate is exactly 400 Mb/s with respect to ref_clk, and its phase is arbitrary
and may wander slowly. The receiver tolerates a wander of 0.1 UI per
millisecond without errors, and a larger step costs one sync loss and a new
training. The results a sensor sees are the per-link counters and status of
section 12.3 of the specification.

3. Output Lanes
===============

The three lanes carry the stream of section 5 of the specification. Symbol
boundaries are aligned on the three lanes to within one tx_eclk cycle (4 ns)
at the pins.

During a tx soft reset the lanes finish the symbols already queued and then
send K28.5, so the receiver keeps its alignment. A loss of PLL_CORE lock holds
the lanes low from within 40 ns of the drop until about 420 ns after the lock
returns, and cuts the item on the line (specification 7.3). After the restart
the lanes send at least 16 idle slots and then the next frame header, and no
part of an item from before the stop is sent. The receiver must close the cut
frame, which has no trailer, when a lane loses alignment.

4. Run-Control Input
====================

The stream and its commands are given in section 6 of the specification. A
command acts on ref_clk edge *n* + 32, where edge *n* captures the command's
last bit.

5. SPI Port
===========

The frame and status are given in section 12 of the specification. SPI_CS_N
must stay high for at least one SCK period between frames. MOSI and SPI_CS_N
are sampled by the oversampling logic on ref_clk, and MISO changes at most
24 ns (three ref_clk cycles) after the falling SCK edge that shifts it, plus
the pad delay.

6. External Timing Budgets
==========================

Each budget is given for speed grade 8 and speed grade 7. Figures marked
*assumed* are board or partner figures that the image cannot check. Figures
marked *model* are the maximum values of the Trellis timing model installed
with nextpnr (database ECP5, timing, speed_8 and speed_7). The others come
from the design. Section 6.6 gives the part of these paths that nextpnr
times.

6.1 SPI
-------

The SPI budget at 12.5 MHz is given in the following table. SCK passes the
input buffer to the first synchronizer stage in the fabric, and MISO leaves a
fabric flip-flop through the output buffer.

=========================================================  =========  =========
Item (ns)                                                  Grade 8    Grade 7
=========================================================  =========  =========
SCK half period                                            40.00      40.00
SCK input buffer, LVCMOS33 pad to fabric (model)           0.97       1.06
SCK falling edge to MISO change, synchronizer and logic    24.00      24.00
MISO flip-flop clock to output (model)                     0.40       0.46
MISO output buffer, LVCMOS33 fabric to pad (model)         2.19       2.43
Routes in the device and trace to the controller           5.81       5.81
(assumed)
Crate controller input setup (assumed)                     5.00       5.00
Margin                                                     1.63       1.24
=========================================================  =========  =========

The 24 ns are three ref_clk cycles: up to one cycle until the first stage
samples the falling edge, one in the second stage and one to the MISO
flip-flop. An 8 ns allowance for the output pad and trace is split into the
model's buffer delay and 5.81 ns of assumed routes and trace. On the committed
seed at grade 8 the routes take 2.65 ns (1.06 ns from the SCK buffer to the
first stage, 1.59 ns from the MISO flip-flop to its buffer), which leaves
3.16 ns for the trace. At grade 7 the margin shrinks by 0.39 ns to 1.24 ns,
all of it in the model's buffer and flip-flop delays, and the routes were not
measured.

6.2 Run control
---------------

The run-control bit is captured in the IDDRX1F of its pin on the rising
ref_clk edge. The budget is given in the following table for one bit of
8 ns.

=========================================================  =========  =========
Item (ns)                                                  Grade 8    Grade 7
=========================================================  =========  =========
Bit period                                                 8.00       8.00
IDDRX1F setup plus hold at D (model)                       0.50       0.57
Spread of the LVCMOS33 input buffer delay (model)          0.05       0.10
Clock insertion to the input cell, its variation           0.95       0.95
(assumed)
Jitter of reference and stream at the board (assumed)      0.50       0.50
Skew of the stream against ref_clk, fixed per board        4.00       4.00
(assumed, set by the clock and reset distribution)
Margin                                                     2.00       1.88
=========================================================  =========  =========

The capture window at the pad is taken as 1.5 ns at grade 8 (assumed). The
model accounts for 0.55 ns of it, and the remaining 0.95 ns is an assumed
allowance for the clock insertion, which is kept at grade 7.

Every board sees the stream with the same fixed latency from the clock and
reset distribution, so the arrival window that section 6.2 of the
specification relies on is this 4 ns skew window.

6.3 Input links
---------------

Each link is sampled by its DELAYF and IDDRX2F on the 200 MHz edge clock of
its side and trained per link (section 8.1 of the specification), so the
budget is a data eye and a delay range rather than a setup and hold window.
The figures for one bit of 2,500 ps are given in the following table.

==========================================================  =========  =========
Item (ps)                                                   Grade 8    Grade 7
==========================================================  =========  =========
Bit period at 400 Mb/s                                      2,500      2,500
Data eye at the pins, jitter and crosstalk included         1,250      1,250
(assumed)
Sampling aperture, IDDRX2F setup plus hold at D (model)     382        420
Training resolution, TRAIN_STEP 4 taps of 25 ps, half step  50         50
Phase wander until the next sync loss (0.1 UI/ms, assumed)  250/ms     250/ms
Edge clock half period                                      2,500      2,500
Minimum edge clock pulse width of IDDRX2F (model)           1,250      1,524
Margin on each side of the sampling point after training    384        365
==========================================================  =========  =========

The margin is half the eye less half the aperture and the half step. The
training places the sampling point by the edges it observes, so the split of
the aperture into setup and hold (284 and 98 ps at grade 8, 365 and 55 ps at
grade 7) does not enter the margin, only its width. The DELAYF spans 128 taps
of 25 ps (taken from the behavioural model of the cell, since the timing model
gives no DELAYF figure), 3,200 ps, which is more than one bit period, so a
clean setting exists at every link phase. In the training sweep over 103
serializer phases, with drift and an aperture of 100 ps, every data edge
stayed at least 600 ps from the sampling instant (link-training run record).
That sweep used an aperture narrower than the model's, so it does not check
the margin of this table. A wander beyond the margin costs one sync loss and a
new training (section 2). In the top-level testbench a wander of one bit on
one link, made in 0.5 us, cost 16 code errors, one sync loss 0.38 us after the
first error and a new training of 10.7 us at TRAIN_STEP 16 and TRAIN_DWELL 4,
while the other 35 links and the stream went on and every frame kept its
period (drifting-links run record). Hits that the sensor sends from the slip
until the link is synchronized again are lost and not counted, because hits
are taken only from a synchronized link (section 8.1 of the specification).
The frames that carried them are counted in LOST_FRAMES by the first frame
whose counter is read after the training (section 8.4 of the specification).

6.4 Output lanes
----------------

The lanes are driven by ODDRX2F cells on the 250 MHz edge clock of bank 3
with a bit period of 2,000 ps. The upstream receiver recovers its own clock
from each lane, so the budget is the skew between lanes and the jitter that
the receiver must track, as given in the following table.

==========================================================  =========  =========
Item (ns)                                                   Grade 8    Grade 7
==========================================================  =========  =========
Lane-to-lane skew inside the image, one tx_eclk cycle       4.00       4.00
Spread of the ODDRX2F and LVDS buffer delay (model)         0.01       0.01
Board and cable skew between lanes (assumed)                1.00       1.00
Deskew range of the upstream receiver (assumed)             8.00       8.00
Margin                                                      2.99       2.99
Edge clock half period                                      2.00       2.00
Minimum edge clock pulse width of ODDRX2F (model)           1.25       1.43
==========================================================  =========  =========

The delay from the edge clock to the pad through the ODDRX2F and the LVDS
output buffer is 1.94 ns at grade 8 and 2.15 ns at grade 7 (model). It is the
same on the three lanes and only its spread (6 ps and 12 ps) enters the
skew. The output jitter is that of PLL_CORE and the output buffer, which the
image does not measure. The upstream receiver's jitter tolerance must cover
it (assumed).

6.5 Reference clock
-------------------

The 125 MHz reference enters on an LVDS pair and drives the ref_clk global
network and the three PLLs. Its requirements are given in the following
table and are the same at both grades.

==========================================================  ============
Item                                                        Value
==========================================================  ============
Frequency                                                   125 MHz
Frequency tolerance, shared by every board (assumed)        100 ppm
Duty cycle at the pins (assumed)                            45 to 55 %
Period jitter within the PLL input limit (assumed)          100 ps
==========================================================  ============

The links and the run-control stream are mesochronous with this clock, so a
shared frequency error moves no data relative to it. The timestamp counts its
edges, and the run-control budget of section 6.2 relies on its skew between
boards being fixed. The LVDS input buffer adds 0.44 ns at grade 8 and 0.47 ns
at grade 7 (model), which shifts ref_clk and the PLL inputs alike.

6.6 Paths timed by nextpnr
--------------------------

nextpnr-ecp5 0.11.1 times an I/O cell (IOLOGIC) only on its fabric side. The
ports on the SCLK side are taken as registers with a fixed clock to output
of 0.5 ns and a fixed setup of 0.1 ns at every speed grade, in place of the
model's figures (0.28 and 0.32 ns clock to output of IDDRX1F at grades 8 and
7). The pad side, the DELAYF, the edge clock side and the minimum pulse
widths are not timed. A path from an input pad to a fabric flip-flop (SCK,
MOSI, SPI_CS_N) is reported as an unconstrained maximum delay. The budgets of
this section therefore cover the pad side at both grades, and nextpnr's
result covers the fabric side. This was seen in a probe run of an IDDRX1F
and an ODDRX1F at both grades (runs/iologic-timing-probe.md). The treatment
of IDDRX2F and ODDRX2F is taken from nextpnr's timing code and was not seen
in a run.

7. Contention Outcomes
======================

Wherever two requests can meet on one address or resource, the outcome is
given in the following table.

=====================================================  ==============================================================
Meeting                                                Outcome
=====================================================  ==============================================================
Two hits of one lane on one bucket count, back to      Each sees the other's count through forwarding. The earlier
back, from one link or from several                    popped takes the lower slot. Hits beyond four per link and
                                                       bucket are dropped and counted in OVERFLOW.
Writer setting and sequencer clearing one occupancy    Cannot happen. The writer touches buckets of age at most
bit                                                    W + 3 = 177 and the sequencer buckets of age 178 to 243, and a
                                                       testbench assertion checks it.
New-turn write and old-turn read of one bucket         Cannot happen. Writes start at previous-turn age 248 and reads
                                                       stop at age 240. A write that would meet an unpassed bucket is
                                                       dropped and counted in BUSY.
Counter read while the counter increments              The read returns the value before or after the increment,
                                                       never a mix. It is taken in the counter's own domain in one
                                                       cycle.
Counter clear while the counter increments             The clear wins, and the increment is lost.
Snapshot while a counter increments                    The snapshot holds the value before or after, as for a read.
LOST_FRAMES add and a read, SNAPSHOT or CLEAR of its   A frame's add, up to 65,535, is taken in the rx_clk cycle in
link                                                   which its PROTOCOL_ERRORS count is taken. A read or snapshot
                                                       holds the count before or after the whole add, never a part of
                                                       it, and a snapshot takes the protocol error of that frame on
                                                       the same side. A CLEAR in the cycle of the add wins, and the
                                                       add is lost. The expected frame counter is kept.
Access to a domain during its reset                    Not performed. Status bit 0, read data 0.
Access in the first cycles after a domain's reset      Performed once with status 0x80, not performed with status
ends, or as its reset begins                           bit 0, or reported with bit 1 (outcome unknown). It is never
                                                       performed twice or performed without being reported.
Access while the previous access to that domain is     Not issued. Status bit 2.
unanswered
Walk table write while hits of that link are decoded   A hit uses the old or the new entry, never a mix.
RESET command during hold of an earlier RESET          Each RESET zeros the timestamp at its own edge n + 32, and hold
                                                       lasts from the first edge n + 16 to the last edge n + 48. Only
                                                       the first zero toggles the epoch, so the destinations start
                                                       one run from the time after the last zero. RESET commands in
                                                       separate holds must lie more than 1 us apart.
SPI frame when the ref_clk soft reset begins           The frame is abandoned and nothing further is issued from it.
Soft reset of ref_clk while an access is outstanding   The request tags keep their state. No access is issued to that
                                                       domain until its answer arrives.
Input FIFO write while the sort domain is in reset     Refused and counted in LOST.
Output FIFO write while the tx domain is in reset      Refused and counted in OUT_REFUSED.
PLL_CORE lock loss while a hit is on the lanes         The hit is cut and never completed after the restart. It is
                                                       counted in the tx domain's FLUSH, or in SENT when its last
                                                       bits were already in the output cells (specification 7.3).
Histogram read and a hit of its bin                    The read counts exactly the hits that its lane wrote at S3
                                                       before the cycle of the request, less those held back by
                                                       an earlier read (section 8.4).
Histogram read while its lane writes at S3             The write of that cycle is held and counted up to two
                                                       cycles later, in order. A read waits while it would hold a
                                                       write longer (section 8.4).
SNAPSHOT or CLEAR while histogram bins increment       A hit is before the event exactly when it is before it in
                                                       its lane's WRITES, so the SNAPSHOT copies it or the CLEAR
                                                       clears it. A hit held back by a read can fall after it.
SNAPSHOT and CLEAR in one cycle, histograms            The snapshot copies take the counts before the CLEAR, as
                                                       the counter bank does.
=====================================================  ==============================================================

8. Unit Boundaries
==================

8.1 Timestamp distribution
--------------------------

The run-control block drives the bus in the following table from ref_clk
flops. Each destination takes it through a two-flop synchronizer.

============  =====  ==============================================================
Signal        Width  Meaning
============  =====  ==============================================================
time_gray     48     timestamp in Gray code
time_hold     1      hold flag, section 6.3 of the specification
time_epoch    1      run epoch
time_young    1      timestamp below 2^15 (receivers derive their own from bits 47:15)
snapshot      1      toggles once per snapshot
============  =====  ==============================================================

A destination's time receiver gives now (binary, as wide as the destination
needs), now_epoch, now_young and now_valid. It updates these only when hold
is clear in two successive synchronized samples, and takes now_young from
Gray bits 47:15 of the value it took, because time_young changes at 2^15
without hold. now_valid rises with the first value taken after the receiver's
reset and stays high through hold. The request data of the register bus leads
its tag by one cycle on each side, and the answer data leads its tag the same
way. The routed skew of time_gray
into each destination must stay below the shorter of the two clock periods
less setup.

8.2 Register bus inside a domain
--------------------------------

A domain's bus target presents each access to its register blocks on the
signals in the following table, all on the domain's clock.

================  =====  ====  ========================================================
Signal            Width  Dir   Meaning
================  =====  ====  ========================================================
bus_request       1      out   one-cycle strobe
bus_write         1      out   1 write, 0 read
bus_address       15     out   full address
bus_write_data    32     out   write data
bus_done          1      in    one-cycle strobe from the block that decodes the address
bus_read_data     32     in    read data with bus_done, 0 from blocks that do not answer
================  =====  ====  ========================================================

A block answers within eight cycles. No answer in eight cycles is a decode
error. A block that does not decode the address stays silent.

8.3 FIFO ports
--------------

The receive side writes each input FIFO with a 36-bit word (specification,
section 4.2) and sees full and the synchronized reset of the sort domain. The
sorter reads each input FIFO in first-word-fall-through mode and may discard
its contents in one request. The sorter writes the output FIFO (specification,
section 9.7) and sees its free space and the synchronized reset of the tx
domain. The output FIFO's discard request is not used.

8.4 Histogram write tap
-----------------------

Each sorter lane gives the histograms the hit it writes at S3 in the same
cycle, on the signals in the following table.

===============  =====  ==============================================
Signal           Width  Meaning
===============  =====  ==============================================
write_tap_valid  1      a hit is written at S3 (counted in WRITES)
write_tap_link   4      local link, 0 to 8
write_tap_bin    5      payload bits 4:0 of the hit
write_flush      1      the lane's datapath reset (sort reset or new epoch)
===============  =====  ==============================================

A hit written at S3 in the cycle before write_flush is asserted is not counted,
because the lane counts that hit in FLUSH and not in WRITES.

A hit written at S3 in cycle t is counted in cycle t + 2. A histogram read
takes its lane's histogram pipeline for one cycle, the cycle after the
request, and is answered 6 cycles after the request. A write that arrives
in a cycle taken by a read is held, and later writes follow it in order,
so each read delays the writes of its lane by one cycle until a cycle
without a write. No write is held for more than two cycles. A read that
would hold one longer waits for a cycle without a write.

A read waits only when its lane has written in every cycle since the
second-last histogram read of that lane. Register accesses are at least one
SPI frame apart (64 SCK cycles, 426 sort_clk cycles at 12.5 MHz), so that
would take 852 writes in 10.2 us. The nine links of a lane deliver at most
9 x 8 Mhit/s x 10.2 us = 737 hits in that time, plus the few words that wait
in their input FIFOs (section 8.3 of the specification), so a read never
waits in operation. The unit testbench holds a lane at one write per cycle
to make a read wait.

9. Image Identification
=======================

VERSION, BUILD_ID and BUILD_STATE (specification, sections 12.3 and 12.4) are
constants of the image. They are read over the SPI port like any global
register, and a write to BUILD_ID or BUILD_STATE changes nothing and returns
status bit 3. The synthesis flow (``make synth``) computes BUILD_ID and
BUILD_STATE from the checkout with ``scripts/build_id.py`` and sets them as
parameters of readout_top. Place and route packs BUILD_ID into the bitstream
as its USERCODE, which the JTAG port returns once the device is configured,
without the register port. The values are seen in the places given in the
following table.

===========  ============  ========  =====================================
Value        SPI address   JTAG      Package manifest
===========  ============  ========  =====================================
VERSION      0x0001        none      Release line
BUILD_ID     0x0009        USERCODE  BUILD_ID line, USERCODE line
BUILD_STATE  0x000A        none      BUILD_STATE line
===========  ============  ========  =====================================

A board is identified by comparing BUILD_ID or the USERCODE with the
manifest of the package that was loaded. An image of state 2 was built from
uncommitted RTL and can be traced only to the tree recorded in its manifest.

``make package`` writes the package of the committed seed of a speed grade,
with the files given in the following table. The bitstream and the SVF come
from one ecppack call on the routed configuration, so both carry the same
USERCODE.

==============  ==============================================================
File            Content
==============  ==============================================================
readout.bit     compressed bitstream, equal to the place-and-route run's own
readout.svf     the same bitstream as an SVF file for a JTAG player
manifest.txt    commit, identification, seed, clocks, utilization, SHA-256 sums
timing.txt      output of the timing check on the run
ecpunpack.log   ecpunpack of readout.bit, with the USERCODE it reads back
==============  ==============================================================
