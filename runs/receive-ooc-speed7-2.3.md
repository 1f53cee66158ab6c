# Receive side at speed grade 7, release 2.3 (commit 557dd63)

    SPEED=7 BUILD=<cache>/rxooc23 scripts/receive_ooc.sh side png

on a clean clone of 557dd63 (Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5
0.11.1 `--speed 7 --out-of-context --placer static --freq 133`, four seeds
side by side, beside two full-image runs and the sign-off runs, host load 7
to 15). The script ended with exit 0 after 302 s.

## Change

Release 2.2's committed grade-7 seed missed rx_clk_l (98.73 MHz,
`runs/release-2.2-speed7.md`) on the path from a link's synchronized state
through the training enable and the time copy's valid flag to the enable of
the link's counter accumulator. At 557dd63 every counter event of a link,
the lost-frames gap and its event are registered once beside the link
before the accumulators and the LOST_FRAMES adder, and the register is
cleared with the group's clear. All counts of a link move by the same rx_clk
cycle, so a snapshot still holds one cycle of the link, the add of a frame
and its protocol error still fall on one side of a snapshot, and a CLEAR
still drops an event of its own cycle (interface document, section 7).

A first version registered the counter events only. The receive-side unit
test then failed 8 of 3,776 checks with "snapshot of 1 links matching no
single cycle", because LOST_FRAMES still counted one cycle earlier than the
other counters. With the gap and its event registered as well, the test
passes 3,776 of 3,776 (both sides and the two planted copies), and its 68
snapshots of side 0 all match the counts of the pulse's own cycle (49 of 68
at cycle 0 and 19 at cycle 1 on the RTL before). `make test` passed 27 of 27
on 557dd63.

## Result

| Unit                   | LUT4   | CCU2C | DPR16X4 | FF     | Fmax by seed (MHz)              | At 133 |
|------------------------|--------|-------|---------|--------|---------------------------------|--------|
| receive_side, one link | 1,039  | 142   | 20      | 1,043  | 167.4 / 159.8 / 161.9 / 167.3   | 4 of 4 |
| receive_side, 18 links | 13,113 | 2,282 | 360     | 14,212 | 135.1 / 136.5 / 138.8 / 133.0   | 4 of 4 |

At a18bdda (release 2.2's receive side) the 18-link side reached 130.7 /
141.6 / 141.1 / 141.7 MHz (3 of 4, `runs/receive-ooc-speed7-2.1.md`) with
13,122 LUT4 and 13,708 FF. The new registers add 504 FF (28 per link). The
critical paths of the 18-link side were

    receive_side_1: read_index_TRELLIS_FF_Q_2 -> engine_copy[4].copy_base_index_TRELLIS_FF_Q_2, 6 cells, 1.71 ns logic, 5.69 ns routing
    receive_side_2: read_index_TRELLIS_FF_Q_2 -> engine_copy[4].copy_base_index_TRELLIS_FF_Q, 6 cells, 1.71 ns logic, 5.62 ns routing
    receive_side_3: link[5].receiver.at_limit_..._TRELLIS_FF_Q -> link[5].receiver.at_limit_..._CCU2C_..._TRELLIS_FF_Q, 6 cells, 1.71 ns logic, 5.50 ns routing
    receive_side_4: link[3].receiver.synced_TRELLIS_FF_Q -> link[3].parser.counter_gap_..._TRELLIS_FF_Q, 5 cells, 1.50 ns logic, 6.02 ns routing

so no seed now ends at a counter accumulator. Seed 4 meets at 133.0 MHz, with no margin, on a
link's synchronized state into its parser's counter gap.
`runs/receive-ooc-speed7-2.3.png` is the placement density of the 18-link
side, seed 1.

The full image at 557dd63 is in `runs/release-2.3-557dd63.md`.
