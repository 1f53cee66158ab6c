# Control paths at speed grade 7

The ref_clk control block (`control`) was placed out of context at speed
grade 7 and 166 MHz, a third above its 125 MHz clock, on seeds 1 to 4 with
`SPEED=7 JOBS=3 scripts/control_ooc.sh png` (Yosys 0.69 `synth_ecp5
-nowidelut`, nextpnr-ecp5 0.11.1 `--speed 7 --out-of-context --placer static
--freq 166`). The bar is 166 MHz on three of the four seeds. The RTL of
release 1.0 met it on seeds 1, 3 and 4 and missed it on seed 2 by 0.74 ns.

## Cause

Three paths set the limit of the release RTL, each a wide enable or decision
built from logic in the cycle that uses it. The cells were traced to their
source lines through the `src` attributes of the placed netlists.

- SPI slave, seed 2 (6.18 ns, 1.50 ns logic, 4.68 ns routing). The clock
  enable of `access_write` was the whole receive condition (reset, select,
  frame state, registered SCK rise, bit count compare and frame type), five
  LUT levels from the bit counter. This is the enable of release 1.0's seed 4
  miss at grade 8, where its logic sat 35 rows from its flip-flops.
- Global registers, seeds 3 and 4 (5.81 and 5.26 ns). The bus master's local
  request and address registers fed the write decode of the global
  registers, into the enables and next values of the writable registers
  (five LUT levels).
- Bus master, seed 1 (5.83 ns). The selected channel's outstanding flag was
  an AND-OR of the one-hot channel and the four registered flags, in front of
  the read data and status multiplexers.

Once the first and the last were fixed, the run-control symbol match (the
shift register against the six forms of the current disparity and the
sub-block disparity rule, in one cycle), the decode of the applied command
from the delay line and the 32-bit saturation compares of the counters came
next.

## Fix

| Unit               | Change                                                                                                          |
|--------------------|-----------------------------------------------------------------------------------------------------------------|
| `spi_slave`        | step, first-bit and capture flags decided one cycle ahead from the frame state, so every shift and capture enable is a flop; only the request keeps the reset and select of its own cycle |
| `bus_master`       | `selected_outstanding` registered from the flags' next values, local address and data loaded with the request   |
| `global_registers` | write targets and read select decoded into flops the cycle before `bus_request`, BUS_ERRORS saturation flag     |
| `run_control`      | form matches and sub-block classes registered, applied-command flags decoded one stage early, saturation flags  |

The run-control symbol match now takes edges *n* + 2 and *n* + 3, so the
delay line is one stage shorter (`DECODE_EDGES` 4) and every command still
acts on edge *n* + 32. The hold still starts on edge *n* + 16. The
applied-command flags are registered from the stage before their own, so
they act on the edge on which that stage would have acted. The unit
testbench's latency checks and their negative runs (latency 31 and 33) and
the top case `timestamp_reset` pass unchanged.

The behaviour at the ports and registers is unchanged with two exceptions
that the interface document allows. RC_ERRORS counts an error one ref_clk
cycle later than before, so an error within one cycle of a CLEAR or a read
can fall on the other side of it. The specification sets no latency from
the error symbol to its count. The access registers of
the SPI slave load in a rise cycle that a reset or deselect cuts, although
no request follows. A later read can then carry the cut frame's write data
on `request_write_data`, which a read never uses.

## Result

The figures per seed are given in the following table, in MHz. Each row
after the first adds its change to the one above.

| Run                                                    | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seeds at 166 |
|--------------------------------------------------------|--------|--------|--------|--------|--------------|
| Release 1.0 RTL                                        | 171.5  | 161.7  | 172.1  | 190.1  | 3 of 4       |
| SPI flags ahead, selected-outstanding registered       | 182.4  | 185.3  | 176.2  | 178.8  | 4 of 4       |
| SPI flags without the count mux, symbol match registered | 168.5 | 177.8 | 159.0 | 185.3  | 3 of 4       |
| Applied-command and saturation flags                   | 187.8  | 180.7  | 178.5  | 166.1  | 4 of 4       |
| Local-bus decode ahead (committed)                     | 193.8  | 192.2  | 193.5  | 189.1  | 4 of 4       |

At speed grade 8 the same script (`SPEED=8`) gives 201.4 / 199.5 / 198.8 /
196.2 MHz for the release RTL and 222.8 / 212.3 / 220.5 / 202.9 MHz for the
committed one. The committed rows were run again at commit d5df3e5 with the
same figures.

The third row lost seed 3 to the applied-command decode, which the symbol
match had hidden. The fourth row's limit was the global registers' decode
of the local bus on every seed.

Synthesis of `control` (the `stat` of each run) is given in the following
table. The unit grows by 6.3 % in LUT4 and 3.8 % in flip-flops, within a
tenth of its release 1.0 size.

