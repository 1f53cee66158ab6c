# Top cases for the fiber filter, the histograms, every register and the reset releases

The new and changed top cases were run one at a time with
`tests/run_top.sh <case>` (Verilator 5.046, `VERILATOR_FLAGS="--build-jobs 4"`)
on three merged states of the design. The register coverage was taken with
`python3 scripts/check_register_coverage.py`. The machine was shared, so a
case took 337 to 2,423 s of wall time, two to four times an idle core, and
the simulated time in the table below is the better measure of its cost.

| State | Design | Model and cases at |
|-------|--------|-----------------|
| A | c6a2dff | 66865b7 |
| B | A merged with 8f724e9 (fiber filters wired) | 66865b7 |
| C | B merged with 925d23b (histograms built) | 66865b7 to 928dbc2 |

## Results

| Case | State | Simulated | Result |
|------|-------|-----------|--------|
| reset_rx_l | A | 633 us | 22 passed |
| reset_rx_r | A | 623 us | 22 passed |
| reset_sort | A, C | 954 us | 22 passed |
| reset_tx | A, C | 582 us | 22 passed |
| reset_ref | A, C | 653 us | 22 passed |
| fiber_clusters | B, C | 456 us | 22 passed, FILTER_A 6, FILTER_B 1 |
| fiber_filter_disabled | B, C | 317 us | 22 passed, FILTER_A 4, FILTER_B 2 |
| fiber_window_change | B | 359 us | 22 passed, FILTER_A 8, FILTER_B 8 |
| registers_global | B, C | 852 us | 22 passed |
| registers_rx_l | B | 850 us | 22 passed |
| registers_rx_r | B | 850 us | 21 passed, 1 failed, then 22 passed on the same record with the model fix |
| spi_domains | C | 315 us | 22 passed (failed on A: `hist.0.0 got 0, expected 2`) |
| histograms | C | 901 us | 22 passed, after the timing change below |
| design_load | C | 2786 us | 22 passed, 305 hits sent, HITS 435 against 435 outcomes |
| link_errors, write_in_reset, arrival_windows | C | 366, 566, 271 us | 22 passed each, unchanged cases against the changed model |

reset_rx_l and reset_tx first failed only on the status byte of the 48-cycle
frame that clears the reset, which ends before its status is shifted out.
The model now leaves such a frame unchecked (its write still acts), and both
records pass.

The register coverage is 456 of 456 requirements, from 26 CI cases, 752
addresses read and 87 written. `tests/unit/register_coverage/run.sh` passes
its 9 checks, in 8 of which the script must fail (a case set with the
SYNC_LOSS_LIMIT write of rx_r removed, one WALK read removed, one histogram
snapshot read removed, a mode RX, an offset 0xZB, the tx table missing, the
snapshot rule missing and a case list naming a missing case).

## Findings

The old reset_ref never swept. Its seven opening accesses took 37 us, so
every later reset frame and its probe were pushed back to back and each
probe started 80 ns after SPI_CS_N rose. The sweep now starts after them.
Probe frames starting 123 to 163 ns after SPI_CS_N rose were ignored
(status 0x00) and frames from 171 ns on were taken, so the slave leaves
reset about 21 ref_clk cycles after SPI_CS_N rises, and the 171 ns frame is
the first one taken. The model allows either outcome up to 176 ns.

A level reset is cleared by a SOFT_RESET write issued after SCK 48, and the
next register access can be issued at the earliest after SCK 16 of the next
frame, 1.29 us later. A register access in the first cycle after the release
of rx_l, rx_r, sort or tx cannot therefore be made through the SPI port. The
cases place the earliest possible access, and meet the release cycle at the
data ports. In reset_sort 14 links per side reach the pins 8.9 ns apart
across the release: the last three or so hits of each link were LOST, the
later ones sorted, and one hit of link 11 was emptied by the release
(FIFO_DISCARD 1), with both identities exact. In reset_tx two hits per bucket
keep the merge writing through the release: OUT_REFUSED 107, tx FLUSH 15.

registers_rx_r read PROTOCOL_ERRORS 3 on link 21 against 1 to 2: the code
error, a K28.5 after it with the wrong disparity (DISPARITY_ERRORS 1), and
the data byte outside a frame. Both error symbols count as data bytes
outside a frame (specification 3.3), so the model now allows up to two
protocol errors for a code error.

The first histograms run on state C stopped at 429 us on the assertion in
rtl/sort/lane_merge.sv, "merge output out of bucket order: 715 after 104".
The assertion compares the ten-bit bucket of each hit with that of the last
hit sent, and after a silence of more than 512 buckets (8.2 us) a later
bucket reads as earlier. The hits were in order. The case now starts its
second traffic 3 us into a bucket-number turn. The assertion stays wrong for
any silence of more than 8.2 us followed by traffic in the second half of a
turn.

## Every CI case on state C

All 26 cases of tests/cases/top/ci_cases.txt at 85d6687 were then run on
state C, four at a time, and every one passed its 22 checks. Their simulated
time adds up to 16.06 ms, of which design_load takes 2.79 ms and the four
register and histogram cases 3.45 ms. With no expected failure and no listed
miss left, `tests/run_top.sh --list ci` would pass on this state, but it was
not run as one list.

## After the merge of 478d518

The branch then took in 478d518, which adds the S4 hit write and a longer
read and filter path (specification section 10). At the merge 446f076,
fiber_clusters, fiber_filter_disabled, fiber_window_change, reset_tx,
reset_sort, registers_global, histograms and design_load each passed their
22 checks,
the model unit tests passed 52, and the register coverage stayed at 456 of
456. The other 18 CI cases were not run again on 446f076.

## Not run

The long cases were not run, and Icarus was not used. The model unit tests
(52 passed) cover every committed case against its ideal record.
