# Soft-reset assertion on a domain edge

In release 2.3 (b6c9381) each domain reset was set asynchronously from the OR
of its sources, and one source was the SOFT_RESET level register, a ref_clk
register. A soft reset of rx_l, rx_r, sort or tx therefore rose at a point of
the destination cycle set by the ref_clk launch and the routes. Registers that
the reset clears drove, in the same cycle, the enables of registers that only
power-up clears: the framer's mode into the output FIFO's read address and
the framer's input register, the lanes' pop and the merge's write into the
input and output FIFO pointers, the hit decoder's write into an input FIFO
pointer, and the events of every domain into its counters. A kept register
could then take part of an update.

## Fix

Commit cad324e makes two changes, and d94e7d9 adds the check below.

* `domain_reset.sv` passes the soft level through a two-stage synchronizer on
  the domain clock and sets the domain reset synchronously from it. Power-up
  and the lock or start-up sources still set it asynchronously. The ref_clk
  soft pulse is a ref_clk register and enters without a synchronizer.
* The clear itself goes from the reset register through the asynchronous
  clear of each register to its output, a path that nextpnr does not time.
  Every kept register therefore takes the outputs of cleared logic through the
  reset itself, a timed register output: the FIFOs have write and read holds,
  the framer reads its mode through the tx reset, the bus targets take their
  blocks' answers through it, the receive sides take link events, the
  counter engine's forced visit, the snapshot and the domain register strobes
  through it, and the sorter takes lane pops, merge writes, events, flush
  counts and the histogram tap through the sort reset and the datapath reset.

In zero-delay simulation a cleared register already holds its reset value
while the reset is set, so these terms change no simulated cycle. The soft
reset now acts two destination cycles after the level, which no case noticed.

## Check

`scripts/check_resets.py` reads the synthesized netlist. Rule 1 requires
that each reset synchronizer is set asynchronously only by power-up, lock and
start-up sources. Rule 2 simulates the netlist in three values with the
domain reset at 1, every register it clears (directly or through the datapath
reset) unknown and every other source drawn at random over eight draws, and
requires a known next state for every register with a power-up reset. It runs
in `make test` after synthesis. On the netlist of b6c9381 (CI synthesis of
e92c8fb) and of 45df0b1 it gave:

| Domain reset | b6c9381 rule 1 | b6c9381 rule 2 (kept registers unknown) | 45df0b1 |
|--------------|----------------|------------------------------------------|---------|
| rst_ref      | FAIL           | 0 of 1,267                               | pass    |
| rst_rx_l     | FAIL           | 559 of 4,295                             | pass    |
| rst_rx_r     | FAIL           | 542 of 4,295                             | pass    |
| rst_sort     | FAIL           | 1,423 of 4,354                           | pass    |
| rst_tx       | FAIL           | 19 of 903                                | pass    |

On b6c9381 the rx lists held the input FIFO write pointers, the bus targets'
write strobes, the counter engine and the registered link events, the sort
list the input FIFO read sides, the output FIFO write pointer, the counters
and histograms, and the tx list the output FIFO read address.

The flow self-tests synthesize one small domain three ways. As built it
passes, with a kept counter reading a cleared register directly it fails
rule 2, and with the soft level in the asynchronous set it fails rule 1.

## What the check does not cover

* Registers without any reset are not judged. At the first edge of a reset,
  1,809, 1,812, 2,222 and 54 of them take an unknown value in rx_l, rx_r,
  sort and tx. Their readers are kept registers only behind a valid flag that
  the reset holds, which the check cannot follow. At the second edge 10 kept
  registers of tx read them (the lanes' symbols through the queue, behind
  the queue count), and none in the other domains.
* The datapath reset of the sort domain, set synchronously at a new epoch, is
  covered by the same terms in the RTL but is not a root of the check. With it
  as root, four histogram registers fail, because the check cannot see that
  the histogram's flush copy equals the datapath reset, which a simulation
  assertion in the sorter checks.
* A lock loss still sets the domain reset asynchronously, with the effects
  the specification gives for it.
* Rule 2 is three-valued simulation over eight draws of the other sources,
  not a proof over every value.

## Other runs

With the change, `make test` on a clean clone of 45df0b1 passed 27 of 28
checks. The framer equivalence failed, because its miter compared pop in
zero time and the framer now sees a reset raised between edges a delta cycle
before its reference. The miter compares at the clock edge from 286f2e7 on,
and the random runs pass 8 of 8 with the planted fault still caught. On the
RTL of b1077c1, `tests/equivalence/framer/run.sh pdr pdr_full bad_pdr`
passed 3 of 3 (the full-deskew proof in 489 s, the planted fault found in
frame 20), so the framer with its mode read through the reset still equals
that of release 1.0.

The first release candidate 286f2e7 did not build in Icarus, which refused
the enum ternaries of the sorter's event mask and the framer's mode mask.
b1077c1 writes both as `if` statements.
