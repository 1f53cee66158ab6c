# Four-state run of the whole image

`make four-state` builds the image, the primitive models of `sim/prims` and the
top-level testbench with Icarus Verilog 13 (`-g2012 -DSYNTHESIS`), adds a
monitor module and plays one top-level case (`bucket_one_link` by default).
The monitor takes its port list from the header of `readout_top`, so every
output is watched: today these are `out_tx[2:0]` and `spi_miso`, since the
image has no MISO enable and no status or LED output. It arms on the first
`ref_clk` edge at which all five domain resets (`rst_ref`, `rst_rx_l`,
`rst_rx_r`, `rst_sort`, `rst_tx`) are low. From then on it samples every
output on each `ref_clk` edge and on every output change, and counts the
samples that hold X or Z.

The run fails when Icarus cannot build the image, when the case does not
reach its end (testbench line `readout_tb: done`), when the run limit is
reached, when the resets are never all released, when no sample was taken,
or when any sample is unknown. The comparison with the reference model is
printed but does not decide the result. `SYNTHESIS` drops the assertion
blocks, which the Verilator runs check and one of which (`sorter.sv`, group
view against occupancy) Icarus cannot elaborate.

## 1. Result on the RTL

The scripts were run at commit 7372d20 and its successor on the RTL of
commit c6a2dff. `make four-state` fails, because Icarus 13 cannot build the
image. The sites are given in the following table. Icarus reports the first
one only, since it stops after the parse error. The others were found by
rewriting each site in a copy of `rtl/` in the build folder and building again
with the original of one file at a time.

| Site | Construct | Icarus 13 message |
|------|-----------|-------------------|
| `sort/fiber_filter.sv` 204 to 207 | assignment pattern with member names (`'{even_pair: ...}`) | syntax error |
| `top/readout_top.sv` 353, 354 | genvar in a conditional port expression (`(link < SIDE_LINKS) ? rx_clk_l : rx_clk_r`), which breaks the genvar selects of the output ports of the same instance (lines 357 to 367) | `link` not allowed in a constant expression |
| `sort/counter_bank.sv` 220 | bit select with two loop variables (`lane_event[k][f]`) | array index must be constant |
| `sort/counter_bank.sv` 381 | enum assigned from a conditional of enum constants | explicit cast required |
| `sort/sorter.sv` 265 | write to `lane_event[k][fate[k]]` | array index must be constant |
| `sort/sorter_lane.sv` 271 | enum assigned from a conditional of enum constants | explicit cast required |
| `sort/read_sequencer.sv` 102 | `group_bits[k][position]` in a loop | array index must be constant |

The rewrites that Icarus accepts keep the logic: member-by-member assignment
of `entry`, a local wire per FIFO for the write clock and reset, a 6-bit part
select `unit_increment[k*6 +: 6] = lane_event[k]`, casts `step_t'(...)` and
`fate_t'(...)`, `lane_event[k] = 6'(1) << fate[k]` after the clear, and
`own_here[k] = |((group_bits[k] >> position) & 8'd1)`. They belong in
`rtl/`, and `make four-state` stays failing until they are there.

## 2. Result on the rewritten copy

The same script was run on the rewritten copy, whose `readout_top.sv` also
declared `fifo_write`, `fifo_full` and the `in_*` FIFO buses as `wire` (not
needed, as the build of the minimal copy showed):

    python3 tests/four_state/run.py bucket_one_link --rtl <copy>/rtl

The run passed. It reached the end of the case at 233.65 us after 2,695 s
(about 0.09 us of simulated time per second on the shared machine), and the
model comparison passed as well.

    four-state: every domain reset released at 13675000 ps
    readout_tb: done at 233651000, 7 hits and 212 frames decoded, 0 decoder errors
    four-state summary: ports out_tx spi_miso, armed 1 at 13675000 ps, 84475 samples, 0 unknown
    comparison with the model: 22 passed, 0 failed
    PASS four-state: bucket_one_link, 84475 samples of out_tx spi_miso after reset, none unknown

The following table gives the outcome of each run.

| Run | Design | Result |
|-----|--------|--------|
| `make four-state` | `rtl/` at c6a2dff | FAIL, Icarus cannot build the image |
| `run.py bucket_one_link --rtl <copy>` | rewritten copy | PASS, 84,475 samples after reset, none unknown |
| `run.py ... --plant disparity_no_reset --limit-us 25` | rewritten copy with the fault | FAIL, 1,453 of 1,453 samples unknown |

## 3. Planted fault

The check was run once on a copy with the reset of the running disparity of
`encoder_8b10b` removed (`--plant disparity_no_reset`), with the run cut at
25 us to save time. It failed as required:

    python3 tests/four_state/run.py bucket_one_link --plant disparity_no_reset --limit-us 25 --rtl <copy>/rtl

    four-state: every domain reset released at 13675000 ps
    four-state: 13683000 ps out_tx = xxx (ref_clk sample)
    four-state summary: ports out_tx spi_miso, armed 1 at 13675000 ps, 1453 samples, 1453 unknown
    FAIL four-state: the run did not reach the end of the case, the run limit was reached,
         1453 unknown output values after reset

An earlier plant, `spi_miso` without reset in `spi_slave`, was not caught
and was dropped. The testbench reads the STATUS register from 12 us on, so the
first SPI frame sets `spi_miso` before the domain resets end at 13.7 us. The
check only judges what happens after reset, so this is correct behaviour
and not a miss.

## 4. Not checked

- `make four-state` on the RTL itself, which Icarus cannot build (section 1).
- Internal signals. Only the output ports are watched.
- Cases other than `bucket_one_link`. Soft resets in mid-run were not part of
  the case.
