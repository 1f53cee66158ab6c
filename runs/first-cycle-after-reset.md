# Register access in the first cycles after each domain's reset ends

A level soft reset is cleared by a SOFT_RESET write issued after SCK 48, and
the next access is issued 1.29 us later at the earliest, so the SPI port cannot
reach the first cycles after an rx_l, rx_r, sort or tx soft reset ends. The
other reset source of these domains is the lock of their PLL (specification
7.1), whose release the testbench can place on any ref_clk cycle. The
behavioural PLL model now has a `lock_loss` input net that holds LOCK low while
its outputs run. The testbench binds a player module into each PLL model, which
finds its PLL by instance name and drives the net from the `lock_loss` lines of
the stimulus, so the same testbench reaches the PLLs of the synthesized
netlist. The reference model turns each loss into a reset window of the domains
behind the PLL (PLL_RX_L for rx_l, PLL_RX_R for rx_r, PLL_CORE for sort and
tx), with the rx links training again after it, and clears the lock bit of
STATUS while the lock is low.

Three cases were added by `python3 model/generate.py`. Each swept loss lasts
800 ns and covers one SPI frame, and its restore time is set so that the
domain's reset releases 0 to 64 ns, in 8 ns steps, before the cycle in which
the request tag of that frame's read (after SCK 16) or write (after SCK 48)
moves in the target. The delays used for the placement were measured in a first
run with the reset and tag signals printed by a monitor module bound into
domain_reset and bus_target, which was passed in `VERILATOR_FLAGS` to
`tests/run_top.sh` at commit 3416e12 and is not committed: rx and tx release
422 and 416 ns after the lock returns (the start sequencer and the stopped edge
clock), sort 12 to 20 ns after it, and the tag moves 62 to 67 ns after the SCK
edge. The writes go to SYNC_LOSS_LIMIT (rx), FIBER_WINDOW (sort) and FRAMES
(tx, read-only, so a performed write answers with status bit 3), and each is
read back by the next frame. A write reported with status bit 0 must leave the
register as it was, and one reported with bit 1 may have been performed.

## 1. Results

The cases and the existing reset cases were run with `tests/run_top.sh <case>`
(Verilator 5.046) at commit bdcda05, which holds main at 7454fb5. The register
coverage was taken with `python3 scripts/check_register_coverage.py`.

| Case              | Simulated | Result                                           |
|-------------------|-----------|--------------------------------------------------|
| first_cycle_rx_l  | 671 us    | 22 passed                                        |
| first_cycle_rx_r  | 671 us    | 22 passed                                        |
| first_cycle_core  | 657 us    | 21 passed, 1 failed (hits.known), listed miss    |
| reset_rx_l        | 633 us    | 22 passed                                        |
| reset_rx_r        | 623 us    | 22 passed                                        |
| reset_sort        | 954 us    | 22 passed                                        |
| reset_tx          | 582 us    | 22 passed                                        |
| reset_ref         | 653 us    | 22 passed                                        |
| register coverage |           | 456 of 456 requirements by 29 cases              |

Each new case takes 82 to 89 s of one core, about 260 s of CPU time added to
CI. The outcome of each swept access is given in the following table, for the
release time of the domain reset before the request tag would move. It comes
from the monitor run, whose statuses equal those of the final runs access by
access. Accesses that the bus master still saw in reset were not issued and
returned status 0x81, and the first access issued after the release moved its
tag 40 ns (rx, tx) or 48 ns (sort) after the domain reset released, 20 to 24 ns
after the bus target's own synchronized reset fell.

| Release before the tag  | rx_l read, write | sort read, write | tx read, write  |
|-------------------------|------------------|------------------|-----------------|
| 0, 8, 16, 24, 32 ns     | 0x81, 0x81       | 0x81, 0x81       | 0x81, 0x81      |
| 40 ns                   | 0x80, 0x80       | 0x81, 0x80       | 0x81, 0x81      |
| 48 ns                   | 0x80, 0x80       | 0x80, 0x80       | 0x80, 0x88      |
| 56, 64 ns               | 0x80, 0x80       | 0x80, 0x80       | 0x80, 0x88      |

Every access was performed once with status 0x80 (0x88 for the read-only tx
register) or not performed with status bit 0, and no write reported with bit 0
changed its register, as the contention table of the interface document
requires for the first cycles after a reset ends. first_cycle_rx_r gave the
same outcomes as first_cycle_rx_l. The boundary pairs in the table are adjacent
ref_clk cycles, so the first cycle in which the bus master can issue to the
domain was met for reads and writes in all four domains.

## 2. Findings

first_cycle_rx_r first failed hits.required and four counters: a hit of link 28
whose last bit reached the pins 52 ns before the lock dropped was lost, because
the rx reset asserted 80 ns after its arrival, before the hit reached the input
FIFO. The model lost a hit to an rx reset only up to 30 ns after its last bit.
It now keeps the hit optional until the end of its pins-to-FIFO window (200
ns), which every rx reset needs, and the record passes.

