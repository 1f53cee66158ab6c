# Receive path out of context at speed grade 7, commit 042a5e1

The receive side was not changed for release 2.0, and its first timing at
speed grade 7 came from the full image, where rx_clk_l set the least margin
(4.6 % on seed 1, `runs/release-2.0-speed7.md`). It was placed alone with

    SPEED=7 BUILD=<cache> scripts/receive_ooc.sh side png

(Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 `--speed 7
--out-of-context --placer static --freq 133`, four seeds side by side) on
the RTL of 042a5e1. The script now takes the speed grade and build folder.
It took 252 s of wall time while four full-image runs shared the host.

## Result

The figures are given in the following table, in MHz. The bar is 133 MHz, a
third above rx_clk, on three of four seeds.

| Unit                  | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seeds at 133 |
|-----------------------|--------|--------|--------|--------|--------------|
| receive_side, 1 link  | 165.0  | 148.9  | 165.5  | 162.6  | 4 of 4       |
| receive_side, 18 links| 111.2  | 110.3  | 130.6  | 126.1  | 0 of 4       |

The script ended with `FAIL 133 MHz met by receive_side on 0 of 4 seeds,
needs 3`. The last grade-8 figures of the 18-link side were 145.2 / 153.5 /
133.2 / 152.5 MHz at b89b5d6, before the snapshot accumulate
(`runs/receive-ooc.md`); the side was not placed at grade 8 again.

## Cause

On every seed the worst path of the 18-link side starts at `choose_index`
of the counter engine and ends at a link's counter `addend`, six cells with
1.71 ns of logic and 5.95 to 7.36 ns of routing. The engine's choice of the
link to fold fans out to all 18 links' counter inputs, so the placer cannot
keep it near all of them. A copy of the choice per group of links would cut
that fan-out. It was not made, because it changes the RTL of the release.
In the full image rx_clk meets 100 MHz on every seed of both grades, so this
is a miss of the out-of-context rule only.

`runs/receive-ooc-speed7.png` is the placement density of the 18-link side,
seed 1.
