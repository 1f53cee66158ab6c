# Checks left open by release 2.0

Release 2.0 left four checks to arithmetic or to a code comment: the
registered saturation flags of the run-control counters, the address hold of
the global register bus, and review findings RV-11 and RV-12. Each is now a
test, committed in b61b5ff (tested as 71b5481, the same change before a rebase
that touched no RTL or testbench file). No file of `rtl/` was changed.

## 1. Run-control counter saturation

`tests/unit/control/tb_run_control.sv` forces RC_COMMANDS, RC_ERRORS and
RC_RESETS to 0xFFFFFFFC for one cycle and releases them, because 2^32 events
cannot be simulated. The flags stay clear, as after 2^32 - 3 increments. Five
RESET commands, each followed by an unknown byte, then step all three
counters. On every edge of the whole testbench a counter must move by 0 or 1,
or to 0 after CLEAR, and its flag must be set exactly while the counter reads
0xFFFFFFFF. The counters stop at 0xFFFFFFFF from the third step on, the
snapshot copies take the saturated values, and CLEAR returns counters and
flags to 0, after which they count again.

    PASS saturation step 3: RC_COMMANDS 0xffffffff, RC_ERRORS 0xffffffff, RC_RESETS 0xffffffff, expected 0xffffffff
    PASS saturation step 5: RC_COMMANDS 0xffffffff, RC_ERRORS 0xffffffff, RC_RESETS 0xffffffff, expected 0xffffffff
    PASS CLEAR zeros the saturated counters and their flags
    PASS per-edge counter and flag comparison, 0 mismatching edges
    224 passed, 0 failed

The planted fault `+plant_flag_stuck` forces the three flags low, so the
counters wrap. `run.sh` runs it as a negative control, and it fails 9 checks:

    FAIL counters at edge 51780: ... errors 0xffffffff after 0xfffffffe full 0 ...
    FAIL saturation step 4: RC_COMMANDS 0x00000000, RC_ERRORS 0x00000000, RC_RESETS 0x00000000, expected 0xffffffff
    FAIL per-edge counter and flag comparison, 99 mismatching edges
    215 passed, 9 failed

## 2. Address hold of the global register bus

`tb/tb_register_bus_check.sv` holds a checker that is bound into every
`global_registers` instance. On every `bus_request` it requires the address
and the direction to equal their values of the cycle before, and it stops the
simulation with `$fatal` otherwise. It is compiled into the control unit
testbench (`tests/unit/control/run.sh`), the top-level cases
(`tests/run_top.sh`) and the long cases (`tests/long/run.sh`). At the end of a
run it prints how many requests it checked, which shows that the bind took
effect. Icarus has no `bind`, so the four-state run and `run_top.sh --icarus`
go without the check.

The control unit testbench checked 32 requests, and the 32 CI top cases at
71b5481 checked 340 (8 to 41 per case). The planted fault
`+plant_address_late` of `tb_control.sv` shows the next register's address in
the cycle before the first local request and the right one with the request:

    FAIL register bus check: bus_request with address 0x0000 write 0 in tb_control.dut.global_registers.register_bus_check, 0x0001 write 0 the cycle before
    %Fatal: tb_register_bus_check.sv:38: Assertion failed ... register bus address not held

The same plant was bound into the top-level testbench of b61b5ff once,
through `VERILATOR_FLAGS` and a module outside the repository, for the case
`registers_global`. The simulation stopped on the second request and the
comparison failed:

    FAIL register bus check: bus_request with address 0x0002 write 0 in readout_tb.dut.control_path.global_registers.register_bus_check, 0x0003 write 0 the cycle before
    FAIL record.complete: record has no ZERO or END line, the simulation did not finish

## 3. Merge age of the straddle case (RV-11)