first_cycle_core fails hits.known with two words that match no hit, at 36,964
and 166,184 ns. The lanes were sending a hit when PLL_CORE lost lock. The start
sequencer holds the CLKDIVF and the ODDRX2F cells in reset from the drop until
the restart, so tx_clk stops with the rest of that hit in the framer queue,
which a tx reset keeps. After the restart the lanes send the tail of the hit
(four data bytes on the three lanes) and then idle, so the hit is split by 1.2
us of dead line. The testbench decoder keeps its frame state across the loss of
alignment and joins the head and the tail into one word. The frame has no
trailer. The case stays in CI as a listed miss. A fix is either to discard the
framer queue on a lock loss (counted in FLUSH), or to state in the
specification that a lock loss cuts the frame on the line and let the decoder
close its frame at a line outage. Both were taken, as section 6 describes.

## 3. Failing inputs

The checks were seen to fail on the first_cycle_rx_l record: with the lock
losses removed from the case (5 checks failed, among them registers.accesses,
#3 read 0x1f82 got status 81), with every loss placed 120 ns earlier (1 failed,
registers.accesses), and with write #8 changed in the record from status 0x80
to 0x81 (1 failed, #13 read got 17, expected 19). A stimulus with the line
`lock_loss 3 ...` gave the record line `E 0 setup: lock_loss line not taken`
(now `setup: lock_loss line not taken: 3 6300000 7500000`). Its comparison
first stopped with a TypeError in hits.order, because a hit that the model
never lets reach the sorter has no sort key. Such a hit is already failed by
hits.allowed, so it is now left out of the order check, and the comparison
reports 5 failed checks: setup.links_synchronized, hits.timestamp,
hits.allowed, registers.accesses (STATUS shows PLL_RX_L locked) and
registers.counters.

## 4. Other simulators

Icarus has no `bind`, so the player is compiled for Verilator only. The
testbench still builds under Icarus 13 (`iverilog -g2012 -DSYNTHESIS` with a
stub top level, because the image itself does not build there), and with the
stimulus of first_cycle_rx_l it reports `setup: lock losses of PLL 0 given, but
no lock tap in this simulation`. An earlier form of the player, a fork with an
automatic variable, stopped the Icarus build. On the netlist the testbench, the
primitive models and a netlist that `tests/netlist/run.sh` wrote from an
earlier `make synth` run, not of this commit, elaborate with `verilator
--lint-only` (the flags of `tests/netlist/run.sh`, exit 0 in 342 s), but no
lock-loss case was simulated on the netlist.

## 5. Not checked

The sweep covers the release only. A lock loss that begins while an access is
outstanding (status bit 1) is not placed on purpose. The PLL outputs keep their
frequency during a loss, as the model cannot reproduce a real unlocked PLL. The
generator holds the measured delays (ISSUE_NS, LOCK_RELEASE_NS), so a change of
the start sequencer or the synchronizers moves the sweep, and the table above
must then be taken again.

## 6. Lock loss at the output lanes

The tail of the split hit came from the framer's symbol queue. The queue, the
item being pushed and the slot register were reset at power-up only, so that
the symbols queued at a soft reset still leave whole. A PLL_CORE lock loss
holds the CLKDIVF and the ODDRX2F cells in reset, which stops tx_clk with the
queue frozen, and the queue drained into the lanes when tx_clk restarted. The
encoder and gearbox registers held the rest of the cut code as well.

The reset of the output cells now also reaches the framer through a reset
synchronizer of its own (`line_cut`, asserted at the stop, released two tx_clk
cycles after the restart). Those two cycles empty the queue, the item and the
slots on their way to the pins, and count every hit among them in FLUSH of the
tx domain, one per cycle, before the output FIFO is drained. The encoders and
gearboxes are held in reset meanwhile, so the lanes restart low and then send
K28.5. SENT now counts a hit when the output cells take the last bits of its
last symbol, five cycles after its last slot, so a hit in flight at a stop is
counted once. The output decoder closes the open frame when a lane stops for
more than 12 bit periods or realigns, or when two idle slots follow each other
inside an item, and records the partial item as a `C` line. The comparison
checks each cut against the stops of the line (`output.cuts`) and excuses only
code errors of the cut symbols at a restart (`output.decoder`). Specification
7.3 states the behaviour and the counting.

The top-level cases were run with `tests/run_top.sh --list ci --jobs 3`
(Verilator 5.046) at commit f3772ef, the unit tests with
`tests/unit/transmit/run.sh` and `tests/unit/tb_parts/run.sh`, and
first_cycle_core and the unit tests were also run on e82bfcc for the first
column. The results are given in the following table.

| Check                              | e82bfcc                              | f3772ef                            |
|------------------------------------|--------------------------------------|------------------------------------|
| first_cycle_core                   | 21 passed, 1 failed (hits.known)     | 23 passed                          |
| Items cut at the 37 stops          | not recorded, one word joined        | 3 hits and 1 header recorded       |
| Decoder errors at the stops        | excused                              | none                               |
| SENT against hits recorded         | 878 against 857                      | 854 against 854                    |
| FLUSH of tx                        | 3                                    | 27                                 |
| MERGED against tx outcomes         | 881 against 881                      | 881 against 881                    |
| reset_tx, reset_sort, reset_ref    | not rerun (22 passed each at bdcda05) | 23 passed each                    |
| first_cycle_rx_l, first_cycle_rx_r | not rerun (22 passed each at bdcda05) | 23 passed each                    |
| design_load                        | not rerun                            | 23 passed                          |
| all 29 short top cases             | not rerun (28 and a miss at 9d938af) | 29 passed                          |
| transmit unit test                 | 17 passed                            | 17 passed                          |
| testbench parts                    | 66 passed                            | 68 passed, with two cut frames     |
| `make lint`                        |                                      | clean                              |

The extra passed check in every case is `output.cuts`. Every hit counted in
SENT was decoded, where 21 hits counted in SENT were never decoded before. The
24 more hits in FLUSH were queued or on their way to the pins at the stops.
The cases take as long as before (first_cycle_core 122 s of one core,
design_load 524 s). The model unit tests (`python3 model/tests/run_tests.py`)
pass, 61 of 61.

The new checks were seen to fail on bad inputs. With the decoder of e82bfcc,
the decoder loop test fails `cut hits recorded as cuts` (0 of 2) and reports
the cut frames as code errors. The first_cycle_core record of a6f9982, whose
cuts and counters equal those of f3772ef, was edited four ways and compared
with `python3 -m readout_model compare`. An error line `output symbol 0x2b
outside a frame` 100 ns after a restart fails
`output.decoder` (a code error line at the same time passes). A cut moved to
no stop and a cut whose bytes match no hit fail `output.cuts`. The cut hit
replaced by a joined word fails `hits.known` and `identity.sent_recorded`. The
model unit tests add a joined word, a cut without a line stop and a bad `C`
line, each failing its check. The RTL of e82bfcc with the decoder and the
comparison of a6f9982 (a copy of a6f9982 with `rtl/` checked out from e82bfcc)
gives 22 passed and 1 failed on first_cycle_core: `output.decoder` reports
16 symbols outside a frame after the restarts, the tails that the old framer
sent, and SENT 878 stands against 854 hits recorded.

The planted fault M006 of `tests/mutations/table.csv`, whose line lies in the
changed register block of the framer, is still caught by the transmit unit
test (`python3 scripts/mutate.py run --only M006`).

Not checked: the stop falls at one phase of tx_clk in these runs, because
ref_clk and tx_clk keep a fixed phase in the behavioural models, so the case
where the output cells cut a hit already counted in SENT (`SENT_CUT`) did not
occur. The transmit unit test has no stop of its clock, so the discard is
covered by the top-level cases alone. The lock-loss behaviour was not simulated
on the synthesized netlist or under Icarus.

### 6.1 Transmit out of context

`scripts/transmit_ooc.sh` (static placer, 166 MHz, four seeds) was run on
e82bfcc and on the framer change. The first form of the change summed the cut
hit ends in one cycle, and that sum became the critical path of the framer
(seven LUT levels from `item_end` to the count register), with transmit at 153
to 158 MHz. The ends are now kept as a vector and one is cleared per cycle, and
transmit meets 166 MHz on every seed. Its limiting paths are again the framer's
buffer test (`entry_late`) and decision (`entry_ahead` to `take`), which the
change does not touch. The results are given in the following table.

| Unit, commit                  | LUT4  | CCU2C | FF  | Fmax per seed (MHz)           |
|-------------------------------|-------|-------|-----|-------------------------------|
| transmit, e82bfcc             | 1,408 | 138   | 881 | 186.6 / 192.1 / 180.1 / 185.4 |
| transmit, 8d84618, summed     | 1,335 | 138   | 900 | 153.4 / 155.5 / 157.7 / 154.8 |
| transmit, f3772ef             | 1,516 | 145   | 911 | 187.1 / 186.3 / 183.8 / 168.8 |
| output_framer, e82bfcc        | 623   | 58    | 466 | 178.4 / 184.6 / 183.9 / 183.8 |
| output_framer, f3772ef        | 678   | 65    | 502 | 182.1 / 176.7 / 187.2 / 186.6 |

The placement of seed 1 at f3772ef (`--placed-svg`, rendered by
`scripts/svg_density_png.py`) is `runs/transmit-line-cut-ooc.png`. The whole
image was not placed and routed for this change.
