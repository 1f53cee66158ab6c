.. ============================================================================
.. floorplan.rst
.. Placement of the units on the device grid
.. ============================================================================

=========
Floorplan
=========

1. Device Grid
==============

The LFE5U-85F is a grid of 127 columns (X 0 to 126) by 96 rows (Y 0 to 95) in
nextpnr's coordinates, with row 0 at the top. The I/O cells take the outer
ring, so logic sits in columns 2 to 124. Block RAM and multiplier tiles take
whole rows, which leaves 85 rows of logic tiles between rows 2 and 93. The
sites that the floorplan works with are given in the following table.

==============  =========  ===================================================================
Site            Count      Position
==============  =========  ===================================================================
LUT4 and FF     83,640     columns 2 to 124, 85 rows between 2 and 93
DP16KD          208        rows 22, 46, 70 and 82, 52 columns from 4 to 120 (none in 65 to 68)
MULT18X18D      156        rows 10, 34 and 58 (unused by the image)
EHXPLLL         4          UL X1/Y4, UR X125/Y4, LL X2/Y94, LR X124/Y94
ECLKSYNCB       10         X0/Y46 to Y47 (left), X126/Y46 to Y47 (right)
CLKDIVF         4          X0/Y46 (left), X126/Y46 (right)
DCCA            56         X3/Y46 (left), X123/Y46 (right), X67/Y0 and X67/Y95
I/O cells       365        112 left, 112 right, 104 top, 37 bottom
==============  =========  ===================================================================

The block RAM columns come in groups of four, two columns apart. No DP16KD
column lies in columns 65 to 68 around the centre column 67, where the
top and bottom DCCA sites are.

The table is printed from the installed device database at build time by

    nextpnr-ecp5 --85k --package CABGA381 --run scripts/floorplan_grid.py

and no part of the database is kept in the repository.

2. Unit Placement
=================

2.1 Anchors
-----------

The committed pins fix the ends of the data path. Links 0 to 17 enter on the
left edge (X0) in rows 20 to 56, and links 18 to 35 on the right edge (X126)
in the same rows. The output lanes leave on the right edge in rows 83 to 89,
and the SPI and run-control pins sit on the top edge at columns 54 to 58.
PLL_RX_L takes the LL site, PLL_RX_R the LR site and PLL_CORE the UR site. The
edge clocks and their dividers sit in row 46 of each side. Each link's IDDRX2F
and DELAYF are in the I/O cell of its pin.

2.2 Units
---------

The area that each unit takes is given in the following table. The columns
and rows are the 10th to 90th percentile of the unit's cells in seed 2 of
commit 9d938af without a floorplan, as printed by
``scripts/floorplan_report.py`` from the routed netlist. The last column names
the region of section 3 that covers the unit.

=====================  =======  ==========  ========  ======  ==============
Unit                   Cells    Columns     Rows      DP16KD  Region
=====================  =======  ==========  ========  ======  ==============
receive_left           28,486   5 to 34     12 to 84  0       receive_l
receive_right          28,492   90 to 121   8 to 81   0       receive_r
input FIFOs 0 to 17    5,268    38 to 63    4 to 60   18      none
input FIFOs 18 to 35   3,988    66 to 91    5 to 57   18      none
sort.lane[0]           2,286    38 to 58    12 to 65  20      lane_ram (RAM)
sort.lane[1]           3,573    36 to 66    13 to 84  20      lane_ram (RAM)
sort.lane[2]           2,501    42 to 87    8 to 44   20      lane_ram (RAM)
sort.lane[3]           2,046    40 to 92    23 to 68  20      lane_ram (RAM)
sort.sequencer         3,786    46 to 76    42 to 79  0       none
sort.merge             734      58 to 77    57 to 81  0       none
sort.filter[0] and 1   4,406    49 to 74    75 to 91  4       none
sort.histograms        3,455    44 to 82    24 to 40  8       none
sort.counters          2,392    51 to 66    29 to 44  1       none
output_fifo            159      77 to 80    85 to 92  1       none
transmitter.framer     1,671    80 to 90    71 to 90  0       none
transmitter.lanes      263      117 to 124  88 to 92  0       none
bus_master             582      53 to 77    36 to 51  0       control
control, other         1,742    63 to 77    23 to 66  0       control
access[0] (rx_l)       421      34 to 78    40 to 75  0       none
access[1] (rx_r)       402      78 to 92    35 to 72  0       none
access[2] (sort)       718      61 to 89    32 to 81  0       none
access[3] (tx)         495      77 to 91    55 to 83  0       none
=====================  =======  ==========  ========  ======  ==============

Cell names come from Yosys net names after flattening, so a few cells of one
unit carry the name of another (a bus master flop that captures a target's
answer is named after the answer net). The percentiles keep those few cells
from widening a unit's span.

Without a floorplan each receive side stays near its own edge and the sorter,
control and transmit logic fill the middle third. The lane RAMs are the
exception: they spread over columns 4 to 120, so a lane fed from one edge can
keep some of its RAMs at the other (lane 2 at column 15 in seed 2, lane 0 at
column 105 in seed 3). The bus master of seed 3 of that commit was split into
two groups 29 columns apart, which made its ref_clk miss.

