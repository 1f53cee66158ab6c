# RESET pair inside one hold

In release 2.3 (b6c9381) run_control toggled the epoch on every timestamp
zero. Two RESET commands whose last bits lie at most 32 ref_clk edges apart
share one hold, and the destinations take the time bus only when hold drops,
so the two toggles cancelled. Every destination then saw the old epoch with a
time that had jumped back. The sorter starts a new run only on an epoch change,
so it neither flushed nor restarted, and the read sequencer assertion fired.
With assertions off, the hits of the following run did not leave the image.

Commit a1fd203 toggles the epoch only on the first zero of a hold
(specification section 6.3, Hold flag and epoch). Each RESET still zeros the
time on its own edge n + 32. The destinations see one epoch change and the
time counted from the last zero.

## Checks added

| Check                                   | Content                                                        |
|-----------------------------------------|----------------------------------------------------------------|
| tb_run_control, per-cycle model         | epoch toggles once per unbroken hold                          |
| tb_run_control, RESET pairs             | 10, 20 and 30 edges apart, epoch kept on the second n + 32, one epoch change and time 16 after the hold |
| tb_run_control, three back to back      | one epoch change for the three, time from the third zero       |
| tb_run_control, 40 edges apart          | separate holds, two epoch changes                              |
| reference model                         | zeros grouped per hold, run timed from the last zero, sort time frozen from the first RESET of the hold |
| model unit test                         | test_resets_in_one_hold_start_one_run                          |
| top case reset_pair                     | one RESET at 2 us, pairs 10 edges apart at 8, 14 and 20 us, six links at 1 Mhit/s with ages 20 to 220 until 41 us |

The model first gave four mismatching counters on reset_pair with the fixed
RTL: two hits in lane 2 whose buckets fell due between the first RESET's hold
rise and the end of the hold were expected to merge and be dropped at the
framer, but the RTL flushed them in the lane (FLUSH 13 read, 8 to 11
expected). The sort time stands still for the whole hold, which now starts at
the first RESET of the group, so such a bucket is read only after the new
epoch and is flushed. The model now follows that.

## Results

The runs below compare b6c9381's run_control.sv (checked out over the fixed
file, every other file as at the fix) against a1fd203.

| Run                                   | b6c9381 run_control            | a1fd203                       |
|---------------------------------------|--------------------------------|-------------------------------|
| tests/unit/control/run.sh, run_control | 261 passed, 10 failed         | 271 passed, 0 failed          |
| reset_pair, assertions on             | read_sequencer assertion at 111.5 us, no END line | 26 passed, 0 failed |
| reset_pair, +verilator+noassert       | 17 passed, 9 failed            | 26 passed, 0 failed           |
| model unit test, previous model       | fails on the zero list         | passes                        |

The unit testbench on b6c9381 reported, among others:

    FAIL RESET n=1975 in a running hold keeps the epoch on n+32
    FAIL RESET n=1975 after the hold: hold 0 time 16 epoch 0, expected time 16 and 1 epoch change
    FAIL RESET n=2425 in a running hold keeps the epoch on n+32
    FAIL RESET n=2435 in a running hold keeps the epoch on n+32
    FAIL per-cycle model comparison, 50319 mismatching cycles

The top-level case on b6c9381:

    %Error: read_sequencer.sv:712: Assertion failed in readout_tb.dut.sort.sequencer:
        sequencer avail 2 disagrees with the frontier age -180
    FAIL frames.present: epoch 3 T=0x0; epoch 3 T=0x80
    FAIL hits.required: link 0 hit 6 (no label) corrected 14 arrival 9334 ns; ... 16 more
    FAIL hits.order: link 11 hit 89 key (2, 6, 11, 7) after (2, 6, 24, 8)

and with the fix:

    PASS frames.present: 28 required frames
    PASS frames.period: 28 headers 3168 to 3384 ns after their period start, bounds 2864 to 5000 ns
    PASS hits.required: 198 hits matched, 9 optional
    PASS hits.deadline: every hit within 5 us

The 40-edge pair passes on b6c9381 too, because separate holds toggled twice
before the fix as well. It was seen to fail once on a planted run_control
whose hold_zeroed flag is never cleared (`RESET n=2605 epoch toggles on n+32`).
That fault was built by hand and is not part of run.sh.

With the fix, timestamp_reset, reset_sort, reset_tx, reset_rx_l and
design_load pass (26 checks each), and `python3 model/tests/run_tests.py`
passes 93 tests. reset_pair simulates in 46 s of CPU, against 42 s for
timestamp_reset and 269 s for design_load, so it was added to the CI list.
The full CI list, the long cases and the planted top-level faults were not
run.
