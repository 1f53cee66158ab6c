.. ============================================================================
.. pin_bank_plan.rst
.. Pin, bank and edge-clock plan of the readout image
.. ============================================================================

======================
Pin and Bank Plan
======================

1. Banks and Voltages
=====================

The image uses the LFE5U-85F in the CABGA381 package. Every LVDS pair sits on
the left and right banks at 2.5 V, and the run-control and SPI pins sit on the
top banks at 3.3 V. The bank voltages are given in the following table. nextpnr
sets a bank's VCCIO from the I/O standard of the ports in it and ignores LPF
``BANK`` statements, so the pin check enforces one voltage per bank.

====  =====  ======  ===============================================
Bank  VCCIO  Side    Use
====  =====  ======  ===============================================
0     3.3 V  top     run control and SPI
1     3.3 V  top     none (spare 3.3 V pins)
2     2.5 V  right   ref_clk, links 18 to 27
3     2.5 V  right   links 28 to 35, output lanes 0 to 2
6     2.5 V  left    links 10 to 17
7     2.5 V  left    links 0 to 9
8     n/a    bottom  configuration pins, not used by the image
====  =====  ======  ===============================================

The pinout is fixed for both releases. ``constraints/readout.lpf`` holds it,
and ``constraints/ports.txt`` holds the port list and the bank voltages that
``scripts/check_pins.py`` checks it against.

2. Pin Assignment
=================

Every port is given in the following table. A differential port is one
top-level signal on the true ball of its pair (PIO A or C), and the complement
ball (PIO B or D) is taken by the pair. The row is the I/O tile row of the side
banks (0 at the top, 95 at the bottom) and the column of the top banks. The ball
function is the dual function that the Trellis database gives for the true
ball.

============  ====  =====  ====  ====  ===  ========  ===========  =============
Port          Ball  Comp.  Bank  Pair  Row  Standard  Termination  Ball function
============  ====  =====  ====  ====  ===  ========  ===========  =============
ref_clk       J20   K20    2     C/D   44   LVDS      100 ohm      PCLKT2_0
link_rx[0]    F4    E3     7     A/B   20   LVDS      100 ohm
link_rx[1]    E5    F5     7     C/D   20   LVDS      100 ohm
link_rx[2]    A2    B1     7     A/B   35   LVDS      100 ohm
link_rx[3]    B2    C2     7     C/D   35   LVDS      100 ohm      VREF1_7
link_rx[4]    C1    D1     7     A/B   38   LVDS      100 ohm
link_rx[5]    D2    E1     7     C/D   38   LVDS      100 ohm
link_rx[6]    H4    G5     7     A/B   41   LVDS      100 ohm      GR_PCLK7_1
link_rx[7]    H5    H3     7     C/D   41   LVDS      100 ohm      GR_PCLK7_0
link_rx[8]    G3    F3     7     A/B   44   LVDS      100 ohm      PCLKT7_1
link_rx[9]    F2    E2     7     C/D   44   LVDS      100 ohm      PCLKT7_0
link_rx[10]   G2    F1     6     A/B   47   LVDS      100 ohm      PCLKT6_1
link_rx[11]   H2    G1     6     C/D   47   LVDS      100 ohm      PCLKT6_0
link_rx[12]   J4    J5     6     A/B   50   LVDS      100 ohm      GR_PCLK6_0
link_rx[13]   J3    K3     6     C/D   50   LVDS      100 ohm      GR_PCLK6_1
link_rx[14]   K2    J1     6     A/B   53   LVDS      100 ohm
link_rx[15]   H1    K1     6     C/D   53   LVDS      100 ohm
link_rx[16]   K4    K5     6     A/B   56   LVDS      100 ohm
link_rx[17]   L4    L5     6     C/D   56   LVDS      100 ohm
link_rx[18]   H18   H17    2     A/B   20   LVDS      100 ohm
link_rx[19]   J17   J16    2     C/D   20   LVDS      100 ohm
link_rx[20]   K16   K17    2     A/B   29   LVDS      100 ohm
link_rx[21]   C20   D19    2     A/B   35   LVDS      100 ohm
link_rx[22]   D20   E19    2     C/D   35   LVDS      100 ohm      VREF1_2
link_rx[23]   E20   F19    2     A/B   38   LVDS      100 ohm
link_rx[24]   F20   G20    2     C/D   38   LVDS      100 ohm
link_rx[25]   G19   H20    2     A/B   41   LVDS      100 ohm      GR_PCLK2_1
link_rx[26]   J18   K18    2     C/D   41   LVDS      100 ohm      GR_PCLK2_0
link_rx[27]   J19   K19    2     A/B   44   LVDS      100 ohm      PCLKT2_1
link_rx[28]   L20   M20    3     A/B   47   LVDS      100 ohm      PCLKT3_1
link_rx[29]   L19   M19    3     C/D   47   LVDS      100 ohm      PCLKT3_0
link_rx[30]   L16   L17    3     A/B   50   LVDS      100 ohm      GR_PCLK3_0
link_rx[31]   L18   M18    3     C/D   50   LVDS      100 ohm      GR_PCLK3_1
link_rx[32]   N16   M17    3     A/B   53   LVDS      100 ohm
link_rx[33]   N18   P17    3     C/D   53   LVDS      100 ohm
link_rx[34]   N17   P16    3     A/B   56   LVDS      100 ohm
link_rx[35]   R16   R17    3     C/D   56   LVDS      100 ohm
out_tx[0]     N19   N20    3     A/B   83   LVDS      none
out_tx[1]     P20   R20    3     A/B   86   LVDS      none
out_tx[2]     T19   R18    3     A/B   89   LVDS      none
rc_in         B9           0           58   LVCMOS33  none
spi_sck       C10          0           56   LVCMOS33  none
spi_cs_n      D10          0           56   LVCMOS33  pull-up
spi_mosi      E10          0           56   LVCMOS33  none
spi_miso      C9           0           54   LVCMOS33  none
============  ====  =====  ====  ====  ===  ========  ===========  =============