3. Regions
==========

The floorplan defines the four rectangular regions in the following table.
By default the placer is given lane_ram and control, and the receive halves
are applied only when named (section 5). Each region holds at least 1.6
times the sites of its constrained cells and leaves room for the
unconstrained logic that shares it. A tight region leaves the analytic placer
little room to spread, and only loose regions were tried.

==========  ===========  ========  ===============================  ============  =============
Region      Columns      Rows      Cells                            Constrained   Sites
==========  ===========  ========  ===============================  ============  =============
receive_l   2 to 62      2 to 93   receive_left                     22,503 logic  41,480 LUT4
receive_r   65 to 124    2 to 93   receive_right                    22,508 logic  40,800 LUT4
lane_ram    26 to 100    2 to 93   DP16KD of sort.lane[0] to [3]    80 DP16KD     132 DP16KD
control     50 to 80     4 to 60   control_path                     2,118 logic   12,896 LUT4
==========  ===========  ========  ===============================  ============  =============

The receive regions keep each side on its own half, so that neither side's
error counters and register read path reach across the centre. They cost the
committed seed margin (section 5), so they apply only when named. The lane_ram
region is meant to keep every lane RAM within the middle 75 columns, between
the input FIFOs that write it and the sequencer that reads its counts, but
the placer did not hold all of them there on the committed seed (section 6). The control
region keeps the bus master, global registers, SPI slave and run control in
one block between the SPI pins and the centre. This bounds how far the bus
master can split (29 columns in seed 3 without it), but a split inside the
region remains possible. Only the lane RAMs are constrained in the sorter, and
its logic follows them.

The input FIFOs, the sequencer, merge, filters, histograms, counter bank,
output FIFO, framer, output lanes and the four bus targets get no region. Each
of them sits between two anchored units, and the placer already puts them
there.

3.1 Cell selection
------------------

``scripts/floorplan.py`` runs before placement (nextpnr ``--pre-place``). It
takes every unplaced TRELLIS_COMB and TRELLIS_FF whose name starts with the
region's prefix, and every DP16KD for lane_ram. Two kinds of cell stay free:

- a flop whose ``src`` attribute names an RTL file outside the unit, since its
  name comes from a net of the unit but the flop belongs to another;
- a cell that the packer split off (carry pairs, distributed RAM halves),
  whose name holds a ``$``, since it is placed with its cluster root.

The script stops the run with an error when a region lies outside the grid,
matches fewer cells than its minimum or holds more cells of a type than it
has sites. A renamed unit therefore fails the run instead of leaving the
placer silently unconstrained.

4. Use
======

``FLOORPLAN=1`` applies the regions in ``scripts/pnr.sh`` and in the
``make pnr`` and ``make pnr-seeds`` targets, and adds ``scripts/floorplan.py``
to the inputs of the stage hash. ``FLOORPLAN_REGIONS`` names the regions to
apply (``"receive_l receive_r lane_ram control"`` for all four). Without it
the regions lane_ram and control apply. The floorplan
is off by default.

5. Results
==========

On the netlist of commit e82bfcc, seeds 1 to 4 with all four regions meet
every clock, where seed 1 missed tx_clk and seed 3 ref_clk without them. The
worst of four rises on ref_clk from 119.79 to 133.35 MHz and on tx_clk from
124.24 to 127.80 MHz and falls on sort_clk from 105.46 to 100.26 MHz, but the
committed seed 2 loses 4 to 7 % on ref_clk, rx_clk_r and tx_clk, and seed 4
took 6,405 s to route against 2,222 s. With lane_ram and control only, all four
seeds meet every clock, the worst of four rises by 2.5 to 6.1 % on ref_clk,
rx_clk_l and tx_clk, stays within 0.5 % on rx_clk_r and falls by 2.9 % on
sort_clk, and seed 2 gains 12 % on ref_clk, 8 % on rx_clk_l and 4 % on
rx_clk_r. The runs are recorded in ``runs/floorplan-e82bfcc.md``.

The flow applies the two-region set by default. The control region does not
remove the ref_clk detour through the bus master's select logic, which lies
inside it.

6. Routed Placement
===================

6.1 Picture
-----------

The placement of the committed seed is shown in the following figure. It
was drawn from the routed netlist of commit 21e5a76 at speed grade 8, seed 2,
with the default regions lane_ram and control applied, by

    make floorplan-picture SPEED=8 SEED=2 PICTURE_TITLE="readout_top 21e5a76, speed grade 8, seed 2"

which runs ``scripts/floorplan_picture.py`` on
``$(BUILD)/pnr/speed8_seed2/routed.json``.

.. image:: floorplan-speed8-seed2.png
   :alt: Placement of seed 2 at speed grade 8, coloured by unit

Each tile takes the colour of the unit with the most cells in it, and a block
RAM site takes a dark shade of its unit's colour. The regions of section 3 are
outlined, solid where applied and dashed where not, and a cell placed outside
its applied region is ringed.

