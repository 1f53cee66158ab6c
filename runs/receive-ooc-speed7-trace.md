# Receive side at speed grade 7 across releases 2.3 to 2.6

    SPEED=7 BUILD=<cache>/ooc_<commit> scripts/receive_ooc.sh side

The script ran on clean clones of three commits side by side, each with its
own script (Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 `--speed 7
--out-of-context --placer static --freq 133`, four seeds each). 557dd63 is the
receive side of release 2.3, b1077c1 that of release 2.4 and 6f71009 that of
release 2.6. The runs of b1077c1 and 6f71009 ended with exit 1, because the
18-link side met 133 MHz on one seed of four, and 557dd63 passed.

## Result

The 18-link side of each commit is given in the following table.

| Commit  | Release | LUT4   | FF     | Fmax by seed (MHz)            | At 133 |
|---------|---------|--------|--------|-------------------------------|--------|
| 557dd63 | 2.3     | 13,113 | 14,212 | 135.1 / 136.5 / 138.8 / 133.0 | 4 of 4 |
| b1077c1 | 2.4     | 13,055 | 14,212 | 130.6 / 128.1 / 134.2 / 129.9 | 1 of 4 |
| 6f71009 | 2.6     | 13,136 | 14,482 | 125.6 / 125.2 / 134.3 / 121.9 | 1 of 4 |

557dd63 gives the figures of `runs/receive-ooc-speed7-2.3.md` seed for seed,
so the flow is repeatable and the loss came with release 2.4. Of the files
that the script synthesizes, only `receive_side.sv` differs between the two
commits, by the reset terms of the soft-reset mend: the rx reset is taken into
the bus decode, into the counter engine's forced visit and snapshot request
(`force_visit`, `snapshot_seen`) and into the registered counter and
lost-frame events.

The critical paths of both commits run from the counter engine's request and
answer registers through six cells of the plan decode to the plan copies of
the groups, for example

    557dd63 seed 1: read_index -> engine_copy[4].copy_base_index, 6 cells, 1.71 ns logic, 5.69 ns routing
    b1077c1 seed 2: answer_count_next... -> engine_copy[4].copy_fold, 6 cells, 1.71 ns logic, 6.10 ns routing

The logic depth is the same. At b1077c1 the plan reads the rx reset as well,
and its last route to the farthest group copy is 2.59 ns, from tile (47,42)
to (64,64). How the reset term moved the plan decode away from the copies
was not isolated further.

At 6f71009 the worst paths no longer end at the engine. They run inside one
link, from its decoder or training flag to its receiver's training state
(`at_limit`, `dwell_reached`), with one long hop each:

    6f71009 seed 1: link[10].receiver.decoder.data -> link[10].receiver.dwell_reached, 6 cells, 1.71 ns logic, 6.25 ns routing (2.24 ns from (79,47) to (75,26))
    6f71009 seed 4: link[4].training -> link[4].receiver.at_limit, 5 cells, 1.50 ns logic, 6.70 ns routing (2.68 ns from (97,42) to (49,42))

The placer split those links' logic over up to 48 columns. Out of context
the side has no pins, while in the image every link is placed beside its
input cells, which is the likely reason why the image keeps a grade-7 rx_clk
margin of 20.5 % at 6f71009 (`runs/release-2.6-speed7.md`). That reason was
not tested. `runs/receive-ooc-speed7-6f71009.png` is the placement density
of the 18-link side at 6f71009, seed 4.

## Not checked

No RTL was changed after these runs. The reset terms were not taken out of the
plan decode in a trial, so their share of the loss is inferred from the two
commits and the paths, not measured. 254b9d2 (release 2.5) was timed before
(`runs/receive-ooc-speed7-2.6.md`, 1 of 4) and not repeated. The one-link
side met 133 MHz on four of four seeds at all three commits, and the runs
were not repeated at grade 8.
