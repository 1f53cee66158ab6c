# Transmit out of context at speed grade 7

The first grade-7 run of the release netlist met tx_clk by 0.3 % on seed 1
(`pnr-speed7-21e5a76.md`), on a path through the framer's take and move
decision. The unit `transmit` was therefore placed alone at grade 7 with
`SPEED=7 JOBS=2 scripts/transmit_ooc.sh png` (Yosys 0.69 `synth_ecp5
-nowidelut`, nextpnr-ecp5 0.11.1 `--85k --package CABGA381 --speed 7
--out-of-context --placer static --freq 166 --threads 2`, seeds 1 to 4). The
target is 166 MHz, a third above the 125 MHz of tx_clk, on at least three of
four seeds. The framer of release 1.0 met it on one seed.

## Cause

The critical path of transmit with the release framer lay in the framer on
every seed, with 1.71 ns of logic and 4.27 to 5.07 ns of routing. Seed 1 ended
in an entry test:

    clk-to-q  0.46  0.46 Source framer.move_LUT4_C_Z_TRELLIS_FF_DI.Q
       setup  0.00  6.78 Source framer.entry_late_TRELLIS_FF_Q.DI
    1.71 ns logic, 5.07 ns routing
    ERROR: Max frequency for clock 'clk': 147.54 MHz (FAIL at 166.00 MHz)

The deadline, frame and subframe tests of each buffer entry were made on the
word that the entry would hold in the next cycle, so the move and the write
multiplexer came before the 7-bit compare. The other seeds ended in
enables that the decision drove (the frame number, the frame's sent and
dropped counts and their clear at the opening marker) and in the K28.0 time
bytes, which passed through the entry's ahead flag, the choice between the
time and its predecessor and the header multiplexer before the item register.

## Fix

The changes in `rtl/transmit/output_framer.sv` are listed in the following
table. Each keeps the symbols at the slots, the FIFO pops and the counter
events of every cycle as they were.

| Change                                                                          | transmit Fmax seeds 1 to 4 (MHz) |
|---------------------------------------------------------------------------------|----------------------------------|
| Release 1.0 framer (21e5a76)                                                    | 147.5 / 167.3 / 153.2 / 147.8    |
| Tests made on the input register and both entries, then selected by the move; frame number and epoch follow the head word outside a frame; frame counts and subframe cleared while the header is pending | 171.0 / 163.0 / 168.1 / 177.4    |
| Slot pop and queue shift registered from the count the slot will see            | 171.3 / 168.6 / 176.7 / 155.6    |
| K28.0 time bits and the before-zero flag registered per entry; pushed hits counted a cycle late | 175.3 / 182.3 / 170.9 / 179.7    |

The second row alone met the bar on three seeds, and the third row moved the
miss from seed 2 to seed 4. The frame number and epoch are read only inside a
frame, so they can follow the head word while no frame is open and hold the
opening marker's fields from then on. Nothing is pushed or dropped while the
header is pending, and pushes are never in successive cycles, so the cleared
and late-counted values are current when the trailer reads them.

## Result

The figures of release 1.0 and of the final framer (commit b1df005) are given
in the following table, at speed grade 7.

| Unit          | Framer      | LUT4 | CCU2C | FF  | TRELLIS_COMB | Fmax seeds 1 to 4 (MHz)       |
|---------------|-------------|------|-------|-----|--------------|-------------------------------|
| transmit      | release 1.0 | 1328 | 145   | 922 | 1680         | 147.5 / 167.3 / 153.2 / 147.8 |
| transmit      | final       | 1422 | 148   | 902 | 1784         | 175.3 / 182.3 / 170.9 / 179.7 |
| output_framer | release 1.0 | 678  | 65    | 502 | 850          | 154.4 / 160.8 / 158.5 / 155.2 |
| output_framer | final       | 759  | 68    | 482 | 941          | 181.8 / 174.3 / 189.6 / 180.4 |

transmit grows by 7.1 % in LUT4 and 2.1 % in CCU2C and shrinks by 2.2 % in
flip-flops, within a tenth of its release 1.0 size. The 48 flip-flops of the
per-entry time bits take the place of bits 36:13 of the two time registers,
and the frame time keeps only its low 17 bits. The final script run ended
with

    transmit       LUT4  1422 CCU2C  148 FF   902 EBR 0 DPR16X4 0  COMB  1784   175.3   182.3   170.9   179.7
    output_framer  LUT4   759 CCU2C   68 FF   482 EBR 0 DPR16X4 0  COMB   941   181.8   174.3   189.6   180.4

and the same script on the release 1.0 framer ended with
`transmit meets 166 MHz on 1 of 4 seeds, 3 required` and exit code 1. Any
grade other than 7 or 8 stops the script before synthesis with exit code 2
(tried with `SPEED=6`). The
critical paths now have five LUT levels (1.50 ns of logic, 3.99 to 4.35 ns of
routing). Seeds 2 and 4 end in the code register of the lane 2 encoder, seed 1
in an enable driven by the decision and seed 3 in the item register.
`transmit-ooc-speed7.png`, drawn by `scripts/placement_png.py` from the
placement of seed 1, shows the tiles of the framer (blue), the lanes (orange)
and the registers (grey).