| RTL         | LUT4  | CCU2C | TRELLIS_FF | TRELLIS_COMB (placed) |
|-------------|-------|-------|------------|-----------------------|
| Release 1.0 | 967   | 104   | 1,293      | 1,217                 |
| Committed   | 1,028 | 104   | 1,342      | 1,278                 |

`run_control` alone grows from 311 to 324 LUT4 and from 409 to 432
flip-flops, with 78 CCU2C in both. `bus_target` (52 LUT4, 133 FF, 259.8 to
303.8 MHz) and the 48-bit `time_receiver` (122 LUT4, 259 FF, 290.4 to
298.2 MHz) did not change.

Report lines of the committed RTL, seed 4:

    Info: 1.50 ns logic, 3.79 ns routing
    Info: Max frequency for clock 'clk': 189.07 MHz (PASS at 166.00 MHz)

The least margin is now the bus master's state decision into the enables of
its own registers (seeds 1 and 4, 5.16 and 5.29 ns) and the run-control
sub-block class compare into its flop (seeds 2 and 3, 5.20 ns, 2.04 ns of
logic through one carry chain). `runs/control-ooc-speed7.png` is the
placement of seed 1 (`scripts/placement_png.py`): SPI slave blue, bus master
orange, run control green, global registers red, other cells grey. Cells are
coloured by name prefix, and Yosys names cells after nets, so a few show in
the colour of a neighbouring unit.

## Whole image

The whole image with these control changes (commit 89c6ced, `make synth`,
43,210 LUT4, 5,648 CCU2C, 40,577 FF against 43,130, 5,650 and 40,528 at
release 1.0) was placed and routed on seed 4, the seed of release 1.0's
ref_clk miss, with the release flow (`scripts/pnr.sh <grade> 4`, floorplan
on). The figures are given in the following table, in MHz.

| Clock    | Target | Release 1.0, grade 8 | 89c6ced, grade 8 |
|----------|--------|----------------------|------------------|
| ref_clk  | 125.00 | 117.51 (miss)        | 152.11           |
| rx_clk_l | 100.00 | 123.56               | 124.77           |
| rx_clk_r | 100.00 | 127.37               | 123.76           |
| sort_clk | 83.33  | 88.23                | 104.81           |
| tx_clk   | 125.00 | 153.73               | 156.35           |

`scripts/check_timing.py` reported every clock met and no hold line, and
`scripts/check_crossings.py` ended with `Crossings: 1359 endpoints, 0
unsynchronized, 0 fault(s)`. The SPI slave's enable no longer appears. The
ref_clk critical path is now the power-up hold:

    Source clocks.power_up_hold_TRELLIS_FF_Q.Q
    Net power_up (91,88) -> (57,7)
    Sink ref_reset.domain_sync.sync_reset_stages_TRELLIS_FF_Q.LSR
    0.86 ns logic, 5.71 ns routing

The one hold flip-flop drives the three PLL resets, the three start
sequencers at the device edges and the reset synchronizers of every domain,
and nextpnr times its route to the ref_clk synchronizer as a ref_clk path.
Commit d5df3e5 gives the ref_clk domain its own counter and hold, equal to
the shared one cycle for cycle (the io testbench compares them every cycle,
and fails when the copy releases one cycle late). The other domains'
synchronizers are on other clocks, so their inputs from the shared hold are
asynchronous and were left on it.

The grade 7 run of 89c6ced, seed 4, was stopped after 682 s of placement
and 2,123 s of routing with about 18,000 wires still overused, to free the
cores for the runs above. The release 1.0 netlist needed 1,891 s of routing
on the same seed at grade 7 (`runs/pnr-speed7-21e5a76.md`).

## Checks

The control unit testbenches, `tests/unit/io/run.sh`, `make lint` and the
top cases `spi_domains`, `registers_global`, `timestamp_reset`, `reset_ref`,
`first_cycle_core` and `first_cycle_rx_l` pass. `python3 scripts/mutate.py
lines` finds every active row's line, and M001, whose line now sits in the
registered snapshot decode, is still caught by the control unit check.

The old and new units were also compared in a scratch testbench outside the
repository, on three seeds each, every output every cycle. Against random
SPI frames with cuts and soft resets, a run-control stream with commands,
junk and errors, random answers and domain resets, `control` gave identical
ports except 80 MISO bits of reads of RC_ERRORS and its snapshot on one seed,
the count offset described above. `spi_slave`, `bus_master` and
`run_control` alone matched except for the expected access-register loads
and the one-cycle RC_ERRORS shift. A planted decode fault in the global
registers gave 20,739 MISO mismatches there.

## Not checked

The saturation flags were not reached in simulation, as a 32-bit count
would take too long. They hold the invariant that each flag equals its
counter being all ones, by induction over power-up, clear and increment.
The whole image was not routed at grade 7 with these changes, so the four
seed rule at grade 7 is not shown. Seed 4 at grade 8 is the only whole-image
run, and d5df3e5's power-up hold copy was not placed and routed. The
out-of-context figures leave out the routes to the pins and the bus
targets. No hold analysis was printed for the out-of-context runs.