The termination is the on-die 100 ohm differential resistor (``DIFFRESISTOR``)
of the left and right banks. The output lanes need the far-end termination of
the receiving board.

3. Choice of Pins
=================

3.1 Reference clock
-------------------

ref_clk sits on J20, the true ball of the PCLKT2_0 pair in bank 2. A PCLK ball
is the only kind that reaches both the global clock network and a PLL without
general routing. J20 drives a DCCA over PCLKT20 and the reference input of the
upper-right PLL, where PLL_CORE sits. The pins that reach each PLL are given in
the following table.

====  ========  =================================================================
PLL   Site      Balls with a dedicated path to CLKI
====  ========  =================================================================
UL    X1/Y4     A4, A6 (GPLL inputs), G3, F2 (bank 7 PCLK), A10, B11 (bank 0 PCLK)
UR    X125/Y4   C18, A19 (GPLL inputs), J19, J20 (bank 2 PCLK), D11, B12 (bank 1 PCLK)
LL    X2/Y94    P3 (GPLL input), G2, H2 (bank 6 PCLK)
LR    X124/Y94  U16 (GPLL input), L20, L19 (bank 3 PCLK)
====  ========  =================================================================

PLL_RX_L and PLL_RX_R take ref_clk from the global network. The timestamp
logic runs on the DCCA output, so ref_clk has no PLL in its path.

3.2 Links
---------

The sorter RAMs sit in the middle of the device, so the links use the side rows
nearest its centre row (47.5). Rows 35 to 56 give 16 pairs on each side, A/B
and C/D alike. On the left, the two pairs of row 20 complete the 18 links. On
the right, ref_clk takes one pair of row 44, and the pair of row 29 and the two
pairs of row 20 complete them. Each side has ten links in the upper bank and
eight in the lower one, and lane order follows the rows from top to bottom.
Links may use PCLK, GR_PCLK and VREF balls, because no clock enters on the side
banks and no bank uses a referenced standard.

3.3 Output lanes
----------------

True LVDS outputs exist only on A/B pairs of the side banks. The three lanes
use the A/B pairs of rows 83, 86 and 89 in bank 3, one bank so that they share
one edge clock and stay aligned within one tx_eclk cycle. These rows keep the
central rows for links, and they leave the GPLL balls U16 and C18 free.

3.4 Slow control
----------------

rc_in and the four SPI pins use bank 0 at columns 54 to 58, next to the top
centre. spi_cs_n has the on-die pull-up (``PULLMODE=UP``), so the SPI port
stays deselected when the crate controller is absent. The PCLK balls of banks 0
and 1 stay free.

