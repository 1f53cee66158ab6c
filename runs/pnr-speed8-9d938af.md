# Place and route of commit 9d938af, speed grade 8

Commit 9d938af is the landed RTL with every unit in it, after the sorter's
registered merge and frontier decisions, the framer's late-hit rule and the
change of the flow to the analytic placer at a density limit of 0.75
(`runs/placer-heap-03e050f.md`). It was synthesized in a clean clone
(`make synth`, 41,472 LUT4, 5,176 CCU2C, 900 DPR16X4, 130 DP16KD) and
`make pnr-seeds` placed and routed seeds 1 to 4 side by side, without
`--timing-allow-fail`, while a CI run shared the machine.

## Timing

The figures are given in the following table, in MHz.

| Clock     | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-----------|--------|--------|--------|--------|--------|
| ref_clk   | 125.00 | 129.87 | 138.81 | 119.79 | 136.35 |
| rx_clk_l  | 100.00 | 120.96 | 117.21 | 130.28 | 123.55 |
| rx_clk_r  | 100.00 | 120.26 | 124.13 | 117.95 | 120.95 |
| sort_clk  | 83.33  | 111.42 | 105.46 | 106.58 | 109.76 |
| tx_clk    | 125.00 | 124.24 | 137.93 | 140.25 | 131.63 |

`make pnr-seeds` ended with the lines below from `scripts/check_timing.py`
over all four seeds, the committed seed first.

    Runs meeting every clock and hold: 2 of 4 (committed seed met, others 1 of 3)
    Runs with faults: 0
    Release rule (committed seed and at least one other): met

Seeds 2 and 4 meet every clock with 5 % or more of margin, and ecppack
packed all four bitstreams. The receive and sort clocks, which were the
limit with the static placer (0.5 to 1.5 % margin on 03e050f), now keep 17 to
30 % and 26 to 34 %. The misses moved to the ref_clk and tx_clk register
paths, both by less than 5 %, and both are mostly routing:

    seed 1 tx_clk 8.05 ns, 2.02 ns logic, 6.03 ns routing:
      transmitter.framer.close_frame ... -> access[3].target.finished_tag
    seed 3 ref_clk 8.35 ns, 1.29 ns logic, 7.05 ns routing:
      access[0].target.answer_error (78,28) -> bus_master.target_remote (48,43)
      -> bus_master.issued_tag (77,29)

The tx miss is the framer's frame state feeding the register target's answer
through a long route, and the ref_clk miss is a round trip from the held
answer of the rx_l channel to the bus master's select logic and back to the
channel's tag register. Keeping each channel's tag and answer logic next to
its held registers, or registering the select, would shorten both. No run
printed a hold violation (nextpnr checks hold inside one clock net only,
`runs/nextpnr-hold-check.md`).

| Seed | Placement (s) | Routing (s) | TRELLIS_COMB | TRELLIS_FF | DP16KD | RAMW |
|------|---------------|-------------|--------------|------------|--------|------|
| 1    | 688           | 1,295       | 61,414       | 40,332     | 130    | 900  |
| 2    | 609           | 1,269       | 61,414       | 40,332     | 130    | 900  |
| 3    | 614           | 1,392       | 61,414       | 40,332     | 130    | 900  |
| 4    | 814           | 2,222       | 61,414       | 40,332     | 130    | 900  |

The placement times are those of the final refinement that nextpnr reports.

## Crossings

`scripts/check_crossings.py report.json routed.json` on seeds 2 and 4 found
1,357 endpoints each, none unclassified and no fault. The table below is seed
2's. Seed 4 gave a worst bus skew of 1.42 ns and held data at 1.66 of
16.00 ns.

| Class                              | Endpoints | Worst figure             |
|------------------------------------|-----------|--------------------------|
| (a) synchronizer first stage       | 1,044     | bus skew 1.23 of 8.00 ns |
| (b) held data, synchronized enable | 250       | 2.07 of 16.00 ns         |
| (c) dual-clock block RAM           | 37        | listed                   |
| (d) asynchronous reset input       | 55        | listed                   |
| (e) unsynchronized crossing        | 0         | pass                     |
| (f) no destination clock           | 8         | listed                   |

## Placement

`runs/pnr-speed8-9d938af.png` is the placement density of seed 2.

## Not checked

The release rule is met on the committed seed 2 and on seed 4, with seeds 1
and 3 missing by less than 5 %. This run is of the landed RTL, not yet a
release from a clean checkout with `make release`. The crossing check was run on
seeds 2 and 4 only. No floorplan was applied. Speed grade 7 was not run.
