# Release 1.0 at speed grade 8, commit 21e5a76

Commit 21e5a76 holds every unit of the specification with the stale-head
drop at the merge inputs, the line cut at a PLL_CORE lock loss, the
register-bus restructure with the receive sides' snapshot accumulate, the
fiber filter window in packed arrays and the default floorplan (lane RAM and
control regions, `doc/floorplan.rst`). `make release` was run on a clean
clone of it:

    make release BUILD=<cache>/rel_build

The target synthesized the image (43,130 LUT4, 5,650 CCU2C, 40,528 FF, 900
DPR16X4, 130 DP16KD), placed and routed seeds 1 to 4 side by side with the
analytic placer at density 0.75, `--threads 2` and the floorplan, without
`--timing-allow-fail`, and ran `scripts/check_timing.py` over the four seeds,
the committed seed 2 first, then `scripts/check_crossings.py` and the
bitstream test on every seed. The long cases, coverage, netlist smoke,
four-state and Murphi runs of the same commit ran on the host meanwhile.

## Timing

The figures are given in the following table, in MHz.

| Clock     | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-----------|--------|--------|--------|--------|--------|
| ref_clk   | 125.00 | 162.26 | 139.47 | 152.07 | 117.51 |
| rx_clk_l  | 100.00 | 128.42 | 120.92 | 124.36 | 123.56 |
| rx_clk_r  | 100.00 | 136.67 | 128.14 | 132.15 | 127.37 |
| sort_clk  | 83.33  | 101.03 | 93.40  | 101.00 | 88.23 |
| tx_clk    | 125.00 | 168.44 | 146.33 | 154.20 | 153.73 |

`make release` ended with the lines below from `scripts/check_timing.py`.

    MISS  ref_clk reaches 117.51 MHz against 125.00 MHz      (seed 4)
    Runs meeting every clock and hold: 3 of 4 (committed seed met, others 2 of 3)
    Runs with faults: 0
    Release rule (committed seed and at least one other): met

Each seed's crossing check ended with `Crossings: 1359 endpoints, 0
unsynchronized, 0 fault(s)`, every seed had its bitstream, and the target
exited with status 0 after 66 minutes 41 seconds.

The edge clocks carry derived constraints of 200 MHz (rx_eclk_l, rx_eclk_r
for banks 2 and 3) and 250 MHz (tx_eclk), but they clock only the IDDRX2F,
ODDRX2F and CLKDIVF cells, so nextpnr reports no register path and no Fmax
for them. Their timing is the interface budget of `doc/interface.rst`
section 6.

The committed seed keeps its least margin on sort_clk, 10.71 ns against
12.00 ns. The path runs from the read frontier through the lane 2 read
queue's push decision and back to the frontier's clock enable, 1.84 ns of
logic and 8.87 ns of routing:

    Source sort.sequencer.frontier_TRELLIS_FF_Q_3.Q
    Net sort.frontier[0] (51,59) -> (43,49)
    ... sort.sequencer.generator[2].queue.push ... (46,45) -> (46,28)
    Net sort.lane[0].lane.s2_occupied ... 
    Sink sort.sequencer.frontier_TRELLIS_FF_Q_4.CE
    1.84 ns logic, 8.87 ns routing

Seed 4 misses ref_clk at 117.51 MHz (8.51 ns against 8.00 ns, 1.48 ns of
logic and 7.03 ns of routing). The path starts at the SPI slave's
chip-select synchronizer next to the SPI pins (66,6), and the next-state
logic of `access_write`, whose loads include the bus master's request
registers, was placed at (66,43) inside the control region, so the path
runs twice across 35 rows before the enable of `access_write` at (66,9):

    Source control_path.spi_slave.sync_cs_n ... (66,6)
    Net control_path.spi_slave.access_write_TRELLIS_FF_Q_DI[1] (66,8) -> (66,43)
    Net control_path.spi_slave.access_write_TRELLIS_FF_Q_DI_LUT4_C_Z[1] (66,43) -> (66,9)
    Sink control_path.spi_slave.access_write_TRELLIS_FF_Q.CE
    1.48 ns logic, 7.03 ns routing

This is the pattern that `runs/bus-paths.md` found in the bus master, now in
the SPI slave, where seed 1 of c026bfc already had it with 0.74 ns of slack.
Driving the SPI slave's capture enable from a flip-flop, with the access
registers copied once for the bus master, or a region for the SPI slave at
the SPI pins would remove it. Neither was made for this release.

The ref_clk and tx_clk misses of seeds 1 and 3 of 9d938af, both on
register-bus routes (`runs/bus-paths.md`), did not return on those seeds. The table below
compares the worst of the four seeds per clock with the earlier runs.

| Clock    | 9d938af, no floorplan | e82bfcc, floorplan | 21e5a76, release |
|----------|-----------------------|--------------------|------------------|
| ref_clk  | 119.79                | 127.15             | 117.51 (seed 4, miss)             |
| rx_clk_l | 117.21                | 123.90             | 120.92             |
| rx_clk_r | 117.95                | 117.32             | 127.37             |
| sort_clk | 105.46                | 102.36             | 88.23            |
| tx_clk   | 124.24                | 127.36             | 146.33              |

## Hold

nextpnr-ecp5 checks hold after routing on paths inside one clock net and
prints a line for each violation. No seed printed one. Paths between two
clocks are not checked by nextpnr (`runs/nextpnr-hold-check.md`). Each such
path is a synchronizer input, held data behind a synchronized enable, a
dual-clock block RAM or an asynchronous reset input, and the crossing check
bounds them on routed delays, as the next section gives.

## Crossings

`scripts/check_crossings.py` on each seed found 1,359 endpoints, none
unsynchronized and no fault. The two endpoints more than on 9d938af are the
reset inputs of the line-cut synchronizer in the transmit side. The figures
are given in the following table.

| Class                              | Endpoints | Seed 1         | Seed 2         | Seed 3         | Seed 4 |
|------------------------------------|-----------|----------------|----------------|----------------|--------|
| (a) synchronizer first stage, skew | 1,044     | 1.94 of 8.00 ns | 1.78 of 8.00 ns | 1.68 of 8.00 ns | 1.84 of 8.00 ns |
| (b) held data, synchronized enable | 250       | 1.90 of 16.00 ns | 1.63 of 16.00 ns | 2.12 of 16.00 ns | 2.07 of 20.00 ns |
| (c) dual-clock block RAM           | 37        | listed         | listed         | listed         | listed |
| (d) asynchronous reset input       | 57        | listed         | listed         | listed         | listed |
| (e) unsynchronized crossing        | 0         | pass           | pass           | pass           | pass |
| (f) no destination clock           | 8         | listed         | listed         | listed         | listed |

## Utilization and run time

Every seed used 64,632 TRELLIS_COMB of 83,640 (77 %), 40,528 TRELLIS_FF, 900
TRELLIS_RAMW, 130 DP16KD of 208, 3 EHXPLLL and 45 I/O cells. The run times
are given in the following table, from the log's placement and router lines,
at a host load of about 9 to 12 from the other sign-off runs.

| Seed | Placement (s) | Routing (s) |
|------|---------------|-------------|
| 1    | 544           | 1,158       |
| 2    | 806           | 1,448       |
| 3    | 703           | 1,437       |
| 4    | 852          | 1,910        |

`runs/release-1.0-speed8.png` is the placement density of the committed
seed 2.

## Not checked

Seed 4 misses ref_clk, as given above, and the fix was not made. Hold
between clocks is bounded by the crossing check, not by nextpnr. The edge
clocks have no timed path. The placement times are those of the final
refinement. Speed grade 7 was not run.
