# Register-bus paths off the ref_clk and tx_clk limits

Commit 9d938af met every clock on seeds 2 and 4 but missed tx_clk on seed 1
(124.24 MHz) and ref_clk on seed 3 (119.79 MHz), both on register-bus paths
that were three quarters routing (`runs/pnr-speed8-9d938af.md`). This record
names the cells of those paths, the change to the bus master, the bus target
and the tx register block, its effect on the access timing, and the place and
route of the changed RTL on seeds 1 and 3. It also covers the receive-side
snapshot change of review finding RV-07, which landed in the same netlist.

## 1. Cause

The net names in nextpnr's path listing are those of LUT outputs, and both
paths carry names of unrelated signals (`close_frame`, `answer_error`,
`target_remote`). The real cells were taken from the `src` attribute and the
placement of each cell in `routed.json` of the 9d938af runs.

The tx_clk path starts at a register of the tx bus target (`bus_target.sv`
line 84, the block holding `bus_address`) and ends at `bus_read_data` of
`transmit.sv`. Between them lie the compare of the 15-bit address against ten
counter addresses and the 10-to-1 read mux, seven LUT levels. The target is
placed between the bus master and the framer, 30 rows from the counters,
so the first route alone took 1.64 ns on seed 1. Seeds 2, 3 and 4 had the
same path as their worst tx_clk path (7.25, 7.13 and 7.60 ns).

The ref_clk path starts at the bus master's `channel` register, which has 80
loads, goes through `domain_in_reset[channel] || outstanding[channel]` and
the state decode, and reaches a LUT at (48,43) that enables the request
registers of one channel (27 loads, among them `issued_tag`). That LUT was
pulled next to the request registers, which sit near their target in the
middle of the device, and from there the enable returned to `issued_tag` at
(77,29) beside the master, 2.22 ns out and 2.34 ns back on seed 3. Seeds 1, 2 and 4 had the
same path as their worst ref_clk path (7.70, 7.20 and 7.33 ns).

## 2. Fix

The changes are given in the following table.

| Block             | Change                                                                 | Access timing            |
|-------------------|------------------------------------------------------------------------|--------------------------|
| `bus_master.sv`   | channel held one-hot (`selected`), each channel's issue decided into its own flop (`issue`), which enables that channel's request registers directly; refusal status registered | request tag one ref_clk cycle later |
| `transmit.sv`     | read address decoded into ten one-hot select flops and CLEAR into a flop, answer formed from them in the next cycle | answer one tx_clk cycle later |
| `bus_target.sv`   | `bus_done` and `bus_read_data` registered once before the tag logic, window 9 so that a block keeps its eight cycles | answer one domain cycle later |

A channel's request registers are loaded by its issue flop even in the cycle
in which a ref_clk soft reset arrives, because the channel is issued only
when nothing is outstanding on it, so its target does not read them. Only the
tag beside the master is held back by the reset.

## 3. Timing

Both seeds were placed and routed from one synthesis of commit c026bfc with
`make synth` and `NETLIST=<synth json> scripts/pnr.sh 8 <seed> <dir>`, side
by side, while other place-and-route runs shared the machine. The figures are
given in the following table, in MHz.

| Clock     | Target | Seed 1, 9d938af | Seed 1, c026bfc | Seed 3, 9d938af | Seed 3, c026bfc |
|-----------|--------|-----------------|-----------------|-----------------|-----------------|
| ref_clk   | 125.00 | 129.87          | 137.78          | 119.79          | 164.69          |
| rx_clk_l  | 100.00 | 120.96          | 115.70          | 130.28          | 121.43          |
| rx_clk_r  | 100.00 | 120.26          | 115.98          | 117.95          | 125.96          |
| sort_clk  | 83.33  | 111.42          | 108.61          | 106.58          | 102.86          |
| tx_clk    | 125.00 | 124.24          | 159.90          | 140.25          | 156.18          |

Both seeds now meet every clock, and tx_clk and ref_clk keep 10 % or more
of margin. `scripts/check_timing.py` over the two runs, seed 1 first, ended
with the lines below.

    Runs meeting every clock and hold: 2 of 2 (committed seed met, others 1 of 1)
    Runs with faults: 0