The sorter testbench now records, for the first hit that reaches the merge,
its bucket age in the sort copy of the time (the sorter's `now` input) and the
cycles since that copy first showed the bucket at age R, both when the hit
first heads a merge input and when the merge writes it to the output FIFO.
The case `straddle_merge_age` holds the hits of `lane_straddle_read`. Its
results are given in the following table against section 10 of the
specification.

| Figure, first hit of bucket 2060                     | Specification   | Measured |
|------------------------------------------------------|-----------------|----------|
| Cycles from age R to the output FIFO write           | 89              | 89       |
| Bucket age at the write                              | 244, or 245     | 245      |
| Cycles from age R to the head of merge input 1       | not given       | 86       |
| Bucket age at that head, sort copy / `now_q`         | not given       | 243 / 242 |
| Hits written, heads dropped stale                    | 72, 0           | 72, 0    |

The case checks the write against 89 cycles and ages 240 to 245, the head
against age 240 or more, no stale drop on lane 1 and all 72 hits written. It
passes. Every hit of the burst headed its input at age A or more (stale heads
in 72 cycles) and the node took each one, as section 10 states. The figures of
section 10 count to the output FIFO write. The merge inputs see the hit three
cycles earlier, at 242 in `now_q`, the copy that the stale test compares, which
is the 242 that a probe measured for `runs/rv05-dr13-cases.md`.

The planted fault `merge-age-late` of `tests/unit/sorter/faults.py` reads at
R = 180 and is caught by this case:

    PASS merge-age-late: caught by ... straddle_merge_age.txt: FAIL atmost-merge_write_age 246, expected at most 245

## 4. Output FIFO window of lanes 0 and 2 (RV-12)

With the case keyword `framer` the testbench reads its output FIFO through a
framer model in place of one word every third cycle. A hit in time takes
320/9 ns of line time (28.125 Mhit/s), and a marker or a hit older than
4.8 us at the take takes 8 ns. The testbench records the largest number of
words in the FIFO and the hits sent and dropped by the model. The case
`output_fifo_window` puts the hits of `lane_straddle_read` on lane 0 and,
3.6 us later, on lane 2. The case `output_fifo_two_lanes` puts them on both
lanes at once. The results are given in the following table.

| Figure                                  | Specification                      | output_fifo_window | output_fifo_two_lanes |
|-----------------------------------------|------------------------------------|--------------------|-----------------------|
| Hits written by the lanes               |                                    | 144                | 144                   |
| Hits merged (MERGED)                    |                                    | 144                | 92                    |
| RETIRE, read retirements + stale heads  |                                    | 0                  | 52 (38 + 14)          |
| Sent by the framer model                | 50 per burst                       | 51 + 51            | 51                    |
| Past the deadline                       |                                    | 21 + 21            | 41                    |
| Most words in the output FIFO           | 56, or 72 with 16 reserved         | 49 (48 hits)       | 62 (61 hits)          |
| OUT_FULL                                | 0                                  | 0                  | 0                     |

`output_fifo_window` checks at most 56 words, at least 100 hits sent, no
OUT_FULL and all 144 hits merged, and passes. One lane's burst therefore stays
within the 72 words of section 10. `output_fifo_two_lanes` checks no OUT_FULL,
at most 161 hits in the FIFO and at least 50 hits sent, and passes. Two
unfiltered lanes at once write above the output capacity for twice as long,
and the FIFO then holds 62 words, 78 with the reserve, more than the 72 words
of RV-12. Section 10 allows this ("Only a write rate above the output capacity
fills it further"), so it contradicts no figure, but the 72 words hold for one
lane's window only.

The checks were seen to fail on bad inputs and a planted fault:

    two-lane hits against the one-lane bound:   FAIL atmost-out_peak 62, expected at most 56
    hits of lane_straddle_read (lane 1), framer model, at least 50 sent:   FAIL atleast-line_sent 25, expected at least 50
    PASS out-reserve-large: caught by ... output_fifo_window.txt: FAIL complete 30 written hits never sent
        (the same run: FAIL expect-outputs 114, expected 144; FAIL expect-OUT_FULL 30, expected 0)

The first two were case files outside the repository. The fault
`out-reserve-large` refuses hits with fewer than 480 free words. It leaves the
hits sent by the model at 102, because the refused hits are those past the
deadline, so only OUT_FULL and the merged count catch it.

## 5. Runs

The runs are given in the following table.

| Command                                      | Commit   | Result                                                  |
|----------------------------------------------|----------|---------------------------------------------------------|
| `tests/unit/control/run.sh`                  | 71b5481  | 14 runs pass, 10 of them negative controls that fail as planted |
| `tests/unit/sorter/run.sh`                   | 71b5481  | 837 checks in 32 cases and the counter bank, 0 failed (27 s) |
| `tests/unit/sorter/faults.py merge-age-late out-reserve-large` | b61b5ff  | both caught |
| `make lint`                                  | 71b5481  | clean                                                   |
| `tests/run_top.sh --list ci --jobs 4`        | 71b5481  | 32 passed, 0 failed, 9 min 21 s                         |
| `tests/run_top.sh frame_counter_skips`       | b61b5ff  | bus check 9 requests; the case fails 1 check on LOST_FRAMES, which the RTL does not yet have |

## 6. Not checked

The framer model leaves out the framer's input register and two-word buffer
(up to three words fewer in the FIFO), its deciding cycles and 590-tick limit,
and the lag of the tx copy of the time, and the output FIFO is the
testbench's model, not the RTL FIFO. The other faults of
`tests/unit/sorter/faults.py`, the long cases, the netlist run and `make test`
as a whole were not run. The netlist run does not include the bus check,
because the flat netlist has no `global_registers` module. BUS_ERRORS in the
global registers has the same registered saturation flag as the run-control
counters and is still never brought to saturation.