3.5 Spare pins
--------------

The left side keeps 14 pairs free (rows 11, 14 and 17 of bank 7, rows 83 to 92
of bank 6) and the right side 11 pairs (rows 11, 14 and 17 of bank 2, the C/D
pairs of rows 83 to 89 and both pairs of row 92 in bank 3). Four spare A/B
pairs on the right side can carry further LVDS outputs (rows 11, 14 and 17 of
bank 2, row 92 of bank 3). The GPLL balls A4, C18, P3 and U16 remain free on
LVDS-capable pairs.

4. Clock Structure
==================

4.1 PLLs
--------

The dividers of the three PLLs are given in the following table. All use
internal feedback (``FEEDBK_PATH "INT_OP"``), so CLKFB_DIV counts CLKOP periods.
CPHASE equals DIV - 1, which is zero phase.

=========  ========  ========  =========  =========  =========  ========  ====================
PLL        Site      CLKI_DIV  CLKFB_DIV  CLKOP_DIV  CLKOS_DIV  VCO       Outputs
=========  ========  ========  =========  =========  =========  ========  ====================
PLL_RX_L   LL        5         8          4          unused     800 MHz   CLKOP 200 MHz
PLL_RX_R   LR        5         8          4          unused     800 MHz   CLKOP 200 MHz
PLL_CORE   UR        1         2          3          9          750 MHz   CLKOP 250, CLKOS 83.33
=========  ========  ========  =========  =========  =========  ========  ====================

The phase detector runs at 25 MHz in the receive PLLs and at 125 MHz in
PLL_CORE. The second release can set CLKOS_DIV to 10 for a 75 MHz sort_clk
without other change. The loop-filter attributes ``ICP_CURRENT 12``,
``LPF_RESISTOR 8``, ``MFG_ENABLE_FILTEROPAMP 1`` and ``MFG_GMCREF_SEL 2`` are set
on each PLL, because nextpnr writes zeros for them otherwise.

4.2 Edge clocks and dividers
----------------------------

The edge clocks are given in the following table.

================  ================  ==============  ========  =============
Edge clock        ECLKSYNCB         Banks and ECLK  Source    Divider
================  ================  ==============  ========  =============
rx_eclk_l         bank 7 ECLKSYNC0  7 and 6, ECLK0  PLL_RX_L  left CLKDIV0
rx_eclk_r_bank2   bank 2 ECLKSYNC0  2, ECLK0        PLL_RX_R  none
rx_eclk_r_bank3   bank 3 ECLKSYNC1  3, ECLK1        PLL_RX_R  right CLKDIV1
tx_eclk           bank 3 ECLKSYNC0  3, ECLK0        PLL_CORE  right CLKDIV0
================  ================  ==============  ========  =============

One ECLKSYNCB serves both left banks over the neighbour edge clock. The right
receive clock has one ECLKSYNCB per bank, both fed by PLL_RX_R and stopped
together, and rx_clk_r divides the bank 3 copy. The dividers drive the global
network, where nextpnr places a DCCA for each.

4.3 Start-up
------------

The image has no reset pin. clock_reset holds ``power_up_reset`` for 1024
ref_clk cycles from configuration, and the PLLs stay in reset for that time.
For each PLL a sequencer on ref_clk then waits for lock, holds the edge clock
with ECLKSYNCB STOP, releases the divider and DDR register reset while the
edge clock is held, and starts the edge clock again, each step after 16
ref_clk cycles. Every divider and DDR register therefore starts on the same
first edge. A loss of lock returns the sequencer to its first step, which
asserts the DDR reset. The DDR reset of each edge clock is the reset source
of the domain that its divider clocks.

4.4 Rules of nextpnr-ecp5 0.11
------------------------------

The runs behind these rules are recorded in ``runs/io-clock-experiments.md``.

1. A bank has two edge clocks. nextpnr promotes tx_eclk first and gives it
   ECLK0 of bank 3, so a receive clock that shares that bank and spans two
   banks needs one ECLKSYNCB per bank. One ECLKSYNCB that spans two banks is
   legal only where it gets the same ECLK index in both, as on the left.
2. Each side has two CLKDIVF, and CLKDIVF zi divides only ECLKi of either bank
   of its side. A second divider on one ECLK index fails in packing.