Seed 1 was also placed and routed on the netlist of e48851a, with the
smaller snapshot accumulate, in the same way. It meets every clock: ref_clk
146.65, rx_clk_l 127.91, rx_clk_r 126.79, sort_clk 97.39 and tx_clk 152.70
MHz, with 64,477 TRELLIS_COMB, placement 942 s and routing 1,069 s. No rx
path of it passes through link_counters. Its sort_clk path runs from
`read_sequencer.sv` line 395 to the count RAM of lane 2 (10.27 ns), which
the change did not touch.

The run times and the utilization of the c026bfc runs are given in the
following table.

| Seed | Placement (s) | Routing (s) | TRELLIS_COMB | TRELLIS_FF | DP16KD | RAMW |
|------|---------------|-------------|--------------|------------|--------|------|
| 1    | 928           | 1,579       | 66,684       | 40,484     | 130    | 900  |
| 3    | 991           | 3,473       | 66,684       | 40,484     | 130    | 900  |

The placement times are those of the final refinement. The combinational
cells grew by 5,270 over 9d938af, nearly all of them the first form of the
snapshot accumulate (section 5). `runs/bus-paths.png` is the placement
density of seed 1.

The worst tx_clk and ref_clk paths are no longer routes across the device.
On both seeds the tx_clk path lies inside the framer. On seed 3 the ref_clk
path runs from `outstanding` to an `issue` flop of the bus master, both
beside the master. On seed 1 it runs from the SPI slave's frame decode to the
enable of `access_write`, through two LUTs at (72,43) and (73,57) that the
loads of the access registers pulled towards the request registers of the
channels. The lines below give these paths with their real cells.

    seed 1 tx_clk 6.25 ns, 1.84 ns logic, 4.42 ns routing:
      output_framer.sv:118 (85,92) -> output_framer.sv:243 (86,84)
    seed 1 ref_clk 7.26 ns:
      spi_slave.sv:98 (68,28) -> (72,43) -> (73,57) -> (73,37)
      -> spi_slave access_write CE (70,30), 1.48 ns logic, 5.78 ns routing
    seed 3 ref_clk 6.07 ns, 1.65 ns logic, 4.42 ns routing:
      bus_master.sv:161 outstanding (66,37) -> bus_master.sv:219 issue (75,38)
    seed 3 tx_clk 6.40 ns, 1.84 ns logic, 4.57 ns routing:
      output_framer.sv:118 (94,92) -> output_framer.sv:243 (92,90)
    seed 1 rx_clk_l 8.64 ns, 2.03 ns logic, 6.61 ns routing:
      link[17].counters choose_index (26,35) -> three LUTs
      -> CCU2C of link_counters.sv:111 (3,63) -> count_at_snapshot (2,63)

The rx_clk_l path of seed 1 and the rx_clk_r path of seed 3 (7.94 ns, from
`choose_index` of link 17 to `count_at_snapshot`) are the gated adder of the
first form of the snapshot accumulate, which e48851a replaced by an adder of
two registers. The rx clocks keep 15 to 26 % of margin, against 18 to 30 % at
9d938af. sort_clk fell from 106.58 to 102.86 MHz on seed 3, on a path from an
input FIFO block RAM to `s1_hit` of lane 1 (9.72 ns) that the change did not
touch.

## 4. Access in the first cycle after a reset

The extra issue cycle moves the request tag one ref_clk cycle later, which
the target sees 8 to 10 ns later on rx_l. ISSUE_NS of `model/generate.py`,
the delay from SCK 16 (read) or SCK 48 (write) to the move of the tag, was
changed from 65 to 73 ns, and the first-cycle cases were regenerated. The
delays were measured with a monitor module bound into `bus_master`,
`bus_target` and `domain_reset`, passed in `VERILATOR_FLAGS` to
`tests/run_top.sh` and not committed. On `first_cycle_rx_l` the tag moved 32 to
48 ns after the master saw the request at 9d938af and 40 to 56 ns at c026bfc.
The refusal is still decided in the cycle after the request, so the boundary
between refused and performed accesses moved by one ref_clk cycle of the
sweep. The outcome of each swept access at commit e48851a is given in the
following table, for the release time of the domain reset before the request
tag would move.

