# Receive side at speed grade 7, release 2.6 (commit 42486f1)

    SPEED=7 BUILD=<cache>/ooc26 scripts/receive_ooc.sh side
    SPEED=7 BUILD=<cache>/ooc25 scripts/receive_ooc.sh side     (clone of 254b9d2)

Both were run side by side on copies of the two commits (Yosys 0.69
`synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 `--speed 7 --out-of-context
--placer static --freq 133`, four seeds each, beside `make test`). Both
scripts ended with exit 1, because the 18-link side met 133 MHz on one seed
of four, not three.

## Change

Release 2.5's committed grade-7 seed missed rx_clk_l at 97.32 MHz
(`runs/release-2.5-speed7.md`). Its path ran from a flip-flop of link 7's
receiver (`decoded_valid`, link_receiver.sv line 187) through the symbol's
valid gate and the parser's K-code and data-byte decode to the enable of the
parser's frame byte counter: four LUTs, 1.50 ns of logic and 8.77 ns of
routing over tiles (9,26), (31,41), (41,12) and (34,41). Thirteen of the
sixteen rx_clk critical paths of release 2.5's eight routed seeds run the
same way, from the receiver's decoder flops into the parser's registers
(frame_parser.sv lines 123 and 229 by the cells' source attributes), with
5.8 to 8.8 ns of routing each.

At 42486f1 the parser registers every input on arrival: the symbol, its
error flag, link_up, link_enabled, and the symbol classes (control, K28.0,
K28.4, K28.5, data byte), which are decoded ahead of the register. Every
enable of the parser now starts at one of these flip-flops, one LUT from the
classes. The parser runs one rx_clk cycle behind its inputs, and nothing else
changes: pins to sorter write is 100 ns in the receiver and decoder, 280 ns
of the 500 ns allowed (specification section 10). The flag proofs of the
parser (`receive-copies`) hold on the registered inputs, and their planted
fault follows the renamed `hit_ready` line. `make test` passed every check
but `receive-copies` on the first build, which failed because its planted
line was not found; with the line renamed the check passes 7 of 7.

## Result

The receive side at both commits is given in the following table.

| Unit                   | Commit  | LUT4   | CCU2C | DPR16X4 | FF     | Fmax by seed (MHz)            | At 133 |
|------------------------|---------|--------|-------|---------|--------|-------------------------------|--------|
| frame_parser           | 254b9d2 | 83     | 21    | 0       | 140    | synthesis only                | -      |
| frame_parser           | 42486f1 | 79     | 21    | 0       | 156    | synthesis only                | -      |
| receive_side, one link | 254b9d2 | 1,028  | 142   | 20      | 1,043  | 162.5 / 161.9 / 163.1 / 160.5 | 4 of 4 |
| receive_side, one link | 42486f1 | 1,046  | 142   | 20      | 1,059  | 158.1 / 166.4 / 161.7 / 168.1 | 4 of 4 |
| receive_side, 18 links | 254b9d2 | 13,118 | 2,282 | 360     | 14,212 | 129.6 / 134.3 / 126.9 / 128.3 | 1 of 4 |
| receive_side, 18 links | 42486f1 | 13,097 | 2,282 | 360     | 14,500 | 130.9 / 129.8 / 130.2 / 133.1 | 1 of 4 |

The critical paths of the 18-link side were

    254b9d2 seed 1: link[13].receiver.span -> link[13].receiver.best_span, 6 cells, 1.71 ns logic, 6.01 ns routing
    254b9d2 seed 2: plan_fold_... -> engine_copy[1].copy_base_index, 5 cells, 1.50 ns logic, 5.94 ns routing
    254b9d2 seed 3: link[0].receiver.align_... -> link[0].parser.hit_data, 4 cells, 1.29 ns logic, 6.59 ns routing
    254b9d2 seed 4: plan_fold_... -> engine_copy[1].copy_base_index, 5 cells, 1.50 ns logic, 6.29 ns routing
    42486f1 seed 1: link[17].counters.choose_index -> link[16].counters.addend, 6 cells, 1.71 ns logic, 5.93 ns routing
    42486f1 seed 2: answer_count_next_... -> engine_copy[0].copy_base_index, 6 cells, 1.71 ns logic, 6.00 ns routing
    42486f1 seed 3: answer_count_next_... -> engine_copy[3].copy_fold, 6 cells, 1.71 ns logic, 5.97 ns routing
    42486f1 seed 4: answer_count_next_... -> engine_copy[4].copy_base_index, 6 cells, 1.71 ns logic, 5.81 ns routing

so no seed of 42486f1 ends in the parser, and the worst seed rose from 126.9
to 129.8 MHz. The 18-link side met 133 MHz on four seeds of four at 557dd63
(`runs/receive-ooc-speed7-2.3.md`) and on one of four at 254b9d2, which adds
the reset terms of release 2.4 and the reset copies of release 2.5. Neither
change was timed out of context before, and the cause of the loss was not
traced here. The worst paths now run from the counter engine's plan and
read-back registers to its copies for the groups, at 100 MHz in the image a
margin of 23 % or more. `runs/receive-ooc-speed7-2.6.png` is the placement
density of the 18-link side at 42486f1, seed 1.

## Not checked

The release commit 6f71009 reads link_enabled directly again, which brings
the link receiver unit back within its size bound (`runs/signoff-2.6.md`).
Its symbol stage is the one timed here, and these runs were not repeated on
it. The one-link and 18-link runs were not repeated at grade 8. The full
image of both commits is in `runs/release-2.6-speed7.md` and
`runs/release-2.6-speed8.md`.
