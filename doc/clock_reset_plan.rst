.. ============================================================================
.. clock_reset_plan.rst
.. Clocks, PLL settings, resets and clock-domain crossings
.. ============================================================================

=========================
Clock and Reset Plan
=========================

1. Clock Tree
=============

The 125 MHz reference enters on the LVDS pair at ball J20 (PCLKT2_0) in bank 2.
A global buffer (DCCA) drives ref_clk for the timestamp, run control and
register bus. The same pad feeds PLL_CORE directly, and the two receive PLLs
take the reference from the global network. No PLL sits in the path of
ref_clk, so a PLL's lock never shifts the edge on which the timestamp is
zeroed.

The PLL settings are given in the following table. All three use internal
feedback on CLKOP (INT_OP).

==========  =======  ========  =========  ========  ==========  =====================
PLL         Site     CLKI_DIV  CLKFB_DIV  VCO       Output      Divider
==========  =======  ========  =========  ========  ==========  =====================
PLL_RX_L    LL       5         8          800 MHz   200 MHz     CLKOP_DIV 4
PLL_RX_R    LR       5         8          800 MHz   200 MHz     CLKOP_DIV 4
PLL_CORE    UR       1         2          750 MHz   250 MHz     CLKOP_DIV 3
                                                    83.33 MHz   CLKOS_DIV 9
==========  =======  ========  =========  ========  ==========  =====================

Both releases keep CLKOS_DIV at 9 at speed grades 8 and 7 (specification,
section 2). sort_clk leaves the PLL through a global buffer.

The edge clocks and dividers are given in the following table. nextpnr places
tx_eclk first on ECLK0 of bank 3, so the right receive clock needs one
ECLKSYNCB per bank. Each CLKDIVF divides only the edge clock with its own
index, and a PLL reaches ECLKSYNCB only on its own side. The experiments that
established these rules are recorded under runs/.

============  ===================  ==============================  =========================
Edge clock    ECLKSYNCB            Banks served                    CLKDIVF /2
============  ===================  ==============================  =========================
rx_eclk_l     one, bank 7          7, and 6 over the neighbour     rx_clk_l, 100 MHz
rx_eclk_r     two, banks 2 and 3   2 and 3                         rx_clk_r from the bank 3
                                                                   copy, 100 MHz
tx_eclk       one, bank 3          3                               tx_clk, 125 MHz
============  ===================  ==============================  =========================

A start sequencer on ref_clk waits for each PLL's lock, holds the edge clock
with ECLKSYNCB STOP, releases the divider and the DDR registers, and then lets
the edge clock run, so every divider and gearbox of a side starts on the same
first edge. A loss of lock repeats the sequence.

2. Resets
=========

The power-up reset lasts 1024 ref_clk cycles after configuration. Every domain
derives two resets from it, as given in the following table. Power-up and the
lock or start-sequence sources assert them asynchronously, and both release on
two edges of the domain's clock. The SOFT_RESET bits of rx_l, rx_r, sort and
tx pass a two-flop synchronizer on the domain clock and set the domain reset
on an edge of that clock, and the ref_clk pulse sets it on a ref_clk edge.
A register kept through the domain reset reads the logic that the reset
clears only through the reset itself (specification, section 7.1), which
`scripts/check_resets.py` checks on the synthesized netlist in `make test`. The ref_clk
domain takes the power-up reset from its own counter, which releases on the
same edge as the shared one that holds the PLLs, the start sequencers and
the other domains. A single hold flip-flop is placed between its loads at
the device edges, and its route to the ref_clk reset synchronizer is timed
as a ref_clk path.

========  ==================================  ====================================================
Domain    Domain reset sources                Power-up reset (por) holds
========  ==================================  ====================================================
ref_clk   power-up, SOFT_RESET bit 0 (pulse)  configuration, counters, timestamp, epoch, run
                                              control, request tags and request registers
rx_l      power-up, PLL_RX_L start sequence,  configuration, walk tables, counters, input FIFO
          SOFT_RESET bit 1                    write pointers, time receiver, bus target tags
rx_r      power-up, PLL_RX_R start sequence,  the same for links 18 to 35
          SOFT_RESET bit 2