| Release before the tag      | rx_l read, write | sort read, write | tx read, write |
|-----------------------------|------------------|------------------|----------------|
| 0, 8, 16, 24, 32, 40 ns     | 0x81, 0x81       | 0x81, 0x81       | 0x81, 0x81     |
| 48 ns                       | 0x80, 0x80       | 0x81, 0x80       | 0x81, 0x81     |
| 56, 64 ns                   | 0x80, 0x80       | 0x80, 0x80       | 0x80, 0x88     |

first_cycle_rx_r gave the outcomes of first_cycle_rx_l. The boundary pairs
are adjacent ref_clk cycles, so the first cycle in which the master can issue
to each domain is still reached. The first access issued after a release
moved its tag 50 ns (rx) and 48 ns (sort, tx) after the domain reset
released, against 40 ns (rx, tx) and 48 ns (sort) before.

The later sweep no longer places a PLL_CORE lock loss on a hit that the
lanes are sending, so `first_cycle_core` now passes. The earlier losses are
kept as `core_lock_loss_split`, whose stimulus equals the former
`first_cycle_core` apart from its name and labels. It fails `hits.known` with
a word at 36,964 ns on the new RTL, as before, and is the listed miss.

The cases that use the register bus were run at e48851a with
`tests/run_top.sh <case>` (Verilator 5.046), built with the monitor module
above. The results are given in the following table.

| Case                                       | Result                                  |
|--------------------------------------------|-----------------------------------------|
| first_cycle_rx_l, first_cycle_rx_r         | 22 passed each                          |
| first_cycle_core                           | 22 passed (a listed miss before)        |
| core_lock_loss_split                       | 21 passed, 1 failed (hits.known), listed miss |
| reset_ref, reset_rx_l, reset_rx_r          | 22 passed each                          |
| reset_sort, reset_tx, write_in_reset       | 22 passed each                          |
| spi_domains, registers_global              | 22 passed each                          |
| registers_rx_l, registers_rx_r, histograms | 22 passed each                          |

With the line cut at a PLL_CORE lock loss merged (specification 7.3), the
clean-clone `make test` of ab1d523 reported `PASS first_cycle_core: 23
passed, 0 failed` and `PASS core_lock_loss_split: 23 passed, 0 failed`, so
neither case is a listed miss from that commit on.

`python3 scripts/check_register_coverage.py` reports 456 of 456 register
requirements covered by 30 cases. The control and transmit unit tests pass
at f0da297 with their negative controls, and `make lint` is clean at
e48851a.

## 5. Snapshot (RV-07)

Each receive side now takes a SNAPSHOT in the cycle after its pulse, also
when the folds of the previous one are pending or a counter read is in
progress. A snapshot that finds folds pending adds the live accumulator to
the snapshot accumulator, which each fold empties. The receive-side unit test
was seen to fail on the old RTL: its second snapshot, four cycles after the
first, matched no cycle within two of its pulse (1 failed check per side), and
with the snapshot held back by a counter read (an intermediate form of the
change) the 24 read-and-snapshot checks failed 5 times on side 0. At e48851a
both sides pass 1,577 checks, the longest answer is 7 of 8 cycles and
neither accumulator wraps under 40 snapshots at their closest spacing.

One link_counters takes 207 LUT4 and 40 CCU2C out of context (`synth_ecp5`),
against 151 and 28 at 9d938af. The full image synthesizes to 43,079 LUT4,
5,614 CCU2C and 40,484 FF at e48851a, against 41,472, 5,176 and 40,332 at
9d938af. A first form that gated both adder inputs took 343 LUT4 per link and
45,274 LUT4 in the image (c026bfc), which is the netlist placed above.

## 6. Not checked

Only seeds 1 and 3 were placed, and only the netlist of c026bfc, with the
first, larger form of the snapshot accumulate, and seed 1 of e48851a (section
3). Seeds 2 and 4 were not run, so the release rule over four seeds is not
shown for this RTL. Routing took two to two and a half times as long as at 9d938af, partly
from the load of the machine and partly from the 5,270 more combinational
cells. The crossing check was not run on
these runs, and the out-of-context runs of control, bus_target, transmit and
receive_side were not repeated. The first-cycle cases ran on a build with the
monitor module bound in, not on the CI build. The full `make test` was not
run. The new worst ref_clk path (SPI slave to `access_write`) keeps 0.74 ns of
slack on seed 1 and is the same kind of shared enable, now in the SPI slave.