3. A PLL reaches an ECLKSYNCB only on its own side, from CLKOP or CLKOS.
4. A PLL CLKI may come from the global network or from general routing, so no
   dedicated pin is required. A PCLK ball avoids general routing for both the
   DCCA and one PLL.
5. ECLKBRIDGECS is supported when both its inputs carry clocks. On the right
   side it collides with tx_eclk on ECLK0 and nextpnr aborts, so it is not used.
6. nextpnr derives the frequency of every PLL, ECLKSYNCB, CLKDIVF and DCCA
   output from ``FREQUENCY PORT "ref_clk" 125 MHZ``, so no other clock
   constraint is written.
7. nextpnr maps ALIGNWD of IDDRX2F to the IOLOGIC SLIP input. The image ties it
   low because word alignment is done in the fabric.

5. I/O Cells
============

5.1 clock_reset
---------------

The ports of ``rtl/io/clock_reset.sv`` are given in the following table. Lock
outputs come straight from the PLLs and are asynchronous.

================  ===  ===================================================
Port              Dir  Function
================  ===  ===================================================
ref_clk_pad       in   ref_clk pin
ref_clk           out  125 MHz on the global network, no PLL
power_up_reset    out  high for POWER_UP_CYCLES (1024) ref_clk cycles
rx_eclk_l         out  200 MHz edge clock of banks 7 and 6
rx_clk_l          out  100 MHz, CLKDIVF of rx_eclk_l
rx_lock_l         out  lock of PLL_RX_L
rx_ddr_reset_l    out  reset of the left dividers and DDR registers
rx_eclk_r_bank2   out  200 MHz edge clock of bank 2
rx_eclk_r_bank3   out  200 MHz edge clock of bank 3
rx_clk_r          out  100 MHz, CLKDIVF of rx_eclk_r_bank3
rx_lock_r         out  lock of PLL_RX_R
rx_ddr_reset_r    out  reset of the right dividers and DDR registers
sort_clk          out  83.33 MHz from PLL_CORE CLKOS
tx_eclk           out  250 MHz edge clock of bank 3
tx_clk            out  125 MHz, CLKDIVF of tx_eclk
core_lock         out  lock of PLL_CORE
tx_ddr_reset      out  reset of the transmit divider and DDR registers
================  ===  ===================================================

5.2 link_input
--------------

``rtl/io/link_input.sv`` holds one DELAYF and one IDDRX2F. ``data[0]`` is the
earliest bit on the line and ``data[3]`` the latest. Its ports are given in the
following table.

===============  ===  =====  ====================================================
Port             Dir  Width  Function
===============  ===  =====  ====================================================
pad              in   1      link pin, straight from the top-level port
eclk             in   1      rx_eclk of the pin's bank
sclk             in   1      rx_clk of the pin's side
ddr_reset        in   1      rx_ddr_reset of the pin's side
delay_load_n     in   1      DELAYF LOADN, low loads DELAY_INITIAL
delay_move       in   1      DELAYF MOVE, one tap per pulse
delay_direction  in   1      DELAYF DIRECTION, 0 more delay, 1 less delay
delay_limit      out  1      DELAYF CFLAG, the count is at the end it moves to
data             out  4      four bits per sclk cycle, data[0] earliest
===============  ===  =====  ====================================================

The parameter DELAY_INITIAL (0 to 127) is the tap count after configuration
and after LOADN. The delay has 128 taps of about 25 ps, 3.2 ns in all, which
covers more than one 2.5 ns bit. DIRECTION must be stable for the whole MOVE
pulse.

5.3 lane_output
---------------

``rtl/io/lane_output.sv`` holds one ODDRX2F. ``data[0]`` leaves the pin first.
Its ports are given in the following table.

=========  ===  =====  ==========================================
Port       Dir  Width  Function
=========  ===  =====  ==========================================
eclk       in   1      tx_eclk
sclk       in   1      tx_clk
ddr_reset  in   1      tx_ddr_reset
data       in   4      four bits per tx_clk cycle, data[0] first
pad        out  1      lane pin, straight to the top-level port
=========  ===  =====  ==========================================

6. Simulation Models
====================

``sim/prims`` holds behavioural models of every primitive the I/O cells use,
with the port names and parameters of the Yosys ECP5 cell library. They run in
Verilator 5.046 with ``--timing`` and in Icarus 13 (``-g2012``), in picoseconds.
Their behaviour is given in the following table.