sort      power-up, PLL_CORE lock,            configuration, counters, FIFO read and write
          SOFT_RESET bit 3                    pointers, time receiver, bus target tags
tx        power-up, PLL_CORE start sequence,  counters, output FIFO read pointer, time
          SOFT_RESET bit 4                    receiver, bus target tags
========  ==================================  ====================================================

The rx and sort resets are split among their loads in identical copies of
the last synchronizer stage (``reset_sync`` COPIES, ``domain_reset``
POR_COPIES and RST_COPIES), each a flip-flop of its own on the same edge,
which the placer can put near its loads: each rx domain reset in 19 copies,
one for the side's own logic and one for each link; each rx power-up reset in
nine (bus access, the side's own logic, input FIFO write sides and one for
each group of three links, which share their counter clears); the sort power-up reset in three (sorter and bus access, read sides of
the input FIFOs of links 0 to 17 and of links 18 to 35); and the tx domain
reset in two (bus access and output FIFO, transmitter). The sorter gives its
read sequencer a copy of the datapath reset of its own. Before the
split, the rx domain resets reached about 8,400 registers each, and router1
(nextpnr's default router) repeats work in proportion to a net's loads for
every arc of that net that it routes again, which stopped three of four
grade-7 seeds of release 2.4 unrouted at 9,000 s. With the rx and sort
copies alone every seed routed, but the grade-7 critical paths of tx_clk and
of the rx clocks started at the one tx reset flip-flop and at the rx power-up
copy shared with the bus access, both placed far from the framer and the
links; the transmitter and link group copies mend that. Every copy is the same
register: ``domain_reset`` and the sorter assert it in simulation, the
sorter's proof asserts it formally, and the common unit test checks it for
``reset_sync``.

Within the control path the ref_clk soft reset and each bus target's domain
reset pass through a two-flop synchronizer and act synchronously, so a reset
never lands in the middle of a tag update. The transmit domain also takes the
reset of its output cells through a synchronizer of its own (line_cut), which
tells a stop of tx_clk from a soft reset and empties the framer's symbol queue
after the restart. What a reset of each domain does is
given in section 7 of the specification.

3. Clock-Domain Crossings
=========================

3.1 Classes
-----------

Every crossing endpoint of the routed image falls into one of the classes in
the following table. The crossing check reads the routed report and netlist,
places each endpoint in its class and bounds it from the routed delays. An
endpoint that fits no class fails the check, and no endpoint is excused by
its name. Ts and Td are the source and destination periods, and the setup
time that nextpnr applies to a flip-flop data input is 0 ns.

=====  ==============================  ========================================  ==========================
Class  Name                            Recognized by                             Bound
=====  ==============================  ========================================  ==========================
(a)    synchronizer first stage        ``sync_`` in the register name, data      skew of the bus below
                                       straight from one register of one clock,  the shorter of Ts and Td
                                       output only to flip-flop data inputs
(b)    held data, synchronized enable  data straight from one register of one    latest arrival below 2 Td
                                       clock, clock enable a function of a
                                       later synchronizer stage whose first
                                       stage samples the same clock
(c)    dual-clock block RAM            RAM with ports on two clocks              none, see below
(d)    asynchronous reset input        reset input of a reset synchronizer       none, see below
                                       stage or synchronizer stage, or of a DDR
                                       I/O cell whose clocks pass an ECLKSYNCB
                                       stopped from the reset's clock
(f)    no destination clock            output pins and clock-control inputs      none
=====  ==============================  ========================================  ==========================

A Gray bus changes one bit per source cycle, so a skew below the shorter period
lets every destination edge see either the old or the new value. Held data may
launch on the edge that launches its qualifier. Its register is enabled at the
earliest on the third destination edge after that, which leaves two
destination periods. A block RAM port takes only signals of its own clock, and
a word is read only after its write pointer has crossed, so the RAM itself
needs no routed bound. Reset assertion from power-up and lock sources is
asynchronous by design, a soft reset asserts after its synchronizer, and the
release is synchronized by the stages behind it.

3.2 Crossings of the image
--------------------------

Every crossing of the image is given in the following table, with its class
and routed bound. Bounds are those of section 3.1 for the plan periods.

===================  ================  ============================  =====  ==================  ======================================
From                 To                Signal                        Class  Bound               Method
===================  ================  ============================  =====  ==================  ======================================
rx_clk_l, rx_clk_r   sort_clk          hits, 36 links                (c)    none                input FIFO storage
rx_clk_l, rx_clk_r   sort_clk          FIFO write pointers           (a)    skew 10 ns          Gray, two flops
sort_clk             rx_clk_l,         FIFO read pointers            (a)    skew 10 ns          Gray, two flops
                     rx_clk_r
sort_clk             tx_clk            sorted hits, frame markers    (c)    none                output FIFO storage
sort_clk             tx_clk            FIFO write pointer            (a)    skew 8 ns           Gray, two flops
tx_clk               sort_clk          FIFO read pointer             (a)    skew 8 ns           Gray, two flops
FIFO read side       FIFO write side   discard hold request          (a)    Tw, see below       two flops, read pointer held meanwhile
FIFO write side      FIFO read side    discard acknowledge           (a)    none, one bit       two flops
ref_clk              rx, sort, tx      time_gray (48), hold, epoch   (a)    skew 8 ns           Gray bus, two flops, hold around a zero
ref_clk              rx, sort, tx      snapshot toggle               (a)    none, one bit       toggle, two flops, 4 cycles apart
ref_clk              rx, sort, tx      register request tag          (a)    skew 8 ns           Gray tag, two flops
ref_clk              rx, sort, tx      request address, data, write  (b)    20, 24, 16 ns       held from one cycle ahead of the tag,
                                                                                                taken when the synchronized tag moves
rx, sort, tx         ref_clk           register answer tag           (a)    skew 8 ns           Gray tag, two flops
rx, sort, tx         ref_clk           answer data and error         (b)    16 ns               held from one cycle ahead of the tag,
                                                                                                taken per channel when the
                                                                                                synchronized tag moves
rx, sort, tx         ref_clk           domain in reset               (a)    none, one bit       two flops
sort_clk             rx_clk_l,         sort in reset                 (a)    none, one bit       two flops
                     rx_clk_r
tx_clk               sort_clk          tx in reset                   (a)    none, one bit       two flops
ref_clk              every domain      power-up reset                (d)    none                reset synchronizer
ref_clk              rx, sort, tx      soft reset level              (a)    none, one bit       two flops, then a synchronous set
ref_clk              tx_clk            output cell reset to framer   (d)    none                reset synchronizer (line_cut)
ref_clk              rx, tx DDR cells  DDR register reset            (d)    none                start sequence, edge clock stopped
ref_clk              clock control     divider reset, ECLK stop      (f)    none                start sequence
ref_clk              pins              SPI_MISO                      (f)    interface budget    register, budget in the interface
                                                                                                document section 6.1
PLL lock             ref_clk           lock                          (a)    none, one bit       two flops in the start sequencer
pins                 ref_clk           SPI_SCK, SPI_CS_N, SPI_MOSI   (a)    none, one bit       two flops, oversampled
pins                 ref_clk           rc_in                         n/a    interface budget    IDDRX1F, mesochronous, budget in the
                                                                                                interface document section 6.2
===================  ================  ============================  =====  ==================  ======================================

The bus master takes each channel's answer data and error code into its own
registers (``held_read_data`` and ``held_error``) on the cycle after that
channel's synchronized tag moves. The selection by channel and the status
decode act only on these registers, so no register in ref_clk sees logic fed
from several clocks. A target takes the request address, data and write flag
in the same way when its synchronized tag moves.

Around a FIFO discard, the longest delay from the held read pointer to its
synchronizer less the shortest delay of the hold request must stay below the
write period less setup (10 ns for the input FIFOs, 12 ns for the output
FIFO). A pulse synchronizer's source reset clears flops on the destination
clock asynchronously, which is safe because those flops only lose an event
that the reset discards anyway. nextpnr is run with ``--ignore-rel-clk``
because it would otherwise time these paths as synchronous between clocks of
one PLL, and the release check bounds every crossing from the routed delays
instead.
