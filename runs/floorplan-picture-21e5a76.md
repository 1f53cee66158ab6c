# Floorplan picture and region occupancy of 21e5a76, speed grade 8, seed 2

The routed netlist of the release commit 21e5a76 at speed grade 8, seed 2,
was rebuilt from a checkout of that commit by `make synth` and a place and
route with the flow's default settings (analytic placer, regions lane_ram and
control), and read by `scripts/floorplan_picture.py`. Its
clock results repeat those of the release record (ref_clk 139.47, rx_clk_l
120.92, rx_clk_r 128.14, sort_clk 93.40, tx_clk 146.33 MHz), so it is the
same placement. The picture is `doc/floorplan-speed8-seed2.png`, 20,747 bytes.

    make floorplan-picture BUILD=<build> SPEED=8 SEED=2 \
         PICTURE_TITLE="readout_top 21e5a76, speed grade 8, seed 2"

The first reading stopped on 4,800 cells named `$nextpnr_CCU2C_<n>$CCU2_COMB<k>`,
which nextpnr adds to carry chains and which carry no hierarchy. They now take
the unit of the chain cell that drives their carry input, or of the cell that
their carry output drives where the chain starts from a constant, and the
five edge clock buffers are classed as clocking. Every one of the 106,295
cells then belongs to a unit.

The nextpnr log shows both regions applied:

    floorplan: region lane_ram   X26-100 Y2-93: 80 DP16KD, 0 left free
    floorplan: region control    X50-80 Y4-60: 947 TRELLIS_COMB, 1180 TRELLIS_FF, 0 left free

and the script reports, after placement and routing:

    Region     Applied  Box                  Cells  Outside
    receive_l  no       X2-62 Y2-93          23324        0
    receive_r  no       X65-124 Y2-93        23366       14
    lane_ram   yes      X26-100 Y2-93           80       11
    control    yes      X50-80 Y4-60          2127        0
    floorplan_picture: ERROR applied region holds cells outside its box: lane_ram (11, first sort.lane[1].lane.link_memory[7].memory.0.1)

The eleven lane RAMs outside lane_ram are given in the following table.

| Lane         | Row | Columns             | Memories (link_memory index, half) |
|--------------|-----|---------------------|------------------------------------|
| sort.lane[0] | 22  | 4, 6, 8, 10, 13     | 6.0, 8.0, 3.0, 7.0, 5.0            |
| sort.lane[1] | 70  | 10, 13, 15, 17, 19, 22 | 7.1, 2.1, 6.1, 6.0, 2.0, 3.0     |

The 14 cells of receive_r outside its box are output flip-flops of the hit
decoders of links 19 and 20 (`receive_right.link[1]`, `link[2]`) in columns 63
and 64. That region is not applied.

## Probe of the region constraint

A probe places 16 DP16KD constrained to the lane_ram box and 12 free DP16KD
written from the left-edge pins, with the flow's placer settings
(`tests/cases/flow/region_probe`). With `FEED=1` the free RAMs write the
constrained ones, so the free RAMs are pulled towards the box and the
constrained ones towards the pins, as the input FIFO RAMs and lane RAMs of
the image are. `REGION_PROBE_ALL=1` gives the free RAMs the same region.

    yosys -p "read_verilog region_probe.v; chparam -set FEED <0|1> region_probe;
              synth_ecp5 -nowidelut -top region_probe -json probe.json"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed <n> --placer heap
                 --placer-heap-beta 0.75 --threads 2 [--parallel-refine]
                 --json probe.json --lpf region_probe.lpf --pre-place region_probe.py
                 --write routed.json
    count_outside.py routed.json

The constrained RAMs placed outside the box are given in the following table.

| Probe                                         | Refinement | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-----------------------------------------------|------------|--------|--------|--------|--------|
| FEED=0                                        | annealing  | 0      | 0      | 1      | 0      |
| FEED=1                                        | annealing  | 3      | 3      | 4      | 0      |
| FEED=1                                        | parallel   | 2      | 3      | 2      | 0      |
| FEED=1, free RAMs in the region too           | annealing  | 0      | 0      | 0      | 0      |

Every misplaced RAM lies in row 22 at columns 17 to 24, among the free RAMs.
In the annealing placer's code, a cell that moves to an occupied site swaps
with the cell there, and only the moving cell is tested against its region
(the displaced one is checked for site validity only), which fits what the
probe and the image show. The refinement step was read in the code, not
traced in a run. Giving every DP16KD of the image the lane_ram box, as in
the last row, would close the gap. It was not tried on the image, because that
needs a new place and route.

## Not checked

Seeds 1, 3 and 4 of the release and the speed grade 7 runs were not read, so
it is not known how often the region is broken. Whether the lane RAMs leave
the region in the analytic placer or in the annealing refinement that follows
it was not traced. The effect of the eleven RAMs on timing was not separated
from the rest of the placement.
