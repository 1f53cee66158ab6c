# Receive path out of context

The rx domain unit `receive_side` was synthesized and placed out of context at
133 MHz, a third above its 100 MHz clock, once with one link (`LINKS=1`, one
`link_receiver`, `frame_parser`, `hit_decoder` and `link_counters` with the
side's registers, counter visits and bus logic) and once with all 18 links.
The blocks were also synthesized alone for the budget split. The runs used
`scripts/receive_ooc.sh side png`: Yosys 0.69 (`read_slang`,
`synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1 (`--85k --package CABGA381
--speed 8 --out-of-context --placer static --freq 133`), seeds 1 to 4 side by
side. The figures below are from commit fcfaedd. The input FIFOs are
instantiated at the top level and are not part of these runs.

## Result

The one-link side meets 133 MHz on all four seeds, with 156 MHz or more. The
full side meets it on seed 2 only (133.1 MHz) and misses it by 1 to 4 MHz on
the other three. The figures are given in the following table. No unit uses
block RAM.

| Unit                    | LUT4  | CCU2C | DPR16X4 | FF    | TRELLIS_COMB | Fmax (MHz)                    |
|-------------------------|-------|-------|---------|-------|--------------|-------------------------------|
| receive_side, 18 links  | 11062 | 2109  | 360     | 11119 | 19082        | 131.9 / 133.1 / 130.7 / 128.7 |
| receive_side, one link  | 832   | 139   | 20      | 830   | 1348         | 167.7 / 160.7 / 156.9 / 169.6 |
| link_receiver           | 326   | 42    | 0       | 182   | -            | synthesis only                |
| frame_parser            | 73    | 11    | 0       | 116   | -            | synthesis only                |
| hit_decoder             | 69    | 44    | 4       | 150   | -            | synthesis only                |
| link_counters           | 144   | 28    | 16      | 99    | -            | synthesis only                |

Report lines of the full side, seed 2:

    Info:           TRELLIS_FF:   11119/  83640    13%
    Info:         TRELLIS_COMB:   19082/  83640    22%
    Info:         TRELLIS_RAMW:     360/  10455     3%
    Info: Max frequency for clock 'clk': 133.07 MHz (PASS at 133.00 MHz)

and of seed 4:

    Info: Max frequency for clock 'clk': 128.70 MHz (FAIL at 133.00 MHz)

The picture shows the placement of the full side, seed 1. The placer gathers
the 18 links into one block in the middle of the device.

## Budget

Counting the TRELLIS_COMB sites of the placed design, the full side takes
19,082 sites, 1,060 per link. The requirement gives 650 LUTs per link for the
receiver with its counters and 180 for the hit decoder, 830 together, so the
receive path is 28 % over its budget. The table above splits the synthesis
figures by block. The synthesis split of a link, counting a CCU2C as two sites
and a DPR16X4 as four, is link_receiver 410 (of which the shared
`decoder_8b10b` takes 72 LUT4), frame_parser 95, hit_decoder 173 and
link_counters 264. The remaining 118 sites per link are the read capture and
OR tree, the side's shared logic divided by 18, and the COMB sites that the
placed design uses beyond the synthesized LUT4, CCU2C and RAM cells. This
stands in the known-issues list.

The counters are the largest item the receive path chose itself. Each link
keeps its eleven counters as 32-bit words in a live and a snapshot
distributed RAM with small accumulators in flip-flops, and one counter of
every link is folded in per cycle. The same counters as 32-bit flip-flop
words with flip-flop snapshot copies and a pipelined read multiplexer took
8,421 LUT4 and 1,872 CCU2C for 18 links in a synthesis trial (676 sites per
link for the counters alone), so the RAM form saves about 400 sites per link.

## Timing closure

The first placement of one link reached 84 MHz. The following table gives the
steps that brought it to 133 MHz and the full side after it. The full side was
placed on seed 1 until the last four rows, which give seeds 1 to 4.

| Step                                                                  | One link, seeds 1 to 4 (MHz)  | Full side (MHz)         |
|-----------------------------------------------------------------------|-------------------------------|-------------------------|
| Counter visit chosen, read, added and written in one cycle            | 84.2 (seed 1 only)            | -                       |
| Visit chosen in one cycle, performed in the next                      | 112.1 / 117.1 / 114.7 / 118.2 | -                       |
| Training evaluation split over three states                           | 126.1 / 123.5 / 131.3 / 123.4 | -                       |
| Accumulator moved to an addend register when the visit is chosen      | 121.7 / 124.2 / 128.6 / 112.4 | -                       |
| Reads force visits without a fold lookup, fold select after the register | 134.7 / 144.1 / 133.9 / 145.0 | 109.0                 |
| Snapshot and clear decided a cycle before they reach the accumulators | 141.6 / 139.6 / 141.3 / 142.3 | not routed              |
| Visits planned, chosen and performed in three registered stages       | 153.8 / 156.1 / 157.6 / 150.0 | 115.3                   |
| Settings registered per link, dwell end registered, choice copied per link | 154.7 / 160.1 / 146.9 / 154.3 | 128.1              |
| Sync-loss limit compare registered                                    | 155.5 / 157.2 / 169.4 / 157.2 | 117.2                   |
| Walk table accesses registered per link                               | 161.4 / 156.2 / 152.7 / 164.6 | 131.2                   |
| synced a register beside the state                                    | 161.1 / 156.3 / 161.3 / 158.6 | 124.3 / 132.1 / 139.1 / 125.6 |
| Read answers recognized at the choice, flags registered per link      | 164.5 / 160.3 / 166.4 / 158.1 | 139.1 / 133.5 / 117.0 / 131.3 |
| keep on the per-link copies (withdrawn)                               | 162.7 / 169.5 / 161.0 / 166.5 | 125.4 / 112.9 / 132.7 / 126.6 |
| Runs of the tap sweep end where the word boundary moves               | 167.7 / 160.7 / 156.9 / 169.6 | 131.9 / 133.1 / 130.7 / 128.7 |

The critical paths ran, in that order, through the bus read index, the forced
visit and the counter RAM into the adder and the RAM write; through the span,
compare and middle-tap arithmetic of the tap sweep; through the multiplexer
that selects the accumulator of the chosen counter; and, in the full side,
through signals shared by all 18 links: the snapshot and clear decision into
the reset of every accumulator, the dwell setting into each link's training
state, the sync-loss limit into each link's error compare, and the walk table
decode into each link. The fix that held for the settings was to register the
compare in each link.

Yosys merges identical registers, so the per-link copies of the settings and
of the counter choice end up as one register again. Marking them keep made
them separate but added 590 LUT4 and cost 1 to 20 MHz across the seeds, so it
was withdrawn, and the copies remain in the source only as the place where a
floorplan can split them. The last full-side runs differ from seed to seed by
more than most single steps, so one seed does not rank two versions.

In the recorded runs the critical paths of the full side are these. Seeds 1
and 3 run from the merged choice register (`choose_base_index`) across the
side into the live counter RAM of link 3 or 9 and through its adder, with
about 5.7 ns of routing. Seed 4 runs inside the gearbox and training logic of
link 2, from the tap-sweep state through the dwell end and the alignment
enable. The receive side is meant to sit in two regions next to its pins,
which the top-level floorplan will give it, and a register stage per group of
links on the choice would cut the remaining shared path at no cost in bus
latency.

## Not checked

No run placed the receive side next to its pins or with the input FIFOs, so the routes from the links on the left
and right edges to the FIFOs in the middle are not timed here. Hold was not
examined in these out-of-context runs.

## Counter visits from registers, at b89b5d6

The full side was placed again on seeds 1 to 4 at the start point c6a2dff,
whose netlist matches that of fcfaedd cell for cell and gave the same four
figures. Three of the four critical paths started at a register that Yosys
had merged across the 18 links. On seeds 1 and 3 the merged visit base index
drove the read address of the live counter RAM of every link (2.6 ns of
routing to link 3 or 9), and the read went on through the 32-bit adder into
the RAM write, 35 and 24 cells in all. On seed 2 the forced-visit logic of the
side reached the merged choice registers through seven LUT levels with 5.6 ns
of routing. Seed 4 ran inside link 2, from the training state through the
alignment enable and the comma compare into the gearbox, eight LUT levels.

The fixes keep every shared net between a register and at most one or two
LUT levels, so a merged register costs no more than its own route.

* The visit plan is registered in the side before it goes to the links, and
  each link reads its RAM word into a register when the visit is chosen. A
  chained visit, one of the counter visited in the previous cycle, reads a
  word that still holds the previous visit's base and adds the previous
  addend as well. A visit chosen in the cycle of a snapshot leaves a zero
  snapshot accumulator. Counter reads now answer in 7 cycles (limit 8).
* Domain and link-control writes act from registered strobes.
* Comma positions are registered beside the gearbox window, and the alignment
  enable is a register.
* The hit decoder compares its arrival and pre-reset windows on bit fields of
  one 16-bit difference, which removed 28 CCU2C per link.

The snapshot and clear rules, the counter widths and the hit path latency of
the specification are unchanged. The receive_side testbench passes on both
sides (1,528 checks each). It fails on each of three planted faults in the
new logic: the chained addend dropped (244 failures), the chain after a
cleared counter pointed at the live word (13 failures, caught by the new
read-after-clear case), and the snapshot accumulator not zeroed for a visit
chosen with the snapshot (29 failures). The hit_decoder testbench fails on
each of three planted faults in the new compares. The link_receiver cases
pass (170 checks), and so does the link training sweep of
`tests/unit/link_training/run.sh` (1,468 checks, latest synchronization
833.4 us, smallest sampling margin 600 ps), run with at most five
simulations at a time. The top-level CI list (`tests/run_top.sh --list ci`)
gives 17 passed and the 3 listed misses at the same RTL.

The run used the synthesis and full-side placement commands of
`scripts/receive_ooc.sh`, seeds 1 to 4 side by side. The results are given in
the following table. The intermediate row had the counter and receiver
changes only.

| Version                                   | Seeds 1 to 4 (MHz)            | Seeds at 133 MHz | TRELLIS_COMB | COMB per link |
|-------------------------------------------|-------------------------------|------------------|--------------|---------------|
| c6a2dff (as fcfaedd)                      | 131.9 / 133.1 / 130.7 / 128.7 | 1                | 19082        | 1060          |
| counter plan sent from a register         | 131.9 / 131.3 / 133.1 / 130.4 | 1                | 19389        | 1077          |
| b89b5d6                                   | 145.2 / 153.5 / 133.2 / 152.5 | 4                | 17889        | 994           |

Report lines of b89b5d6, seed 3:

    Info:           TRELLIS_FF:   11776/  83640    14%
    Info:         TRELLIS_COMB:   17889/  83640    21%
    Info:         TRELLIS_RAMW:     360/  10455     3%
    Info: Max frequency for clock 'clk': 133.17 MHz (PASS at 133.00 MHz)

The intermediate run moved the worst paths to the bus decode, from
`address_1` through the write decode into the training settings. The placer
had put those registers next to the links, 2.2 ns of routing away, and the
registered strobes removed the decode from that route. At b89b5d6 only seed 1
has a critical path from a merged register, where the choice flag reaches an
accumulator reset of link 7 through three LUTs (145.2 MHz). Seed 3, the
closest, runs inside link 15 from the receiver's synchronized state through
the event logic into a counter accumulator, seven cells with 5.9 ns of
routing. Seeds 2 and 4 run inside the training logic of one link.

Synthesis splits a link into link_receiver 407 sites (323 LUT4, 42 CCU2C),
frame_parser 95, hit_decoder 106 (58 LUT4, 16 CCU2C, 4 DPR16X4) and
link_counters 272 (152 LUT4, 28 CCU2C, 16 DPR16X4), 880 together, counting a
CCU2C as two sites and a DPR16X4 as four. The placed side takes 994 sites per
link against the 830 of the estimate, 20 % over, so the budget stays in the
known-issues list. The picture `receive-ooc-pipelined.png` shows seed 1.

`scripts/receive_ooc.sh` without `side`, run at 710ad7c (the RTL of
b89b5d6), places the one-link side at 189.0 / 187.1 / 182.5 / 183.9 MHz on
seeds 1 to 4 (was 167.7 / 160.7 / 156.9 / 169.6) in 1,274 COMB sites (was
1,348), and gives the block figures above. Its summary fails on the full-side
reports of c6a2dff (133 MHz on 1 of 4 seeds, 3 needed) and passes on those of
b89b5d6.

Not checked here: hold was not examined, and the side was not placed next to
its pins or with the input FIFOs. The full side was placed with the script's
commands run alone rather than through the script itself.
