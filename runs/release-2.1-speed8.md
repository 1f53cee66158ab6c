# Release 2.1 at speed grade 8, commit 7af22f6

`make release SPEED=8` ran on a clean clone of commit 7af22f6 with `BUILD`
set to an empty folder, beside the grade-7 release and the other sign-off
runs on the same host, with the flow of `runs/release-2.1-speed7.md`.
Synthesis gave the netlist of grade 7 (BUILD_ID 0x09f6c44a). Seeds 1 and 2
finished routing after about 3,300 s each. Seeds 3 and 4 were still routing
after 3,600 s, with 46,766 and 51,464 wires overused and falling slowly, when
this record was written, so the make target had not yet reached its timing
check. The timing check, the crossing check and `make package` were
therefore run by hand on the two finished seeds:

    python3 scripts/check_timing.py <r21_8>/pnr/speed8_seed2 <r21_8>/pnr/speed8_seed1
    python3 scripts/check_crossings.py <r21_8>/pnr/speed8_seed<n>/report.json
    make package SPEED=8 BUILD=<r21_8>

## Timing

The figures are given in the following table, in MHz, with the least margin
over seeds 1 and 2 and release 2.0's least margin over its four seeds.

| Clock    | Target | Seed 1 | Seed 2 (committed) | Seeds 3, 4      | Least margin | Release 2.0 |
|----------|--------|--------|--------------------|-----------------|--------------|-------------|
| ref_clk  | 125.00 | 168.27 | 164.85             | not yet routed  | 31.9 %       | 28.6 %      |
| rx_clk_l | 100.00 | 123.20 | 122.64             | not yet routed  | 22.6 %       | 12.0 %      |
| rx_clk_r | 100.00 | 127.62 | 129.17             | not yet routed  | 27.6 %       | 18.5 %      |
| sort_clk | 83.33  | 114.35 | 99.49              | not yet routed  | 19.4 %       | 24.7 %      |
| tx_clk   | 125.00 | 176.83 | 161.26             | not yet routed  | 29.0 %       | 14.7 %      |

`scripts/check_timing.py` on the two seeds, committed seed first, ended with

    Runs meeting every clock and hold: 2 of 2 (committed seed met, others 1 of 1)
    Runs with faults: 0
    Release rule (committed seed and at least one other): met

No hold line was printed and no allow-fail setting is recorded. The
committed seed's least margin is sort_clk at 19.4 % (rx_clk_l 12.0 % on
seed 1 at release 2.0).

## Crossings and package

The crossing check passed on both seeds: 1,359 endpoints, none
unsynchronized, worst Gray bus skew 2.36 of 8.00 ns and worst held data 2.41
of 20.00 ns (seed 2). `make package SPEED=8` wrote the package of seed 2 with
VERSION 0x00020001, commit 7af22f6, BUILD_ID 0x09f6c44a, BUILD_STATE 1,
USERCODE 0x09f6c44a read back by ecpunpack and every clock met, and its
bitstream equals the run's own.

`runs/release-2.1-speed8.png` is seed 2 by unit. 19 of the 80 lane RAMs lie
outside the lane_ram region and 2 of the control region's 2,207 cells
outside it.

## Not checked

Seeds 3 and 4 were not reported in this record, so the requirement that all
four seeds be reported is not met at grade 8 here. Routing at grade 8 took
about 3,300 s against 1,293 s at 042a5e1 (`runs/package-speed8-2ed651a.md`
gives 5,593 s for seed 2 at 2ed651a), with the image at 83.5 % of its
TRELLIS_COMB sites.

## Seeds 3 and 4

The release run went on after this record was first written. Seed 4
finished routing after 5,307 s and meets every clock. Seed 3 was stopped by
the 7,200 s limit of `pnr.sh` with its wires still overused (679 after
6,132 s of routing), so it has no report and no bitstream, and `make
release` ended with status 1 at "no bitstream for seed 3" (known issue 30).
The timing check over all four seeds, committed seed first, and the crossing
check of seed 4 were then run on the same folders:

    python3 scripts/check_timing.py <r21_8>/pnr/speed8_seed2 <r21_8>/pnr/speed8_seed1 <r21_8>/pnr/speed8_seed4 <r21_8>/pnr/speed8_seed3
    python3 scripts/check_crossings.py <r21_8>/pnr/speed8_seed4/report.json

Seed 4 gives the following figures, in MHz.

| Clock    | Target | Seed 4 |
|----------|--------|--------|
| ref_clk  | 125.00 | 178.03 |
| rx_clk_l | 100.00 | 130.11 |
| rx_clk_r | 100.00 | 128.93 |
| sort_clk | 83.33  | 104.77 |
| tx_clk   | 125.00 | 169.03 |

The timing check ended with

    Runs meeting every clock and hold: 3 of 4 (committed seed met, others 2 of 3)
    Runs with faults: 1
    Release rule (committed seed and at least one other): met

where the fault is the missing report of seed 3. The least margins over
the three routed seeds stay those of seeds 1 and 2 in the table above. The
crossing check of seed 4 gave 1,359 endpoints, none unsynchronized. Router1
took 3,305, 3,337 and 5,307 s on seeds 1, 2 and 4 at grade 8, against
1,240 to 2,905 s on the four seeds at grade 7 of the same netlist.
