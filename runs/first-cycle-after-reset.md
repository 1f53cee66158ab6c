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
close its frame at a line outage.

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