The same script at speed grade 8 (`SPEED=8`) gave the figures in the
following table, so the change does not cost the first release's grade.

| transmit at speed grade 8 | Fmax seeds 1 to 4 (MHz)       |
|---------------------------|-------------------------------|
| Release 1.0 framer        | 186.6 / 163.6 / 173.9 / 181.3 |
| Final framer              | 213.4 / 211.0 / 209.4 / 218.5 |

`make synth` of the whole image at b1df005 gave 43,225 LUT4, 5,657 CCU2C and
40,508 flip-flops, against 43,130, 5,650 and 40,528 at release 1.0.

## Equivalence

`tests/equivalence/framer/run.sh` compares the framer with that of release
1.0, both fed the same inputs, with the slot phase of transmit and with both
resets in the first cycle. The `pdr` task of SymbiYosys (`abc pdr`) proved
every output equal in every cycle, for all input sequences from reset, with
deskew and gap shortened to 4 and 2 slots (197 s). The `pdr_full` task proved
the same with the image's 64 and 16 slots (421 s). Both ran in one call of
`run.sh pdr bad_pdr pdr_full` at f7a158f. Against a reference with a planted
fault (two counted per pushed hit) the engine failed the assertion in frame 19,
and a random-stimulus run of the same miter in Verilator found the fault too.
Four random seeds of 500,000 cycles each, with both parameter sets, gave equal
outputs. The proofs leave `now` and the FIFO inputs free, so they cover any
time sequence and any FIFO behaviour, but a power-up reset is assumed to bring
the soft reset with it, as `domain_reset` does. A bounded check with
smtbmc and yices was tried first and stopped after 14 minutes at step 16, so
it was dropped for PDR.

## Other checks

`tests/unit/transmit/run.sh` passes all 8 cases and 9 bad inputs, `make lint`
is clean, and `tests/run_top.sh` passes `design_load`, `bucket_one_link`,
`late_wrap`, `reset_tx`, `core_lock_loss_split` and `first_cycle_core` (23 of
23 comparisons each). The random comparison and its planted fault run in CI as
`framer-equivalence` (25 s). Row M006 of the mutation table still finds its
line in the framer, and `scripts/mutate.py run --only M006` reported it caught
by `transmit-unit`.

## Whole image, seeds 1 and 3

The whole image of b1df005 was placed and routed at grade 7 on seeds 1 and 3
with `make pnr SEED=n SPEED=7` (heap placer, default floorplan, `--threads 2`,
no allow-fail option), side by side. The figures are given in the following
table, in MHz, against the same seeds in `pnr-speed7-21e5a76.md`.

| Clock    | Target | Seed 1 before | Seed 1 after | Seed 3 before | Seed 3 after |
|----------|--------|---------------|--------------|---------------|--------------|
| ref_clk  | 125.00 | 133.24        | 125.16       | 129.02        | 119.12       |
| rx_clk_l | 100.00 | 114.06        | 110.55       | 114.21        | 102.41       |
| rx_clk_r | 100.00 | 116.88        | 118.79       | 113.95        | 112.64       |
| sort_clk | 83.33  | 92.07         | 92.18        | 88.83         | 89.02        |
| tx_clk   | 125.00 | 125.41        | 140.35       | 139.02        | 139.28       |

`scripts/check_timing.py` over both runs ended with

    Runs meeting every clock and hold: 1 of 2 (committed seed met, others 0 of 1)
    Runs with faults: 0

and `scripts/check_crossings.py` on each with `Crossings: 1359 endpoints, 0
unsynchronized, 0 fault(s)`. tx_clk gains 12 % on seed 1, and its critical
path stays in the framer, from the decision into the enable of a frame count
(1.92 ns of logic, 5.21 ns of routing). Seed 3 misses ref_clk on the SPI
slave's `access_write` enable (1.71 ns of logic, 6.69 ns of routing), the path
of the known issue of release 1.0 seed 4 at grade 8. On seed 1, ref_clk keeps
0.1 % on the route from the power-up hold flop to the reset input of the
ref_clk power-up synchronizer, (5,93) to (65,7), with 7.17 ns of routing. The
framer touches neither path. The changed transmit netlist moved the placement
of both.

    Info: Max frequency for clock '$glbnet$domain_clk[3]': 140.35 MHz (PASS at 125.00 MHz)
    ERROR: Max frequency for clock             'clock_ref': 119.12 MHz (FAIL at 125.00 MHz)

## Not checked

Seeds 2 and 4 of the whole image were not placed at grade 7 with the new
framer, and the ref_clk paths of seeds 1 and 3 were not worked on. nextpnr printed no hold analysis for the
out-of-context runs. The FIFO and the time copy lie outside `transmit`, and the paths
from the time copy into the framer, which the full-image path also crossed,
are not timed out of context. yosys-witness stopped while it converted the
counterexample of the planted fault, so no trace of it was written.