=========  ========================================================================
Model      Behaviour
=========  ========================================================================
EHXPLLL    ideal outputs locked to CLKI, LOCK after SIM_LOCK_NS (5000 ns), outputs
           stop and LOCK falls when CLKI stops or RST is high with PLLRST_ENA
DCCA       gate on CE, taken while CLKI is low
ECLKSYNCB  STOP acts after two falling edges of ECLKI, without glitches
CLKDIVF    DIV "2.0" only, CDIVX rises on the first edge after RST, stops the
           simulation when RST falls within four CLKI periods of a CLKI edge
DELAYF     USER_DEFINED only, 128 taps, LOADN loads DEL_VALUE, MOVE steps on
           its falling edge, count saturates, CFLAG as in section 5.2
IDDRX2F    word starts on the ECLK rising edge where SCLK rises, Q0 earliest
ODDRX2F    word taken on the ECLK rising edge where SCLK rises, D0 first
=========  ========================================================================

Logic on rx_clk takes at edge P the word whose bit j was sampled at P - 20 ns +
j x 2.5 ns, so it left the pin one input delay earlier. A word that logic on
tx_clk sets at edge P is on the pin from P + 12 ns, one bit each 2 ns. ALIGNWD
is not modelled, and the models report an error when it is high. The plusargs
in the following table change the models for a whole simulation.

======================  ============================================================
Plusarg                 Effect
======================  ============================================================
+pll_phase_ps=N         delays every PLL output by N ps (SIM_PHASE_PS per instance)
+pll_lock_ns=N          lock time in ns (SIM_LOCK_NS per instance)
+delayf_tap_ps=N        tap step of DELAYF (25 ps)
+iddr_aperture_ps=N     an edge less than N ps before a sampling edge gives a random bit
======================  ============================================================

7. Checks
=========

``scripts/check_pins.py LPF`` exits 1 with one line per fault, and 2 when an
input is missing or cannot be parsed. It reads the ball table of the Trellis
``iodb.json`` and ``constraints/ports.txt``, and with ``--rtl`` it also compares
the port list of a top-level module. Its rules are given in the following table.

========  ======================================================================
Rule      Fault
========  ======================================================================
parse     a statement it cannot parse, an unknown IOBUF key, a BANK statement
placed    a port without LOCATE or IOBUF, a LOCATE for a port the plan lacks
pin       a ball that the package does not have
unique    a ball used twice, counting the complement ball of a pair
standard  IO_TYPE other than the plan, LVDS off the side banks, a termination
          other than the plan, DIFFRESISTOR on an output
vccio     two voltages in one bank, or a voltage other than the bank's
bank      a bank that the plan does not allow for the port
pair      a differential port off the true ball, or without a complement
output    an LVDS output off an A/B pair
clock     a clock port off a PCLK or GPLL true ball, a missing or wrong FREQUENCY,
          a FREQUENCY on a port that is not a clock
rtl       a port list that differs from the plan
========  ======================================================================

``tests/unit/io/run.sh`` runs the lint of the cells and models, the I/O
testbench in Verilator (with and without a 1.3 ns PLL phase) and Icarus, the
planted faults of ``tests/cases/io/faults.txt`` and the pin check cases of
``tests/cases/pins``. The testbench checks every clock period, recovered bits
at 13 delay settings including both ends and the taps where a bit boundary
crosses the sampling instant, CFLAG, LOADN, DEL_VALUE, the output lane and
the ref_clk domain's own power-up hold against the shared one. The results of
the run at 3c0f255 (the RTL of release 2.0) are given in the following table.

=======================================  =====================
Run                                      Result
=======================================  =====================
Lint, Verilator ``-Wall``                clean
Testbench, Verilator                     33 passed, 0 failed
Testbench, Verilator, +pll_phase_ps      33 passed, 0 failed
Testbench, Icarus                        33 passed, 0 failed
Planted faults, each caught              8 passed, 0 failed
Pin check cases                          31 passed, 0 failed
Placement and routing, seed 1            routed, every clock met
=======================================  =====================

The placement run is recorded in ``runs/io-placement.md``. The models are not
a timing model, so setup and hold of the DDR registers against their edge
clocks, and the output eye, are not checked by simulation.