6.2 Units
---------

Cells are assigned to units by the start of their hierarchical name, as given
in the following table. I/O cells carry the name of their port, and the carry
cells that nextpnr adds (``$nextpnr_CCU2C_``) take the unit of their neighbour
on the carry chain. A cell of no unit, or one without a placement, stops the
script.

==========================  =====================================================  =======  ======
Unit                        Instances                                              Cells    DP16KD
==========================  =====================================================  =======  ======
receive, left side          receive_left, link_cells[0] to [17], their pins        31,486   0
receive, right side         receive_right, link_cells[18] to [35], their pins      31,528   0
input FIFOs                 input_fifos[0] to [35]                                 8,450    36
sorter lanes                sort.lane[0] to [3]                                    9,063    80
sequencer and merge         sort.sequencer, sort.merge                             6,691    0
fiber filters               sort.filter[0] and [1]                                 4,993    4
histograms, counters        sort.histograms, sort.counters, other sort cells       6,411    9
transmit                    transmitter, output_fifo, lane_cells, out_tx           2,841    1
control and bus targets     control_path, access[0] to [3], rc_capture, SPI pins   4,617    0
clocks, resets, constants   clocks, domain resets, clock buffers, constants        215      0
==========================  =====================================================  =======  ======

6.3 Region occupancy
--------------------

The cells of each region are chosen as ``scripts/floorplan.py`` chooses them
(section 3.1). The number placed outside each region on the committed seed is
given in the following table.

==========  =======  ===============  ========  =======
Region      Applied  Box              Cells     Outside
==========  =======  ===============  ========  =======
receive_l   no       X2-62, Y2-93     23,324    0
receive_r   no       X65-124, Y2-93   23,366    14
lane_ram    yes      X26-100, Y2-93   80        11
control     yes      X50-80, Y4-60    2,127     0
==========  =======  ===============  ========  =======

The lane_ram region does not hold its cells. Eleven of its 80 block RAMs lie
in columns 4 to 22, left of the region, although nextpnr constrained all 80 to
it and logged no warning. Five belong to sort.lane[0] (row 22) and six to
sort.lane[1] (row 70), beside the RAMs of input FIFOs 0 to 17, which lie in
columns 19 to 40 of the same rows. The control
region holds every one of its cells. The receive regions are not applied, and
receive_r has 14 flip-flops of two hit decoders in columns 63 and 64.

The fault was reproduced in a probe design with 16 block RAMs in the same box
and 12 free block RAMs at the left edge that write them
(``tests/cases/flow/region_probe``). Up to four of the 16 left the box on three
of four seeds, with the annealing refinement and with the parallel one, and
none did when the free RAMs were given the same region. The refinement swaps
a moved cell with the cell that holds its target site, and only the moved
cell is tested against its region, so a constrained cell can be pushed out
to the site of a free one. The input FIFO RAMs are free, and the misplaced
lane RAMs lie just outside the columns they hold. Giving every DP16KD of the
image the lane_ram box, as the probe's last case did, was not tried, because
it needs a new place and route. Because an applied region lost
cells, ``make floorplan-picture`` stops with an error on this seed after it
has written the picture (``runs/floorplan-picture-21e5a76.md``).

6.4 Release 2.0 at speed grade 7
--------------------------------

The placement of the committed grade-7 seed is shown in the following
figure. It was drawn from the routed netlist of commit 042a5e1 at speed grade
7, seed 1, by

    make floorplan-picture SPEED=7 SEED=1 PICTURE_TITLE="readout_top 042a5e1, speed grade 7, seed 1"

.. image:: floorplan-speed7-seed1.png
   :alt: Placement of seed 1 at speed grade 7, coloured by unit

The region occupancy of the committed seeds of release 2.0 is given in the
following table (``runs/release-2.0-speed7.md``, ``runs/release-2.0-speed8.md``).

==========  =======  ============================  ============================
Region      Applied  Outside, grade 7, seed 1      Outside, grade 8, seed 2
==========  =======  ============================  ============================
receive_l   no       0 of 23,372                   0 of 23,372
receive_r   no       15 of 23,361                  7 of 23,361
lane_ram    yes      24 of 80                      17 of 80
control     yes      0 of 2,186                    0 of 2,186
==========  =======  ============================  ============================

The lane_ram fault of section 6.3 is larger at grade 7. The misplaced lane
RAMs lie at both ends of two block RAM rows, outside the columns of the input
FIFO RAMs. Every clock is met on all four seeds of both grades with the
regions as they are, and the receive clocks, whose cells the regions do not
touch, set the least margin at grade 7. Without the regions the release 2.0
netlist also meets every clock at grade 7 on four of four seeds, with least
margins of 9.6, 4.5, 4.4 and 7.2 % against 4.6, 7.6, 9.0 and 9.3 % with them
and sort_clk down to 87.60 MHz against 91.12 MHz (floorplan grade-7 run
record). The regions are kept. A run with every block RAM constrained was
not made.
